# Metal-only patch of chest on release 1.2's routed database: spare cells are
# joined to the logic, and no cell is added, moved, resized or removed.

set design_db $::env(CHEST_START)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/reports
file mkdir $reports

# timing of the start, on its extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

source $build/patch.tcl

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

# Spares and their ties are dont_touch: freed for each edit and held again.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    set objects [list $inst $net]
    if {$old ne "NULL"} { lappend objects $old }
    set marks [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects { $object setDoNotTouch 0 }
    $iterm connect $net
    foreach object $objects mark $marks { $object setDoNotTouch $mark }
}

proc pin_name {inst pin} {
    string map {[ \\[ ] \\]} [$inst getName]/$pin
}
proc fast_arrival {inst pin} {
    get_property [get_pins [pin_name $inst $pin]] arrival_min_rise
}

# highest routing level of a net's wire, 0 without one
proc top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set top 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# logic edits
set touched [dict create]
foreach item $patch_touched {
    lassign $item name kind
    dict set touched $name $kind
}
foreach item $patch_edits {
    lassign $item cell pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    join_pin [find_inst $cell] $pin $net
}
puts "patch: [llength $patch_spares] spares joined by [llength $patch_edits] pin edits"

# clock leaf of the new register
# The flop takes an ungated leaf of clk within 40 um, the one whose
# registers' mean arrival at FF is closest to that of the registers it
# exchanges data with, so that its paths see the skew of their neighbours.
# Nets of more than 20 pins, such as the reset, are not followed.
set reach [expr {round(40 * $dbu)}]
set handle [open $reports/patch_taps.txt w]
foreach item $patch_registers {
    lassign $item flop_name register
    set flop [find_inst $flop_name]
    set neighbours {}
    foreach iterm [$flop getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set net [$iterm getNet]
        set pending [list $net]
        set seen [dict create]
        # registers within four cells of logic on either side
        for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
            set next {}
            foreach net $pending {
                if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > 20} continue
                dict set seen [$net getName] 1
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $flop} continue
                    if {[is_flop $inst]} {
                        if {[[$other getMTerm] getName] in {D QN}} { lappend neighbours $inst }
                        continue
                    }
                    if {[regexp {^(ICG|fakeram)} [[$inst getMaster] getName]]} continue
                    foreach pin [$inst getITerms] {
                        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} { lappend next [$pin getNet] }
                    }
                }
            }
            set pending $next
        }
    }
    set neighbours [lsort -unique [lmap inst $neighbours {
        expr {[string match spare_* [$inst getName]] || [string is double -strict [fast_arrival $inst CLK]] == 0
              || [fast_arrival $inst CLK] > 1e3 ? [continue] : $inst}
    }]]
    if {![llength $neighbours]} { error "patch: no registers to time the clock of $flop_name by" }
    set target 0.0
    foreach inst $neighbours { set target [expr {$target + [fast_arrival $inst CLK] / [llength $neighbours]}] }

    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![string match clknet_leaf_*_clk [$net getName]]} continue
        dict lappend leaves [$net getName] $inst
    }
    set best ""
    dict for {net_name sinks} $leaves {
        set near 0
        foreach sink $sinks { if {[distance $sink $flop] <= $reach} { set near 1; break } }
        if {!$near} continue
        set arrival 0.0
        foreach sink $sinks { set arrival [expr {$arrival + [fast_arrival $sink CLK] / [llength $sinks]}] }
        set cost [expr {abs($arrival - $target)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net_name $arrival $sinks] }
    }
    if {$best eq ""} { error "patch: no ungated leaf of clk within 40 um of $flop_name" }
    lassign $best cost leaf_name arrival sinks
    set leaf [$block findNet $leaf_name]
    join_pin $flop CLK $leaf
    dict set touched $leaf_name branch
    set line [format "%s (%s) CLK: leaf %s, %d registers at %.1f ps for a target of %.1f ps from %d neighbours" \
        $flop_name $register $leaf_name [llength $sinks] [expr {$arrival}] [expr {$target}] [llength $neighbours]]
    puts $handle $line
    puts "patch: $line"

    # scan
    # The flop goes into a chain between two registers of its own leaf, on a
    # link whose wire stays on M1-M4, since that net is routed again whole.
    set links {}
    foreach sink $sinks {
        set link [[$sink findITerm SI] getNet]
        if {$link eq "NULL" || [top_level $link] > 4} continue
        set source [$link getFirstOutput]
        if {$source eq "NULL" || [lsearch -exact $sinks [$source getInst]] < 0} continue
        lappend links [list [expr {[distance $sink $flop] + [distance [$source getInst] $flop]}] $sink $link]
    }
    if {![llength $links]} { error "patch: no scan link on leaf $leaf_name stays below M5" }
    lassign [lindex [lsort -integer -index 0 $links] 0] gap next link
    set previous [[$link getFirstOutput] getInst]
    set shift [[$flop findITerm QN] getNet]
    set enable [[$next findITerm SE] getNet]
    join_pin $next SI $shift
    join_pin $flop SI $link
    join_pin $flop SE $enable
    dict set touched [$link getName] full
    dict set touched [$enable getName] branch
    set line [format "%s scan: between %s and %s, link %s, enable %s" $flop_name [$previous getName] [$next getName] \
        [$link getName] [$enable getName]]
    puts $handle $line
    puts "patch: $line"
}
close $handle

# scan chains
# The chain that took the flop is one longer than in release 1.2; the chain is
# found by walking back from the flop to its scan input port.
set start_lengths ""
foreach line [split [read_file $::env(CHEST_START)/functional.log] \n] {
    regexp {^scan: chains of ([\d, ]+) flops} $line -> start_lengths
}
if {$start_lengths eq ""} { error "patch: release 1.2's stitch line is missing" }
set lengths [lmap count [split $start_lengths ","] {string trim $count}]
set chain ""
set inst $flop
for {set step 0} {$step < 4000 && $chain eq ""} {incr step} {
    set input [expr {[is_flop $inst] ? [$inst findITerm SI] : [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]}]
    set net [$input getNet]
    foreach bterm [$net getBTerms] { regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain }
    if {$chain ne ""} break
    set inst [[$net getFirstOutput] getInst]
}
if {$chain eq ""} { error "patch: the chain of $flop_name has no scan input" }
lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
puts "scan: chains of [join $lengths {, }] flops"
puts "patch: $flop_name is in chain $chain"

# The start's power connections stay; the spares were joined when placed.
set listing [open $build/touched_nets.txt w]
dict for {name kind} $touched { puts $listing "$name $kind" }
close $listing
puts "patch: [dict size $touched] touched nets"
write_db $build/1_patch.odb
