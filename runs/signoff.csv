name,figure,value
salal,bench_cycles_per_round,50.58
salal,cell_area_um2,620839
salal,core_area_um2,1.83796e+06
salal,die_area_um2,1.86592e+06
salal,excepted_endpoints,5810
salal,exceptions,10
salal,hold_slack_ns,0.089852
salal,max_delays_ns,7.14
salal,period_ns,7.14
salal,power_mw,6.75477
salal,setup_slack_ns,0.31254
salal,synth_cells,29921
salal,timed_endpoints,25276
salal,wire_length_um,2.86656e+06
