# Registers of release 1.1 whose next state the saturation monitor changes
# SAT_COUNT's address is served in the clk domain
u_reg_port.port_state[*]
u_reg_port.request_level
u_reg_port.reg_ack
# new ID and the new address in the read data
u_reg_port.reg_rdata[*]
# STATUS bit 6 and SAT_COUNT in the read multiplexer
u_reg_port.read_hold[?]
u_reg_port.read_hold[1?]
