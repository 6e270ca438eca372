# tone stream strobe, a port the block does not have
set_input_delay -clock clk -max 700 [get_ports tone_strobe]
