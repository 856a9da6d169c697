name,figure,value
rob_slice,bench_bank_return_stalls_0,181
rob_slice,bench_bank_return_stalls_1,241
rob_slice,bench_cycles,7686
rob_slice,bench_fragments_per_cycle,4
rob_slice,bench_random_returns_per_cycle,2.838
rob_slice,bench_sb_depth,51
rob_slice,bench_sb_occupancy,48
rob_slice,bench_sb_used_max,46
rob_slice,bench_sb_used_peak,46
rob_slice,bench_virus_end_ns,6303
rob_slice,bench_virus_start_ns,4291
rob_slice,cell_area_um2,5097.53
rob_slice,core_area_um2,12101.4
rob_slice,die_area_um2,12345.2
rob_slice,excepted_endpoints,0
rob_slice,exceptions,6
rob_slice,hold_slack_ns,0.013504
rob_slice,period_ns,1
rob_slice,power_mw,14.5978
rob_slice,setup_slack_ns,0.00632
rob_slice,synth_cells,30524
rob_slice,timed_endpoints,40389
rob_slice,wire_length_um,204319
rob_top,bench_bank_return_stalls_0,181
rob_top,bench_bank_return_stalls_1,241
rob_top,bench_cycles,7686
rob_top,bench_fragments_per_cycle,4
rob_top,bench_random_returns_per_cycle,2.838
rob_top,bench_sb_depth,51
rob_top,bench_sb_occupancy,48
rob_top,bench_sb_used_max,46
rob_top,bench_sb_used_peak,46
rob_top,bench_virus_end_ns,6303
rob_top,bench_virus_start_ns,4291
rob_top,cell_area_um2,4320.42
rob_top,core_area_um2,66353.2
rob_top,die_area_um2,66353.2
rob_top,excepted_endpoints,1060
rob_top,exceptions,44
rob_top,hold_slack_ns,0.008311
rob_top,max_delays_ns,1
rob_top,period_ns,1
rob_top,power_mw,82.7195
rob_top,setup_slack_ns,0.008936
rob_top,synth_cells,22206
rob_top,timed_endpoints,39193
rob_top,wire_length_um,470064
