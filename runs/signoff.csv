name,figure,value
lsu,bench_load_to_use_cycles,6
lsu,bench_loads_per_cycle,2
lsu,cell_area_um2,11845.7
lsu,core_area_um2,44808.7
lsu,die_area_um2,46671.9
lsu,excepted_endpoints,119
lsu,exceptions,13
lsu,hold_slack_ns,-0.00626
lsu,max_delays_ns,1.2195
lsu,period_ns,1.2195
lsu,power_mw,65.4655
lsu,setup_slack_ns,-0.051067
lsu,synth_cells,74605
lsu,timed_endpoints,48352
lsu,wire_length_um,1.04662e+06
