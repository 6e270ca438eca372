# Dioptase-CHEST sign-off settings shared by both speed grades

# SRAMs of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# Port budgets that the specification leaves to the implementation: the
# functional ports keep their budgets in shift mode, and the clock, reset and
# test pins have the same driver as every other input. Each grade's file gives
# the scan ports a fifth of its core period in functional mode.
[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trace_*"
modes = ["shift"]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_req"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_write"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_addr*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_wdata*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "the request level enters clk through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge_level"]
reason = "the acknowledge level returns to reg_clk through u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_data"]
reason = "held while both handshake levels are low; clk reads them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
reason = "held from the acknowledge on; reg_clk loads it into reg_rdata only after the synchronized acknowledge rises"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.aligned[2]"]
to = ["u_reg_port.u_core_reset_sync.first_stage"]
reason = "reg_clk sees the core's reset state through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin asserts its domain's synchronizer and is released through it"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronized resets follow the reset pins, which the tester holds steady while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"
