name,figure,value
tof_depth,bench_idle_end_ns,6006
tof_depth,bench_idle_start_ns,382
tof_depth,bench_pixels_per_kcycle,2000
tof_depth,bench_traffic_end_ns,38782
tof_depth,bench_traffic_start_ns,383
tof_depth,cell_area_um2,10488.5
tof_depth,cell_leakage_mw,0.0332485
tof_depth,cell_power_mw,7.10487
tof_depth,core_area_um2,26956.1
tof_depth,die_area_um2,28484.1
tof_depth,excepted_endpoints,1000
tof_depth,exceptions,5
tof_depth,hold_slack_ns,0.009475
tof_depth,max_delays_ns,10.9375
tof_depth,period_ns,0.9375
tof_depth,power_mw,28.8508
tof_depth,setup_slack_ns,0.128599
tof_depth,synth_cells,55638
tof_depth,timed_endpoints,84996
tof_depth,wire_length_um,408348
tof_depth_1200,bench_idle_end_ns,5381
tof_depth_1200,bench_idle_start_ns,382
tof_depth_1200,bench_pixels_per_kcycle,2000
tof_depth_1200,bench_traffic_end_ns,34514
tof_depth_1200,bench_traffic_start_ns,383
tof_depth_1200,cell_area_um2,10488.5
tof_depth_1200,cell_leakage_mw,0.0332496
tof_depth_1200,cell_power_mw,7.97046
tof_depth_1200,core_area_um2,26956.1
tof_depth_1200,die_area_um2,28484.1
tof_depth_1200,excepted_endpoints,1000
tof_depth_1200,exceptions,5
tof_depth_1200,hold_slack_ns,0.009475
tof_depth_1200,max_delays_ns,10.8333
tof_depth_1200,period_ns,0.8333
tof_depth_1200,power_mw,32.2955
tof_depth_1200,setup_slack_ns,0.024399
tof_depth_1200,synth_cells,55638
tof_depth_1200,timed_endpoints,84996
tof_depth_1200,wire_length_um,408348
