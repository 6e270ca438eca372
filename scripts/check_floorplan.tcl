# Holds the placed chest and the flow's settings to the floorplan and scan targets

if {[info exists ::env(CHEST_SETTINGS)]} {
    source $::env(CHEST_SETTINGS)
} else {
    source flow/settings.tcl
}
set build $::env(CHEST_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}
proc fail {text} { lappend ::failures $text }

# Limits that the check holds: utilization at most two points over the
# setting, the outline exactly the settings' rows and sites, channels within
# 1 um of the setting, and every signal pin where the pin table puts it.
set utilization_tolerance 0.02
set channel_tolerance 1.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_lef $platform/lef/$sram.lef
}

# The floorplan's DEF gives the starting utilization; the placed one has the
# chains. Every other target is held on both.
set design_def $::env(CHEST_CHECK_DEF)
set at_floorplan [string match *floorplan* [file tail $design_def]]
read_def $design_def
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
proc um {value} { expr {$value / $::dbu} }
if {[info exists ::env(CHEST_CHECK_EDIT)]} {
    source $::env(CHEST_CHECK_EDIT)
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set outline_width [expr {$floorplan(sites) * 0.054 + 2 * $floorplan(core_margin)}]
set outline_height [expr {$floorplan(rows) * 0.27 + 2 * $floorplan(core_margin)}]
if {abs($die_width - $outline_width) > 0.001 || abs($die_height - $outline_height) > 0.001} {
    fail [format "outline %.3f x %.3f um is not %.3f x %.3f um" $die_width $die_height $outline_width $outline_height]
}

# pins
# Each signal pin against its line in the pin table, centre and layer.
set table [open $floorplan(pins)]
set placed 0
foreach line [split [read $table] \n] {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} continue
    incr placed
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        fail "pin $name is missing"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {abs($centre_x - $x) > 0.001 || abs($centre_y - $y) > 0.001 || [[$box getTechLayer] getName] ne $layer} {
        fail [format "pin %s is at (%.3f, %.3f) on %s, the table has (%s, %s) on %s" $name $centre_x $centre_y \
            [[$box getTechLayer] getName] $x $y $layer]
    }
}
close $table
if {$placed == 0} { fail "$floorplan(pins) holds no pin" }

# utilization at the floorplan
# Cells of the netlist (flops are scan flops by now) and SRAMs over the core
# less the keep-out; taps, endcaps and fill are not counted.
set keepout [list [expr {[$die xMax] - round($floorplan(keepout) * $dbu)}] [expr {[$die yMax] - round($floorplan(keepout) * $dbu)}] [$die xMax] [$die yMax]]
proc overlap {box other} {
    expr {max(0, min([lindex $box 2], [lindex $other 2]) - max([lindex $box 0], [lindex $other 0])) *
          max(0, min([lindex $box 3], [lindex $other 3]) - max([lindex $box 1], [lindex $other 1]))}
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set free [expr {([$core dx] * double([$core dy]) - [overlap $core_box $keepout]) / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {$used / $free}]
puts [format "check_floorplan: %s, utilization %.1f%% of %.0f um2" [file tail $design_def] [expr {100 * $utilization}] $free]
if {$at_floorplan && $utilization - $floorplan(utilization) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * ($floorplan(utilization) + $utilization_tolerance)}]]
}

# keep-out
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] > 0} {
        fail "instance [$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] > 0} {
        fail "row [$row getName] runs into the keep-out"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout] > 0} {
                fail "supply wire of [$net getName] on [[$shape getTechLayer] getName] crosses the keep-out"
                break
            }
        }
    }
    # A routed net's box may span the keep-out's corner while its shapes go round it.
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {$box eq "NULL" || [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] == 0} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout] > 0} {
            fail "wire of net [$net getName] reaches into the keep-out on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# pin sides
proc edge_of {bterm die} {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {side patterns} $floorplan(pin_sides) {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $wanted eq ""} { set wanted $side }
        }
    }
    set edge [edge_of $bterm $die]
    if {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, not $wanted"
    }
    if {[regexp {^reg_(req|write|addr|wdata|ack|rdata)} $name]} {
        set x [um [[$bterm getBBox] xCenter]]
        if {$x < $die_width / 3 || $x > 2 * $die_width / 3} {
            fail [format "register port pin %s at x %.1f um is outside the middle third" $name $x]
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > 7} { fail "pin $name is on [[$box getTechLayer] getName], above M7" }
        }
    }
}

# SRAM row
# Order west to east as set, pairs mirrored so that pin edges face each
# other across the channel, tops flush with the core.
set srams {}
foreach name $floorplan(sram_order) {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
        fail "SRAM $name.u_macro is missing"
        continue
    }
    lappend srams $inst
}
set previous_x ""
foreach inst $srams wanted [lrepeat [expr {[llength $srams] / 2}] MY R0] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $wanted} {
        fail "SRAM [$inst getName] is in [$inst getOrient], not $wanted"
    }
    if {[$box yMax] != [$core yMax]} {
        fail [format "SRAM %s top at %.3f um is not flush with the core top at %.3f um" [$inst getName] [um [$box yMax]] [um [$core yMax]]]
    }
    if {$previous_x ne "" && [$box xMin] < $previous_x} {
        fail "SRAM [$inst getName] is out of the west-to-east order"
    }
    set previous_x [$box xMax]
}
foreach {west east} $srams {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($channel - $floorplan(channel)) > $channel_tolerance} {
        fail [format "channel between %s and %s is %.2f um, not %.1f" [$west getName] [$east getName] $channel $floorplan(channel)]
    }
}

# scan chains
# Each chain runs from scan_in[i] through scan inputs and outputs to
# scan_out[i]; the core chains are equal to within one flop.
# Repair may have put buffers or inverters into the scan paths, so the trace
# passes through any cell of one input and one output, and through the AND
# gate that holds each scan output low outside test mode.
proc next_in_chain {net port} {
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {[$net getName] eq $port} { return [list port $net] }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
        }
        if {$depth >= 64} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
            if {[string match scan_out_gate_* [$inst getName]]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {$depth + 1}]
                continue
            }
            set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
            if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
            lappend queue [[lindex $outputs 0] getNet] [expr {$depth + 1}]
        }
    }
    return {}
}
set lengths {}
for {set chain 0} {!$at_floorplan && $chain < $scan(chains)} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set port "scan_out\[$chain\]"
    set length 0
    set reaches 0
    while {$net ne "NULL" && $length <= 100000} {
        lassign [next_in_chain $net $port] kind object
        if {$kind eq "port"} { set reaches 1 }
        if {$kind ne "flop"} break
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {!$length || !$reaches} {
        fail "scan chain $chain is not stitched from scan_in\[$chain\] to $port ($length flops found)"
    }
    lappend lengths $length
}
if {!$at_floorplan} {
    set core_lengths [lrange $lengths 0 [expr {$scan(core_chains) - 1}]]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        fail "core scan chains differ by more than one flop: $core_lengths"
    }
    puts "check_floorplan: scan chains of [join $lengths {, }] flops"
}

# routing layers
# Signals and clocks on M2 to M7, supplies on M8 and M9 with their pins on M9.
if {$route(signal_layers) ne "M2-M7" || $route(clock_layers) ni {M2-M7 M3-M7 M4-M7} || $route(supply_layers) ne {M8 M9}} {
    fail "routing layers are set to $route(signal_layers), clocks $route(clock_layers), supplies $route(supply_layers)"
}
foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    if {![llength $layers] || [lsort -unique $layers] ne "M9"} {
        fail "supply pins of $net are on [lsort -unique $layers], not M9"
    }
}

if {[llength $failures]} {
    puts "check_floorplan: FAIL"
    foreach failure $failures { puts "  $failure" }
    exit 1
}
puts "check_floorplan: pass"
