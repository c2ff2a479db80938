name,figure,value
ekf_partition,bench_cycles,33071
ekf_partition,bench_random_frame_cycles,19461
ekf_partition,bench_update_interval_cycles,512
ekf_partition,cell_area_um2,6046.21
ekf_partition,core_area_um2,30283.8
ekf_partition,die_area_um2,31085.7
ekf_partition,excepted_endpoints,0
ekf_partition,exceptions,4
ekf_partition,hold_slack_ns,0.007574
ekf_partition,period_ns,1.25
ekf_partition,power_mw,29.2869
ekf_partition,setup_slack_ns,0.053354
ekf_partition,synth_cells,27192
ekf_partition,timed_endpoints,36244
ekf_partition,wire_length_um,414157
ekf_partition_eco1,bench_cycles,33071
ekf_partition_eco1,bench_random_frame_cycles,19461
ekf_partition_eco1,bench_update_interval_cycles,512
ekf_partition_eco1,cell_area_um2,6047.48
ekf_partition_eco1,core_area_um2,30283.8
ekf_partition_eco1,die_area_um2,31085.7
ekf_partition_eco1,excepted_endpoints,0
ekf_partition_eco1,exceptions,4
ekf_partition_eco1,hold_slack_ns,0.007486
ekf_partition_eco1,period_ns,1.25
ekf_partition_eco1,power_mw,29.2875
ekf_partition_eco1,setup_slack_ns,0.053354
ekf_partition_eco1,synth_cells,27202
ekf_partition_eco1,timed_endpoints,36244
ekf_partition_eco1,wire_length_um,415190
ekf_top,bench_cycles,33071
ekf_top,bench_random_frame_cycles,19461
ekf_top,bench_update_interval_cycles,512
ekf_top,cell_area_um2,2894.49
ekf_top,core_area_um2,32547.8
ekf_top,die_area_um2,299607
ekf_top,excepted_endpoints,168
ekf_top,exceptions,24
ekf_top,hold_slack_ns,0.009405
ekf_top,max_delays_ns,3.75
ekf_top,period_ns,1.25
ekf_top,power_mw,244.224
ekf_top,setup_slack_ns,0.18045
ekf_top,synth_cells,14466
ekf_top,timed_endpoints,18424
ekf_top,wire_length_um,568348
ekf_top_eco1,bench_cycles,33071
ekf_top_eco1,bench_random_frame_cycles,19461
ekf_top_eco1,bench_update_interval_cycles,512
ekf_top_eco1,cell_area_um2,2926.38
ekf_top_eco1,core_area_um2,32547.8
ekf_top_eco1,die_area_um2,299607
ekf_top_eco1,excepted_endpoints,168
ekf_top_eco1,exceptions,24
ekf_top_eco1,hold_slack_ns,0.009395
ekf_top_eco1,max_delays_ns,3.75
ekf_top_eco1,period_ns,1.25
ekf_top_eco1,power_mw,244.217
ekf_top_eco1,setup_slack_ns,0.18045
ekf_top_eco1,synth_cells,14466
ekf_top_eco1,timed_endpoints,18424
ekf_top_eco1,wire_length_um,568291
ekf_top_eco2,bench_cycles,33071
ekf_top_eco2,bench_random_frame_cycles,19461
ekf_top_eco2,bench_update_interval_cycles,512
ekf_top_eco2,cell_area_um2,2925.55
ekf_top_eco2,core_area_um2,32547.8
ekf_top_eco2,die_area_um2,299607
ekf_top_eco2,excepted_endpoints,168
ekf_top_eco2,exceptions,24
ekf_top_eco2,hold_slack_ns,0.009395
ekf_top_eco2,max_delays_ns,3.75
ekf_top_eco2,period_ns,1.25
ekf_top_eco2,power_mw,244.217
ekf_top_eco2,setup_slack_ns,0.18045
ekf_top_eco2,synth_cells,14364
ekf_top_eco2,timed_endpoints,18420
ekf_top_eco2,wire_length_um,568314
