# Liberty view of chest at one corner, in a session that loads only that corner
# A session with several corners writes the slow clock-to-output into every view.

set corner $::env(CHEST_CORNER)
set corners [list $corner [string toupper $corner]]
set design_db $::env(CHEST_BUILD)/6_final.odb
set ::clock_tree_built 1
set ::timing_view 1
source flow/setup.tcl
file mkdir $build/views

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name chest_$corner $build/views/chest_$corner.lib
