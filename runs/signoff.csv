name,figure,value
ccu,bench_cycles,12661
ccu,bench_requests_per_cycle,1.842
ccu,bench_returns_per_cycle,1.843
ccu,cell_area_um2,13313.3
ccu,core_area_um2,47486.9
ccu,die_area_um2,49440.6
ccu,excepted_endpoints,112
ccu,exceptions,14
ccu,hold_slack_ns,0.012309
ccu,max_delays_ns,4.37647
ccu,period_ns,1.17647
ccu,power_mw,158.069
ccu,setup_slack_ns,0.059048
ccu,synth_cells,76832
ccu,timed_endpoints,60349
ccu,wire_length_um,1.07416e+06
ccu_eco,bench_cycles,12661
ccu_eco,bench_requests_per_cycle,1.842
ccu_eco,bench_returns_per_cycle,1.843
ccu_eco,cell_area_um2,13355.3
ccu_eco,core_area_um2,47486.9
ccu_eco,die_area_um2,49440.6
ccu_eco,excepted_endpoints,112
ccu_eco,exceptions,14
ccu_eco,hold_slack_ns,0.012309
ccu_eco,max_delays_ns,4.37647
ccu_eco,period_ns,1.17647
ccu_eco,power_mw,158.223
ccu_eco,setup_slack_ns,0.025985
ccu_eco,synth_cells,77411
ccu_eco,timed_endpoints,60445
ccu_eco,wire_length_um,1.08073e+06
