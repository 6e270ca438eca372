# Hand-off views of chest: abstract, netlist, parasitics and constraints

set design_db $::env(CHEST_BUILD)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set views $build/views
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/chest.lef
write_verilog -remove_cells {FILLER* TAPCELL*} $views/chest.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/chest.spef
write_sdc $views/chest.sdc
