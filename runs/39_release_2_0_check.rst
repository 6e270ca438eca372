Run 39: release 2.0's two bins signed off from release 3.0's sources
=====================================================================

A clean clone of commit 156a4e7, whose build inputs are release 3.0's (run
38), with the locked files beside it and an empty HOME, ran ``make
signoff-r20``. It rebuilt release 1.3's layout from its own commit (hash check
passed), built release 2.0's layout with the settings files, pin table and
layout SDC that it now takes by name, and signed it off at both clocks with
the record of run 34 compared. It took 78 minutes, with the release run 38
and a CI run beside it on the machine::

    compare_lef_pins: PASS, pins and size as in the reference
    accumulator loop: 60 registers, worst setup slack 149.8 ps at SS       (941 ps)
    sync resolution: 5 synchronizers, least time left 742.4 ps              (941 ps)
    accumulator loop: 60 registers, worst setup slack 41.8 ps at SS        (833 ps)
    sync resolution: 5 synchronizers, least time left 634.4 ps              (833 ps)

    signoff/chest_1g2.toml:
    PASS  frozen       3 of 3 items passed, 357 s
    PASS  slack        42 of 42 items passed, 643 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chest_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff/chest.toml:
    PASS  slack        42 of 42 items passed, 369 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The DEF and routed netlist are run 34's (SHA-256 beginning 5850389e4d1f6514
and 3e998c0c1a642459), and every figure of the record came out within its
bounds, so release 2.0's README figures stand at release 3.0's commit. The
accumulator and synchronizer figures are those of the specification
(Accumulator figure, Synchronizer settling time), now from the release run
itself.

CI (``.ci/run`` on a clean clone of commit 75761a4, empty HOME) passed in
1,206 s (20.1 minutes), with this run beside it.
CI on a clean clone of commit 9743f24, with nothing else running, passed in
886 s (14.8 minutes).
