Run 18: scan chains stitched again in the clock tree's order
============================================================

Release 1.0's routed layout holds 8,790 hold buffers, and 2,593 of them sit in
2,039 chains that end on a scan input. We traced every one of the 10,724 scan
links in that release's clock-tree database, with propagated clocks and
estimated wires at FF. Of the 4,538 links whose two flops hang on the same
leaf net, one needed a buffer. Of the 6,186 links between two leaves, 2,038
did. Wire is not the cause, since the buffered links are 2.3 um long at the
median against 1.5 um for the others. A link between two leaves sees the skew
between the branches and the derate of every buffer below the point where
they part, and the placement stitch crossed leaves at random. In the sample
below the capture clock comes 26 ps after the launch clock and the branches
part at the gate's first buffer, so only 14.4 ps comes back as common path::

    172.2 ^ u_derotator.factor[49]$_DFF_P_/CLK
    202.7 v u_derotator.factor[49]$_DFF_P_/QN
    198.4 ^ u_derotator.derotated[11]$_DFF_P_/CLK   (late, derated)
    -14.4   clock reconvergence pessimism
      8.0   clock uncertainty, 6.5 library hold time
    without its hold buffer the link would have 4.3 ps, under the 5 ps margin

The share of buffered links follows the skew. Of the links whose capture clock
comes 5 to 10 ps late, 361 in 544 were buffered, and of those 40 ps late or
more, all.

The chains are now stitched again once the tree is built
(``flow/scan_restitch.tcl``, sourced by the clock-tree stage ahead of its
repair). The flops of one leaf net follow each other in location order,
sibling leaves come next, and the branches below each tree net are entered
latest first. The chain lengths, the ports and the rule that no chain ends on
a synchronizer's first stage stay as they were. Each chain starts at its
earliest flop, because the scan input's hold counts from the mean clock
arrival and a chain entered at its latest flop missed it by 29 ps once routed.
The stage reports::

    scan: 10724 links, 1722 between leaves, capture later than launch by more than 2 ps on 182 (worst 24.1 ps)
    scan: link wire 43557 um against 55927 um before, 97 buffers of the old stitch removed
    scan: chains of 1520, 1520, 1521, 1520, 1521, 1520, 1521, 89 flops

Before the change 1,712 links had their capture clock more than 2 ps late, the
worst by 73 ps. Hold buffers of the final netlists, by the pin each chain of
them ends on (``make hold-buffers``):

=====================  ==================  ==================  ==================
chain ends on          release 1.0         before this run     this run
=====================  ==================  ==================  ==================
scan input             2,593 (2,039)       2,836 (1,939)       74 (72)
flop data input        562 (360)           1,666 (954)         1,804 (1,053)
SRAM input pin         185 (134)           0                   0
inverter input         5,400 (1,323)       62 (59)             41 (41)
other logic input      42 (26)             29 (14)             37 (14)
output port, other     8 (8)               1 (1)               1 (1)
all, buffers           8,790               4,594               1,957
all, area              730.7 um2           374.5 um2           158.3 um2
=====================  ==================  ==================  ==================

Chains are in parentheses. Release 1.0 is run 15's layout, "before" is the
flow at the SRAM clock gates' commit, and "this run" is the same flow with the
new stitch, both built in the same folder. At the clock-tree stage the scan
inputs took 1,036 buffers before and 5 now, and the stage's hold repair
inserted 940 buffers in place of 1,953.

Timing from the flow's own reports (ps, clk group):

=============================  ===========  ===========
figure                         before       this run
=============================  ===========  ===========
setup WNS, SS, clock tree      +26.5        +24.7
hold WNS, FF, clock tree       +6.9         +6.2
setup WNS, SS, route           +76.2        +70.8
hold WNS, FF, route            -14.9        -9.7
setup WNS, SS, final           +76.2        +70.8
hold WNS, FF, final            -14.9        -9.7
hold WNS, SS, final            -19.7        +0.5
routed repair, setup and hold  +37.6/+11.8  +38.6/+11.6
=============================  ===========  ===========

Sign-off's slack group alone ran on this run's layout and passed::

    PASS  slack        42 of 42 items passed, 445 s
    figures: period_ns=0.941 setup_slack_ns=0.045548 hold_slack_ns=0.011353

That is +45.5 ps of setup and +11.4 ps of hold, against +42.1 ps and +10.3 ps
for release 1.0 in run 15. The final reports' hold misses are the flow's
extracted view, which the routed
repair does not see. Before the change the worst was ``scan_in[2]`` into a late
first flop. Now it is the link from chain 5's head flop to the next flop, whose
capture clock came 41 ps late once routed.

The other two large classes have other causes. In release 1.0, 1,270 of the
1,323 chains that end on an inverter feed an SRAM's ``wd_in``, ``addr_in``,
``ce_in`` or ``we_in`` through the inverter behind a request register's QN.
They belong to the SRAMs' input hold, which the designed SRAM clock lead has
since removed. The chains on flop data inputs in the clock-tree database
before this run (504) are of three kinds:

=========================  ======  ==================================================
kind                       chains  cause
=========================  ======  ==================================================
SRAM read data registers   309     at SS the SRAM's clock arrives at 184 ps and its
                                   read register's at 417 ps, while the SRAM's
                                   typical-only model keeps its 196 ps read delay
input ports                108     ``tone_data``, ``reg_wdata`` and ``reg_addr`` keep
                                   a minimum input delay of 0 at the mean arrival, and
                                   their registers are clocked later than the mean
register to register       87      launch and capture below different clock gates,
                                   3 or 4 cells and 6 um apart, capture about 40 ps
                                   late with 5.7 ps of common path
=========================  ======  ==================================================

The register-to-register kind is skew between gated branches, which the tree
balances one gate at a time. Balancing the gated subtrees against each other,
or tapping each gate where its subtree lands at the mean, would remove it at
the cause. The read registers need the SRAM's tap chosen at SS as well as at
FF. The port registers need a minimum input delay from the sending side or an
early branch.

Checked on this run's final netlist: the scan shift simulation of all eight
chains (PASS, and its cut-link twin fails), ``make ci-flow`` (floorplan and
scan check, equivalence of the placed netlist, early sign-off all pass). The
placed netlist keeps the placement stitch, so the scan targets must be given
the final netlist and the clock-tree log to check the new chains. Not checked:
equivalence of the final netlist, the reset and workload simulations on it,
and every sign-off group other than slack.
