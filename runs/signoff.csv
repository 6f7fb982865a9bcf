name,figure,value
adccal,bench_cycles,30267
adccal,bench_latency_cycles,14
adccal,bench_samples_per_cycle,4
adccal,cell_area_um2,9134.79
adccal,core_area_um2,19788.3
adccal,die_area_um2,20608.3
adccal,excepted_endpoints,316
adccal,exceptions,15
adccal,hold_slack_ns,0.008449
adccal,max_delays_ns,1
adccal,period_ns,1
adccal,power_mw,40.7758
adccal,setup_slack_ns,0.025624
adccal,synth_cells,58126
adccal,timed_endpoints,36895
adccal,wire_length_um,315583
