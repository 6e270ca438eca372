# Insertion delay and skew of each clock tree on the routed block
set design_db $::env(CHEST_BUILD)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
read_spef $::env(CHEST_BUILD)/6_final.spef
set_propagated_clock [all_clocks]

foreach clock {clk reg_clk} {
    puts "clock report: $clock"
    report_clock_latency -clock $clock -digits 1
}
