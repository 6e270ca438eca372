Run 17: bank gates, gate size and leaf slew of the clock tree
=============================================================

Logic power (clock, registers and combinational cells) was 20.01 mW at TT on
the workload, with the SRAM clocks already gated. A third of it was the clock
network. Synthesis put an ICGx1 on every bank of 5 or 6 registers, and a
buffer sat behind 1,165 of the 1,560 gates, because the tree's leaves aim at
37.5 ps and an ICGx1 is too weak to drive six registers that fast. That gave 1,636 tree buffers, and every gate loads the tree above it
with 2.2 fF, as much as four or five register clock pins.

We now gate banks of up to 16 registers with ICGx5, and the leaves aim at
60 ps at the slow corner. An ICGx5 loads the clock exactly as an ICGx1 does
and drives 16 registers within that aim, so 549 of the 619 gates drive their
registers with no buffer behind them. The tree has 375 buffers. Logic power
falls to 17.49 mW and cell area to 9,506 um2.

Variants
--------

Every variant was judged at the clock-tree stage first, on the flow's own
reports. Slacks are the worst of SS and FF in ps, tree buffers are those the
builder created for both clocks, hold buffers those that the repair after the
tree added. The gate counts include the five unit gates and the ten SRAM gates.

============================  =====  ============  ============  =====  =============
bank gate, leaf aim           gates  tree buffers  hold buffers  skew   setup / hold
============================  =====  ============  ============  =====  =============
ICGx1 to 6, 37.5 ps (before)  1,560  1,636         1,962         32.3   +26.5 / +5.6
ICGx1 to 6, 50 ps             1,560  1,102         2,042         32.0   +18.9 / +5.3
ICGx1 to 6, 60 ps             1,560  725           1,806         43.1   +21.5 / +5.0
ICGx1 to 6, 75 ps             1,560  695           1,722         43.0   +18.5 / +5.4
ICGx5 to 8, 37.5 ps           1,155  509           1,502         25.9   +35.8 / +5.5
ICGx5 to 8, 60 ps             1,155  333           2,847         26.5   +26.5 / +5.3
ICGx5 to 16, 37.5 ps          619    609           1,234         22.1   +33.3 / +5.2
ICGx5 to 16, 60 ps (chosen)   619    375           1,449         31.1   +18.2 / +5.1
ICGx5 to 32, 37.5 ps          354    782           2,100         21.5   +34.0 / +5.2
ICGx5 to 32, 60 ps            354    652           1,876         24.6   +39.1 / +5.2
============================  =====  ============  ============  =====  =============

Skew is the builder's own estimate for ``clk``. The leaf aim alone, with
ICGx1 gates, removes most buffers behind the bank gates but leaves all 1,560
gates on the tree. Banks of 8 at 60 ps need the fewest tree buffers, but keep
1,155 gates and take 1,400 more hold buffers than banks of 16. Banks of 32
need a buffer behind 188 of their 354 gates again.

Four variants went through routing to the final layout, and sign-off ran its
power group on each (``--only power``, workload at TT with extracted wires,
runs in ``build/``):

==============================  ===============  ===============  ===============  ===============  ===============
figure                          before           ICGx1, 60 ps     ICGx5, 37.5 ps   ICGx5, 60 ps     ICGx5, 60 ps
==============================  ===============  ===============  ===============  ===============  ===============
bank width                      5 or 6           5 or 6           up to 16         up to 8          up to 16
clock power                     6.08 mW          5.54 mW          4.03 mW          4.56 mW          3.31 mW
sequential power                4.91 mW          4.84 mW          4.94 mW          4.92 mW          4.91 mW
combinational power             9.02 mW          9.02 mW          9.16 mW          9.08 mW          9.27 mW
logic power                     20.01 mW         19.41 mW         18.13 mW         18.57 mW         17.49 mW
total power                     37.56 mW         36.96 mW         35.68 mW         36.12 mW         35.04 mW
clock gates                     1,560            1,560            619              1,155            619
tree buffers above the gates    212              210              167              146              133
tree buffers below the gates    1,409            494              442              183              242
cell area without SRAMs         10,011 um2       9,760 um2        9,593 um2        9,784 um2        9,506 um2
routed setup / hold             +37.6 / +11.8    +31.0 / +12.0    +35.7 / +11.9    +40.5 / +10.3    +25.9 / +10.6
build folder                    build/base       build/a60        build/s16        build/s8_60      build/s16_60
sign-off power run              so_power_base    so_power_a60     so_power_s16     so_power_s8_60   so_power_s16_60
==============================  ===============  ===============  ===============  ===============  ===============

The routed slacks are the flow's own after the routed repair (ECO report).
Cell area is summed over the final database without SRAMs, taps and fill, as
sign-off counts it. The buffers above and below the gates come from walking
each final netlist's ``clk`` tree. Walked against sign-off's table of
instances, the chosen tree spends its clock power as follows:

==================================  =====  ========
part of the tree                    count  power
==================================  =====  ========
buffers above the gates             133    1.60 mW
buffers below the gates             242    1.21 mW
clock gates (575 ICGx5, 39 ICGx1)   614    0.48 mW
registers behind gates              9,923  3.89 mW
free-running registers              722    1.00 mW
==================================  =====  ========

The buffers left below the gates are mostly the branches under the five unit
gates, which reach the bank gates across each unit.

Cause of the choice
-------------------

The gain comes from three places. The buffers behind the bank gates go
(1,409 to 242 below the gates, 1.08 mW). The gates on the ungated tree fall
from 1,057 to 432, which takes 1.4 pF off it and 79 of its buffers
(1.30 mW), and the gates themselves spend 0.37 mW less. The register power
stays as it was, since the same registers are gated. Combinational power
rises by 0.25 mW, spread thinly over many kinds of cell with no one group
standing out.

The leaf aim of 60 ps is needed with the wider banks too. At 37.5 ps the
builder still put a buffer behind 171 of the gates, and clock power was
0.72 mW higher. Banks of 8 have 59 fewer buffers below the gates, but their
1,155 gates keep the ungated tree heavy: its 146 buffers spend 2.28 mW against
1.60 mW, and the gates 0.75 mW against 0.48 mW.

The layout must allow the gate that synthesis chose. In one trial the banks of
16 were built with ICGx5 still barred in the layout's list, and the tree
builder sized 505 bank gates down to ICGx1 and put a buffer behind nearly
every one (813 tree buffers against 375).

Timing and the clock checks
---------------------------

Sign-off's timing group ran on the chosen layout, rebuilt from the commit in
``build/p2`` (``--only timing``), and on the layout before the change in
``build/base``. Both passed. The rebuilt netlist and DEF are byte for byte
those of ``build/s16_60``, whose power the tables give. ::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.941 setup_slack_ns=0.031472 hold_slack_ns=0.0106

======================================  ===============  ===============
figure, sign-off                        before           run 17
======================================  ===============  ===============
setup slack, SS                         +45.4 ps         +31.5 ps
hold slack, FF                          +11.7 ps         +10.6 ps
clock slew at register pins, TT         31.4 ps          38.9 ps
port registers from the mean arrival    20.8 ps          31.6 ps
clock skew                              55.0 ps          60.0 ps
mean clock arrival, SS                  331 ps           286 ps
sign-off timing run                     so_timing_base   so_timing_p2
======================================  ===============  ===============

Setup slack falls by 14 ps and stays met. The port registers now lie
31.6 ps from the mean arrival (``u_rotation.stage_s[25]`` at SS), within the
5% of the period (47 ps) that the clock check allows, but 11 ps further than
before. The builder's estimate of skew stays within the 40 ps bound.

The flow's final report, on extracted wires, shows hold at -33.1 ps on the
``tone_last`` input into ``u_descrambler.beat_last``. It showed -19.7 ps on a
scan input before this change. Sign-off times the same layout at +10.6 ps.

The project's own checks ran on the final netlist
(``make own-checks LAYOUT_NETLIST=build/p2/6_final.v``) and passed. The reset
runs on the synthesis and layout netlists read the new ICGx5 model beside the
bench's ICGx1 model. With its latch held closed, the reset run on the
synthesis netlist fails (``est_last is unknown at clk edge 8``), so the model
is read. ::

    turnaround-netlist: FIGURE turnaround_cycles 13 (limit 16) on build/p2/6_final.v
    scan chains: 8 chains, 10732 flops
    vt mix: 60664 cells, SLVT 0, LVT 26102, RVT 34562, SLVT share 0.0% (limit 25%)

The equivalence check of the placed netlist against the RTL
(``make equivalence BUILD=build/p2``) found the two equivalent.

Not checked
-----------

* Sign-off beyond its power and timing groups (layout, DRC, LVS, IR drop,
  its own equivalence and gate-level simulation) on this layout.
* Lowering the bank threshold to two registers. It gates 6 more registers
  with 2 more gates in synthesis, so it was not laid out.
* The netlist runs use the kit's models for the LVT clock gates of the final
  netlist, as before.
* Power at any corner but TT, or on any stimulus but the workload.
