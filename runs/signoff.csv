name,figure,value
lsu,bench_load_to_use_cycles,6
lsu,bench_loads_per_cycle,2
lsu,cell_area_um2,12237.7
lsu,core_area_um2,44808.7
lsu,die_area_um2,46671.9
lsu,excepted_endpoints,119
lsu,exceptions,13
lsu,hold_slack_ns,0.000615
lsu,max_delays_ns,1.2195
lsu,period_ns,1.2195
lsu,power_mw,67.4517
lsu,setup_slack_ns,0.003728
lsu,synth_cells,75396
lsu,timed_endpoints,48636
lsu,wire_length_um,1.06098e+06
lsu_850,bench_load_to_use_cycles,6
lsu_850,bench_loads_per_cycle,2
lsu_850,cell_area_um2,12237.7
lsu_850,core_area_um2,44808.7
lsu_850,die_area_um2,46671.9
lsu_850,excepted_endpoints,119
lsu_850,exceptions,13
lsu_850,hold_slack_ns,0.000615
lsu_850,max_delays_ns,1.1765
lsu_850,period_ns,1.1765
lsu_850,power_mw,68.7346
lsu_850,setup_slack_ns,0.002032
lsu_850,synth_cells,75396
lsu_850,timed_endpoints,48636
lsu_850,touched_pct,0.586202
lsu_850,wire_length_um,1.06098e+06
