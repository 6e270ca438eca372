# Routing stage of a metal-only ECO: only the touched nets get new wire, on M1-M4

set design_db $::env(CHEST_BUILD)/1_patch.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
file delete $reports/metal_congestion_start.rpt $reports/metal_congestion_new.rpt
set started [clock milliseconds]
proc elapsed {} { format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}] }

# touched nets
set touched [dict create]
foreach line [split [string trim [read_file $build/touched_nets.txt]] \n] {
    if {[llength $line] != 2 || [lindex $line 1] ni {full branch}} {
        error "metal: touched_nets.txt line not read: $line"
    }
    lassign $line name kind
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { error "metal: touched net $name is not a signal net" }
    dict set touched $name $kind
}

# shapes of a net's wire as {layer x1 y1 x2 y2}, a via as its two metals at its centre
proc wire_metal {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set metal {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend metal [list $layer $x $y $x $y]
            }
        } else {
            lappend metal [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $metal
}

# A full net is routed again whole, so its old wire must lie on M1-M4: above,
# the frozen layers would change. A branch net whose wire lies there too is
# routed whole as well, since a branch must reach the old wire at an old pin,
# whose access can clash with the fixed wires beside it.
proc top_level {net} {
    set top 0
    foreach item [wire_metal $net] { set top [expr {max($top, [[lindex $item 0] getRoutingLevel])}] }
    return $top
}
dict for {name kind} $touched {
    set top [top_level [$block findNet $name]]
    if {$kind eq "full" && $top > 4} {
        error "metal: full net $name has wire on M$top, which a metal-only ECO must keep"
    }
    if {$kind eq "branch" && $top <= 4} {
        dict set touched $name full
        puts "metal: branch net $name lies on M1-M4 and is routed whole"
    }
}
set listing [open $build/routed_nets.txt w]
dict for {name kind} $touched { puts $listing "$name $kind" }
close $listing

# start DEF, against which the routed one is compared
write_def $build/1_patch.def

# Routing marks the nets that it takes for clocks, so every net's use is
# kept here and set back afterwards.
set uses [lmap net [$block getNets] {list $net [$net getSigType]}]

# congestion of the start
# The global router routes only nets without wire and counts no existing wire
# into a gcell's demand, so every net is routed globally anew, as in the flow,
# in a trial that is taken back with all its wires. The markers of the flow's
# last global route are dropped first, since the report would otherwise repeat
# them; with no overflow it writes no report.
begin_trial
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
source flow/route_layers.tcl
global_route -allow_congestion -verbose -congestion_report_file $reports/metal_congestion_start.rpt
end_trial -undo
lassign [[$block getGCellGrid] getGridPatternX 0] grid_x - step_x
lassign [[$block getGCellGrid] getGridPatternY 0] grid_y - step_y
set overflowing [dict create]
set handle [open [expr {[file exists $reports/metal_congestion_start.rpt] ? "$reports/metal_congestion_start.rpt" : "/dev/null"}]]
while {[gets $handle line] >= 0} {
    if {[regexp {violation type: (\S+)} $line -> direction]} continue
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} continue
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
        set column [expr {int((($x1 + $x2) / 2 * [$block getDefUnits] - $grid_x) / $step_x)}]
        set row [expr {int((($y1 + $y2) / 2 * [$block getDefUnits] - $grid_y) / $step_y)}]
        dict lappend overflowing "$column $row" "$direction capacity $capacity usage $usage overflow $over"
    }
}
close $handle
puts "metal: [dict size $overflowing] gcells overflow in the start's global route ([elapsed])"

# Pins move between nets below, also those of dont_touch spares and ties,
# which are freed for the move only.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marks [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
    foreach object [list $inst $old $net] { $object setDoNotTouch 0 }
    $iterm connect $net
    foreach object [list $inst $old $net] mark $marks { $object setDoNotTouch $mark }
}

# pins that a net's wire reaches: a via or a wire on the pin's layer in its box
proc reached_pins {net} {
    set metal [wire_metal $net]
    set reached {}
    foreach iterm [$net getITerms] {
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        set box [$iterm getBBox]
        foreach item $metal {
            lassign $item layer x1 y1 x2 y2
            if {[$layer getName] in $layers && $x1 <= [$box xMax] && $x2 >= [$box xMin]
                && $y1 <= [$box yMax] && $y2 >= [$box yMin]} {
                lappend reached $iterm
                break
            }
        }
    }
    return $reached
}

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# branch nets
# The new pins of a branch net go, with the old pin nearest to them, onto a
# scratch net, and the branch net itself is held with the rest. After routing
# the scratch net's wire is added to the branch net's own, which stays exactly
# as it was.
set branches {}
dict for {name kind} $touched {
    if {$kind ne "branch"} continue
    set net [$block findNet $name]
    set reached [reached_pins $net]
    set new [lmap iterm [$net getITerms] {expr {$iterm in $reached ? [continue] : $iterm}}]
    if {![llength $new]} {
        puts "metal: branch net $name has no new pin"
        continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $new {
        lassign [centre $iterm] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $new]}]
        set y [expr {$y + $pin_y / [llength $new]}]
    }
    set anchor {}
    set nearest Inf
    foreach iterm $reached {
        lassign [centre $iterm] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set anchor $iterm
        }
    }
    set scratch [odb::dbNet_create $block metal_branch_[expr {[llength $branches] / 4}]]
    $scratch setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} { $scratch setNonDefaultRule [$net getNonDefaultRule] }
    foreach iterm [concat $new $anchor] { move_pin $iterm $scratch }
    if {$anchor eq ""} {
        puts "metal: branch net $name has no wire, so its [llength $new] pins are routed anew"
    } else {
        puts [format "metal: branch net %s gains %d pins, joined at %s/%s %.1f um from them" $name [llength $new] \
            [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {$nearest / [$block getDefUnits]}]]
    }
    lappend branches $net $scratch $new $anchor
}

# held nets
# Every other routed net is made special, with its wire copied as special
# wires, so the router treats it as fixed metal of that net. The regular wire
# is detached meanwhile, since the router counts it and its copy as shorts,
# and goes back unchanged afterwards.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $touched [$net getName]] && [dict get $touched [$net getName]] eq "full"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $copy $via {*}[$shape getViaXY] STRIPE
        } else {
            odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
puts "metal: [expr {[llength $held] / 2}] nets held ([elapsed])"

# full nets start bare
set routed {}
dict for {name kind} $touched {
    set net [$block findNet $name]
    if {$kind ne "full"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend routed $net
}
foreach {net scratch pins anchor} $branches { lappend routed $scratch }

# route
# Only full and scratch nets are left to route, none with old wire, so the
# layer range M2-M4 binds the router too. The flow's range is set back
# afterwards, since the database keeps it.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -allow_congestion -congestion_report_file $reports/metal_congestion_new.rpt
detailed_route -output_drc $reports/metal_route_drc.rpt -verbose 1
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
puts "metal: routed ([elapsed])"

# congestion where the new wire runs
set gcells [dict create]
foreach net $routed {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set column [expr {([$box xMin] - $grid_x) / $step_x}]} {$column * $step_x + $grid_x < [$box xMax]} {incr column} {
            for {set row [expr {([$box yMin] - $grid_y) / $step_y}]} {$row * $step_y + $grid_y < [$box yMax]} {incr row} {
                dict set gcells "$column $row" 1
            }
        }
    }
}
set crowded [lmap gcell [dict keys $gcells] {expr {[dict exists $overflowing $gcell] ? $gcell : [continue]}}]
set handle [open $reports/metal_congestion.txt w]
puts $handle "# new wire crosses [dict size $gcells] gcells, [llength $crowded] of them overflowing in the start's global route"
foreach gcell $crowded {
    lassign $gcell column row
    foreach mark [dict get $overflowing $gcell] {
        puts $handle [format "%.2f %.2f %s" [expr {($grid_x + $column * $step_x) / double([$block getDefUnits])}] \
            [expr {($grid_y + $row * $step_y) / double([$block getDefUnits])}] $mark]
    }
}
close $handle
puts "metal: the new wire crosses [dict size $gcells] gcells, [llength $crowded] of them overflowing"

# The router sees the anchor pin of a scratch net under its branch net's old
# via, and counts that as a short, with spacing and area faults where the new
# wire meets the old one. Those are faults between two pieces of one net, so
# they are left to the rule check of the joined layout below; any marker that
# involves another net fails the stage here.
set anchors [dict create]
foreach {net scratch pins anchor} $branches {
    if {$anchor ne ""} { dict set anchors [$net getName] [$scratch getName] }
}
set anchor_marks 0
set other_marks {}
set names {}
foreach line [split [read_file $reports/metal_route_drc.rpt] \n] {
    if {[regexp {srcs: (.*)} $line -> sources]} {
        set names [lsort [lmap source $sources {string range $source 4 end}]]
        continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
    set known 0
    dict for {name scratch} $anchors {
        if {$names in [list [list $name] [list $scratch] [lsort [list $name $scratch]]]} { set known 1 }
    }
    if {$known} { incr anchor_marks } else { lappend other_marks "$names at $x1 $y1" }
}
puts "metal: the router left $anchor_marks markers between branch nets and their new wire and [llength $other_marks] others"
if {[llength $other_marks]} { error "metal: the router left violations: [lrange $other_marks 0 4]" }

# held nets back to regular
foreach {net wire} $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}

# scratch wire onto the branch nets
foreach {net scratch pins anchor} $branches {
    if {[$net getWire] eq "NULL"} {
        set wire [$scratch getWire]
        $wire detach
        $wire attach $net
    } else {
        [$net getWire] append [$scratch getWire]
    }
    foreach iterm [concat $pins $anchor] { move_pin $iterm $net }
    odb::dbNet_destroy $scratch
}

set retyped 0
foreach item $uses {
    lassign $item net use
    if {[$net getSigType] ne $use} {
        $net setSigType $use
        incr retyped
    }
}
puts "metal: use set back on $retyped nets"

# checks
# Every net with two or more pins must have its wire, the wiring must have no
# open or dead end, and the joined layout must pass the rule check.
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
set faults [check_wiring]
puts "metal: $faults wiring faults"
if {$faults} { error "metal: the wiring has $faults faults" }
drt::check_drc -output_file $reports/metal_final_drc.rpt
set violations [regexp -all -line {^violation type} [read_file $reports/metal_final_drc.rpt]]
puts "metal: $violations violations on the whole layout ([elapsed])"
if {$violations} { error "metal: the routed layout has $violations violations" }

write_db $build/5_metal.odb
write_def $build/5_metal.def
