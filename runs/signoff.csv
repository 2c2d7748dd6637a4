name,figure,value
prd,bench_four_span_rerun_cycles,12164
prd,bench_lanes,2
prd,bench_long_span_rerun_cycles,18502
prd,bench_one_to_seven_rerun_cycles,13164
prd,bench_rerun_cycles,9883
prd,bench_short_span_rerun_cycles,9522
prd,bench_tail_span_rerun_cycles,9365
prd,cell_area_um2,9260.97
prd,core_area_um2,51002.6
prd,die_area_um2,52482.8
prd,excepted_endpoints,714
prd,exceptions,24
prd,hold_slack_ns,0.012216
prd,max_delays_ns,1
prd,period_ns,1
prd,power_mw,57.0849
prd,rerun_lane_cycles,19766
prd,rerun_worst_lane_cycles,24328
prd,setup_slack_ns,0.016448
prd,synth_cells,50412
prd,timed_endpoints,47440
prd,wire_length_um,432265
