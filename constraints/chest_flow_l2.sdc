# Dioptase-CHEST two-lane derivative, constraints for placement, clock tree and routing (ps, fF)
# Functional clocks with the test pins left free, so that repair sees the
# scan paths and the reset bypass as well as the functional ones.

# clocks
# The two-lane derivative is closed at the 1.0625 GHz core period.
set core_period 941
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

source constraints/chest_timing.sdc
source constraints/chest_ports.sdc

# scan ports
# Chains 0 to 6 shift on clk and chain 7 on reg_clk. At the functional
# clocks the scan ports keep a fifth of the period, their share in shift mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 188 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 188 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$port_edge -max 800 [get_ports {scan_in[7]}]
set_input_delay {*}$port_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_edge -max 800 [get_ports {scan_out[7]}]
set_output_delay {*}$port_edge -min 0 [get_ports {scan_out[7]}]

# test pins
# The test pins are static in each mode. They get the scan ports' share here so
# that their fan-out is buffered and the scan enable pins count as timed.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max 188 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs

# The scan outputs are gated by test_mode, which is static: both sign-off modes
# hold it by case analysis, so its path to scan_out exists in neither of them.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[*]}]
