Run 12: whole sign-off at one lane
==================================

A whole ``signoff run`` (with ``--record``) on the layout of commit f40231c, the
one-lane RTL with the grid of run 11, gave **SIGNOFF PASS**: 28 checks passed,
and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
It took about 39 minutes.

::

    figures: bench_slot_cycles=96240 bench_turnaround_cycles=13 synth_cells=53054
    die_area_um2=45723 core_area_um2=43782 cell_area_um2=10386 power_mw=65.693
    period_ns=0.941 setup_slack_ns=0.041713 hold_slack_ns=0.009742
    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==========================================
check                          result
=============================  ==========================================
setup, SS                      +41.7 ps
hold, FF                       +9.7 ps, ``reg_wdata[5]`` into
                               ``u_reg_port.hold_data[5]``
port skew at SS, ``clk``       19.3 ps (at most 47.1)
coverage                       99.5% lines, 99.2% branches
mutants                        27 of 30 (90%), 17 of 20 control (85%)
gate-level simulation          all 12 runs on both netlists, 4 starts each
IR drop                        0.45% (VSS), 3.15 mV
power at TT, workload          65.7 mW, 45.4 mW of it in the SRAMs
DRC                            0 judged markers (100 of 496 windows)
=============================  ==========================================

The project's own checks passed on the same routed netlist: reset in four
states on the RTL, synthesized and layout netlists; scan shift through all
eight chains (7 x 1,520 to 1,521 on ``clk``, 89 on ``reg_clk``); turn-around
13 cycles; Vt mix 0% SLVT of 67,608 cells; the workload at two lanes; and the
accumulator loop at +179.2 ps. Each of their bad-input twins failed as
expected.

Four mutants survive: 6 (the rotation's step-10 rounding tie), 18 (the
``reg_clk`` side's view of the core reset), 29 (the vectoring job register
loading on an invalid ``product_last``) and 95 (the angle table's first-DM-RS
write). 29 is new at one lane. The specification's Verification section gives
why none of them reaches a port.

Run 13 repeats the whole run on the layout with M6's smaller routing reserve.
