name,figure,value
prd,bench_four_span_rerun_cycles,9266
prd,bench_lane_choice_rerun_cycles,716
prd,bench_lanes,2
prd,bench_long_span_rerun_cycles,18470
prd,bench_mixed_span_rerun_cycles,13120
prd,bench_one_to_seven_rerun_cycles,10096
prd,bench_rerun_cycles,9860
prd,bench_short_span_rerun_cycles,9507
prd,bench_tail_span_rerun_cycles,9357
prd,cell_area_um2,8332.67
prd,core_area_um2,51002.6
prd,die_area_um2,52482.8
prd,excepted_endpoints,714
prd,exceptions,24
prd,hold_slack_ns,0.011889
prd,max_delays_ns,1
prd,period_ns,1
prd,power_mw,53.2533
prd,rerun_lane_cycles,19720
prd,rerun_mixed_lane_cycles,26240
prd,rerun_worst_lane_cycles,18532
prd,setup_slack_ns,0.044896
prd,synth_cells,43743
prd,timed_endpoints,42294
prd,wire_length_um,402810
