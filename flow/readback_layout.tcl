# Hand-off abstract and Liberty models, read back in a fresh layout session around a small top

set platform $::env(FLOW_HOME)/platforms/asap7

# A renamed hand-off set names its macro and folders. Without them, the
# layout's own views of chest are read.
set macro [expr {[info exists ::env(CHEST_VIEW_NAME)] ? $::env(CHEST_VIEW_NAME) : "chest"}]
set views [expr {[info exists ::env(CHEST_VIEWS)] ? $::env(CHEST_VIEWS) : "$::env(CHEST_BUILD)/views"}]
set work [expr {[info exists ::env(CHEST_READBACK)] ? $::env(CHEST_READBACK) : "$::env(CHEST_BUILD)/readback"}]
file mkdir $work
set_thread_count 4

proc fail {message} {
    puts "readback layout: FAIL $message"
    exit 1
}

set corners {ss tt ff}
foreach path [concat $views/$macro.lef [lmap corner $corners {expr {"$views/${macro}_$corner.lib"}}]] {
    if {![file readable $path]} { fail "missing $path" }
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$macro.lef
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} { fail "$macro.lef holds no macro $macro" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# pins by edge and layer
set signal_pins {}
set placement {}
set supply {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {![llength $boxes]} { fail "pin $name has no shape" }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes { dict lappend supply "$name [[$box getTechLayer] getName]" $box }
        continue
    }
    dict set signal_pins $name [string tolower [$mterm getIoType]]
    set box [lindex $boxes 0]
    set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" :
        [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : "inside"}]
    if {$edge eq "inside"} { fail "pin $name does not touch the outline" }
    dict incr placement "$edge [[$box getTechLayer] getName]"
}

# obstructions
# Each obstructed layer should be closed but for the keep-out, which is
# reported as the part of the outline that the layer leaves free.
set closed {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {![dict exists $closed $layer]} { dict set closed $layer [odb::newSetFromRect 0 0 0 0] }
    dict set closed $layer [odb::orSet [dict get $closed $layer] \
        [odb::newSetFromRect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
}
if {![dict size $closed]} { fail "$macro.lef has no obstructions" }
set openings {}
dict for {layer region} $closed {
    set free [odb::subtractSet [odb::newSetFromRect 0 0 $width $height] $region]
    set boxes [lmap rect [odb::getRectangles $free] {
        format "%.2f %.2f %.2f %.2f" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
            expr {$value / double($dbu)}
        }]
    }]
    dict lappend openings [join $boxes ", "] $layer
}

# Liberty models
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/${macro}_$corner.lib
    set file [open $views/${macro}_$corner.lib]
    set head [read $file 4000]
    close $file
    if {![regexp {SRAM[^*]*estimate} $head]} { fail "${macro}_$corner.lib states nothing on SRAM-bound arcs" }
    set cell [get_lib_cells ${macro}_$corner/$macro]
    if {$cell eq ""} { fail "${macro}_$corner.lib holds no cell $macro" }
    set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set liberty_pins [lsort [lmap name $names {expr {"$name\[0\]" in $names ? [continue] : $name}}]]
    set lef_pins [lsort [dict keys $signal_pins]]
    if {$liberty_pins ne $lef_pins} {
        set only_lef [lmap pin $lef_pins {expr {$pin in $liberty_pins ? [continue] : $pin}}]
        set only_liberty [lmap pin $liberty_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
        fail "${macro}_$corner.lib and $macro.lef differ: LEF only {$only_lef}, Liberty only {$only_liberty}"
    }
}

# small top
# Every pin of the macro becomes a port of the same name, buses rebuilt from
# their bits.
set directions {}
set bits {}
dict for {name direction} $signal_pins {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict set directions $base $direction
        dict lappend bits $base $bit
    } else {
        dict set directions $name $direction
    }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set indices [lsort -integer [dict get $bits $name]]
        if {[llength $indices] != [lindex $indices end] + 1} { fail "bus $name has gaps" }
        set range "\[[lindex $indices end]:0\] "
    }
    lappend declarations "    $direction $range$name"
    lappend connections "        .$name\($name\)"
}
set file [open $work/${macro}_top.v w]
puts $file "module ${macro}_top (\n[join $declarations ",\n"]\n);\n    $macro u_$macro (\n[join $connections ",\n"]\n    );\nendmodule"
close $file
read_verilog $work/${macro}_top.v
link_design ${macro}_top
set instance_pins [get_pins u_$macro/*]
if {[llength $instance_pins] != [dict size $signal_pins]} {
    fail "u_$macro links [llength $instance_pins] pins of [dict size $signal_pins]"
}

# summary
puts [format "readback layout: %s %.2f x %.2f um, %d signal pins, %d on u_%s in %s_top" $macro \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [dict size $signal_pins] [llength $instance_pins] \
    $macro $macro]
foreach key [lsort [dict keys $placement]] {
    puts "readback layout: pins on the $key: [dict get $placement $key]"
}
dict for {key boxes} $supply {
    puts "readback layout: supply [lindex $key 0] on [lindex $key 1], [llength $boxes] shapes"
}
dict for {free layers} $openings {
    puts "readback layout: obstructions on [join $layers {, }], leaving free: [expr {$free eq {} ? {nothing} : $free}]"
}
foreach corner $corners {
    set cell [get_lib_cells ${macro}_$corner/$macro]
    puts [format "readback layout: %s_%s.lib linked, %d pins, area %.1f um2" \
        $macro $corner [llength [get_lib_pins -of_objects $cell]] [get_property $cell area]]
}
puts "readback layout: not checked: the GDS against the abstract, antenna data (the abstract has none), and the models' arcs against the netlist"
puts "readback layout: PASS"
