# Final layout of chest's ECO: fill, checks and the files for sign-off

set design_db $::env(CHEST_BUILD)/5_eco.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

# fill, in the gaps that the start's fill and the new cells leave
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Every net with two or more pins must have its wire.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wire, among them [lrange $unrouted 0 4]"
}
puts "eco: every net with two or more pins is routed"

# Written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER*} $build/6_final.v

# final timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_stage final

# worst paths into and out of the monitor's registers
set monitor [get_cells -quiet {u_saturation.* u_reg_port.u_reg_file.saturated_flag*}]
set handle $build/reports/final_monitor_paths.txt
report_checks -path_delay max -to $monitor -format full_clock_expanded > $handle
report_checks -path_delay max -from $monitor -format full_clock_expanded >> $handle
report_checks -path_delay min -to $monitor -corner ff -format full_clock_expanded >> $handle
report_checks -path_delay min -from $monitor -corner ff -format full_clock_expanded >> $handle
puts "monitor: [llength $monitor] registers"

# tapped clock nets
# For every net that took a new clock pin, the start registers below it: their
# mean arrival at FF before the ECO (from the tap report) and now, and the
# worst setup at SS and hold at FF of the paths that end at them.
set block [ord::get_db_block]
set created [dict create]
foreach name [split [string trim [read_file $build/created_cells.txt]] \n] { dict set created $name 1 }
proc pin_of {inst pin} {
    get_pins [string map {[ \\[ ] \\]} [$inst getName]/$pin]
}
proc start_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $::created [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend registers $inst
            } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $registers
}
set handle [open $build/reports/final_taps.txt w]
puts $handle [format "%-22s %9s %9s %10s %10s %s" net "before" "after" "setup SS" "hold FF" registers]
set done [dict create]
foreach line [split [string trim [read_file $build/reports/eco_taps.txt]] \n] {
    if {![regexp {net (\S+) beside .* start registers below at ([-\d.]+) ps} $line -> name before]} {
        error "eco: tap report line not read: $line"
    }
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set registers [start_registers [$block findNet $name]]
    if {![llength $registers]} { error "eco: no start registers below $name" }
    set sum 0.0
    foreach inst $registers { set sum [expr {$sum + [get_property [pin_of $inst CLK] arrival_min_rise]}] }
    set after [expr {$sum / [llength $registers]}]
    set data [lmap inst $registers { pin_of $inst D }]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $data] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner ff -to $data] 0] slack]
    puts $handle [format "%-22s %9.1f %9.1f %10.1f %10.1f %d" $name $before $after $setup $hold [llength $registers]]
}
close $handle
puts [read_file $build/reports/final_taps.txt]
