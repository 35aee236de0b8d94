name,figure,value
dcc,bench_faw14_hits_per_kcycle_425,250
dcc,bench_faw15_hits_per_kcycle_850,250
dcc,bench_faw20_hits_per_kcycle_425,183.4
dcc,bench_faw20_hits_per_kcycle_850,184.8
dcc,bench_hits_per_kcycle,250
dcc,bench_tag_to_data_cycles,4
dcc,cell_area_um2,11365.7
dcc,core_area_um2,24651.7
dcc,die_area_um2,26074.9
dcc,excepted_endpoints,7930
dcc,exceptions,52
dcc,hold_slack_ns,0.004817
dcc,max_delays_ns,14.528
dcc,period_ns,1.176
dcc,power_mw,92.879
dcc,setup_slack_ns,0.02025
dcc,synth_cells,72415
dcc,timed_endpoints,92710
dcc,wire_length_um,588625
