# Dioptase-CHEST two-lane derivative chest_l2 at 1.0625 GHz: release 1.3's
# function at two lanes in an outline of its own

include = ["signoff/chest_l2.limits.toml", "signoff/chest.common.toml"]
design = "design_l2.json"

# The layout folder is build/l2; a trial layout in another folder is judged
# with -D layout=FOLDER.
[vars]
layout = "build/l2"
reference = "build/rel30/src/build/l2"

[files]
synth = "$layout/synth/chest.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 3.1 is a new layout behind release 3.0's abstract, rebuilt from its
# commit (make release30).
[frozen]
start = "$reference/6_final.def"
keep = ["pins", "pin_order", "outline"]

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

# power and area
# Release 3.1's goals, set before its first layout: logic power 10% under
# release 3.0's 20.24 mW, power 36.4 mW, and no more cell area than release
# 3.0's 12,015 um2. The die-area goal is in the locked limits.
[[goal]]
figure = "power_mw"
max = 36.4

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 18.2

[[goal]]
figure = "cell_area_um2"
max = 12015

# load-count bench
# The locked bench's workload and sweep again, with the open edges of every
# kit clock gate counted slot by slot against the two-lane table. It lets the
# mutant check see an enable whose only effect is the clock a gate passes.
[[extra_bench]]
top = "chest_loads_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x256.v", "tb/models/fakeram_256x64.v",
         "tb/chest_tb.sv", "power/chest_loads_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +loads_table=tests/cases/loads/counts_l2.txt",
            "+test=sweep_stalls +seed=2 +loads_table=tests/cases/loads/counts_l2.txt",
            "+test=pilots +loads_table=tests/cases/loads/counts_l2.txt"]
