# Clock tree of chest: register trees, SRAMs hung on them, repair behind the tree

set design_db $::env(CHEST_BUILD)/2_place.odb
source flow/setup.tcl
source flow/reports.tcl
set block [ord::get_db_block]

# SRAM clock gates
# Each SRAM is clocked through its own gate. The tree builder would balance
# the gate against the registers and leave the SRAM's inputs short of hold, so
# the gates come off the net now and are tapped into the tree afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [$block findInst [regsub {\.u_macro$} [$inst getName] .u_macro_clock.u_icg]]
    if {$gate eq "NULL"} { error "cts: no clock gate for [$inst getName]" }
    set clock_pin [$gate findITerm CLK]
    dict set sram_gates [$inst getName] [list [$gate getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}

# tree
# Estimates take the clock wires as M6. Above M4 the router lays most clock
# wire on M6 and M7, and a tree built for M5 wires came out a level deeper and
# 18 ps later once routed. The skew bound keeps port registers near the mean
# arrival.
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -max_skew $cts(max_skew) -max_slew $cts(leaf_slew)

# SRAM gates onto the tree
# An SRAM must see its clock before its request registers do: its inputs need
# 50 ps of hold, more than a register's clock-to-output. Each gate is placed
# beside its SRAM's clock pin and fed from the ungated tree net, within reach,
# whose fast-corner arrival puts the SRAM's clock a set lead ahead of the
# earliest request register. The lead also goes to the read path, which starts
# at the SRAM's 218 ps clock-to-output.
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                    lappend found [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc request_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        for {set hops 0} {$hops < 4} {incr hops} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                lappend registers $inst
                break
            }
            if {![regexp {^(BUF|INV|HB)} $master]} break
            set net [[$inst findITerm A] getNet]
        }
    }
    return [lsort -unique $registers]
}

proc fast_arrival {inst pin} {
    set name [string map {[ \\[ ] \\]} [$inst getName]/$pin]
    return [get_property [get_pins $name] arrival_min_rise]
}

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDefUnits]
set reach [expr {round($cts(sram_tap_reach) * $dbu)}]
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
dict for {sram_name entry} $sram_gates {
    lassign $entry gate_name clock
    set sram [$block findInst $sram_name]
    set gate [$block findInst $gate_name]
    set clock_pin [$sram findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    $gate setLocation [expr {$pin_x + $side * round(4 * $dbu)}] $pin_y
    $gate setPlacementStatus PLACED

    # The gate is too weak for the SRAM's clock pin, so a buffer drives it.
    set label [string map {. _} [lindex [split $sram_name .] 0]]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_$label]
    $buffer setLocation [expr {$pin_x + $side * round(2 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clknet_$label]
    $sram_net setSigType CLOCK
    set gated_net [$clock_pin getNet]
    $clock_pin disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net

    set registers [request_registers $sram]
    if {[llength $registers] == 0} { error "cts: no request registers found for $sram_name" }
    set earliest [tcl::mathfunc::min {*}[lmap register $registers { fast_arrival $register CLK }]]

    # taps within reach, by the fast arrival at their driver
    set taps {}
    foreach net [tree_nets [$block findNet $clock]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
        lappend taps [list $net [fast_arrival [$driver getInst] [[$driver getMTerm] getName]]]
    }
    if {![llength $taps]} { error "cts: no tree net of $clock within reach of $sram_name" }

    # The delay from the tap to the SRAM's pin (wire, gate and buffer) is
    # taken from each try, and the choice made again.
    set offset $cts(sram_gate_delay)
    foreach round {1 2 3} {
        set target [expr {$earliest - $cts(sram_lead) - $offset}]
        set best [lindex [lsort -real -index 1 [lmap tap $taps {
            list [lindex $tap 0] [expr {abs([lindex $tap 1] - $target)}] [lindex $tap 1]
        }]] 0]
        lassign $best tap_net miss tap_arrival
        set gate_clock [$gate findITerm CLK]
        if {[$gate_clock getNet] ne "NULL"} { $gate_clock disconnect }
        $gate_clock connect $tap_net
        estimate_parasitics -placement
        set sram_arrival [fast_arrival $sram clk]
        set offset [expr {$sram_arrival - $tap_arrival}]
        puts [format "cts:   round %d: tap %s at %.1f ps for a target of %.1f, %.1f ps from tap to SRAM" $round [$tap_net getName] $tap_arrival $target $offset]
    }
    puts [format "cts: %s gated from %s, fast arrival %.1f ps against %.1f at the earliest of %d request registers (lead %.1f ps)" \
        $sram_name [$tap_net getName] $sram_arrival $earliest [llength $registers] [expr {$earliest - $sram_arrival}]]
}
detailed_placement
global_connect

# constraints behind the tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/chest_flow.sdc
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_stage cts_before_repair

# repair
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew >> $build/reports/cts_skew.txt
report_stage cts

write_db $build/3_cts.odb
