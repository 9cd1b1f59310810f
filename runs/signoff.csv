name,figure,value
seim_asr,bench_hit_latency_cycles,8
seim_asr,bench_peak_resolutions_per_cycle,4
seim_asr,bench_resolutions_per_cycle,2.516
seim_asr,bench_window_end_ns,2695.6
seim_asr,bench_window_start_ns,1267.6
seim_asr,cell_area_um2,16682.6
seim_asr,core_area_um2,77787.2
seim_asr,die_area_um2,78396.5
seim_asr,excepted_endpoints,22346
seim_asr,exceptions,18
seim_asr,hold_slack_ns,0.00898
seim_asr,max_delays_ns,10.952
seim_asr,period_ns,0.952
seim_asr,power_mw,179.241
seim_asr,setup_slack_ns,0.009943
seim_asr,synth_cells,92492
seim_asr,timed_endpoints,107230
seim_asr,wire_length_um,1.09513e+06
seim_asr-eco_bank,bench_hit_latency_cycles,8
seim_asr-eco_bank,bench_peak_resolutions_per_cycle,4
seim_asr-eco_bank,bench_resolutions_per_cycle,2.593
seim_asr-eco_bank,bench_window_end_ns,2694.6
seim_asr-eco_bank,bench_window_start_ns,1266.6
seim_asr-eco_bank,cell_area_um2,16281.9
seim_asr-eco_bank,core_area_um2,77787.2
seim_asr-eco_bank,die_area_um2,78396.5
seim_asr-eco_bank,excepted_endpoints,21988
seim_asr-eco_bank,exceptions,18
seim_asr-eco_bank,hold_slack_ns,0.007932
seim_asr-eco_bank,max_delays_ns,10.952
seim_asr-eco_bank,period_ns,0.952
seim_asr-eco_bank,power_mw,178.25
seim_asr-eco_bank,setup_slack_ns,0.024762
seim_asr-eco_bank,synth_cells,89169
seim_asr-eco_bank,timed_endpoints,106864
seim_asr-eco_bank,wire_length_um,1.028e+06
seim_asr-eco_tracker,bench_hit_latency_cycles,8
seim_asr-eco_tracker,bench_peak_resolutions_per_cycle,4
seim_asr-eco_tracker,bench_resolutions_per_cycle,2.593
seim_asr-eco_tracker,bench_window_end_ns,2694.6
seim_asr-eco_tracker,bench_window_start_ns,1266.6
seim_asr-eco_tracker,cell_area_um2,16281.9
seim_asr-eco_tracker,core_area_um2,77787.2
seim_asr-eco_tracker,die_area_um2,78396.5
seim_asr-eco_tracker,excepted_endpoints,21988
seim_asr-eco_tracker,exceptions,18
seim_asr-eco_tracker,hold_slack_ns,0.007926
seim_asr-eco_tracker,max_delays_ns,10.952
seim_asr-eco_tracker,period_ns,0.952
seim_asr-eco_tracker,power_mw,178.246
seim_asr-eco_tracker,setup_slack_ns,0.024762
seim_asr-eco_tracker,synth_cells,89760
seim_asr-eco_tracker,timed_endpoints,106862
seim_asr-eco_tracker,wire_length_um,1.02794e+06
seim_asr_1200,bench_hit_latency_cycles,8
seim_asr_1200,bench_peak_resolutions_per_cycle,4
seim_asr_1200,bench_resolutions_per_cycle,2.516
seim_asr_1200,bench_window_end_ns,2361.5
seim_asr_1200,bench_window_start_ns,1110.5
seim_asr_1200,cell_area_um2,16895.7
seim_asr_1200,core_area_um2,77787.2
seim_asr_1200,die_area_um2,78396.5
seim_asr_1200,excepted_endpoints,22348
seim_asr_1200,exceptions,18
seim_asr_1200,hold_slack_ns,0.008904
seim_asr_1200,max_delays_ns,10.833
seim_asr_1200,period_ns,0.833
seim_asr_1200,power_mw,204.526
seim_asr_1200,setup_slack_ns,0.008643
seim_asr_1200,synth_cells,91569
seim_asr_1200,timed_endpoints,107231
seim_asr_1200,wire_length_um,1.03665e+06
