name,figure,value
dcc,bench_hits_per_kcycle,250
dcc,bench_tag_to_data_cycles,4
dcc,cell_area_um2,11232
dcc,core_area_um2,24651.7
dcc,die_area_um2,26074.9
dcc,excepted_endpoints,7890
dcc,exceptions,52
dcc,hold_slack_ns,0.004412
dcc,max_delays_ns,14.528
dcc,period_ns,1.176
dcc,power_mw,92.2337
dcc,setup_slack_ns,0.036989
dcc,synth_cells,70874
dcc,timed_endpoints,91514
dcc,wire_length_um,592470
