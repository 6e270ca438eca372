Run 38: release 3.0 from a clean clone
======================================

A clean clone of commit c009890, with its full history, the locked files in
their place beside the checkout, an empty HOME and no build folder, ran
``make signoff SIGNOFF_FLAGS=--record``. It rebuilt release 2.0's layout and
held it to run 34 by hash, then built ``chest_l2`` from synthesis to GDS and
took it through every check of run 37 and its sign-off. It took 57 minutes,
with another release run beside it on the machine::

    sha256sum --check --strict release20/final.sha256
    build/flow/6_final.def: OK
    build/flow/6_final.v: OK

    Verdict: EQUIVALENT (exit 0)                        (routed netlist of chest_l2 against the RTL)
    pins-l2: flow/pins_l2.tcl equals the table spread from release 2.0's DEF
    compare_pin_order: PASS
    unit_placement: PASS, the weight bank lies between the lanes and the accumulator near both lanes' products
    check_floorplan: 6_final.def, utilization 54.9% of 48727 um2
    compare_views: PASS, 40 comparisons
    accumulator loop: 60 registers, worst setup slack 60.5 ps at SS
    turnaround-netlist: FIGURE turnaround_cycles 13 (limit 16) on build/l2/6_final.v
    vt mix: 78790 cells, SLVT 684, LVT 39008, RVT 39098, SLVT share 0.9% (limit 25%)
    check_spares: worst distance 37.9 um at (317.41, 139.41) um to every cell of a complete group, limit 40 um

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1513 s
    PASS  ir           2 of 2 items passed, 2005 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_slot_cycles=50128 bench_turnaround_cycles=13 synth_cells=70325 die_area_um2=51098
    core_area_um2=49045 cell_area_um2=12015 wire_length_um=6.8309e+05 power_mw=38.45 period_ns=0.941
    setup_slack_ns=0.036036 hold_slack_ns=0.008364 timed_endpoints=51914 exceptions=10 excepted_endpoints=956
    max_delays_ns=0.941 logic_power_mw=20.244
    SIGNOFF PASS chest_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record it wrote is the same file as run 37's, every figure equal, and
its DEF and routed netlist equal the working folder's of runs 36 and 37
(SHA-256 beginning aa3abc901db3cde7 and 3578f74816b14553), from which the
pictures are drawn. Each of the release run's 14 bad-input checks failed as it
must: the renamed views with a moved pin, a removed shape or a removed
instance, a LEF under the old name and an SDC with an unknown port (twice),
two swapped pins, a SPEF without the loop's nets and a missing one, a renamed
synchronizer flop, a negative accumulator report, the bad Vt mix, the netlist
without hold buffers, the two spare twins, the bench at the wrong lane count,
and the reset, scan and SRAM clock benches on their faulty copies. The swapped
lanes of the unit placement check fail in CI. The line
``worst setup slack -12.5 ps`` in the log is that negative report.

Release 2.0's layout equals run 34's at this commit, so its sign-off of run
34 stands; run 39 signs its two bins off again from this commit.
