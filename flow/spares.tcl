# Spare cells for metal-only fixes, placed into the free rows of the placed chest

# group
# The kit has no 2:1 multiplexer. A spare AO22 with a spare INVx1 on its select
# makes one (A1 = A, A2 = select inverted, B1 = B, B2 = select), so there are
# as many INVx1 as AO22 and one more.
set spare_group {
    inv     INVx1_ASAP7_75t_R      3
    inv4    INVx4_ASAP7_75t_R      1
    buf     BUFx2_ASAP7_75t_R      1
    buf4    BUFx4_ASAP7_75t_R      1
    nand2   NAND2x1_ASAP7_75t_R    2
    nor2    NOR2x1_ASAP7_75t_R     2
    aoi21   AOI21x1_ASAP7_75t_R    1
    oai21   OAI21x1_ASAP7_75t_R    1
    aoi22   AOI22x1_ASAP7_75t_R    1
    oai22   OAI22x1_ASAP7_75t_R    1
    ao22    AO22x1_ASAP7_75t_R     2
    xor2    XOR2x1_ASAP7_75t_R     1
    xnor2   XNOR2x1_ASAP7_75t_R    1
    flop    SDFHx1_ASAP7_75t_R     2
    gate    ICGx5_ASAP7_75t_R      1
}
set spare_tie TIELOx1_ASAP7_75t_R

# grid
# Columns and rows of groups over the logic strip. Every point of the logic
# area must lie within spare_reach um, counted along x plus along y, of every
# cell of one complete group.
set spare_strip_grid {9 2}
if {[info exists floorplan(spare_grid)]} {
    set spare_strip_grid $floorplan(spare_grid)
}
set spare_reach 40
set spare_fill {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set channel [expr {round($floorplan(channel) * $dbu)}]
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        error "spares: the block holds spare cells already ([$inst getName])"
    }
    if {[$inst getPlacementStatus] eq "UNPLACED"} {
        error "spares: [$inst getName] is unplaced, and the legalization here would place it"
    }
}

# obstacles
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set obstacles [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set macro_boxes $obstacles
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# sites on a grid of nx by ny cells over a box, at the cells' centres
proc grid_sites {obstacles x1 y1 x2 y2 nx ny} {
    set sites {}
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            set x [expr {round($x1 + ($x2 - $x1) * ($i + 0.5) / $nx)}]
            set y [expr {round($y1 + ($y2 - $y1) * ($j + 0.5) / $ny)}]
            set free 1
            foreach box $obstacles {
                lassign $box ox1 oy1 ox2 oy2
                if {$x >= $ox1 && $x <= $ox2 && $y >= $oy1 && $y <= $oy2} { set free 0 }
            }
            if {$free} { lappend sites [list $x $y] }
        }
    }
    return $sites
}

# strip
set strip_top [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
lassign $spare_strip_grid columns rows
set sites [grid_sites $obstacles [$core xMin] [$core yMin] [$core xMax] $strip_top $columns $rows]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {($strip_top - [$core yMin]) / double($rows)}]

# beside each SRAM's pins
# A quarter of the macro's height from its bottom when the pins face east and
# from its top when they face west, so the two groups of a shared channel stand
# apart.
foreach inst $macros {
    set box [$inst getBBox]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
        incr pins
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$pin_x / $pins > $centre_x} {
        lappend sites [list [expr {[$box xMax] + $channel / 2}] [expr {[$box yMin] + [$box dy] / 4}]]
    } else {
        lappend sites [list [expr {[$box xMin] - $channel / 2}] [expr {[$box yMax] - [$box dy] / 4}]]
    }
}

# wider gaps above the strip
# Space between the SRAM row's ends and the core edges, and under a shorter
# SRAM, gets its own grid at the strip's pitch. Sites in the keep-out drop out.
set spans [lsort -integer -index 0 [lmap box $macro_boxes {
    expr {[lindex $box 1] == $strip_top ? [list [lindex $box 0] [lindex $box 2]] : [continue]}
}]]
set gaps {}
set x [$core xMin]
foreach span $spans {
    lassign $span left right
    if {$left > $x} { lappend gaps [list $x $left] }
    set x [expr {max($x, $right)}]
}
if {$x < [$core xMax]} { lappend gaps [list $x [$core xMax]] }
foreach gap $gaps {
    lassign $gap left right
    if {$right - $left <= $channel} continue
    set top [$core yMax]
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 < $right && $x2 > $left && $y1 > $strip_top} { set top [expr {min($top, $y1)}] }
    }
    set nx [expr {int(ceil(($right - $left) / $pitch_x))}]
    set ny [expr {int(ceil(($top - $strip_top) / $pitch_y))}]
    lappend sites {*}[grid_sites $obstacles $left $strip_top $right $top $nx $ny]
}

# free space
# Free runs of each row, as {left right} keyed by the row's bottom. Fill counts
# as free, so the script also runs on a block whose fill was taken out. Rows
# beside the SRAMs come in pieces.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
foreach row [$block getRows] {
    dict set occupied [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        foreach y [dict keys $occupied] {
            if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
                dict lappend occupied $y [list [$box xMin] [$box xMax]]
            }
        }
    } elseif {[dict exists $occupied [$box yMin]]} {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set runs {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    foreach span [lsort -integer -index 0 [dict get $occupied [$box yMin]]] {
        lassign $span left right
        if {$right <= $x || $left >= [$box xMax]} continue
        if {$left > $x} { dict lappend runs [$box yMin] [list $x $left] }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} { dict lappend runs [$box yMin] [list $x [$box xMax]] }
}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# places
# Cells are taken widest first, and each goes to the free place nearest its
# group's site, counted along x plus along y. The search widens row by row when
# a crowded site has no room.
set cells {}
foreach {kind master count} $spare_group {
    for {set n 0} {$n < $count} {incr n} { lappend cells [list ${kind}_$n $master] }
}
lappend cells [list tielo $spare_tie]
set cells [lsort -decreasing -integer -index 2 [lmap cell $cells {
    list {*}$cell [[$db findMaster [lindex $cell 1]] getWidth]
}]]

proc place_group {runs cells site_width row_height site_x site_y reach} {
    set free {}
    dict for {y row_runs} $runs {
        if {abs($y + $row_height / 2 - $site_y) > $reach} continue
        foreach run $row_runs {
            lassign $run left right
            if {$right < $site_x - $reach || $left > $site_x + $reach} continue
            lappend free [list $y $left $right]
        }
    }
    set spots {}
    foreach cell $cells {
        lassign $cell name master width
        set best {}
        set index 0
        foreach slot $free {
            lassign $slot y left right
            if {$right - $left >= $width} {
                set x [expr {$left + round(($site_x - $width / 2 - $left) / double($site_width)) * $site_width}]
                set x [expr {min(max($x, $left), $right - $width)}]
                set distance [expr {abs($x + $width / 2 - $site_x) + abs($y + $row_height / 2 - $site_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index $y $x]
                }
            }
            incr index
        }
        if {$best eq ""} { return {} }
        lassign $best - index y x
        lassign [lindex $free $index] - left right
        set free [lreplace $free $index $index [list $y $left $x] [list $y [expr {$x + $width}] $right]]
        lappend spots [list $name $master $x $y $width]
    }
    return $spots
}

set groups {}
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
    lassign $site site_x site_y
    set spots {}
    foreach reach_rows {12 24 48} {
        set spots [place_group $runs $cells $site_width $row_height $site_x $site_y [expr {$reach_rows * $row_height}]]
        if {[llength $spots]} break
    }
    if {![llength $spots]} {
        error [format "spares: no room for a group near (%.2f, %.2f)" [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
    }
    lappend groups $spots

    # the spots taken leave the free runs
    foreach spot $spots {
        lassign $spot - - x y width
        set row_runs {}
        foreach run [dict get $runs $y] {
            lassign $run left right
            if {$right <= $x || $left >= $x + $width} {
                lappend row_runs $run
                continue
            }
            if {$left < $x} { lappend row_runs [list $left $x] }
            if {$right > $x + $width} { lappend row_runs [list [expr {$x + $width}] $right] }
        }
        dict set runs $y $row_runs
    }
}

# fill out
# Only fill cells under a place taken come out. The rest of a cut run is
# filled again below.
set taken {}
foreach spots $groups {
    foreach spot $spots {
        lassign $spot - - x y width
        dict lappend taken $y [list $x [expr {$x + $width}]]
    }
}
set removed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} continue
    set box [$inst getBBox]
    if {![dict exists $taken [$box yMin]]} continue
    foreach span [dict get $taken [$box yMin]] {
        if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
            lappend removed [list [$inst getName] $master [$box xMin] [$box yMin]]
            odb::dbInst_destroy $inst
            break
        }
    }
}

# spares and their ties
set spares {}
set tie_nets {}
set group 0
foreach spots $groups {
    incr group
    set prefix [format spare_g%02d $group]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    lappend tie_nets $tie_net
    foreach spot $spots {
        lassign $spot name master x y
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        $inst setOrient [expr {[dict get $row_orient $y] eq "FS" ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] || ($name eq "tielo" && [$iterm isOutputSignal])} {
                $iterm connect $tie_net
            }
        }
        lappend spares $inst
    }
}
global_connect

# legal placement
# Every other cell is held where it stands while the spares are legalized, and
# gets its own status back afterwards.
set held {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED SUGGESTED}} {
        dict lappend held $status $inst
        $inst setPlacementStatus FIRM
    }
}
set moved_from [lmap inst $spares {$inst getLocation}]
detailed_placement
dict for {status insts} $held {
    foreach inst $insts { $inst setPlacementStatus $status }
}
set moved 0
foreach inst $spares location $moved_from {
    if {[$inst getLocation] ne $location} { incr moved }
}
# Fill comes in only after routing and repair.
if {![info exists spare_leave_gaps]} {
    filler_placement -prefix FILLER_SPARE_ $spare_fill
    check_placement
}

# dont_touch
# Firm as well, so that later legalization leaves them where the 40 um rule
# was met.
foreach inst $spares {
    set_dont_touch [$inst getName]
    $inst setPlacementStatus FIRM
}
foreach net $tie_nets { set_dont_touch [$net getName] }

# report
set reports $build/reports
file mkdir $reports
set listing [open $reports/spares_fill_removed.txt w]
puts $listing "# name master x_um y_um"
foreach fill $removed {
    lassign $fill name master x y
    puts $listing [format "%s %s %.3f %.3f" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing
set by_kind {}
set area 0.0
foreach inst $spares {
    regexp {^spare_g\d+_([a-z0-9]+)} [$inst getName] -> kind
    dict incr by_kind $kind
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts "spares: [llength $groups] groups, [llength $spares] cells, [format %.1f $area] um2,\
    [llength $removed] fill cells taken out, $moved moved by legalization"
puts "spares: by kind [join [lmap {kind count} $by_kind {expr {"$kind $count"}}] {, }]"
