Run 3: first route and sign-off timing
======================================

The placed design went through the clock tree, routing and the ECO stage to a
merged GDS in 5 min 44 s of flow time. The router finished with no violations.
The global router reported 227 congested gcells, and detailed routing resolved
them all.

``signoff run --only slack,clocks`` on the routed DEF passed 42 of 42 slack
items and 16 of 16 clock items.

===========================  ============  ==========
figure                       flow report   sign-off
===========================  ============  ==========
setup WNS at SS              +95.4 ps      +47 ps
hold WNS over SS and FF      -38.0 ps      +7.7 ps
accumulator loop setup       +156 ps       not read
===========================  ============  ==========

The flow's final report reads the parasitics once for both corners, so its hold
figure is pessimistic. The sign-off figure, one corner at a time, is the one
that counts. Two decisions came out of this run. Each SRAM's clock pin gets its
own buffer fed from the nearest register leaf, since one leaf shared by three
SRAMs gave 129 ps of clock slew at TT. The M8 straps stay narrow (0.08 um)
because wider ones blocked the rails' via stacks.
