# Dioptase-CHEST sign-off configuration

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

