# Resolution time of every two-flop synchronizer, at SS on a routed netlist with its parasitics

proc fail {message} {
    puts "sync resolution: FAIL $message"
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

# The RTL holds five: the two reset synchronizers (u_reset_sync on clk and
# u_reg_reset_sync on reg_clk) and, in the register port, the request on clk
# and the acknowledge and the core's reset state on reg_clk, one bit each.
set expected 5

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

# design, parasitics and constraints
read_verilog $netlist
link_design chest
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# synchronizers
# Synthesis names each flop after its register and adds a suffix from the
# first dollar sign on. A chest_sync holds first_stage and data_out, and a
# chest_reset_sync's asynchronous stages are async_stage_n[0] and [1].
set flops {}
foreach cell [all_registers -cells] {
    regsub {\$.*} [get_full_name $cell] {} register
    dict set flops $register $cell
}
set pairs {}
dict for {register cell} $flops {
    if {[regexp {^(.+_sync)\.first_stage(\[\d+\])?$} $register -> prefix index]} {
        set second $prefix.data_out$index
    } elseif {[regexp {^(.+_sync)\.async_stage_n\[0\]$} $register -> prefix]} {
        set second $prefix.async_stage_n\[1\]
        set index ""
    } else {
        continue
    }
    if {![dict exists $flops $second]} { fail "$register has no second flop $second" }
    lappend pairs [list $prefix$index $cell [dict get $flops $second]]
}
set pairs [lsort -index 0 $pairs]
if {[llength $pairs] != $expected} {
    fail "[llength $pairs] synchronizers found in $netlist, the RTL holds $expected"
}

# Each pair is timed from the first flop's clock pin to the second flop's D,
# and the figures are read from the path's report. The time left is the
# timer's slack of that path, so the parts must add up to it.
proc time_at {lines pattern} {
    foreach line $lines {
        if {[string first $pattern $line] >= 0 && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s} $line -> delay time]} {
            return $time
        }
    }
    fail "no line with $pattern"
}

proc value_of {lines label} {
    foreach line $lines {
        if {[regexp "^\\s*(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+$label\\s*$" $line -> value time]} { return $value }
    }
    return ""
}

set out_dir [file dirname $report]
set rows {}
foreach pair $pairs {
    lassign $pair synchronizer first_cell second_cell
    set first [get_full_name $first_cell]
    set second [get_full_name $second_cell]
    set path_file $out_dir/[file rootname [file tail $report]]_[string map {. _ [ _ ] {}} $synchronizer].txt
    report_checks -path_delay max -from [$first_cell find_pin CLK] -to [$second_cell find_pin D] \
        -format full_clock_expanded -digits 3 > $path_file
    set handle [open $path_file]
    set lines [split [read $handle] \n]
    close $handle

    set edges {}
    set clocks {}
    foreach line $lines {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \(rise edge\)} $line -> delay time clock]} {
            lappend edges $time
            lappend clocks $clock
        }
    }
    if {[llength $edges] != 2} { fail "$synchronizer: no setup path from $first to $second" }
    set destination [lindex $clocks 1]
    if {[lindex $clocks 0] ne $destination} { fail "$synchronizer: its flops are on [join $clocks { and }]" }
    set period [expr {[lindex $edges 1] - [lindex $edges 0]}]
    set clock_period [sta::time_sta_ui [[sta::find_clock $destination] period]]
    if {abs($period - $clock_period) > 0.001} { fail "$synchronizer: the check is not one $destination period" }

    set launch [expr {[time_at $lines "$first/CLK "] - [lindex $edges 0]}]
    set output [time_at $lines "$first/Q"]
    set clock_to_output [expr {$output - $launch - [lindex $edges 0]}]
    set wire_and_cells [expr {[time_at $lines "$second/D "] - $output}]
    set capture [expr {[time_at $lines "$second/CLK "] - [lindex $edges 1]}]

    # Clock reconvergence pessimism is only printed where the clock paths share cells.
    set pessimism [value_of $lines "clock reconvergence pessimism"]
    if {$pessimism eq ""} { set pessimism 0 }
    set uncertainty [value_of $lines "clock uncertainty"]
    set setup [value_of $lines "library setup time"]
    set slack ""
    regexp {\n\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} [join $lines \n] -> slack
    foreach {label value} [list "clock uncertainty" $uncertainty "library setup time" $setup slack $slack] {
        if {$value eq ""} { fail "$synchronizer: no $label in $path_file" }
    }
    set uncertainty [expr {-$uncertainty}]
    set setup [expr {-$setup}]
    set skew [expr {$capture + $pessimism - $launch}]
    set left [expr {$period - $clock_to_output - $wire_and_cells - $setup + $skew - $uncertainty}]
    if {abs($left - $slack) > 0.05} {
        fail [format "%s: the parts give %.3f ps, the timer's slack is %.3f ps" $synchronizer $left $slack]
    }
    lappend rows [list $synchronizer $first $second $destination $period $clock_to_output $wire_and_cells \
        $setup $skew $uncertainty $left]
}

# table
set columns {synchronizer "first flop" "second flop" clock period clk-to-Q wire+cells setup skew uncertainty "time left"}
set text [list $columns]
foreach row $rows {
    lassign $row synchronizer first second destination period clock_to_output wire_and_cells setup skew uncertainty left
    lappend text [list $synchronizer $first $second $destination [format %.0f $period] \
        {*}[lmap value [list $clock_to_output $wire_and_cells $setup $skew $uncertainty $left] { format %.1f $value }]]
}
set widths {}
foreach index [lsearch -all $columns *] {
    lappend widths [tcl::mathfunc::max {*}[lmap line $text { string length [lindex $line $index] }]]
}
set core_period [sta::time_sta_ui [[sta::find_clock clk] period]]
set handle [open $report w]
puts $handle [format "Synchronizer resolution time at SS (ps), clk at %.0f ps, %s, %s" $core_period $sdc $spef]
puts $handle ""
foreach line $text {
    set cells {}
    foreach value $line width $widths index [lsearch -all $columns *] {
        # names to the left, figures to the right
        set align [expr {$index < 4 ? "-" : ""}]
        lappend cells [format "%${align}*s" $width $value]
    }
    puts $handle [string trimright [join $cells "  "]]
}
puts $handle ""
puts $handle "Skew is the capture clock's arrival less the launch clock's, with the SDC's derates and the"
puts $handle "reconvergence credit. Time left is the period less clk-to-Q, wire and cells, setup and"
puts $handle "uncertainty, plus skew, which is the setup slack of the path between the two flops."
puts $handle "MTBF is not computed: we have no documented resolution time constant (tau) or T0 for the"
puts $handle "ASAP7 flops, and a guessed tau would make the figure meaningless."
puts $handle [format "sync resolution: %d synchronizers, least time left %.1f ps" [llength $rows] \
    [tcl::mathfunc::min {*}[lmap row $rows { lindex $row end }]]]
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
