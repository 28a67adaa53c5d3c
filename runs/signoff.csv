name,figure,value
salal,bench_cycles_per_round,50.58
salal,cell_area_um2,656149
salal,core_area_um2,1.83796e+06
salal,die_area_um2,1.86592e+06
salal,excepted_endpoints,5802
salal,exceptions,10
salal,hold_slack_ns,0.082754
salal,max_delays_ns,7.14
salal,period_ns,7.14
salal,power_mw,31.371
salal,setup_slack_ns,0.201132
salal,synth_cells,34005
salal,timed_endpoints,25072
salal,wire_length_um,3.39238e+06
