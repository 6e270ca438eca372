# Flow settings for chest_l2, the two-lane derivative: release 2.0's settings
# with the outline, SRAM order, pins and constraints of its own

source flow/settings.tcl

# constraints
set flow(sdc) constraints/chest_flow_l2.sdc

# floorplan
# The 2:1 die that 54% starting utilization gives the two-lane netlist,
# 319.68 x 159.84 um, with the row count a multiple of eight.
set floorplan(rows) 576
set floorplan(sites) 5840
# Lane l serves layer l, so each lane's four DM-RS SRAMs stand together, lane
# 0 at the west end and lane 1 at the east, with the PT-RS and weight SRAMs
# between the lanes.
set floorplan(sram_order) {
    u_sram_dmrs_l0_c0_d0 u_sram_dmrs_l0_c1_d0 u_sram_dmrs_l0_c0_d1 u_sram_dmrs_l0_c1_d1
    u_sram_ptrs u_sram_weight
    u_sram_dmrs_l1_c0_d0 u_sram_dmrs_l1_c1_d0 u_sram_dmrs_l1_c0_d1 u_sram_dmrs_l1_c1_d1
}
set floorplan(pins) flow/pins_l2.tcl
# The logic strip is 8.6 um taller and 17 um wider, so ten columns of spare
# groups keep every point within reach.
set floorplan(spare_grid) {10 2}

# placement
# The low-density zone stands under the PT-RS and weight SRAMs, between the
# lanes, rather than at the core's centre.
set place(centre_under) {u_sram_ptrs u_sram_weight}

# clock tree
# Each SRAM gate hangs on a buffer of its own beside its tap's driver, so that
# the gates' long wires load no net of the tree (flow/cts.tcl).
set cts(sram_tap_buffer) BUFx12_ASAP7_75t_L

# routing
# The SLVT stage leaves a margin for global routing, so the repair there
# touches setup only if it fails (flow/route.tcl).
set route(setup_repair_met) 0
# Hold is repaired on the detailed routes only, in the ECO stage. On global
# routes the repair put 1,428 buffers into release 3.2's first layout, and 900
# of those 1,053 chains met hold by 12 ps or more on the extracted routes
# without their buffers (make hold-cause).
set route(hold_repair) 0

# repair's price of area
# The cell area is a goal of chest_l2. At the general price the placement's
# setup repair of release 3.2's third layout went on from +18.9 ps to +50.6 ps
# with 1,283 buffers (0.7% of the area). At the near-target price of 3 release
# 3.3's draw came to 12,021 um2 against the goal of 12,015 with +16.4 ps of
# setup; at the tool's default of 1.2, which prices near misses no higher, it
# came to 11,952 um2 with +23.1 ps.
set opt(area_per_period) 1.2
