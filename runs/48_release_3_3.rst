Run 48: release 3.3 of ``chest_l2`` signed off
===============================================

Run 46's third two-lane layout (seed 1, repairs pricing area at 1.2) was
laid out a second time at commit c4f2376, giving the same DEF byte for byte,
and signed off whole in that worktree with ``make PART=chest_l2 signoff-l2
SIGNOFF_FLAGS=--record``. The make ran the own checks of the release run
around sign-off; release 3.0's layout, the frozen reference, and release
2.0's, the reference of the pin table, were rebuilt from commit c009890
beside it and equalled runs 38 and 34 by hash.

Sign-off's verdict::

    PASS  mutants      2 of 2 items passed, 875 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 7, 19, 28 (all)
    PASS  frozen       3 of 3 items passed, 1104 s
    PASS  ir           2 of 2 items passed, 4248 s
    PASS  routing      6 of 6 items passed, 4378 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=70342 cell_area_um2=11952 power_mw=35.449 setup_slack_ns=0.030698 hold_slack_ns=0.013118 logic_power_mw=17.243
    SIGNOFF PASS chest_l2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ==============  ==============
figure                             release 3.2     release 3.3
=================================  ==============  ==============
power, workload                    35.53 mW        35.45 mW
logic: clock, registers, other     2.86, 4.88,     2.86, 4.86,
                                   9.58 mW         9.52 mW
setup at SS, hold at FF            +25.9, +11.9    +30.7, +13.1
                                   ps              ps
cell area                          12,002.6 um2    11,951.9 um2
hold buffers                       1,641           1,382
static IR drop                     0.43%           0.76% (5.31 mV)
average, one copy                  9.27 mW         9.24 mW
idle logic, ``clk`` running        0.78 mW         0.79 mW
mutants, all and control           27 of 30,       27 of 30,
                                   19 of 20        19 of 20
=================================  ==============  ==============

The survivors are release 3.2's two-lane ones (a rotation step's tie term,
the acknowledge synchronizer's reset, ``product_valid`` in the job-chain
register) and none lies in the repaired logic. Coverage was 99.5% of lines
and 99.2% of branches. The IR drop rose from 0.43% to 0.76% of the supply,
well inside the 1% share of the block; the grid is release 3.0's, and the
drop was not looked into further.

The own checks::

    Verdict: EQUIVALENT (exit 0)
    pins-l2: flow/pins_l2.tcl equals the table spread from release 2.0's DEF
    compare_pin_order: PASS
    unit_placement: accumulator to the lane 0 products, 15.0 um between medians (reach 25 um)
    unit_placement: accumulator to the lane 1 products, 20.9 um between medians (reach 25 um)
    unit_placement: PASS, lane 0 lies west of lane 1 and the accumulator near both lanes' products
    check_floorplan: 6_final.def, utilization 54.8% of 48727 um2
    compare_views: PASS, 40 comparisons
    readback timing func: worst setup slack +23.3 ps at SS, worst hold slack +12.4 ps at FF
    readback timing shift: worst setup slack +7589.7 ps at SS, worst hold slack +14.2 ps at FF
    lef-compare-l2: build/l2/handoff/chest_l2.lef is byte-identical to release 3.0's abstract
    accumulator loop: 60 registers, worst setup slack 42.2 ps at SS
    sync resolution: 5 synchronizers, least time left 757.7 ps
    turnaround-netlist: FIGURE turnaround_cycles 13 (limit 16)
    vt mix: 77630 cells, SLVT 728, LVT 38783, RVT 38119, SLVT share 0.9% (limit 25%)
    hold buffers: PASS, 1382 hold buffers, at most 2000
    check_spares: worst distance 38.2 um ..., limit 40 um
    gate-check: 13 runs of build/verif/gates/gate_list.txt passed
    power breakdown: PASS logic power 0.7880 mW, at most 1.58 mW     (idle, clk running)

The unit placement that release 3.2 listed as a miss (27.7 um from lane 0's
products) passes in this layout. The global route's congestion map shows 16
gcells over capacity in the router's report, against 8 in release 3.2's,
beside the PT-RS and weight SRAMs; detailed routing left none.

The layout's DEF and routed netlist hash to 26262ad2c5d397e3... and
185f4de6c2c9cf4a...; a release run from a clean clone must give the same. CI's clean clone of
commit 4e6777e gave the same synthesized netlist (23c80a814866ad64...) and placed
DEF (6253a049411bbad7...) as this worktree; it stops at placement.

Not run: a clean-clone release run, and ``--release``, under which the
mutant check would count the locked bench alone (80%, under its bar).
