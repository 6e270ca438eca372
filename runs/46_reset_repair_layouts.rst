Run 46: layouts of both parts with the reset repairs
====================================================

The reset repairs (commit 1c1b597) change the RTL of both parts: a third
plain stage in each reset synchronizer, the port handshake flops and the
phase monitor's outputs on a port reset one edge ahead of the logic's, and
two written flags in the register file that guard the weight store. Each
part was laid out anew from synthesis with ``make final`` in a worktree, and
judged by the router's timing, the cell area of the DEF and, for
``chest_l2``, sign-off's power and slack groups.

``chest``, one lane, 833 ps
---------------------------

The one-lane build now carries release 3.1's and 3.2's clock gates and
held chain, which release 2.0 did not. Synthesis drew 51,998 cells. The
placement missed by 28.9 ps and the clock tree stage by 41.1 ps, on paths
from the time interpolator and the intake into the phase estimator; the
SLVT stage closed them::

    stage                   setup, SS    hold
    placement               -28.9 ps
    clock tree, repaired    -41.1 ps
    SLVT                    +20.1 ps
    global route, repaired  +16.0 ps     +5.6 ps
    final                   +21.8 ps     +10.8 ps

The cell area is 9,747.2 um2 against the goal of 10,387 um2 (release 2.0:
9,834.1). This layout went to sign-off unchanged (run 47).

``chest_l2``, two lanes, 941 ps
-------------------------------

=========================  ==============  ============  ===========  ==========  ============
layout, commit             synthesis       setup, SS     hold         cell area   note
=========================  ==============  ============  ===========  ==========  ============
1, 1c1b597                 71,544 cells,   +20.9 ps      +13.2 ps     12,106.8    over the goal
                           24,948.4 um2    (+25.2 ps)    (+13.1 ps)   um2
2, 6492f46                 70,352 cells,   +16.4 ps      +13.9 ps     12,021.2    over the goal
                           24,853.6 um2                               um2
3, c4f2376                 70,352 cells,   +23.1 ps      +13.4 ps     11,951.9    release 3.3
                           24,853.6 um2                               um2
=========================  ==============  ============  ===========  ==========  ============

Setup and hold are the router's figures on its final extraction; in brackets
sign-off's (``--only power,slack``), which gave layout 1 35.47 mW and logic
17.26 mW against the goals of 36.4 and 18.2 mW. Synthesis areas include the
SRAMs (14,731.1 um2).

Layout 1's cells were 91.6 um2 over the goal of 12,015 um2. By kind against
release 3.0's layout (um2)::

    kind            release 3.0   layout 1   layout 3
    flops              4352.2      4366.8     4359.6
    clock gates         209.5       230.2      229.7
    buffers, inverters 1162.6      1205.1     1167.7
    logic              5953.8      6056.9     5993.2

Synthesis had drawn the unchanged logic anew: release 3.2's commit
synthesized to 70,093 cells and 24,805.2 um2, and the repaired RTL to 71,544
and 24,948.4, with every unit's registers equal and 1,447 more cells of
flattened logic. The seed picks the draw, so seeds 0 to 4 were synthesized
on the repaired RTL::

    seed      0          1          2          3          4
    cells     71,544     70,352     70,929     71,678     71,464
    um2       24,948.4   24,853.6   24,902.1   24,994.2   24,953.4

Seed 1 (layout 2) came to 12,021.2 um2, still 6.2 um2 over. The repairs
there priced area at 3, the near-target price of release 3.2's flow, with
+16.4 ps in hand. At the tool's default of 1.2, which also prices near
misses no higher, layout 3 placed 10.9 ps short, closed at the SLVT stage,
and finished with 69.3 um2 less cell area and +23.1 ps. Layout 3 was laid
out a second time at its commit, since its settings file gained a comment,
and gave the same DEF byte for byte. It went to sign-off (run 48).

Not judged here: layout 2's power, and the placement pictures of layouts 1
and 2.
