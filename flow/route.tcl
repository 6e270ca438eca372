# Routing of chest: signals and clocks on M2 to M7

set design_db $::env(CHEST_BUILD)/3_slvt.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
set reports $build/reports

# spares
# Placed before routing, so that the router joins their tie nets with the
# rest. Fill comes in the final stage.
set spare_leave_gaps 1
source flow/spares.tcl

# layers
source flow/route_layers.tcl

# global routing
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# repair on global routes
# Where the settings ask for it (route(setup_repair_met) 0), only failing
# paths are repaired, by the tool's own procedure where it has one. On chest_l2
# the plain repair sized 9,150 cells up at a met 12.5 ps, 2,600 flops among
# them, and took back what the SLVT stage had saved.
if {![info exists route(setup_repair_met)] || $route(setup_repair_met)} {
    repair_timing -setup -skip_pin_swap
} elseif {[sta::worst_slack -max] < 0} {
    puts "route: setup fails on global routes, [sta::worst_slack -max]; failing paths repaired"
    if {[info commands repair_failing_setup] ne ""} {
        repair_failing_setup
    } else {
        repair_timing -setup -skip_pin_swap
    }
} else {
    puts "route: setup met on global routes, [sta::worst_slack -max]; no setup repair"
}
if {![info exists route(hold_repair)] || $route(hold_repair)} {
    repair_timing -hold -hold_margin $cts(hold_margin)
} else {
    puts "route: hold left to the ECO stage on the detailed routes"
}
detailed_placement
check_placement
global_connect
global_route -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# A look at the global routes stops here, before the detailed router.
if {[info exists ::env(CHEST_GLOBAL_ROUTE_ONLY)]} {
    write_db $build/4_groute.odb
    write_def $build/4_groute.def
    exit
}

# detailed routing
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

write_db $build/4_route.odb
