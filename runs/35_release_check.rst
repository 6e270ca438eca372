Run 35: release 2.0 rebuilt from a clean clone and compared with its record
===========================================================================

A clean clone of commit 914b544, whose flow, constraints, RTL and bench are
release 2.0's (commit 7cf4660; the commits between change the README, the
specification, the integration notes, the design review, the pictures and
the runs record only), with its full history, the locked files in their
place beside the checkout, an empty HOME and no build folder, ran ``make
signoff`` without ``--record``. Sign-off therefore compared every figure
with the record that run 34 wrote into ``runs/signoff.csv``. The run rebuilt
release 1.3's layout from its commit (hash checks passed), release 2.0's
synthesis and layout, the equivalence job on the routed netlist, the views
and their read-back, the own checks and both sign-offs in 75 minutes.

The DEF and the routed netlist equal run 34's by SHA-256 (beginning
5850389e4d1f6514 and 3e998c0c1a642459).

The 1.2 GHz grade, ``signoff/chest_1g2.toml``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 348 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chest_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.0625 GHz part on the same layout, ``signoff/chest.toml``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure came out as in run 34: setup +27.3 ps at 833 ps and +135.3 ps
at 941 ps, hold +7.0 ps, power 39.86 and 35.45 mW, logic power 20.16 and
17.90 mW, IR drop 0.53% and 0.47%, cell area 9,834.1 um2, 63,678 placed
cells, 53,144 synthesis cells, slot 96,240 cycles and turn-around 13.
