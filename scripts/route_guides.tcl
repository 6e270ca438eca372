# Global routes, tracks and obstructions of the routed block, for the congestion map

if {[info exists ::env(CHEST_SETTINGS)]} {
    source $::env(CHEST_SETTINGS)
} else {
    source flow/settings.tcl
}
set route_db $::env(CHEST_ROUTE_DB)
read_db $route_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(CHEST_GUIDES) w]

# grid and outline
puts $out "dbu [$tech getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
    error "$route_db has no gcell grid"
}
puts $out "gridx [$gcells getGridX]"
puts $out "gridy [$gcells getGridY]"

# The router's reserve on each layer, as flow/route_layers.tcl sets it
set signal_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set across [$tracks getGridY]
    } else {
        set across [$tracks getGridX]
    }
    set reserve $route(adjustment)
    if {$name eq "M2"} {
        set reserve $route(m2_adjustment)
    } elseif {$name eq "M6"} {
        set reserve $route(m6_adjustment)
    }
    puts $out "layer $name [$layer getDirection] $reserve $across"
    dict set signal_layers $name 1
}

# SRAMs and their obstructed layers
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    puts $out "sram [$inst getName] $corners"
    set layers {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
    }
    foreach name [dict keys $layers] {
        puts $out "obstruction $name $corners"
    }
}

# routing blockages and supply wires
set keep_out {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    dict set keep_out $corners 1
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        puts $out "obstruction [$layer getName] $corners"
    }
}
foreach corners [dict keys $keep_out] {
    puts $out "keepout $corners"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set name [[$box getTechLayer] getName]
            if {[dict exists $signal_layers $name]} {
                puts $out "obstruction $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}

# route guides, by net
set count 0
set index 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    incr index
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $out "guide $index [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr count
    }
}
close $out
if {$count == 0} {
    error "$route_db holds no global routes"
}
puts "route_guides: $count guides from $route_db"
