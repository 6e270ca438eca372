# Dioptase-CHEST sign-off of the 1.2 GHz speed grade, release 2.0's layout

include = ["signoff/chest_1g2.limits.toml", "signoff/chest.common.toml"]
design = "design_1g2.json"

[vars]
layout = "build/flow"
reference = "build/rel13/src/build/eco13"

[files]
synth = "$layout/synth/chest.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/chest_func_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift_1g2.sdc"]

# scan ports in functional mode, a fifth of 833 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.167]
output_ns = [0.0, 0.167]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The grade fits the floorplan slot of release 1.3: same outline, same pins in
# the same places and order. Everything inside is new.
[frozen]
start = "$reference/6_final.def"
keep = ["pins", "pin_order", "outline"]

# power and area
# Release 1.3's goals of 38.0 and 18.0 mW times 941/833, the same energy a
# cycle, and its cell area with spares.
[[goal]]
figure = "power_mw"
max = 42.9

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 20.3

[[goal]]
figure = "cell_area_um2"
max = 10387
