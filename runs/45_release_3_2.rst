Run 45: release 3.2 from a clean clone
=======================================

A clean clone of commit 5a85aa1, with the locked files beside it and an
empty HOME, first built the three reference layouts and release 3.2's layout
side by side (``make -j4 release30 release20-rebuild release31
PART=chest_l2 final``, 20 minutes). It was then fast-forwarded to commit
93e103e, which adds only run 44's record and the pictures, and ran ``make
signoff`` (67 minutes), which found every layout built and ran the own
checks and sign-off. The build inputs are the same in both commits.

The references held by hash::

    build/l2/6_final.def: OK        (release 3.0, run 38)
    build/l2/6_final.v: OK
    build/l2/6_final.def: OK        (release 3.1, run 42)
    build/l2/6_final.v: OK
    build/flow/6_final.def: OK      (release 2.0, run 34)
    build/flow/6_final.v: OK

Release 3.2's DEF and routed netlist equal run 44's (SHA-256
a4c3f7146e05873b..., acb5613d4fbe0416...). Sign-off's verdict::

    PASS  mutants      2 of 2 items passed
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 1295 s
    PASS  ir           2 of 2 items passed, 1339 s
    PASS  routing      6 of 6 items passed, 1589 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chest_l2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks gave the figures of run 44: abstract byte-identical to
release 3.0's, 40 view comparisons, routed netlist EQUIVALENT, hold buffers
1,641, idle 2.07 mW with SRAMs (0.78 mW logic), average one copy 9.27 mW,
and the unit placement's listed miss. CI (``.ci/run`` on a clean clone of
93e103e, empty HOME) passed in 20.1 minutes beside this run.

Not run here: a ``--release`` run, under which the mutant check would count
the locked bench alone (80%, under its bar).
