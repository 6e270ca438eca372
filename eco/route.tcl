# Detailed routing, timing repair and fill of chest's functional ECO

set design_db $::env(CHEST_BUILD)/1_patch.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set reports $build/reports

# Start cells keep their places through routing and repair: only cells that
# the ECO added, and buffers that repair adds, may be placed.
set created [split [string trim [read_file $build/created_cells.txt]] \n]
set movable [dict create]
foreach name $created { dict set movable $name 1 }
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}

# Repair may only work on what the ECO touched: the start was signed off as it
# is, so its cells and untouched nets are kept from repair.
set touched [dict create]
foreach name [split [string trim [read_file $reports/eco_touched_nets.txt]] \n] { dict set touched $name 1 }
foreach item $held { [lindex $item 0] setDoNotTouch 1 }
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
    set new 0
    foreach iterm [$net getITerms] {
        if {[dict exists $movable [[$iterm getInst] getName]]} { set new 1; break }
    }
    if {$new} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
}
puts "eco: [llength $held] start cells and [llength $kept_nets] untouched nets kept from repair"

source flow/route_layers.tcl
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

# repair on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco_routed
if {[info commands eco_repair] ne ""} {
    eco_repair
}
global_connect
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco_repaired

foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
}
foreach net $kept_nets { $net setDoNotTouch 0 }
write_db $build/5_eco.odb
