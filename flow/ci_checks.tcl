# Checks on the placed chest for CI: endpoints, macros and supplies

set design_db $::env(CHEST_BUILD)/2_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# unconstrained endpoints
estimate_parasitics -placement
report_worst_slack -max
set listing $build/reports/ci_check_setup.txt
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks > $listing
set handle [open $listing]
set findings [lmap line [split [read $handle] \n] {
    expr {[string trim $line] eq "" || [string match {\[*} $line] ? [continue] : $line}
}]
close $handle
if {[llength $findings]} {
    lappend failures "timing setup: [llength $findings] lines in $listing, first: [lindex $findings 0]"
}

# macros
# Each SRAM lies inside the core, on the manufacturing grid, in R0 or MY, and
# overlaps no other SRAM.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is in [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies
# Every instance's supply pins are on VDD or VSS, and both nets are one
# connected grid with pins.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open == 1} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
if {$open > 1} { lappend failures "$open supply pins are unconnected in all" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

if {[llength $failures]} {
    puts "ci checks: FAIL"
    foreach failure $failures { puts "  $failure" }
    exit 1
}
puts "ci checks: pass"
