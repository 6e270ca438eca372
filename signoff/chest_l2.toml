# Dioptase-CHEST two-lane derivative chest_l2 at 1.0625 GHz: release 1.3's
# function at two lanes in an outline of its own

include = ["signoff/chest_l2.limits.toml", "signoff/chest.common.toml"]
design = "design_l2.json"

# The layout folder is build/l2; a trial layout in another folder is judged
# with -D layout=FOLDER.
[vars]
layout = "build/l2"

[files]
synth = "$layout/synth/chest.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# modes: release 2.0's 941 ps constraints
[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

# scan ports in functional mode, a fifth of 941 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# power, area and outline
# Set before the first layout: no more energy for the workload's two slots
# than release 2.0 spends at 941 ps, group by group, release 2.0's ratio of
# layout to synthesized cell area with about 5% on top, and the die that 54%
# starting utilization gives.
[[goal]]
figure = "power_mw"
max = 66.3

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 33.5

[[goal]]
figure = "cell_area_um2"
max = 13400

[[goal]]
figure = "die_area_um2"
max = 51098
