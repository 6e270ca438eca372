# Liberty view of chest at one corner, in a session that loads only that corner
# A session with several corners writes the slow clock-to-output into every view.

set corner $::env(CHEST_CORNER)
set corners [list $corner [string toupper $corner]]
set design_db $::env(CHEST_BUILD)/6_final.odb
set ::clock_tree_built 1
set ::timing_view 1
source flow/setup.tcl
set views $build/views
file mkdir $views

# parasitics
# Without -for_timing the timer would see no wires until a SPEF is read back.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# clock insertion
set insertion {}
foreach clock {clk reg_clk} {
    lappend insertion [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
}

# ports whose arcs touch an SRAM
# The SRAMs have a typical view only, so an arc that ends at one of their pins,
# or starts at one, is an estimate at every corner.
proc touches_macro {pins} {
    foreach pin $pins {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return 1 }
    }
    return 0
}
set sram_ports {}
foreach port [all_inputs -no_clocks] {
    if {[touches_macro [get_fanout -from $port -endpoints_only]]} { lappend sram_ports [get_full_name $port] }
}
foreach port [all_outputs] {
    if {[touches_macro [get_fanin -to $port -startpoints_only]]} { lappend sram_ports [get_full_name $port] }
}

# model
write_timing_model -library_name chest_$corner $views/chest_$corner.lib.new
set file [open $views/chest_$corner.lib.new]
set text [read $file]
close $file
file delete $views/chest_$corner.lib.new

if {[llength $sram_ports]} {
    set estimate "Arcs of these ports end or start at an SRAM, whose timing view is\n   typical only, so they are estimates: [join [lsort $sram_ports] {, }]."
} else {
    set estimate "No arc of this model ends or starts at an SRAM. Paths inside the block\n   that touch an SRAM rest on its typical-only view with a 10% derate, so the\n   minimum period is an estimate."
}
set header "/* chest at [string toupper $corner], from the routed block with extracted parasitics.\n   $estimate\n   Mean clock insertion at the registers: [join $insertion {, }]. */\n"
if {![regsub {\nlibrary \(} $text "\n${header}library (" text]} {
    error "timing_view: the model has no library group"
}
set file [open $views/chest_$corner.lib w]
puts -nonewline $file $text
close $file
puts "timing view: chest_$corner.lib, SRAM-bound ports [llength $sram_ports], insertion [join $insertion {, }]"
