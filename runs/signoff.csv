name,figure,value
chest,bench_slot_cycles,50128
chest,bench_turnaround_cycles,13
chest,cell_area_um2,13172.1
chest,core_area_um2,49044.8
chest,die_area_um2,51097.7
chest,excepted_endpoints,948
chest,exceptions,10
chest,hold_slack_ns,0.00715
chest,max_delays_ns,0.941
chest,period_ns,0.941
chest,power_mw,70.131
chest,setup_slack_ns,0.046021
chest,synth_cells,72931
chest,timed_endpoints,53516
chest,wire_length_um,738787
