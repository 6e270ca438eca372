Run 33: flop sizes and the SLVT target, for the slow bin's logic power
=======================================================================

Run 32 left the logic power at 941 ps 0.10 mW over its goal of 18.0 mW,
mostly in flops that the repair at 833 ps had left at x3 and x4. Three
layouts tried the flop step of the SLVT stage (specification, Speed grade),
each read by ``signoff run signoff/chest.toml --only power,goals`` at 941 ps:

==========================================  ========  ========  ========  ========
layout                                      flops     SLVT      repair    logic
                                            to x1     cells     at GR     power
==========================================  ========  ========  ========  ========
run 32: no flop step, target +10 ps         0         641       45        18.10 mW
flop step after the swaps, margin 20 ps     1,243     641       none      17.98 mW
flop step before the swaps, margin 0 ps,    1,476     774       5,898     18.30 mW
target +10 ps
the same with the target at +20 ps          1,476     1,672     none      17.90 mW
==========================================  ========  ========  ========  ========

The repair column counts the cells that the routing stage's setup repair
resized on global routes. With the target at +10 ps the smaller flops left
many endpoints between 0 and 10 ps once the wires were routed globally
(worst +2.7 ps), and the repair, which aims a little above zero, sized 4,397
cells up and gave back more power than the flops had saved. With the target
at +20 ps the same endpoints stayed above its aim, the repair changed no cell,
and the SLVT count rose to 2.7% of the cells, which costs little: the stage's
SLVT cells leak a few microwatts at TT. The flow keeps the last row: flop
step before the swaps with no margin, target +20 ps. Its routed timing by
the flow's own extraction was +21.1 ps setup and +9.8 ps hold, and its cell
area 24,748 um2 with the SRAMs, 78 um2 less than run 32's layout.

The margin to the goal is small at both clocks: 0.10 mW of 18.0 at 941 ps,
and the same energy a cycle gives about 20.2 mW of 20.3 at 833 ps. The flop
step and the SLVT budget, of which 87% is unused, are where more could come
from; the gates that the repair sized up were left as they are.
