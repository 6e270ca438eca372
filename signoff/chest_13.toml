# Dioptase-CHEST release 1.3: SAT_COUNT_NEW and the ID revision as a
# metal-only ECO on release 1.2's routed database

include = ["signoff/chest.limits.toml", "signoff/chest.common.toml"]
design = "design.json"

[vars]
layout = "build/eco13"
start = "build/base12/src/build/eco"

[files]
synth = "$layout/synth/chest.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Every cell, the fill and the power grid are release 1.2's, and so is all
# wiring on M5 and above: the patch joins spare cells on M1-M4 only.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "V4", "M6", "V5", "M7", "V6", "M8", "V7", "M9", "V8"]
