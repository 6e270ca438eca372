Run 32: whole sign-off at 833 ps, logic power over its goal
===========================================================

The third layout of run 31 was signed off whole on
``signoff/chest_1g2.toml`` and its power was read on ``signoff/chest.toml``
(``--only power,goals``). Every check of the grade passed but two: the goals,
because the logic power was over its goal, and the record, which held no row
of the grade yet::

    PASS  frozen       3 of 3 items passed, 407 s
    PASS  slack        42 of 42 items passed, 566 s
    PASS  ir           2 of 2 items passed, 1898 s
    FAIL  goals        5 of 6 items passed, 0 s
    figures: ... cell_area_um2=9912.2 power_mw=40.087 period_ns=0.833
    setup_slack_ns=0.017907 hold_slack_ns=0.009408 logic_power_mw=20.382
    SIGNOFF FAIL chest_1g2 (not signed off): 28 passed; failed: goals, record

At 941 ps the same layout read 35.65 mW in all and 18.10 mW of logic power
against the goal of 18.0 mW. Release 1.3 read 17.21 mW. Sign-off's power of
each instance, summed by kind, shows where the 0.89 mW came from:

=============================  ============  ============  ==========
instances, power at 941 ps     release 1.3   third layout  change
=============================  ============  ============  ==========
SDFHx4, LVT (375 and 890)      0.633 mW      1.685 mW      +1.052
SDFHx3 (51 and 498)            0.071 mW      0.440 mW      +0.369
SDFHx1 and SDFHx2              4.306 mW      3.340 mW      -0.966
other LVT cells                5.735 mW      7.099 mW      +1.364
other RVT cells                3.081 mW      2.096 mW      -0.985
=============================  ============  ============  ==========

The repair at 833 ps had left 1,422 flops at x3 and x4 (release 1.3: 457), most of them
datapath registers of the Wiener filter, the derotator and the time
interpolator that toggle every cycle, where a strong flop spends several
times the internal power of an x1. The timer's own power recovery made no
change on this design. The SLVT stage therefore gained a step of its own:
after the swaps, each flop at x2 to x4 goes back to x1 of its flavour where
the setup slack through its pins stays at 20 ps or more, and keeps its size
otherwise. On the next layout 1,243 of 2,207 such flops went back to x1.

Everything else of the grade held: the frozen check against release 1.3's
DEF (pins, pin order, outline), setup +17.9 ps at SS and hold +9.4 ps at FF,
IR drop 0.54% with the scaled SRAM power, DRC, LVS, gate-level simulation of
all twelve bench runs at 833 ps, coverage and mutants.
