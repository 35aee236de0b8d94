name,figure,value
dcc,bench_faw14_hits_per_kcycle_425,250
dcc,bench_faw15_hits_per_kcycle_850,250
dcc,bench_faw20_hits_per_kcycle_425,182.6
dcc,bench_faw20_hits_per_kcycle_850,183.2
dcc,bench_hits_per_kcycle,250
dcc,bench_refresh_held_longest_wait_ns,17490
dcc,bench_refresh_held_responses,1500
dcc,bench_tag_to_data_cycles,4
dcc,cell_area_um2,11328.1
dcc,core_area_um2,24651.7
dcc,die_area_um2,26074.9
dcc,excepted_endpoints,7918
dcc,exceptions,52
dcc,hold_slack_ns,0.007006
dcc,max_delays_ns,14.528
dcc,period_ns,1.176
dcc,power_mw,92.5693
dcc,setup_slack_ns,0.043777
dcc,synth_cells,71917
dcc,timed_endpoints,92512
dcc,wire_length_um,589842
