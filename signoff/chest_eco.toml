# Dioptase-CHEST release 1.2: the saturation monitor as an ECO on release
# 1.1's routed database

include = ["signoff/chest.limits.toml", "signoff/chest.common.toml"]
design = "build/eco/design.json"

[vars]
layout = "build/eco"
start = "build/flow"

[files]
synth = "$layout/synth/chest.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Placement, pins and outline stay release 1.1's. Fill is taken out before the
# new cells are placed and laid again after routing, so the fill cells where
# new cells now stand are gone and the gaps beside them hold other fill.
[frozen]
start = "$start/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "fill cells give way to the ECO's cells and are laid again around them"
