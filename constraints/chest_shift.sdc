# Dioptase-CHEST scan shift mode (ps, fF)

# clocks
# Both domains shift at 100 MHz. The crossings and the reset pins stay bounded
# by the 1.0625 GHz part's core period.
set core_period 941
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# test pins
# Shift mode holds test_mode high, so the synchronized resets follow the reset
# pins and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/chest_timing.sdc
source constraints/chest_ports.sdc

# scan ports
# Chains 0 to 6 shift on clk and chain 7 on reg_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$port_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$port_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$port_edge -min 0 [get_ports {scan_out[7]}]
