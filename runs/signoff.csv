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
