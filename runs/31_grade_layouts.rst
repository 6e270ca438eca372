Run 31: first layouts at 833 ps
===============================

The flow of the speed grade (specification, Speed grade) was run three times
on the 833 ps synthesis, each time to GDS in about 10 minutes. The first
layout still sized its outline from the netlist and placed its pins with the
pin placer; it showed that 213 of the 221 signal pins would leave release
1.3's places, so the outline and the pin table were fixed before the second
(design review, G1). The third is the flow as committed, with the spares firm
once legalized and the Gold-generator step undone when it does not narrow the
spread. The figures are the flow's own, at SS for setup and worst of SS and
FF for hold, in ps:

======================  ===============  ===============  ==============================
stage                   second layout    third layout     note
======================  ===============  ===============  ==============================
placement               +11.9            +11.9            ideal clocks, repaired
tree, before repair     -137.6           -135.8
tree, repaired          -20.3            -21.3            TNS -200 and -625 ps
SLVT stage              +10.0            +10.1            614 and 641 cells, 1.0%
global route, repaired  +7.6             +8.8             2 and 8 edges into the reserve
routed, for-timing      +11.2            +11.0            hold +11.2 and +11.6
======================  ===============  ===============  ==============================

Placed timing was within 12 ps of the period's 5% before the tree, so no
attempt beyond the first plan was needed: synthesis at 833 ps and the tree's
repair left the SLVT stage a few hundred cells below its +10 ps target, and
it stopped with no endpoint below it. The budget of 20% (about 12,250 cells)
was never near.

The first SLVT stage estimated the clock wires with the platform's default in
place of the tree's M6 setting, so every long clock net read late; its report
showed hold at FF of -112.6 ps on register pairs in the descrambler, and it
swapped 2,581 cells. With the tree's wire setting the same stage swapped 261.

The Gold-generator step moved its five gates to the tree nets whose arrival,
with the delay below each gate, came nearest the generator's median. It
widened the spread over the generator's 109 registers from 56.7 to 63.0 ps at
SS, since the registers that no gate drives (``next_x2``) and the buffers
behind two of the gates set most of it, so the step now undoes itself in that
case and the gates stay where the tree put them::

    cts: Gold generator, 5 gates on the tree nets nearest 343.4 ps, clock spread over its 109 registers 56.7 ps before, 63.0 ps after (SS)
    cts: Gold generator, gates back on their own nets, spread 56.7 ps

Sign-off's timing groups on the second layout at 833 ps
(``signoff run signoff/chest_1g2.toml -D layout=build/g2a --only
slack,electrical,clocks``)::

    PASS  electrical   13 of 13 items passed, 443 s
    PASS  slack        42 of 42 items passed, 444 s

The own checks on the third layout all passed: reset in four states, scan
shift through the eight chains (1,526 or 1,527 flops in the seven ``clk``
chains, 89 on ``reg_clk``), turn-around 13 on the routed netlist, SLVT 638 of
64,027 cells (1.0%), the other lane count, the SRAM clock bench, the
equivalence job on the routed netlist (EQUIVALENT), every view read back
(func at 833 ps: setup +11.4 ps at SS, hold +11.0 ps at FF), the abstract's
pins and size equal to release 1.3's, and the spares within 35.2 um. The
hold buffers rose from release 1.3's 1,827 to 2,657: 1,310 on flop data
inputs, 98 on SRAM input pins and 1,201 ahead of inverters, against 1,077, 73
and 620 in release 1.1 (run 20), as the faster cells at FF shortened the
short paths.
