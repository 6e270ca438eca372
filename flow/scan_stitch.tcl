# Scan chains for chest, stitched by location after the first global placement
# Chains 0 to 6 hold the clk flops in equal parts, chain 7 the reg_clk flops.

set block [ord::get_db_block]

# clock domain of a flop
# Follows the clock pin back through clock gates, buffers and inverters to
# the port that feeds it.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"
        $iterm connect [[ord::get_db_block] findNet "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}

# flops by domain
set flops [dict create clk {} reg_clk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend flops $root $inst
    dict set domain_of [$inst getName] $root
}

# first synchronizer stages
# A flop whose data comes straight from a flop of the other domain must not
# end a chain, or its output would reach a port that the crossing check reads.
proc first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [[$iterm getInst] getName]
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# order by location
# Bands of a few rows, walked west to east and back, so that each chain
# covers one compact stretch of the die.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}
set band [expr {int(4 * 0.27 * [$block getDefUnits])}]

set chains {}
set core_flops [serpentine [dict get $flops clk] $band]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan(core_chains)} {incr chain} {
    set first [expr {$chain * $count / $scan(core_chains)}]
    set last [expr {($chain + 1) * $count / $scan(core_chains) - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine [dict get $flops reg_clk] $band]

# stitch
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set tail [lindex $members end]
    if {[first_stage $tail $domain_of]} {
        set index [expr {[llength $members] - 2}]
        while {$index >= 0 && [first_stage [lindex $members $index] $domain_of]} { incr index -1 }
        if {$index < 0} { error "scan: chain $chain holds only first synchronizer stages" }
        set swap [lindex $members $index]
        lset members $index $tail
        lset members end $swap
    }

    set previous [$block findNet "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # Scan outputs are gated by test_mode, so that in functional mode they hold
    # 0 and carry neither an unreset flop's value nor its toggling out of the
    # block.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [$block findNet test_mode]
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED
    set previous $gated

    # The port keeps its output buffer, which now reads the gated chain end.
    set port_net [$block findNet "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} { $driver disconnect }
        set port [$block findBTerm "scan_out\[$chain\]"]
        $port disconnect
        $port connect $previous
    }
    lappend lengths [llength $members]
}

# unused tie cells
foreach inst [$block getInsts] {
    if {![string match TIE*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set net [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
    }] 0]
    if {$net eq "" || $net eq "NULL" || [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
    }
}

puts "scan: chains of [join $lengths {, }] flops"
