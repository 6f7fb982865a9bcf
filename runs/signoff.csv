name,figure,value
adccal,bench_cycles,30267
adccal,bench_latency_cycles,14
adccal,bench_samples_per_cycle,4
adccal,cell_area_um2,8035.49
adccal,core_area_um2,17964
adccal,die_area_um2,18745.5
adccal,excepted_endpoints,318
adccal,exceptions,15
adccal,hold_slack_ns,0.008359
adccal,max_delays_ns,1
adccal,period_ns,1
adccal,power_mw,41.2804
adccal,setup_slack_ns,0.029157
adccal,synth_cells,50770
adccal,timed_endpoints,34362
adccal,wire_length_um,279057
