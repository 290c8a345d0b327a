name,figure,value
ccu,bench_cycles,12106
ccu,bench_incast_parked_slots_late,810
ccu,bench_lane1_contested_share,0.5
ccu,bench_lane1_longest_wait,26
ccu,bench_lane1_other_bank_longest_wait,26
ccu,bench_parked_requests_per_cycle,1.882
ccu,bench_parked_returns_per_cycle,1.838
ccu,bench_requests_per_cycle,1.847
ccu,bench_returns_per_cycle,1.839
ccu,cell_area_um2,14746.8
ccu,core_area_um2,47486.9
ccu,die_area_um2,49440.6
ccu,excepted_endpoints,114
ccu,exceptions,14
ccu,hold_slack_ns,0.012225
ccu,max_delays_ns,4.37647
ccu,period_ns,1.17647
ccu,power_mw,160.428
ccu,setup_slack_ns,0.060038
ccu,synth_cells,86614
ccu,timed_endpoints,69190
ccu,wire_length_um,1.11955e+06
ccu_eco,bench_cycles,12106
ccu_eco,bench_incast_parked_slots_late,86
ccu_eco,bench_parked_requests_per_cycle,1.882
ccu_eco,bench_parked_returns_per_cycle,1.838
ccu_eco,bench_requests_per_cycle,1.847
ccu_eco,bench_returns_per_cycle,1.839
ccu_eco,cell_area_um2,14783.7
ccu_eco,core_area_um2,47486.9
ccu_eco,die_area_um2,49440.6
ccu_eco,excepted_endpoints,114
ccu_eco,exceptions,14
ccu_eco,hold_slack_ns,0.007346
ccu_eco,max_delays_ns,4.37647
ccu_eco,period_ns,1.17647
ccu_eco,power_mw,160.558
ccu_eco,setup_slack_ns,0.019709
ccu_eco,synth_cells,86695
ccu_eco,timed_endpoints,69294
ccu_eco,wire_length_um,1.12473e+06
