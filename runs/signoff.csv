name,figure,value
ccu,bench_cycles,12661
ccu,bench_incast_parked_slots_late,866
ccu,bench_lane1_contested_share,0.5
ccu,bench_lane1_longest_wait,26
ccu,bench_lane1_other_bank_longest_wait,26
ccu,bench_requests_per_cycle,1.842
ccu,bench_returns_per_cycle,1.845
ccu,cell_area_um2,13387
ccu,core_area_um2,47486.9
ccu,die_area_um2,49440.6
ccu,excepted_endpoints,112
ccu,exceptions,14
ccu,hold_slack_ns,0.012191
ccu,max_delays_ns,4.37647
ccu,period_ns,1.17647
ccu,power_mw,158.706
ccu,setup_slack_ns,0.054176
ccu,synth_cells,77542
ccu,timed_endpoints,60413
ccu,wire_length_um,1.13389e+06
ccu_eco,bench_cycles,12661
ccu_eco,bench_incast_parked_slots_late,371
ccu_eco,bench_requests_per_cycle,1.842
ccu_eco,bench_returns_per_cycle,1.845
ccu_eco,cell_area_um2,13422.2
ccu_eco,core_area_um2,47486.9
ccu_eco,die_area_um2,49440.6
ccu_eco,excepted_endpoints,112
ccu_eco,exceptions,14
ccu_eco,hold_slack_ns,0.012198
ccu_eco,max_delays_ns,4.37647
ccu_eco,period_ns,1.17647
ccu_eco,power_mw,158.817
ccu_eco,setup_slack_ns,0.047099
ccu_eco,synth_cells,80038
ccu_eco,timed_endpoints,60517
ccu_eco,wire_length_um,1.13824e+06
