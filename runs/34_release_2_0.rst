Run 34: release 2.0 from a clean clone, signed off at 833 ps and at 941 ps
==========================================================================

A clean clone of commit 7cf4660, with its full history, the locked files in
their place beside the checkout, an empty HOME and no build folder, ran
``make signoff SIGNOFF_FLAGS=--record``. It rebuilt release 1.3's layout from
commit 7ed305e (release 1.1 and 1.2 from their commits in turn, both hash
checks and release 1.3's own passed), synthesized release 2.0 at 833 ps, laid
it out to GDS, proved the routed netlist equal to the RTL (EQUIVALENT),
compared the pin table with release 1.3's DEF and the abstract with release
1.3's (the same pins and size, and the same file byte for byte), wrote and
read back the views for both parts, ran the own checks, the hold-buffer and
leakage reports and the spare check, and then signed the one layout off
twice. It took 80 minutes. The DEF and routed netlist equal those of the
layout that the flow built in the working folder (SHA-256 beginning
5850389e4d1f6514 and 3e998c0c1a642459), from which the pictures are drawn.

The 1.2 GHz grade, ``signoff/chest_1g2.toml``::

    PASS  frozen       3 of 3 items passed, 366 s
    PASS  slack        42 of 42 items passed, 486 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: synth_cells=53144 cell_area_um2=9834.1 power_mw=39.864 period_ns=0.833
    setup_slack_ns=0.027302 hold_slack_ns=0.007027 logic_power_mw=20.159
    SIGNOFF PASS chest_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 1.0625 GHz part on the same layout, ``signoff/chest.toml``::

    PASS  slack        42 of 42 items passed, 554 s
    PASS  ir           2 of 2 items passed, 1622 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: synth_cells=53144 cell_area_um2=9834.1 power_mw=35.451 period_ns=0.941
    setup_slack_ns=0.1353 hold_slack_ns=0.007027 logic_power_mw=17.903
    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs wrote their 16 figures into ``runs/signoff.csv``; the ``chest``
rows, release 1.1's until now, are release 2.0's at 941 ps.

==============================  ===============  ===============  ===============
figure                          release 1.3,     release 2.0,     release 2.0,
                                941 ps (run 28)  941 ps           833 ps
==============================  ===============  ===============  ===============
setup slack, SS                 +24.8 ps         +135.3 ps        +27.3 ps
hold slack, FF                  +11.7 ps         +7.0 ps          +7.0 ps
power at TT                     34.76 mW         35.45 mW         39.86 mW
clock network                   3.33 mW          3.33 mW          3.75 mW
registers                       5.03 mW          5.26 mW          5.93 mW
other cells                     8.85 mW          9.31 mW          10.48 mW
logic power                     17.21 mW         17.90 mW         20.16 mW
static IR drop                  0.45%            0.47%            0.53%
cell area                       9,408 um2        9,834 um2        9,834 um2
SLVT, LVT, RVT cells            0, 26,312,       1,672, 34,246,   the same
                                32,655           27,760
hold buffers                    1,827            2,308            the same
==============================  ===============  ===============  ===============

The own checks passed on the routed netlist: reset in four states, scan
shift through the eight chains, turn-around 13, SLVT 2.6%, the other lane
count, the SRAM clock bench, 2,308 hold buffers (11 on scan inputs, 1,081 on
flop data inputs, 86 on SRAM input pins and 1,108 ahead of inverters), the
spares within 35.2 um, and the accumulator loop at +75.0 ps by the final
stage's extraction (+37.9 ps by the routed repair's for-timing extraction).
The worst setup path at both clocks runs in the derotator (``factor[58]`` to
``high_q[23]``); the worst hold path is the register port's input
``reg_wdata[1]`` into ``hold_data[1]``. Sign-off's RTL comparison left 685 of
33,905 compare points on random cycles, in the derotator's multipliers; the
project's equivalence job proved the routed netlist at every output and SRAM
input.
