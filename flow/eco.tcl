# Timing repair on the routed database of chest

set design_db $::env(CHEST_BUILD)/4_route.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
set reports $build/reports

# layers
source flow/route_layers.tcl

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage route

# repair
# Ends that miss on the extracted wires are repaired, and the changed nets are
# routed again while the rest keep their wires. A router with a step of its
# own for this names it eco_repair in its settings.
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1]]
puts "eco: setup misses $setup_misses, hold misses $hold_misses"
if {[info commands eco_repair] ne ""} {
    eco_repair
} elseif {$setup_misses || $hold_misses} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    if {$hold_misses} { repair_timing -hold -hold_margin $cts(hold_margin) }
    if {$setup_misses} { repair_timing -setup -skip_pin_swap }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
}
global_connect
report_stage eco

write_db $build/5_eco.odb
