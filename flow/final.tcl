# Final layout of chest: fill, checks and the files for sign-off

set design_db $::env(CHEST_BUILD)/5_eco.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER*} $build/6_final.v

# final timing on extracted wires
# The extraction goes only into the SPEF, so the timer reads it back for the
# stage's report.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage final
