# Settings of laypnr's own, sourced by flow/setup.tcl when tools.mk names this file

# Repair trades period for area at its own price, which left the placed design
# 65 ps short with two thirds of the rows free. Area counts for little here,
# unless a part's settings give the price (opt(area_per_period)).
if {[info exists ::opt(area_per_period)]} {
    set_opt_config -area_per_period $::opt(area_per_period) -close_reachable 1
} else {
    set_opt_config -area_per_period 20 -close_reachable 1
}

# Repair on the routed design. laypnr repairs on extracted wires, routes the
# changed nets and extracts again, and keeps a round only if it gained. Hold is
# repaired to 8 ps, since hold inside a block reads 4 to 6 ps worse in flat
# timing at the top.
proc eco_repair {} {
    repair_routed_timing -hold_margin 8 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}

# Setup repair on global routes that changes only the cells of failing paths.
# Without -few_cells laypnr sizes every cell together before detailed routing,
# on paths that met as well.
proc repair_failing_setup {} {
    repair_timing -setup -skip_pin_swap -few_cells
}
