# Dioptase-CHEST sign-off at 1.0625 GHz: the one-lane layout as the slow bin

include = ["signoff/chest.limits.toml", "signoff/chest.common.toml"]
design = "design.json"

# The layout folder is build/flow; a trial layout in another folder is judged
# with -D layout=FOLDER.
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/chest.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# modes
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
# Total power at TT in the workload, the power of the block's own logic (clock
# network, registers and other cells, without the SRAMs) and the cell area,
# spares included: release 1.3's goals, which the slow bin keeps.
[[goal]]
figure = "power_mw"
max = 38.0

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 18.0

[[goal]]
figure = "cell_area_um2"
max = 10387

# load-count bench
# The locked bench's workload and sweep again, with the open edges of every
# kit clock gate counted slot by slot against the one-lane table. It lets the
# mutant check see an enable whose only effect is the clock a gate passes.
[[extra_bench]]
top = "chest_loads_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x256.v", "tb/models/fakeram_256x64.v",
         "tb/chest_tb.sv", "power/chest_loads_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +loads_table=tests/cases/loads/counts_l1.txt",
            "+test=sweep_stalls +seed=2 +loads_table=tests/cases/loads/counts_l1.txt",
            "+test=pilots +loads_table=tests/cases/loads/counts_l1.txt"]
