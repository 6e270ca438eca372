# Floorplan of chest: outline, SRAM row, keep-out, pins, taps, grid and scan flops

set design_netlist $::env(CHEST_NETLIST)
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# placed area
# Flops count at the size of their scan twin, since the swap below makes them so.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [$master getName] -> edge size vt]} {
        set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
# Rows of 0.27 um and sites of 0.054 um inside a 2.16 um core margin, as the
# settings give them: release 1.3's 302.40 x 151.20 um for release 2.0. The
# utilization that it gives the cells and SRAMs is reported below.
set margin $floorplan(core_margin)
set keepout $floorplan(keepout)
set rows $floorplan(rows)
set sites $floorplan(sites)
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $platform/openRoad/make_tracks.tcl
align_tracks

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
puts [format "floorplan: cells %.1f um2 (flops at scan size), SRAMs %.1f um2, die %.3f x %.3f um" \
    $cell_area $sram_area $die_width $die_height]
set keepout_inside [expr {pow($floorplan(keepout) - $margin, 2)}]
set core_free [expr {[$core dx] * double([$core dy]) / $dbu / $dbu - $keepout_inside}]
puts [format "floorplan: utilization %.1f%% of %.1f um2 of core outside the keep-out" \
    [expr {100.0 * ($cell_area + $sram_area) / $core_free}] $core_free]

# keep-out
# Nothing may stand in the northeast corner, so it gets a placement blockage and
# an obstruction on every metal and cut layer.
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box xMax] <= $x1} continue
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSite]
    set count [expr {($x1 - $origin_x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $count $spacing
}

# SRAM row
# Data-flow order from west to east, in pairs whose pin edges face a shared
# channel: the western SRAM of a pair is mirrored so that its pins look east.
set macros {}
foreach name $floorplan(sram_order) {
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }] "${name}.*"]
    if {[llength $found] != 1} {
        error "floorplan: expected one SRAM under $name, found [llength $found]"
    }
    lappend macros [$block findInst [lindex $found 0]]
}
set row_width [expr {[llength $macros] / 2 * $floorplan(channel)}]
foreach inst $macros {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
}
set x [expr {$core_left + (($die_width - $keepout) - $core_left - $row_width) / 2}]
foreach {west east} $macros {
    foreach inst [list $west $east] orient {MY R0} {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set y [expr {$core_top - [$master getHeight] / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        if {[[$inst getBBox] yMax] != [$core yMax]} {
            error "floorplan: [$inst getName] was moved off the core top"
        }
        set x [expr {$x + $width + ($orient eq "MY" ? $floorplan(channel) : 0)}]
    }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# scan flops
# Swapped before the grid is built, so that the new flops get their supplies
# from the global connections.
source flow/scan_swap.tcl

# power grid
source flow/power_grid.tcl

# pins
# Release 1.3's pins, in their places and order: tones on the west edge,
# estimates on the east, all else on the south edge with the register port in
# its middle third. The table is generated from release 1.3's final DEF, or
# from release 2.0's for a larger die.
source $floorplan(pins)
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "floorplan: pin [$bterm getName] has no place in $floorplan(pins)" }
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
