# SLVT cells of chest, chosen by setup slack within a budget

set design_db $::env(CHEST_BUILD)/3_cts.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# budget
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr standard_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
}
set budget [expr {int(floor($slvt(budget_share) * $standard_cells))}]
puts "slvt: $standard_cells standard cells, budget $budget SLVT cells ([format %.0f [expr {100 * $slvt(budget_share)}]]%), $slvt_cells SLVT before"

# Clock-tree cells, clock gates, flops, hold and port buffers and spares keep
# their flavour. A cell with little hold slack also keeps it, since SLVT is
# faster at FF too, and that keeps SLVT off the paths into the SRAM inputs.
proc eligible {inst} {
    if {[regexp {^(clkbuf|clkload|hold|port_buffer|spare)} [$inst getName]]} { return 0 }
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_[LR]$} $master]} { return 0 }
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $master]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]]
        if {[get_property $pin slack_min] < $::slvt(hold_guard)} { return 0 }
    }
    return 1
}

proc twin {master} {
    regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL name
    return $name
}

# cells of a path's data part, each with its delay
proc path_cells {path_end} {
    set cells {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL"} { lappend cells [list $inst [expr {$arrival - $previous}]] }
        }
        set previous $arrival
    }
    return $cells
}

proc ends_below {target} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max $target \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set end [get_property $path_end endpoint]
        set end_inst [[ord::get_db_block] findInst [get_full_name [get_cells -quiet -of_objects $end]]]
        if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} continue
        lappend ends $path_end
    }
    return $ends
}

# flop sizes
# Repair at 833 ps leaves many flops at x2 to x4, and a strong flop on a
# datapath register that toggles every cycle costs the slow bin's logic power.
# Each goes back to x1 of its flavour where the paths through its pins keep
# the margin, and stays as it was where they would not. The SLVT rounds below
# then win back what the smaller flops cost, at far less power.
proc flop_slack {cell pins} {
    tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]
}
set flops_tried 0
set flops_resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx[234]_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
    incr flops_tried
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    set pins [get_pins -of_objects $cell -filter "direction==output"]
    lappend pins [get_pins -of_objects $cell -filter "name==D"]
    if {[flop_slack $cell $pins] < $slvt(flop_margin)} continue
    replace_cell $cell SDFHx1_ASAP7_75t_$flavour
    if {[flop_slack $cell $pins] < $slvt(flop_margin)} {
        replace_cell $cell $master
    } else {
        incr flops_resized
    }
}
set worst [get_property [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack] 0] slack]
puts [format "slvt: %d of %d flops at x2 to x4 back to x1, worst setup %.1f ps" $flops_resized $flops_tried $worst]

# rounds
# Each round takes the worst endpoints below the target, and on each one's
# path swaps the cells with the most delay first until their estimated gain
# covers its shortfall. The design is timed again before the next round.
set swapped {}
set stop ""
for {set round 1} {$round <= $slvt(max_rounds)} {incr round} {
    set ends [ends_below $slvt(target)]
    if {![llength $ends]} { set stop "no endpoint below the target"; break }
    set chosen {}
    foreach path_end [lrange $ends 0 [expr {$slvt(round_ends) - 1}]] {
        set shortfall [expr {$slvt(target) - [get_property $path_end slack]}]
        set gain 0.0
        foreach cell [lsort -real -decreasing -index 1 [path_cells $path_end]] {
            lassign $cell inst delay
            if {[dict exists $swapped [$inst getName]] || [dict exists $chosen [$inst getName]]} continue
            if {![eligible $inst]} continue
            set share [expr {[string match *_R [[$inst getMaster] getName]] ? $slvt(gain_rvt) : $slvt(gain_lvt)}]
            dict set chosen [$inst getName] $inst
            set gain [expr {$gain + $share * $delay}]
            if {$gain >= $shortfall} break
        }
    }
    if {![dict size $chosen]} { set stop "no eligible cell left on the failing paths"; break }
    set room [expr {$budget - $slvt_cells - [dict size $swapped]}]
    if {[dict size $chosen] > $room} {
        set chosen [dict create {*}[lrange $chosen 0 [expr {2 * $room - 1}]]]
        set stop "budget spent"
    }
    dict for {name inst} $chosen {
        replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [twin [[$inst getMaster] getName]]
        dict set swapped $name [[$inst getMaster] getName]
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack] 0] slack]
    puts [format "slvt: round %d, %d ends below %+.0f ps, %d cells swapped (%d in all), worst setup %.1f ps" \
        $round [llength $ends] $slvt(target) [dict size $chosen] [dict size $swapped] $worst]
    if {$stop ne ""} break
}
if {$stop eq ""} { set stop "round limit" }
set total [expr {$slvt_cells + [dict size $swapped]}]
puts [format "slvt: stopped (%s), %d SLVT cells of %d, %.1f%% (budget %d)" $stop $total $standard_cells \
    [expr {100.0 * $total / $standard_cells}] $budget]

# legal placement
# The twins and the smaller flops fit their sites, so nothing moves; the
# check proves it.
check_placement

# reports
file mkdir $build/reports
set listing [open $build/reports/slvt_cells.txt w]
puts $listing "# instance former_master"
dict for {name master} $swapped { puts $listing "$name $master" }
close $listing
estimate_parasitics -placement
report_stage slvt

write_db $build/3_slvt.odb
