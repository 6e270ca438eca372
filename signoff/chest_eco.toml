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

# Placement, pins and outline stay release 1.1's. The only start cells that
# go are the 154 that the patch leaves without loads, the old cones of the
# changed registers; eco/build_patch.py lists them in build/eco/patch.txt.
# Fill is taken out and laid again around the new cells, which this check
# does not count.
[frozen]
start = "$start/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the changed registers' old fan-in cells drive nothing once the new cones are in, and are removed"
except = [
    "_080521_", "_080520_", "_080519_", "_060047_", "_060046_", "_060045_",
    "_060044_", "_067836_", "_060043_", "_067835_", "_060058_", "_080518_",
    "_067834_", "_060057_", "_060056_", "_060055_", "_060054_", "_080517_",
    "_080516_", "_060071_", "_080515_", "_067839_", "_067838_", "_060042_",
    "_060041_", "_080514_", "_068388_", "_068387_", "_067837_", "_060053_",
    "_060052_", "_060051_", "_060050_", "_060049_", "_060048_", "rebuffer1851",
    "_060040_", "_080513_", "_080512_", "_060195_", "_080522_", "_080507_",
    "_059898_", "_060033_", "_080296_", "_075523_", "_075522_", "_080295_",
    "_080294_", "_075521_", "_080525_", "_075849_", "_075513_", "_080524_",
    "_075848_", "_075512_", "_075858_", "_075857_", "_075532_", "_067981_",
    "_080526_", "_075859_", "_075511_", "_067980_", "_075847_", "_075533_",
    "_075531_", "_075520_", "_075855_", "_075854_", "_067979_", "_075518_",
    "_075519_", "rebuffer7624", "_080523_", "_075856_", "_067978_", "_067940_",
    "_067925_", "_067958_", "_075529_", "_075530_", "_067938_", "_075851_",
    "_064743_", "_075515_", "hold9581", "_075998_", "_062694_", "_075997_",
    "hold9857", "hold9560", "_081284_", "_062693_", "_075536_", "_075850_",
    "_062692_", "_075514_", "_074844_", "_074842_", "_074841_", "_074843_",
    "_074840_", "_074836_", "hold9578", "_074846_", "_074845_", "_074837_",
    "hold9606", "_074839_", "_074838_", "_074835_", "hold9816", "hold9386",
    "_080298_", "_075527_", "_075526_", "hold9561", "_080297_", "_075525_",
    "_075524_", "_067942_", "_067936_", "_067933_", "_080562_", "_076391_",
    "_067943_", "_075996_", "_075976_", "_075528_", "_065181_", "rebuffer6902",
    "rebuffer1515", "_080511_", "_080510_", "_080509_", "_080508_", "_060034_",
    "_080506_", "_075845_", "_075844_", "_067932_", "_075535_", "_075534_",
    "_059897_", "_059896_", "_060036_", "_058528_", "_060035_", "_060032_",
    "_058524_", "_058525_", "_060037_", "_058526_",
]
