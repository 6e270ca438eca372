Run 13: smaller M6 reserve, whole sign-off
==========================================

Run 12's global route left 21 gcell edges one track into the router's reserve,
14 of them over the SRAM row where M6 is the only east-west layer. M6 now keeps
20% of its tracks in reserve instead of 30% (``flow/route_layers.tcl``, which
the ECO stage now reads too), and the whole flow ran again from the committed
files of commit 9141348. A whole ``signoff run --record`` on that layout gave
**SIGNOFF PASS** in 34 minutes.

::

    figures: bench_slot_cycles=96240 bench_turnaround_cycles=13 synth_cells=53054
    die_area_um2=45723 core_area_um2=43782 cell_area_um2=10387 power_mw=65.678
    period_ns=0.941 setup_slack_ns=0.04208 hold_slack_ns=0.0103
    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ===========  ===========
figure                              run 12       run 13
==================================  ===========  ===========
gcell edges into the reserve, GR    21           1
edges over their tracks             0            0
detailed-route violations           0            0
setup WNS, sign-off SS              +41.7 ps     +42.1 ps
hold WNS, sign-off FF               +9.7 ps      +10.3 ps
static IR drop, worst rail          0.449%       0.449%
power at TT, workload               65.69 mW     65.68 mW
DRC, judged markers                 0            0
cell area without SRAMs             10,386 um2   10,387 um2
==================================  ===========  ===========

The remaining edge is in the logic strip at (96.3, 20.0) um, capacity 13 and
usage 14 after the reserve, among the Wiener filter's symbol-0 half. The
router reports it as ``GRT-9010 1 gcell edges exceed the adjusted capacity by
1 tracks; all have free tracks``, so global routing ends with no overflow.

Worst paths
-----------

The worst setup path at SS is inside the Wiener filter, from a tap-weight
register into the pair sum of DM-RS symbol 1 (+42.1 ps). The worst hold path at
FF is a register-port input, ``reg_wdata[3]`` into ``u_reg_port.hold_data[3]``,
at +10.3 ps. The routed repair aims at 8 ps, and the specification's timing
budget gives the reason.

Accumulator loop
----------------

The loop's 60 registers (``acc_i`` and ``acc_q``) were timed on the routed
database at SS with extracted parasitics by the final stage, and
``make accumulator-slack`` read the worst slack, +179.2 ps. The worst path runs
from ``acc_i[0]`` to ``acc_i[29]`` through the carry-save stage and the 30-bit
adder, 691 ps from clock to data::

    u_phase_estimator.acc_i[0]$_DFFE_PP_/QN   SDFHx1_ASAP7_75t_R   336.68
    _072887_/Y                                OR3x1_ASAP7_75t_R    400.99
    _072891_/Y                                OR3x1_ASAP7_75t_L    444.48
    _072895_/CON .. _072899_/CON              FAx1 (L, L, R)       556.78
    _072900_/Y .. _080094_/Y                  INV, OA332, OA21 x2, 737.13
                                              OA331, all L
    _080095_/CON .. _080100_/CON              FAx1, INV, FAx1,     891.07
                                              INV, MAJx2, FAx1,
                                              all L
    _080101_/Y                                XOR2x2_ASAP7_75t_L   920.38
    u_phase_estimator.acc_i[29]$_DFFE_PP_/D   SDFHx1_ASAP7_75t_R   slack 179.24

Of its 17 logic cells 15 are LVT and 2 RVT, the two registers are RVT, and
none is SLVT. The design holds no SLVT cell at all (``make vt-mix``: 0 of
67,620).

Own checks
----------

On the same routed netlist: reset in four states on the RTL, synthesized and
layout netlists; scan shift through all eight chains; turn-around 13 cycles
(``make turnaround-netlist``); the workload at two lanes; Vt mix; and the
accumulator loop. Each bad-input twin failed as expected. ``make views`` and
``make readback`` loaded every hand-off view, and the timer read the netlist,
SPEF and functional SDC back with +37.0 ps setup at SS and +10.2 ps hold at FF,
against sign-off's +42.1 ps and +10.3 ps with its own extraction.

Mutants
-------

The draw is the same as in run 12. Six survive: 6, 18, 29 of the 30 over all
modules and 95, 109, 110 of the 20 in control logic. Five have no effect at
the ports (specification, Verification). Survivor 109, ``tag_valid[10]`` stuck
at 1 in the sequencer's ``phase_load``, does: while the sequencer waits for a
credit at a sweep's first beat it presents that beat's tags as not valid, and
the mutant loads the next sweep's rotation from them. No bench run stalls the
stream at exactly that moment, so a run that does is added (run 14).
