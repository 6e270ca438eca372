# Accumulator loop timed at SS on a routed netlist with its parasitics and a sign-off SDC

proc fail {message} {
    puts "accumulator sta: FAIL $message"
    exit 1
}

foreach name {CHEST_NETLIST CHEST_SPEF CHEST_SDC CHEST_REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set netlist $::env(CHEST_NETLIST)
set spef $::env(CHEST_SPEF)
set sdc $::env(CHEST_SDC)
set report $::env(CHEST_REPORT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach path [list $netlist $spef $sdc] {
    if {![file readable $path]} { fail "missing $path" }
}
file mkdir [file dirname $report]

# libraries
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_liberty $lib_dir/$sram.lib
}

# design and parasitics
read_verilog $netlist
link_design chest
read_spef $spef

# constraints
# The SDC places its port budgets at the mean register clock arrival, which
# it measures only once the tree counts as built and the wires are read.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]

# accumulator registers
set registers {}
set all_registers [all_registers -cells]
foreach cell [get_cells -quiet *u_phase_estimator*acc*] {
    if {$cell in $all_registers} { lappend registers $cell }
}
if {![llength $registers]} { fail "no register matches *u_phase_estimator*acc* in $netlist" }

# worst paths
set paths [file rootname $report]_paths.txt
report_checks -path_delay max -to $registers -path_group clk -group_path_count 5 \
    -format full_clock_expanded -fields {cap slew input_pin net} -digits 2 > $paths

# A driver that the SPEF leaves out is timed with no wire at all, and the loop
# reads tens of ps better than it is, so every net on these paths must be in it.
set annotation [file rootname $report]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated {}
set handle [open $annotation]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} { dict set unannotated $name 1 }
}
close $handle
# Any later report frees these path ends, so they are searched for last.
set ends [find_timing_paths -path_delay max -to $registers -path_group clk -group_path_count 5]
if {![llength $ends]} { fail "no setup path of group clk ends at the accumulator" }
set missing {}
foreach end $ends {
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[dict exists $unannotated $name]} { dict set missing $name 1 }
    }
}
if {[dict size $missing]} {
    fail "[dict size $missing] drivers on the loop's paths have no SPEF net, among them [lindex [dict keys $missing] 0]"
}

# summary
set slacks [lmap end $ends { sta::time_sta_ui [$end slack] }]
set worst [tcl::mathfunc::min {*}$slacks]
set first [lindex $ends 0]
set handle [open $report w]
puts $handle [format "accumulator loop: %d registers, worst setup slack %.2f" [llength $registers] $worst]
puts $handle [format "clk period %.0f ps, SDC %s, parasitics %s" $period $sdc $spef]
puts $handle [format "worst path %s to %s" [get_full_name [[get_property $first startpoint] instance]] [get_full_name [[get_property $first endpoint] instance]]]
puts $handle "five worst endpoints (ps): [join [lmap slack $slacks { format %.2f $slack }] {, }]"
puts $handle "drivers without a SPEF net in the whole block: [dict size $unannotated]"
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
