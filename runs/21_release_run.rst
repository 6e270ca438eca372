Run 21: release 1.1 from a clean checkout
=========================================

Release 1.1 is commit 3b4b40f. A clean clone of it, with the locked files in
their place beside the checkout, an empty HOME and no build folder, ran
``make signoff``. It rebuilt everything from the committed files: synthesis,
the layout to GDS, the routed netlist's equivalence with the RTL, the views
and their read-back, the accumulator check, the clock report, the own checks
on the routed netlist and the hold-buffer report, and then ``signoff run``. It
took 31 minutes and ended in **SIGNOFF PASS**, with the lock compared and the
record check passing on all 18 recorded figures of run 20.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_slot_cycles=96240 bench_turnaround_cycles=13 synth_cells=52069
    die_area_um2=45723 core_area_um2=43782 cell_area_um2=9264.8 wire_length_um=5.4812e+05
    power_mw=34.69 period_ns=0.941 setup_slack_ns=0.024851 hold_slack_ns=0.011729
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure came out as in run 20 and as the README gives it: 34.69 mW,
logic 17.14 mW, 9,265 um2, setup +24.9 ps and hold +11.7 ps, 1,833 hold
buffers (147 um2), the accumulator loop +197.5 ps, turn-around 13 on the
routed netlist, 0 SLVT of 57,913 cells, and the views read back with +20.1 ps
setup and +11.0 ps hold in the functional mode. The equivalence job proved the
routed netlist equal to the RTL. Each own check passed and each of its eight
bad twins failed as expected, the SRAM clock bench among them.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on the same commit
in 8.1 minutes.
