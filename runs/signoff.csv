name,figure,value
prd,bench_four_span_rerun_cycles,9266
prd,bench_lane_choice_rerun_cycles,646
prd,bench_lanes,2
prd,bench_long_span_rerun_cycles,18451
prd,bench_mixed_span_rerun_cycles,13085
prd,bench_one_to_seven_rerun_cycles,10096
prd,bench_pinned_end_512_rerun_cycles,5620
prd,bench_pinned_end_mixed_rerun_cycles,6967
prd,bench_rerun_cycles,9876
prd,bench_short_span_rerun_cycles,9442
prd,bench_tail_span_rerun_cycles,9340
prd,cell_area_um2,8212.72
prd,core_area_um2,51002.6
prd,die_area_um2,52482.8
prd,excepted_endpoints,714
prd,exceptions,24
prd,hold_slack_ns,0.011976
prd,max_delays_ns,1
prd,period_ns,1
prd,power_mw,52.5801
prd,rerun_lane_cycles,19752
prd,rerun_mixed_lane_cycles,26170
prd,rerun_worst_lane_cycles,18532
prd,setup_slack_ns,0.031144
prd,synth_cells,44201
prd,timed_endpoints,42714
prd,wire_length_um,401429
prd-eco,bench_four_span_rerun_cycles,9266
prd-eco,bench_lane_choice_rerun_cycles,646
prd-eco,bench_lanes,2
prd-eco,bench_long_span_rerun_cycles,18456
prd-eco,bench_mixed_span_rerun_cycles,13120
prd-eco,bench_one_to_seven_rerun_cycles,10096
prd-eco,bench_pinned_end_512_rerun_cycles,5630
prd-eco,bench_pinned_end_mixed_rerun_cycles,6997
prd-eco,bench_rerun_cycles,9858
prd-eco,bench_short_span_rerun_cycles,9504
prd-eco,bench_tail_span_rerun_cycles,9355
prd-eco,cell_area_um2,8443.03
prd-eco,core_area_um2,51002.6
prd-eco,die_area_um2,52482.8
prd-eco,excepted_endpoints,714
prd-eco,exceptions,24
prd-eco,hold_slack_ns,0.011874
prd-eco,max_delays_ns,1
prd-eco,period_ns,1
prd-eco,power_mw,53.3295
prd-eco,rerun_lane_cycles,19716
prd-eco,rerun_mixed_lane_cycles,26240
prd-eco,rerun_worst_lane_cycles,18532
prd-eco,setup_slack_ns,0.044896
prd-eco,synth_cells,44089
prd-eco,timed_endpoints,42568
prd-eco,wire_length_um,414393
