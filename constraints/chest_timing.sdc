# Dioptase-CHEST uncertainty, derates and crossings, shared by every mode (ps)
# The mode's file sets core_period, the functional core period of the speed
# grade it times (833 ps for the 1.2 GHz grade, 941 ps for 1.0625 GHz), which
# bounds the clock crossings and the reset pins below.
if {![info exists core_period]} {
    error "chest_timing.sdc: core_period is not set by the mode's SDC"
}

# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical timing view only, so their arcs take 10% in place
# of the cells' 5%, and their setup checks 10% more.
set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_check $sram_masters

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal edge before it.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]
# register port crossing
# The request and acknowledge levels cross through two-flop synchronizers, and
# the held address, data and read data change only while both levels are low.
# One core period bounds every path between the clocks, so the held words have
# settled before the synchronized level that qualifies them is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold is not checked between these asynchronous clocks because the
# synchronizers and the handshake order, not the edges, keep the data stable.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge, read data and the core's reset state cross back the same way,
# bounded by one core period and held stable by the handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold is not checked from clk into reg_clk for the same reason as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# Each reset asserts its domain's synchronizer asynchronously and is released
# through it, so the pin gets a bound of one core period and no edge budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The reset pins have no clock of their own, so their hold is not checked.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
