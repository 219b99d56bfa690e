name,figure,value
raycaster,bench_busy_end_ns,22553
raycaster,bench_busy_start_ns,4779
raycaster,bench_cycles,29280
raycaster,bench_idle_end_ns,29281
raycaster,bench_idle_start_ns,24281
raycaster,bench_samples_per_kcycle,1000
raycaster,cell_area_um2,13838.4
raycaster,core_area_um2,44343.4
raycaster,die_area_um2,46182.4
raycaster,excepted_endpoints,3236
raycaster,exceptions,10
raycaster,hold_slack_ns,0.005415
raycaster,max_delays_ns,1
raycaster,period_ns,1
raycaster,power_mw,77.8942
raycaster,setup_slack_ns,0.024967
raycaster,synth_cells,84292
raycaster,timed_endpoints,72356
raycaster,wire_length_um,688334
