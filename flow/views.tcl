# Hand-off views of chest: abstract, netlist, parasitics and the clock latency behind the SDCs

set design_db $::env(CHEST_BUILD)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set views $build/views
file mkdir $views $build/reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# netlist and parasitics
# The kit's extraction rules hold one process corner, so one SPEF serves SS,
# TT and FF.
write_verilog -remove_cells {FILLER* TAPCELL*} $views/chest.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/chest.spef
read_spef $views/chest.spef

# abstract
# The tool's abstract closes every layer over the whole die, the keep-out, M9
# and the implant layers too. Its pins are kept, and the obstructions are
# written again: every routing layer below the supply pins, less the block's
# own obstructions there, which are the keep-out.
set lowest_supply_level ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$lowest_supply_level eq "" || $level < $lowest_supply_level} { set lowest_supply_level $level }
        }
    }
}
if {$lowest_supply_level eq ""} { error "views: the block has no supply pins" }

set die [$block getDieArea]
set obstructions "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest_supply_level} continue
    set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        set free [odb::subtractSet $free [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    append obstructions "    LAYER [$layer getName] ;\n"
    foreach rect [odb::getRectangles $free] {
        append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value \
            [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / double($dbu)}}]]
    }
}
append obstructions "  END\n"

write_abstract_lef -bloat_occupied_layers $views/chest_tool.lef
set file [open $views/chest_tool.lef]
set text [read $file]
close $file
file delete $views/chest_tool.lef
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "views: the abstract has no obstruction section to replace"
}

# orientations
# Copies may be flipped north-south only. That keeps tones on the west edge
# and estimates on the east, and the north-south supply straps where they are.
if {![regsub {(\n  SIZE [^\n]*;\n)} $text "\\1  SYMMETRY X ;\n" text]} {
    error "views: the abstract has no SIZE statement"
}
set file [open $views/chest.lef w]
puts -nonewline $file $text
close $file

# clock latency
# The hand-off SDCs give the port budgets against the clock pins, shifted by
# the mean clock arrival at the registers: SS for -max and FF for -min, as
# sign-off times setup and hold.
set file [open $build/reports/views_clock_latency.txt w]
foreach clock {clk reg_clk} {
    foreach corner {ss ff} {
        set latency [mean_clock_arrival $clock $corner]
        if {$latency <= 0} { error "views: $clock has no propagated latency at $corner" }
        puts $file [format "%s %s %.1f" $clock $corner $latency]
        puts [format "views: %s mean register clock arrival at %s %.1f ps" $clock $corner $latency]
    }
}
close $file
