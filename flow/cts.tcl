# Clock tree of chest: register trees, SRAMs hung on them, repair behind the tree

set design_db $::env(CHEST_BUILD)/2_place.odb
source flow/setup.tcl
source flow/reports.tcl
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their interface flops. They come off the net now and are hung on
# the nearest leaf of their register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# tree
# Estimates take the clock wires as M6. Above M4 the router lays most clock
# wire on M6 and M7, and a tree built for M5 wires came out a level deeper and
# 18 ps later once routed. The skew bound keeps port registers near the mean
# arrival.
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -max_skew $cts(max_skew)

# SRAMs onto the tree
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
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}
# Each SRAM gets a clock buffer of its own beside its pin, fed from the net
# that drives the nearest leaf buffer, so that its clock arrives with the
# registers of that leaf. The SRAM's clock pin is too heavy to share a leaf.
set leaf_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDefUnits]
dict for {name clock} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [tree_nets [$block findNet $clock]] {
        if {![drives_registers $net]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $iterm
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "cts: no leaf of $clock for $name" }
    set leaf_input [[$best getInst] findITerm A]
    set leaf_input [expr {$leaf_input eq "NULL" ? [$best getNet] : [$leaf_input getNet]}]
    set label [string map {. _} [lindex [split $name .] 0]]
    set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_$label]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * round(2 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clknet_$label]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    puts [format "cts: %s on its own buffer from %s, beside leaf %s" $name [$leaf_input getName] [[$best getInst] getName]]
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
