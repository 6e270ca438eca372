Run 26: release 1.2 from a clean checkout
=========================================

Release 1.2 is commit ae9288c. A clean clone of it, with the locked files in
their place beside the checkout, an empty HOME and no build folder, ran
``make signoff``. It rebuilt everything from the committed files: release
1.1's synthesis and layout, whose DEF and netlist passed the hash check of
``eco/start.sha256``, the patched copy of the sources, the new synthesis, the
ECO to GDS, the equivalence job on the ECO's routed netlist (EQUIVALENT), the
views and their read-back, the accumulator check, the clock report, the own
checks with their bad twins, the hold-buffer report and the spare-cell check,
and then ``signoff run`` on ``signoff/chest_eco.toml``. It took 39 minutes and
ended in **SIGNOFF PASS**, with the lock compared and the record check passing
on all 18 figures that run 25 recorded.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 424 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_slot_cycles=96240 bench_turnaround_cycles=13 synth_cells=51389
    cell_area_um2=9407.6 power_mw=34.758 setup_slack_ns=0.02482 hold_slack_ns=0.011728
    logic_power_mw=17.209
    SIGNOFF PASS chest_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's DEF and routed netlist came out the same byte for byte as run 25's,
and every figure of the README is unchanged. CI (``.ci/run`` on a clean clone
with an empty HOME) passed on the same commit in 14.1 minutes, with this run
going on beside it.
