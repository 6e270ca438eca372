name,figure,value
chest,bench_slot_cycles,96240
chest,bench_turnaround_cycles,13
chest,cell_area_um2,9747.2
chest,core_area_um2,43782
chest,die_area_um2,45722.9
chest,excepted_endpoints,964
chest,exceptions,10
chest,hold_slack_ns,0.010866
chest,logic_power_mw,15.414
chest,max_delays_ns,0.941
chest,period_ns,0.941
chest,power_mw,32.9639
chest,setup_slack_ns,0.133647
chest,synth_cells,51988
chest,timed_endpoints,47626
chest,wire_length_um,571840
chest_13,bench_slot_cycles,96240
chest_13,bench_turnaround_cycles,13
chest_13,cell_area_um2,9407.57
chest_13,core_area_um2,43782
chest_13,die_area_um2,45722.9
chest_13,excepted_endpoints,956
chest_13,exceptions,10
chest_13,hold_slack_ns,0.011728
chest_13,logic_power_mw,17.2126
chest_13,max_delays_ns,0.941
chest_13,period_ns,0.941
chest_13,power_mw,34.7614
chest_13,setup_slack_ns,0.024806
chest_13,synth_cells,52395
chest_13,timed_endpoints,47400
chest_13,wire_length_um,552977
chest_1g2,bench_slot_cycles,96240
chest_1g2,bench_turnaround_cycles,13
chest_1g2,cell_area_um2,9747.2
chest_1g2,core_area_um2,43782
chest_1g2,die_area_um2,45722.9
chest_1g2,excepted_endpoints,964
chest_1g2,exceptions,10
chest_1g2,hold_slack_ns,0.010866
chest_1g2,logic_power_mw,17.3472
chest_1g2,max_delays_ns,0.833
chest_1g2,period_ns,0.833
chest_1g2,power_mw,37.0532
chest_1g2,setup_slack_ns,0.025647
chest_1g2,synth_cells,51988
chest_1g2,timed_endpoints,47626
chest_1g2,wire_length_um,571840
chest_eco,bench_slot_cycles,96240
chest_eco,bench_turnaround_cycles,13
chest_eco,cell_area_um2,9407.57
chest_eco,core_area_um2,43782
chest_eco,die_area_um2,45722.9
chest_eco,excepted_endpoints,952
chest_eco,exceptions,10
chest_eco,hold_slack_ns,0.011728
chest_eco,logic_power_mw,17.2094
chest_eco,max_delays_ns,0.941
chest_eco,period_ns,0.941
chest_eco,power_mw,34.7581
chest_eco,setup_slack_ns,0.02482
chest_eco,synth_cells,51389
chest_eco,timed_endpoints,47396
chest_eco,wire_length_um,552750
chest_l2,bench_slot_cycles,50128
chest_l2,bench_turnaround_cycles,13
chest_l2,cell_area_um2,11951.9
chest_l2,core_area_um2,49044.8
chest_l2,die_area_um2,51097.7
chest_l2,excepted_endpoints,964
chest_l2,exceptions,10
chest_l2,hold_slack_ns,0.013118
chest_l2,logic_power_mw,17.2431
chest_l2,max_delays_ns,0.941
chest_l2,period_ns,0.941
chest_l2,power_mw,35.4492
chest_l2,setup_slack_ns,0.030698
chest_l2,synth_cells,70342
chest_l2,timed_endpoints,52190
chest_l2,wire_length_um,691422
