name,figure,value
chest,bench_slot_cycles,96240
chest,bench_turnaround_cycles,13
chest,cell_area_um2,9264.8
chest,core_area_um2,43782
chest,die_area_um2,45722.9
chest,excepted_endpoints,948
chest,exceptions,10
chest,hold_slack_ns,0.011729
chest,logic_power_mw,17.1413
chest,max_delays_ns,0.941
chest,period_ns,0.941
chest,power_mw,34.6902
chest,setup_slack_ns,0.024851
chest,synth_cells,52069
chest,timed_endpoints,47232
chest,wire_length_um,548125
