name,figure,value
salal,bench_cycles_per_round,50.58
salal,cell_area_um2,627625
salal,core_area_um2,1.83796e+06
salal,die_area_um2,1.86592e+06
salal,excepted_endpoints,5824
salal,exceptions,10
salal,hold_slack_ns,0.101519
salal,max_delays_ns,7.14
salal,period_ns,7.14
salal,power_mw,6.5815
salal,setup_slack_ns,0.808936
salal,synth_cells,30430
salal,timed_endpoints,25320
salal,wire_length_um,2.92962e+06
salal_150mhz,bench_cycles_per_round,50.58
salal_150mhz,cell_area_um2,627625
salal_150mhz,core_area_um2,1.83796e+06
salal_150mhz,die_area_um2,1.86592e+06
salal_150mhz,excepted_endpoints,5824
salal_150mhz,exceptions,10
salal_150mhz,hold_slack_ns,0.101519
salal_150mhz,max_delays_ns,6.666
salal_150mhz,period_ns,6.666
salal_150mhz,power_mw,7.08928
salal_150mhz,setup_slack_ns,0.334936
salal_150mhz,synth_cells,30430
salal_150mhz,timed_endpoints,25320
salal_150mhz,wire_length_um,2.92962e+06
