# Dioptase-CHEST ports of every mode but the scan ports (ps, fF)

# drivers and loads
# The block's timing views are written without the input drivers, which a
# model would count into every arc; the top sets its own.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# tone stream, west edge
set tone_inputs [get_ports {tone_valid tone_data[*] tone_last}]
set_input_delay {*}$core_edge -max 380 $tone_inputs
set_input_delay {*}$core_edge -min 0 $tone_inputs
set_output_delay {*}$core_edge -max 380 [get_ports tone_ready]
set_output_delay {*}$core_edge -min 0 [get_ports tone_ready]

# estimate stream, east edge
set est_outputs [get_ports {est_valid est_data[*] est_last}]
set_input_delay {*}$core_edge -max 425 [get_ports est_ready]
set_input_delay {*}$core_edge -min 0 [get_ports est_ready]
set_output_delay {*}$core_edge -max 425 $est_outputs
set_output_delay {*}$core_edge -min 0 $est_outputs

# phase monitor, south edge
set trace_outputs [get_ports {trace_product_last trace_rotation_load}]
set_output_delay {*}$core_edge -max 425 $trace_outputs
set_output_delay {*}$core_edge -min 0 $trace_outputs

# register port, south edge
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_edge -max 2000 $reg_inputs
set_input_delay {*}$port_edge -min 0 $reg_inputs
set_output_delay {*}$port_edge -max 2000 $reg_outputs
set_output_delay {*}$port_edge -min 0 $reg_outputs
