name,figure,value
salal,bench_cycles_per_round,50.58
salal,cell_area_um2,644616
salal,core_area_um2,1.83796e+06
salal,die_area_um2,1.86592e+06
salal,excepted_endpoints,5798
salal,exceptions,10
salal,hold_slack_ns,0.087629
salal,max_delays_ns,7.14
salal,period_ns,7.14
salal,power_mw,31.157
salal,setup_slack_ns,0.085357
salal,synth_cells,34401
salal,timed_endpoints,25070
salal,wire_length_um,3.76916e+06
