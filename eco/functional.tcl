# Functional ECO of chest on release 1.1's routed database: the saturation
# monitor's cells go in, the cells that it leaves without loads go out, and no
# start cell moves.

set design_db $::env(CHEST_START)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/reports
file mkdir $reports

# start cells
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# timing of the start, on its extracted wires
# With -for_timing the extraction reads hold within 0.1 ps of sign-off on
# release 1.1's layout, where the plain one read input ports 30 to 40 ps lower.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The global router keeps the routes of the start and follows every edit from
# here on, so that only the changed nets get new routes.
source flow/route_layers.tcl
global_route -start_incremental

proc arrival {inst pin property} {
    set name [string map {[ \\[ ] \\]} [$inst getName]/$pin]
    return [get_property [get_pins $name] $property]
}
proc fast_arrival {inst pin} { arrival $inst $pin arrival_min_rise }

# netlist edits
set created {}
proc eco_net {name} {
    odb::dbNet_create $::block $name
}
proc eco_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    lappend ::created $inst
}
proc eco_connect {net inst pin} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    $iterm connect [$::block findNet $net]
    lappend ::touched_nets $net
}
proc eco_rewire {net inst pin old} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} { error "eco: $inst/$pin is not on $old" }
    $iterm disconnect
    lappend ::touched_nets $old
    $iterm connect [$::block findNet $net]
    lappend ::touched_nets $net
}

set touched_nets {}
source $build/patch.tcl

# dead cells of the start
set removed_count 0
set handle [open $reports/eco_removed.txt w]
foreach name $eco_removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets [$net getName] }
    }
    puts $handle "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr removed_count
}
close $handle
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $created] cells created, $removed_count dead cells removed"

# supplies
global_connect

# first places
# A new cell starts at the mean of the placed cells it connects to. Chains of
# new cells take a few rounds to settle.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lappend points [$neighbour getLocation]
        }
    }
    return $points
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $created {
        set points [placed_neighbours $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}

# clock taps
# A new clock gate joins the tree net that feeds the nearest existing gates,
# the one whose registers' arrival is closest to that of the registers it
# exchanges data with, so that its bank adds no skew to their paths. A new
# flop without a gate joins a leaf net of the same kind.
proc data_neighbours {insts} {
    set result {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[lsearch -exact $::created $neighbour] >= 0} continue
                if {[string match SDFH* [[$neighbour getMaster] getName]] && [[$other getMTerm] getName] eq "QN"} {
                    lappend result $neighbour
                }
            }
        }
    }
    return [lsort -unique $result]
}
proc cone_registers {inst depth} {
    # registers reached backwards from a cell's inputs through new cells
    set result {}
    set frontier [list $inst]
    for {set step 0} {$step < $depth && [llength $frontier]} {incr step} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                if {[string match SDFH* [[$source getMaster] getName]]} {
                    if {[lsearch -exact $::created $source] < 0} { lappend result $source }
                } elseif {[lsearch -exact $::created $source] >= 0} {
                    lappend next $source
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $result]
}
proc mean_arrival {insts} {
    if {![llength $insts]} { return "" }
    set sum 0.0
    foreach inst $insts { set sum [expr {$sum + [fast_arrival $inst CLK]}] }
    return [expr {$sum / [llength $insts]}]
}
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
proc gated_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend sinks $inst
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}

# start registers clocked from a tree net, through buffers and gates
proc registers_below {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[lsearch -exact $::created $inst] >= 0} continue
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

set tap_reach [expr {round(40 * $dbu)}]
set leaf_limit 2

# clock of a tree net, from its root port; a gated net is marked as such
proc clock_root {net} {
    set gated ""
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] { return "[$bterm getName]$gated" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { set gated " gated" }
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}

set existing_gates {}
set leaf_nets [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] >= 0} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && ![string match *u_macro_clock* [$inst getName]]} {
        lappend existing_gates $inst
    } elseif {[string match SDFH* $master]} {
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict lappend leaf_nets [$net getName] $inst
        }
    }
}
set net_root [dict create]
proc root_of {net} {
    set name [$net getName]
    if {![dict exists $::net_root $name]} { dict set ::net_root $name [clock_root $net] }
    return [dict get $::net_root $name]
}

set handle [open $reports/eco_taps.txt w]
set taken [dict create]
foreach item $eco_clock_pins {
    lassign $item name pin root
    set inst [$block findInst $name]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    set registers [expr {$is_gate ? [gated_sinks $inst] : [list $inst]}]
    set neighbours {}
    foreach register [concat {*}[lmap register $registers { cone_registers $register 12 }] [data_neighbours $registers]] {
        if {[lindex [root_of [[$register findITerm CLK] getNet]] 0] eq $root} { lappend neighbours $register }
    }
    set target [mean_arrival $neighbours]
    if {$target eq ""} { error "eco: no registers to time the clock of $name by" }
    set best ""
    if {$is_gate} {
        foreach gate $existing_gates {
            if {[distance $gate $inst] > $tap_reach} continue
            set net [[$gate findITerm CLK] getNet]
            if {[root_of $net] ne $root || [dict exists $taken [$net getName]]} continue
            set sinks [gated_sinks $gate]
            if {![llength $sinks]} continue
            set cost [expr {abs([mean_arrival $sinks] - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net [mean_arrival $sinks] [$gate getName]]
            }
        }
    } else {
        dict for {net_name sinks} $leaf_nets {
            if {[dict exists $taken $net_name] && [dict get $taken $net_name] >= $leaf_limit} continue
            set near 0
            foreach sink $sinks { if {[distance $sink $inst] <= $tap_reach} { set near 1; break } }
            if {!$near} continue
            set net [$block findNet $net_name]
            if {[root_of $net] ne $root} continue
            set cost [expr {abs([mean_arrival $sinks] - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net [mean_arrival $sinks] [[lindex $sinks 0] getName]]
            }
        }
    }
    if {$best eq ""} { error "eco: no clock tap on $root within reach of $name" }
    lassign $best cost net arrival beside
    set below [registers_below $net]
    set start_arrival [mean_arrival $below]
    [$inst findITerm $pin] connect $net
    dict incr taken [$net getName]
    lappend touched_nets [$net getName]
    set line [format "%s %s: net %s beside %s, arrival %.1f ps for a target of %.1f ps, %d start registers below at %.1f ps" \
        $name $pin [$net getName] $beside $arrival $target [llength $below] $start_arrival]
    puts $handle $line
    puts "eco: $line"
}
close $handle

# scan enables, from the nearest cell of the same kind
proc nearest_of {inst kinds} {
    set best ""
    foreach other [$::block getInsts] {
        if {[lsearch -exact $::created $other] >= 0} continue
        if {![string match $kinds [[$other getMaster] getName]]} continue
        if {[string match *u_macro_clock* [$other getName]]} continue
        set gap [distance $inst $other]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $other] }
    }
    return [lindex $best 1]
}
foreach name [concat $eco_scan_flops $eco_scan_gates] {
    set inst [$block findInst $name]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "ICG*" : "SDFH*"}]
    set net [[[nearest_of $inst $kind] findITerm SE] getNet]
    [$inst findITerm SE] connect $net
    lappend touched_nets [$net getName]
}

# scan stitch
# The new flops join one chain at a link whose launch flop is clocked no
# earlier, and whose capture flop no later, than they are, as the chains of
# the start run from late to early inside each group. They follow each other
# latest first, and the nearest such link wins.
set new_flops [lmap name $eco_scan_flops { $block findInst $name }]
set timed [lsort -real -decreasing -index 1 [lmap inst $new_flops { list $inst [fast_arrival $inst CLK] }]]
set first [lindex $timed 0 0]
set last [lindex $timed end 0]
set latest [lindex $timed 0 1]
set earliest [lindex $timed end 1]
set best ""
foreach capture [$block getInsts] {
    if {[lsearch -exact $created $capture] >= 0} continue
    if {![string match SDFH* [[$capture getMaster] getName]]} continue
    set si [$capture findITerm SI]
    set net [$si getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    set launch [$driver getInst]
    if {[[[$launch findITerm CLK] getNet] getSigType] ne "CLOCK"} continue
    set order_cost [expr {max(0.0, $latest - [fast_arrival $launch CLK]) + max(0.0, [fast_arrival $capture CLK] - $earliest)}]
    set cost [expr {$order_cost * 1e6 + [distance $launch $first] + [distance $last $capture]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $launch $capture $order_cost] }
}
if {$best eq ""} { error "eco: no scan link found for the new flops" }
lassign $best cost launch capture order_cost
set previous [[$capture findITerm SI] getNet]
[$capture findITerm SI] disconnect
foreach item $timed {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
[$capture findITerm SI] connect $previous
puts [format "eco: %d flops stitched between %s and %s, arrival order cost %.4f" \
    [llength $new_flops] [$launch getName] [$capture getName] $order_cost]

# chain lengths, traced back from each scan output's gate to its scan input
set lengths {}
for {set chain 0} {[$block findInst scan_out_gate_$chain] ne "NULL"} {incr chain} {
    set net [[[$block findInst scan_out_gate_$chain] findITerm A] getNet]
    set length 0
    while {[llength [$net getBTerms]] == 0} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "eco: scan chain $chain passes $master [$inst getName]"
        }
    }
    lappend lengths $length
}
puts "scan: chains of [join $lengths {, }] flops"

# legal places
# Fill goes out everywhere and comes back after routing, at the same sites
# where nothing new was put. Every start cell is held in place while the new
# ones are legalized.
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus FIRM }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

# spare cells
set spare_leave_gaps 1
source eco/spares.tcl

# nets to route again
# Their wires still run to the pins they had, so they are routed from scratch.
set handle [open $reports/eco_touched_nets.txt w]
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    puts $handle $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
close $handle
puts "eco: [llength [lsort -unique $touched_nets]] nets touched, $rerouted of them had wires"
set handle [open $build/created_cells.txt w]
foreach inst $created { puts $handle [$inst getName] }
close $handle

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

write_db $build/1_patch.odb
