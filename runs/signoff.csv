name,figure,value
scdma_demod,bench_interval_cycles,2046
scdma_demod,bench_latency_ns,17590
scdma_demod,bench_load_end_ns,224008
scdma_demod,bench_load_start_ns,51213
scdma_demod,cell_area_um2,1.11778e+06
scdma_demod,core_area_um2,3.82477e+06
scdma_demod,die_area_um2,7.41524e+06
scdma_demod,excepted_endpoints,4432
scdma_demod,exceptions,22
scdma_demod,hold_slack_ns,0.044673
scdma_demod,max_delays_ns,47.512
scdma_demod,period_ns,7.512
scdma_demod,power_mw,152.822
scdma_demod,setup_slack_ns,0.177666
scdma_demod,synth_cells,42468
scdma_demod,timed_endpoints,97019
scdma_demod,wire_length_um,3.20039e+06
scdma_demod_eco,bench_interval_cycles,2046
scdma_demod_eco,bench_latency_ns,17590
scdma_demod_eco,bench_load_end_ns,224008
scdma_demod_eco,bench_load_start_ns,51213
scdma_demod_eco,cell_area_um2,1.12407e+06
scdma_demod_eco,core_area_um2,3.82477e+06
scdma_demod_eco,die_area_um2,7.41524e+06
scdma_demod_eco,excepted_endpoints,4576
scdma_demod_eco,exceptions,22
scdma_demod_eco,hold_slack_ns,0.044672
scdma_demod_eco,max_delays_ns,47.512
scdma_demod_eco,period_ns,7.512
scdma_demod_eco,power_mw,152.352
scdma_demod_eco,setup_slack_ns,0.126541
scdma_demod_eco,synth_cells,42593
scdma_demod_eco,timed_endpoints,97237
scdma_demod_eco,wire_length_um,3.21747e+06
scdma_demod_fix,bench_interval_cycles,2046
scdma_demod_fix,bench_latency_ns,17590
scdma_demod_fix,bench_load_end_ns,224008
scdma_demod_fix,bench_load_start_ns,51213
scdma_demod_fix,cell_area_um2,1.12441e+06
scdma_demod_fix,core_area_um2,3.82477e+06
scdma_demod_fix,die_area_um2,7.41524e+06
scdma_demod_fix,excepted_endpoints,4656
scdma_demod_fix,exceptions,22
scdma_demod_fix,hold_slack_ns,0.044672
scdma_demod_fix,max_delays_ns,47.512
scdma_demod_fix,period_ns,7.512
scdma_demod_fix,power_mw,152.407
scdma_demod_fix,setup_slack_ns,0.126847
scdma_demod_fix,synth_cells,42366
scdma_demod_fix,timed_endpoints,97239
scdma_demod_fix,wire_length_um,3.2364e+06
scdma_demod_metal,bench_interval_cycles,2046
scdma_demod_metal,bench_latency_ns,17590
scdma_demod_metal,bench_load_end_ns,224008
scdma_demod_metal,bench_load_start_ns,51213
scdma_demod_metal,cell_area_um2,1.12407e+06
scdma_demod_metal,core_area_um2,3.82477e+06
scdma_demod_metal,die_area_um2,7.41524e+06
scdma_demod_metal,excepted_endpoints,4576
scdma_demod_metal,exceptions,22
scdma_demod_metal,hold_slack_ns,0.044672
scdma_demod_metal,max_delays_ns,47.512
scdma_demod_metal,period_ns,7.512
scdma_demod_metal,power_mw,152.359
scdma_demod_metal,setup_slack_ns,0.126532
scdma_demod_metal,synth_cells,42591
scdma_demod_metal,timed_endpoints,97235
scdma_demod_metal,wire_length_um,3.21858e+06
