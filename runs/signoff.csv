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
