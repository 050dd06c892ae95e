name,figure,value
frla,bench_frl_chars_per_kcycle,2509
frla,cell_area_um2,10186
frla,core_area_um2,31220.7
frla,die_area_um2,32846
frla,excepted_endpoints,4296
frla,exceptions,10
frla,hold_slack_ns,0.005889
frla,max_delays_ns,0.8
frla,period_ns,0.941
frla,power_mw,91.0795
frla,setup_slack_ns,0.010102
frla,synth_cells,60643
frla,timed_endpoints,56730
frla,wire_length_um,550150
frla_eco1,bench_frl_chars_per_kcycle,2509
frla_eco1,cell_area_um2,10401.6
frla_eco1,core_area_um2,31220.7
frla_eco1,die_area_um2,32846
frla_eco1,excepted_endpoints,4254
frla_eco1,exceptions,10
frla_eco1,hold_slack_ns,0.006641
frla_eco1,max_delays_ns,0.8
frla_eco1,period_ns,0.941
frla_eco1,power_mw,91.4693
frla_eco1,setup_slack_ns,0.026545
frla_eco1,synth_cells,60664
frla_eco1,timed_endpoints,58078
frla_eco1,wire_length_um,566855
