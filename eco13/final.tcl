# Final layout of chest's metal-only ECO: checks, timing and the files for sign-off

set design_db $::env(CHEST_BUILD)/5_metal.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
set block [ord::get_db_block]

# Fill and the power grid are the start's; only the supplies of the joined
# spares are checked.
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Every net with two or more pins must have its wire.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    error "metal: [llength $unrouted] nets have no wire, among them [lrange $unrouted 0 4]"
}
puts "metal: every net with two or more pins is routed"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER*} $build/6_final.v

# final timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_stage final

# paths through the changed logic
# Every cell that the patch joined, and the registers it feeds or is fed by.
proc pin_name {inst pin} { string map {[ \\[ ] \\]} [$inst getName]/$pin }
source $build/patch.tcl
set through {}
foreach item $patch_spares {
    set inst [$block findInst [lindex $item 1]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend through [get_pins [pin_name $inst [[$iterm getMTerm] getName]]] }
    }
}
set handle $build/reports/final_patch_paths.txt
report_checks -path_delay max -corner ss -through $through -format full_clock_expanded > $handle
report_checks -path_delay min -corner ff -through $through -format full_clock_expanded >> $handle
set setup [get_property [lindex [find_timing_paths -path_delay max -corner ss -through $through] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -corner ff -through $through] 0] slack]
puts [format "metal: worst path through the patch: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]

# registers on the tapped leaf: their arrival and worst slacks
foreach line [split [string trim [read_file $build/reports/patch_taps.txt]] \n] {
    if {![regexp {CLK: leaf (\S+),} $line -> leaf]} continue
    set registers {}
    foreach iterm [[$block findNet $leaf] getITerms] {
        if {[$iterm isInputSignal]} { lappend registers [get_pins [pin_name [$iterm getInst] D]] }
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $registers] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner ff -to $registers] 0] slack]
    puts [format "metal: leaf %s, %d registers: setup %.1f ps at SS, hold %.1f ps at FF" $leaf [llength $registers] \
        $setup $hold]
}
