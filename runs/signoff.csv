name,figure,value
frla,bench_frl_chars_per_kcycle,2509
frla,cell_area_um2,10009.2
frla,core_area_um2,31220.7
frla,die_area_um2,32846
frla,excepted_endpoints,5724
frla,exceptions,10
frla,hold_slack_ns,0.003823
frla,max_delays_ns,0.8
frla,period_ns,0.941
frla,power_mw,89.6603
frla,setup_slack_ns,0.005645
frla,synth_cells,60341
frla,timed_endpoints,56959
frla,wire_length_um,558949
