name,figure,value
adccal,bench_cycles,30267
adccal,bench_latency_cycles,14
adccal,bench_samples_per_cycle,4
adccal,cell_area_um2,8482.26
adccal,core_area_um2,18802.2
adccal,die_area_um2,19601.9
adccal,excepted_endpoints,320
adccal,exceptions,15
adccal,hold_slack_ns,0.00834
adccal,max_delays_ns,1
adccal,period_ns,1
adccal,power_mw,39.8263
adccal,setup_slack_ns,0.034225
adccal,synth_cells,54039
adccal,timed_endpoints,34237
adccal,wire_length_um,293916
adccal_1g1,bench_cycles,30267
adccal_1g1,bench_latency_cycles,14
adccal_1g1,bench_samples_per_cycle,4
adccal_1g1,cell_area_um2,8557.25
adccal_1g1,core_area_um2,18802.2
adccal_1g1,die_area_um2,19601.9
adccal_1g1,excepted_endpoints,328
adccal_1g1,exceptions,17
adccal_1g1,hold_slack_ns,0.010324
adccal_1g1,max_delays_ns,6.818
adccal_1g1,period_ns,0.909
adccal_1g1,power_mw,44.191
adccal_1g1,setup_slack_ns,0.016592
adccal_1g1,synth_cells,53893
adccal_1g1,timed_endpoints,34249
adccal_1g1,wire_length_um,296604
adccal_2to1,bench_cycles,30267
adccal_2to1,bench_latency_cycles,14
adccal_2to1,bench_samples_per_cycle,4
adccal_2to1,cell_area_um2,8541.45
adccal_2to1,core_area_um2,18895.1
adccal_2to1,die_area_um2,19530.8
adccal_2to1,excepted_endpoints,330
adccal_2to1,exceptions,17
adccal_2to1,hold_slack_ns,0.008721
adccal_2to1,max_delays_ns,7
adccal_2to1,period_ns,1
adccal_2to1,power_mw,30.1439
adccal_2to1,setup_slack_ns,0.024122
adccal_2to1,synth_cells,54342
adccal_2to1,timed_endpoints,33940
adccal_2to1,wire_length_um,268680
adccal_eco,bench_cycles,30267
adccal_eco,bench_latency_cycles,14
adccal_eco,bench_samples_per_cycle,4
adccal_eco,cell_area_um2,8486.52
adccal_eco,core_area_um2,18802.2
adccal_eco,die_area_um2,19601.9
adccal_eco,excepted_endpoints,330
adccal_eco,exceptions,17
adccal_eco,hold_slack_ns,0.008334
adccal_eco,max_delays_ns,7
adccal_eco,period_ns,1
adccal_eco,power_mw,39.8317
adccal_eco,setup_slack_ns,0.034225
adccal_eco,synth_cells,53893
adccal_eco,timed_endpoints,34250
adccal_eco,wire_length_um,294497
adccal_lp,bench_cycles,30267
adccal_lp,bench_latency_cycles,14
adccal_lp,bench_samples_per_cycle,4
adccal_lp,cell_area_um2,8560.56
adccal_lp,core_area_um2,18802.2
adccal_lp,die_area_um2,19601.9
adccal_lp,excepted_endpoints,330
adccal_lp,exceptions,17
adccal_lp,hold_slack_ns,0.010429
adccal_lp,max_delays_ns,7
adccal_lp,period_ns,1
adccal_lp,power_mw,30.3965
adccal_lp,setup_slack_ns,0.024227
adccal_lp,synth_cells,54342
adccal_lp,timed_endpoints,33940
adccal_lp,wire_length_um,288138
