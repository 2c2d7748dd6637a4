name,figure,value
prd,bench_lanes,2
prd,bench_rerun_cycles,9391
prd,bench_short_span_rerun_cycles,11032
prd,cell_area_um2,8334.34
prd,core_area_um2,51002.6
prd,die_area_um2,52482.8
prd,excepted_endpoints,714
prd,exceptions,24
prd,hold_slack_ns,0.009853
prd,max_delays_ns,1
prd,period_ns,1
prd,power_mw,54.1187
prd,rerun_lane_cycles,18782
prd,setup_slack_ns,0.032579
prd,synth_cells,42487
prd,timed_endpoints,45824
prd,wire_length_um,372210
