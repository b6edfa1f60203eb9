name,figure,value
ekf_tracker,bench_busy_from_ns,178914
ekf_tracker,bench_busy_to_ns,478032
ekf_tracker,bench_frame_cycles,384
ekf_tracker,bench_latency_cycles,569
ekf_tracker,cell_area_um2,583184
ekf_tracker,core_area_um2,3.85434e+06
ekf_tracker,die_area_um2,3.94805e+06
ekf_tracker,excepted_endpoints,588
ekf_tracker,exceptions,22
ekf_tracker,hold_slack_ns,0.119049
ekf_tracker,max_delays_ns,35
ekf_tracker,period_ns,12.5
ekf_tracker,power_mw,130.339
ekf_tracker,setup_slack_ns,0.281881
ekf_tracker,synth_cells,38435
ekf_tracker,timed_endpoints,68779
ekf_tracker,wire_length_um,3.29879e+06
ekf_tracker_eco1,bench_busy_from_ns,178914
ekf_tracker_eco1,bench_busy_to_ns,478032
ekf_tracker_eco1,bench_frame_cycles,384
ekf_tracker_eco1,bench_latency_cycles,569
ekf_tracker_eco1,cell_area_um2,573120
ekf_tracker_eco1,core_area_um2,3.85434e+06
ekf_tracker_eco1,die_area_um2,3.94805e+06
ekf_tracker_eco1,excepted_endpoints,588
ekf_tracker_eco1,exceptions,23
ekf_tracker_eco1,hold_slack_ns,0.046492
ekf_tracker_eco1,max_delays_ns,35
ekf_tracker_eco1,period_ns,12.5
ekf_tracker_eco1,power_mw,128.839
ekf_tracker_eco1,setup_slack_ns,0.248656
ekf_tracker_eco1,synth_cells,38414
ekf_tracker_eco1,timed_endpoints,59831
ekf_tracker_eco1,wire_length_um,3.21955e+06
