name,figure,value
frla,bench_frl_chars_per_kcycle,2509
frla,cell_area_um2,10395.5
frla,core_area_um2,31220.7
frla,die_area_um2,32846
frla,excepted_endpoints,4254
frla,exceptions,10
frla,hold_slack_ns,0.006977
frla,max_delays_ns,0.8
frla,period_ns,0.941
frla,power_mw,91.4333
frla,setup_slack_ns,0.027387
frla,synth_cells,60341
frla,timed_endpoints,58078
frla,wire_length_um,564461
