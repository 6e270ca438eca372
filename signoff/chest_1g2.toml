# Dioptase-CHEST sign-off of the one-lane part's 1.2 GHz speed grade

include = ["signoff/chest_1g2.limits.toml", "signoff/chest.common.toml"]
design = "design_1g2.json"

[vars]
layout = "build/flow"
reference = "build/rel30/src/build/flow"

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

# The part keeps release 2.0's outline and pins in the same places and order,
# which are release 1.3's. Release 2.0 is rebuilt from release 3.0's commit
# (make release20-rebuild) and held to run 34 by hash.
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

# load-count bench
# As in the 1.0625 GHz part's configuration, with the one-lane table of this
# grade: register accesses on the 4 ns reg_clk take more clk edges at 833 ps.
[[extra_bench]]
top = "chest_loads_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x256.v", "tb/models/fakeram_256x64.v",
         "tb/chest_tb.sv", "power/chest_loads_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +loads_table=tests/cases/loads/counts_l1_1g2.txt +period_ns=0.833",
            "+test=sweep_stalls +seed=2 +loads_table=tests/cases/loads/counts_l1_1g2.txt +period_ns=0.833",
            "+test=pilots +loads_table=tests/cases/loads/counts_l1_1g2.txt +period_ns=0.833"]
