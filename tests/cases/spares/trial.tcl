# Spare cells on a copy of a routed chest, with their ties routed incrementally

set design_db $::env(CHEST_SPARES_FROM)
set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count 4
set reports $build/reports
file mkdir $reports
source flow/route_layers.tcl

# placement
set start [clock milliseconds]
global_route -start_incremental
source eco/spares.tcl
set placed [clock milliseconds]

# routing of the touched nets
global_route -end_incremental -congestion_report_file $reports/congestion_spares.rpt
set routed [clock milliseconds]
detailed_route -output_drc $reports/spares_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set finished [clock milliseconds]
puts [format "spares trial: placement %.1f s, global route %.1f s, detailed route %.1f s" \
    [expr {($placed - $start) / 1000.0}] [expr {($routed - $placed) / 1000.0}] [expr {($finished - $routed) / 1000.0}]]
check_wiring

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER*} $build/6_final.v
