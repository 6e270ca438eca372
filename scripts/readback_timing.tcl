# Hand-off netlist, parasitics and one mode's SDC, read back in a fresh timer session

set views $::env(CHEST_VIEWS)
# A renamed hand-off set names its macro, the layout's own views are chest.
set macro [expr {[info exists ::env(CHEST_VIEW_NAME)] ? $::env(CHEST_VIEW_NAME) : "chest"}]
set sdc $::env(CHEST_SDC)
set mode $::env(CHEST_MODE)
set log_dir $::env(CHEST_READBACK)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $log_dir

proc fail {message} {
    puts "readback timing $::mode: FAIL $message"
    exit 1
}

foreach path [list $views/$macro.v $views/$macro.spef $sdc] {
    if {![file readable $path]} { fail "missing $path" }
}

# The timer's messages for a constraint that names nothing, by the codes that
# the flow checks and by their text.
set codes [regexp -all -inline {\d+} $::env(CHEST_UNMATCHED)]
set unmatched "(STA-0*|Warning )([join [lmap code $codes {string trimleft $code 0}] |]):| not found|no valid objects"

proc logged {name script} {
    set path $::log_dir/$::mode.$name.log
    log_begin $path
    set failed [catch {uplevel 1 $script} message]
    log_end
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    if {$failed} { fail "$name: $message" }
    return $lines
}

proc unmatched {lines} {
    return [lsearch -all -inline -regexp $lines $::unmatched]
}

# libraries
# Setup is read at SS and hold at FF. The SRAMs have a typical view only,
# which serves both corners.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {L R SL} {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    foreach sram {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
        read_liberty -corner $corner $lib_dir/$sram.lib
    }
}

# netlist
read_verilog $views/$macro.v
link_design $macro
set cells [llength [get_cells *]]
set ports [llength [get_ports *]]

# constraints
set found [unmatched [logged sdc { read_sdc $sdc }]]
if {[llength $found]} {
    foreach line $found { puts "readback timing $mode: $line" }
    fail "[llength $found] constraint messages name nothing in $sdc"
}

# parasitics
set found [unmatched [logged spef { read_spef $views/$macro.spef }]]
if {[llength $found]} {
    foreach line [lrange $found 0 9] { puts "readback timing $mode: $line" }
    fail "[llength $found] SPEF names are not in the netlist"
}
set spef_nets [exec grep -c {^\*D_NET} $views/$macro.spef]

# A driver without a SPEF net passes only when its net has no load, as on an
# adder's unused carry output.
set unloaded {}
foreach line [logged annotation { report_parasitic_annotation -report_unannotated }] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "$name has no SPEF net" }
    set net [get_nets -of_objects $pin]
    if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
        fail "$name drives a loaded net that the SPEF does not hold"
    }
    dict set unloaded $name 1
}

# checks
set unconstrained [logged setup { check_setup -verbose -unconstrained_endpoints }]
puts [join $unconstrained \n]
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1
proc worst {side corner} {
    set slacks {}
    foreach line [logged ${side}_$corner { report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 }] {
        if {[regexp {^\S+\s+(-?[\d.]+)$} [string trim $line] -> slack]} { lappend slacks $slack }
    }
    if {![llength $slacks]} { fail "no $side path at $corner" }
    return [tcl::mathfunc::min {*}$slacks]
}
set setup [worst max ss]
set hold [worst min ff]

puts [format "readback timing %s: %d cells, %d ports, %d SPEF nets read from %s, %d unloaded outputs without one" \
    $mode $cells $ports $spef_nets [file tail $views/$macro.spef] [dict size $unloaded]]
puts [format "readback timing %s: worst setup slack %+.1f ps at SS, worst hold slack %+.1f ps at FF" $mode $setup $hold]
puts "readback timing $mode: no constraint or SPEF name matched nothing in [file tail $sdc]"
puts "readback timing $mode: not checked: TT, crosstalk, SRAM timing beyond its typical view, and the Liberty models against this netlist"
puts "readback timing $mode: PASS"
