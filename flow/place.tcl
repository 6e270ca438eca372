# Placement of chest: global placement, scan chains, repair, legal placement

set design_db $::env(CHEST_BUILD)/1_floorplan.odb
source flow/setup.tcl
source flow/reports.tcl

# centre of the logic strip
# The weight bank's broadcast meets both lanes under the middle SRAM pair, so
# global placement holds the cells there below the average density. The
# blockage goes again before legalization, which refuses taps under it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
if {[info exists place(centre_under)]} {
    set spans [lmap name $place(centre_under) {
        set box [[$block findInst $name.u_macro] getBBox]
        list [$box xMin] [$box xMax]
    }]
    set middle [expr {([tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] +
        [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]) / 2.0 / $dbu}]
}
set strip_top [expr {[$core yMax] / double($dbu) - 84.0}]
set centre [create_blockage -region [list [expr {$middle - 30}] [expr {[$core yMin] / double($dbu)}] \
    [expr {$middle + 30}] $strip_top] -max_density $place(centre_density)]

# port buffers
# Every input that switches must reach the logic through a buffer beside its
# pin. Synthesis buffers most inputs. Those that feed flops or synchronizers
# directly (the resets, reg_req, est_ready, and the scan inputs once the chains
# are stitched) get their buffer here, marked dont-touch so that later repair
# keeps it.
proc buffer_bare_inputs {block} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
        set port [$bterm getName]
        if {$port in {clk reg_clk}} continue
        set net [$bterm getNet]
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        regsub -all {[][]} $port _ base
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name port_buffer_$base -net_name port_net_$base]
        set_dont_touch $buffer
    }
}
buffer_bare_inputs $block

# first placement
global_placement -density $place(density)

# scan chains
source flow/scan_stitch.tcl
buffer_bare_inputs $block

# timing-driven placement
global_placement -incremental -timing_driven -routability_driven -density $place(density)

odb::dbBlockage_destroy $centre

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_remap
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
report_stage place

write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog $build/2_place.v
