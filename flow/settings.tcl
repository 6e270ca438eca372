# Flow settings for chest, by stage

# constraints
set flow(sdc) constraints/chest_flow.sdc

# floorplan
set floorplan(utilization) 0.54
set floorplan(rows) 544
set floorplan(sites) 5520
set floorplan(core_margin) 2.16
set floorplan(keepout) 20.0
set floorplan(channel) 10.0
set floorplan(macro_halo) 1.08
set floorplan(sram_order) {
    u_sram_dmrs_l0_c0_d0 u_sram_dmrs_l1_c0_d0 u_sram_dmrs_l0_c1_d0 u_sram_dmrs_l1_c1_d0
    u_sram_ptrs u_sram_weight
    u_sram_dmrs_l0_c0_d1 u_sram_dmrs_l1_c0_d1 u_sram_dmrs_l0_c1_d1 u_sram_dmrs_l1_c1_d1
}
set floorplan(pins) flow/pins.tcl
set floorplan(pin_sides) {
    left {tone_valid tone_ready tone_data* tone_last}
    right {est_valid est_ready est_data* est_last}
    bottom {reg_* clk rst_n reg_clk reg_rst_n test_mode scan_en scan_in* scan_out* trace_*}
}

# scan
set scan(chains) 8
set scan(core_chains) 7

# placement
set place(density) 0.45
set place(centre_density) 30

# clock tree
set cts(wire_layer) M6
set cts(max_skew) 40
# Leaves aim at 60 ps at the slow corner, so that a bank gate drives its
# registers with no buffer behind it. That is about 41 ps at the typical
# corner, where the kit allows 60 ps at clock pins.
set cts(leaf_slew) 60
set cts(hold_margin) 5
set cts(sram_lead) 45
set cts(sram_route_hold) 15
set cts(sram_setup_loss) 5
set cts(sram_gate_delay) 50
set cts(sram_tap_reach) 150

# routing
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(supply_layers) {M8 M9}
set route(m2_adjustment) 0.5
set route(adjustment) 0.3
set route(m6_adjustment) 0.2

# SLVT
# Cells on paths below the target become SLVT, at most a fifth of the
# standard cells: the specification allows a quarter. The target leaves room
# for what global routing takes, so that repair there need not size cells up.
# Gains are the share of a cell's delay that its SLVT twin is expected to
# save, for choosing only; each round is timed again.
set slvt(target) 20
set slvt(budget_share) 0.20
set slvt(hold_guard) 20
set slvt(round_ends) 300
set slvt(max_rounds) 30
set slvt(gain_lvt) 0.15
set slvt(gain_rvt) 0.30
# Flops at x2 to x4 go back to x1 before the SLVT rounds where their paths
# keep this setup slack, in ps.
set slvt(flop_margin) 0
