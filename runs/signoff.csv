name,figure,value
salal,bench_cycles_per_round,50.58
salal,cell_area_um2,620839
salal,core_area_um2,1.83796e+06
salal,die_area_um2,1.86592e+06
salal,excepted_endpoints,5816
salal,exceptions,10
salal,hold_slack_ns,0.089912
salal,max_delays_ns,7.14
salal,period_ns,7.14
salal,power_mw,6.77995
salal,setup_slack_ns,0.312542
salal,synth_cells,29949
salal,timed_endpoints,25286
salal,wire_length_um,2.87005e+06
