name,figure,value
adccal,bench_cycles,30267
adccal,bench_latency_cycles,14
adccal,bench_samples_per_cycle,4
adccal,cell_area_um2,8469.83
adccal,core_area_um2,18802.2
adccal,die_area_um2,19601.9
adccal,excepted_endpoints,318
adccal,exceptions,15
adccal,hold_slack_ns,0.008473
adccal,max_delays_ns,1
adccal,period_ns,1
adccal,power_mw,39.8119
adccal,setup_slack_ns,0.020879
adccal,synth_cells,53765
adccal,timed_endpoints,34206
adccal,wire_length_um,298732
