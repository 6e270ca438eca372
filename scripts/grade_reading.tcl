# Times a routed netlist with its parasitics at SS against one mode's SDC and
# writes every failing register endpoint's worst path in full, for
# scripts/grade_reading.py to class by unit and cause.
# Environment: CHEST_NETLIST, CHEST_SPEF, CHEST_SDC, CHEST_PATHS (output),
# CHEST_PATH_COUNT (the most paths written).

foreach name {CHEST_NETLIST CHEST_SPEF CHEST_SDC CHEST_PATHS CHEST_PATH_COUNT} {
    if {![info exists ::env($name)]} { error "grade_reading: $name is not set" }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach group {AO_ OA_ SIMPLE_} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_211120.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
foreach sram {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_liberty $lib_dir/$sram.lib
}
read_verilog $::env(CHEST_NETLIST)
link_design chest
read_spef $::env(CHEST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
set_propagated_clock [all_clocks]

set out $::env(CHEST_PATHS)
report_checks -path_delay max -group_path_count $::env(CHEST_PATH_COUNT) -endpoint_path_count 1 \
    -slack_max 0 -format full_clock_expanded -fields {input_pin net} -digits 1 > $out
report_tns > $out.summary
report_wns >> $out.summary
puts "grade_reading: paths written to $out"
