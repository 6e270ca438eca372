Run 25: whole sign-off of release 1.2's ECO layout
==================================================

After run 24 the patch gives new registers escaped names, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again on the rebuilt ECO layout: release 1.1's
layout (unchanged, hash checked), the ECO to GDS, the equivalence job on the
ECO's routed netlist (EQUIVALENT), the views from the ECO's layout and their
read-backs, the accumulator check, the clock report, every own check with its
bad twin, the hold-buffer report, the spare-cell check, and ``signoff run`` on
``signoff/chest_eco.toml``. It took 35 minutes.

::

    PASS  frozen       5 of 5 items passed, 430 s
    PASS  parasitics   3 of 3 items passed, 522 s
    PASS  slack        42 of 42 items passed, 533 s
    PASS  power        4 of 4 items passed, 1026 s
    PASS  gatesim      24 of 24 items passed, 1601 s
    PASS  drc          3 of 3 items passed, 1644 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_slot_cycles=96240 bench_turnaround_cycles=13 synth_cells=51389
    cell_area_um2=9407.6 power_mw=34.758 setup_slack_ns=0.02482 hold_slack_ns=0.011728
    logic_power_mw=17.209 cells_added=1208 cells_removed=154 cells_resized=0
    cells_moved=0 nets_rerouted=974
    SIGNOFF PASS chest_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote the run's 16 main figures to ``runs/signoff.csv`` under
``chest_eco``, beside release 1.1's under ``chest``.

=================================  ==============  ==============
figure                             release 1.1     release 1.2
                                   (run 20)        (run 25)
=================================  ==============  ==============
setup slack, SS                    +24.9 ps        +24.8 ps
hold slack, FF                     +11.7 ps        +11.7 ps
power at TT, workload              34.69 mW        34.76 mW
logic power                        17.14 mW        17.21 mW
cell area                          9,265 um2       9,408 um2
cells after layout                 57,913          58,967
hold buffers                       1,833           1,827
IR drop                            0.45%           0.45%
coverage, lines and branches       99.5%, 99.2%    99.5%, 99.2%
mutants, all and control           90%, 90%        90%, 90%
accumulator loop, for-timing       +119.0 ps       +117.8 ps
=================================  ==============  ==============

The own checks on the ECO's routed netlist all passed and each bad twin
failed: reset in four states on the RTL, the synthesis and the layout
netlist, the scan shift through every chain (1,560 flops in chain 1, the 76
spare flops off the chains), the turn-around of 13 cycles, the bench at two
lanes (slot 50,128 cycles), Vt mix (no SLVT), the SRAM clock bench, 1,827
hold buffers, and every point of the logic area within 35.2 um of a complete
spare group. The views read back with +20.1 ps setup and +11.0 ps hold in the
functional mode and +12.5 ps hold in shift mode, as release 1.1's did, and the
abstract LEF is byte for byte release 1.1's.

The taps raised the mean clock arrival at the start registers below them by
0.6 to 6.9 ps at FF, and the worst slack at those registers is +178.1 ps setup
at SS and +19.7 ps hold at FF (``build/eco/reports/final_taps.txt``). The
monitor's worst setup path runs from ``flags[1]`` to ``saturated_count[17]``
(+32.8 ps on the router's extraction, which reads setup about 5 ps below
sign-off), its worst hold path from ``running_count[13]`` to
``running_count[14]`` (+19.1 ps).
