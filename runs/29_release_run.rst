Run 29: release 1.3 from a clean clone
======================================

Release 1.3 is commit 7ed305e. A clean clone of it, with its full history,
the locked files in their place beside the checkout, an empty HOME and no
build folder, ran ``make signoff``. It rebuilt everything from committed
files: release 1.2's commit extracted from the clone's history and built by
its own make (release 1.1's layout with its hash check, then release 1.2's
ECO), release 1.2's DEF and netlist held to run 25 by hash, the synthesis of
release 1.3's RTL, the mapping check (0 differences on 65,536 vectors), the
patch, the routing of the 19 touched nets and the GDS, the equivalence job on
the routed netlist (EQUIVALENT), the wire and mask comparisons with their bad
copies, the views and their read-back, the own checks, the hold-buffer report
and the spare check, and then ``signoff run`` on ``signoff/chest_13.toml``. It
took 43 minutes and ended in **SIGNOFF PASS**, with the lock compared and the
record check passing on all 18 figures that run 28 recorded::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       14 of 14 items passed, 416 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chest_13: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3's DEF and routed netlist came out the same byte for byte as those
of run 28 (SHA-256 beginning 175f594de085f1ac and e98283ce3d2d865a), and every
figure of the README is unchanged: setup +24.8 ps, hold +11.7 ps, 34.76 mW,
logic 17.21 mW, 9,408 um2, slot 96,240 cycles, turn-around 13 on the RTL and
the routed netlist, 19 nets changed on M2 to M4, masks M2, V1, V2, M3, V3 and
M4, the abstract equal to release 1.2's, 1,827 hold buffers, 0% SLVT, seven
spares in use and the spare reach 35.2 um and 49.0 um. CI (``.ci/run`` on a
clean clone with an empty HOME) passed on commit 9fd7cfd, which differs from
the release only in the design review's text, in 8.4 minutes, with this run's
first minutes going on beside it.
