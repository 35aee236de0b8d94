name,figure,value
dcc,bench_hits_per_kcycle,250
dcc,bench_tag_to_data_cycles,4
dcc,cell_area_um2,11703.4
dcc,core_area_um2,24651.7
dcc,die_area_um2,26074.9
dcc,excepted_endpoints,7882
dcc,exceptions,52
dcc,hold_slack_ns,-0.031972
dcc,max_delays_ns,14.528
dcc,period_ns,1.176
dcc,power_mw,98.5797
dcc,setup_slack_ns,-0.071414
dcc,synth_cells,70540
dcc,timed_endpoints,90915
dcc,wire_length_um,1.06348e+06
