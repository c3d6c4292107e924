name,figure,value
fal,bench_aligned_samples_per_cycle,2
fal,bench_cycles,13708
fal,bench_idle_end_ns,6813.6
fal,bench_idle_start_ns,1167.6
fal,bench_traffic_end_ns,12820.9
fal,bench_traffic_start_ns,495.6
fal,cell_area_um2,6598.34
fal,core_area_um2,17492.7
fal,die_area_um2,18333.8
fal,excepted_endpoints,11608
fal,exceptions,21
fal,hold_slack_ns,0.010024
fal,max_delays_ns,10.941
fal,period_ns,0.941
fal,power_mw,36.1362
fal,setup_slack_ns,0.011769
fal,synth_cells,44080
fal,timed_endpoints,28830
fal,wire_length_um,340134
fal_eco1,bench_aligned_samples_per_cycle,2
fal_eco1,bench_cycles,13700
fal_eco1,bench_idle_end_ns,6778.7
fal_eco1,bench_idle_start_ns,1133.6
fal_eco1,bench_traffic_end_ns,12812.4
fal_eco1,bench_traffic_start_ns,461.6
fal_eco1,cell_area_um2,6450.28
fal_eco1,core_area_um2,17492.7
fal_eco1,die_area_um2,18333.8
fal_eco1,excepted_endpoints,324
fal_eco1,exceptions,18
fal_eco1,hold_slack_ns,0.010109
fal_eco1,max_delays_ns,0.941
fal_eco1,period_ns,0.941
fal_eco1,power_mw,35.5537
fal_eco1,setup_slack_ns,0.011016
fal_eco1,synth_cells,42764
fal_eco1,timed_endpoints,22980
fal_eco1,wire_length_um,325098
