name,figure,value
chest,bench_slot_cycles,96240
chest,bench_turnaround_cycles,13
chest,cell_area_um2,10387.4
chest,core_area_um2,43782
chest,die_area_um2,45722.9
chest,excepted_endpoints,948
chest,exceptions,10
chest,hold_slack_ns,0.0103
chest,max_delays_ns,0.941
chest,period_ns,0.941
chest,power_mw,65.6777
chest,setup_slack_ns,0.04208
chest,synth_cells,53054
chest,timed_endpoints,49094
chest,wire_length_um,548490
