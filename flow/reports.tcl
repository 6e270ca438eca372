# Timing reports written after each stage

proc report_stage {stage} {
    set reports $::build/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 10 > $reports/${stage}_hold_paths.txt

    set summary $reports/${stage}_summary.txt
    report_design_area > $summary
    foreach side {max min} {
        puts_to $summary "$side, worst of both corners"
        report_worst_slack -$side -digits 1 >> $summary
        report_tns -$side -digits 1 >> $summary
        foreach corner {ss ff} {
            puts_to $summary "$side at $corner"
            report_checks -path_delay $side -corner $corner -format slack_only >> $summary
        }
    }

    # accumulator loop
    # The phase estimator's accumulator registers, found by name.
    set accumulator [get_cells -quiet *u_phase_estimator*acc*]
    report_checks -path_delay max -to $accumulator -path_group clk -group_path_count 5 -format full_clock_expanded > $reports/${stage}_accumulator_paths.txt
    report_checks -path_delay max -to $accumulator -path_group clk -group_path_count 1000 -format end > $reports/${stage}_accumulator_ends.txt
    set worst ""
    foreach line [split [read_file $reports/${stage}_accumulator_ends.txt] \n] {
        if {[regexp {\s([-\d.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    puts_to $summary "accumulator loop: [llength $accumulator] registers, worst setup slack $worst"
    puts [read_file $summary]
}

proc puts_to {file text} {
    set handle [open $file a]
    puts $handle $text
    close $handle
}

proc read_file {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}
