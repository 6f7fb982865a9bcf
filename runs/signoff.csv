name,figure,value
adccal,bench_cycles,30267
adccal,bench_latency_cycles,14
adccal,bench_samples_per_cycle,4
adccal,cell_area_um2,9073.43
adccal,core_area_um2,19788.3
adccal,die_area_um2,20608.3
adccal,excepted_endpoints,316
adccal,exceptions,15
adccal,hold_slack_ns,0.007918
adccal,max_delays_ns,1
adccal,period_ns,1
adccal,power_mw,40.8583
adccal,setup_slack_ns,0.025296
adccal,synth_cells,58126
adccal,timed_endpoints,36895
adccal,wire_length_um,315001
