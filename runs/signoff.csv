name,figure,value
ccu,bench_cycles,12106
ccu,bench_incast_parked_slots_late,810
ccu,bench_lane1_contested_share,0.5
ccu,bench_lane1_longest_wait,26
ccu,bench_lane1_other_bank_longest_wait,26
ccu,bench_parked_requests_per_cycle,1.882
ccu,bench_parked_returns_per_cycle,1.838
ccu,bench_requests_per_cycle,1.844
ccu,bench_returns_per_cycle,1.842
ccu,cell_area_um2,14926.9
ccu,core_area_um2,47486.9
ccu,die_area_um2,49440.6
ccu,excepted_endpoints,114
ccu,exceptions,14
ccu,hold_slack_ns,0.012091
ccu,max_delays_ns,4.37647
ccu,period_ns,1.17647
ccu,power_mw,161.161
ccu,setup_slack_ns,0.051034
ccu,synth_cells,87950
ccu,timed_endpoints,69610
ccu,wire_length_um,1.16426e+06
ccu_eco,bench_cycles,12106
ccu_eco,bench_incast_parked_slots_late,44
ccu_eco,bench_parked_requests_per_cycle,1.882
ccu_eco,bench_parked_returns_per_cycle,1.838
ccu_eco,bench_requests_per_cycle,1.844
ccu_eco,bench_returns_per_cycle,1.842
ccu_eco,cell_area_um2,14964.1
ccu_eco,core_area_um2,47486.9
ccu_eco,die_area_um2,49440.6
ccu_eco,excepted_endpoints,114
ccu_eco,exceptions,14
ccu_eco,hold_slack_ns,0.011675
ccu_eco,max_delays_ns,4.37647
ccu_eco,period_ns,1.17647
ccu_eco,power_mw,161.284
ccu_eco,setup_slack_ns,0.030868
ccu_eco,synth_cells,88031
ccu_eco,timed_endpoints,69714
ccu_eco,wire_length_um,1.16887e+06
