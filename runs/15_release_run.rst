Run 15: release run of release 1.0 from a clean checkout
========================================================

``make signoff`` ran on a clean clone of commit 3601369, with an empty ``HOME``
and no build folder. It rebuilt every result from the committed files:
synthesis, floorplan, scan, placement, clock trees, routing, the routed
repair, the GDS, the hand-off views and their read-backs, the project's own
checks on the routed netlist, and then the whole ``signoff run``. It took
34 minutes and ended::

    figures: bench_slot_cycles=96240 bench_turnaround_cycles=13 synth_cells=53054
    die_area_um2=45723 core_area_um2=43782 cell_area_um2=10387 wire_length_um=5.4849e+05
    power_mw=65.678 period_ns=0.941 setup_slack_ns=0.04208 hold_slack_ns=0.0103
    SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare, since a clone holds no copy of the
locked limits beside it. It passed in runs 12 and 13 in the working checkout.
The record check compared 17 figures with ``runs/signoff.csv`` (written by run
13) and passed.

Each figure of the README against this run:

===============================  ==================  ==================  =========
figure                           README (run 13/14)  run 15              differs
===============================  ==================  ==================  =========
setup slack, SS                  +42.1 ps            +42.08 ps           no
hold slack, FF                   +10.3 ps            +10.3 ps            no
slot time                        96,240 cycles       96,240              no
turn-around, RTL and netlist     13, 13              13, 13              no
accumulator loop                 +179.2 ps           +179.2 ps           no
SLVT share                       0% of 67,620        0%                  no
static IR drop                   0.45%               0.449%              no
power at TT, workload            65.7 mW             65.68 mW            no
DRC, judged markers              0                   0                   no
coverage, lines and branches     99.5%, 99.2%        99.5%, 99.2%        no
mutants, all and control         90%, 90%            90%, 90%            no
global route, edges in reserve   1                   1                   no
cells, synthesis                 53,064              53,054 (sign-off)   see below
===============================  ==================  ==================  =========

The synthesis report counts 53,064 cells and sign-off's size check 53,054, for
the same netlist. The flow repeated run 13's layout exactly: the global router
again reported ``1 gcell edges exceed the adjusted capacity by 1 tracks; all
have free tracks``, and the routed repair ended at +36.6 ps and +9.5 ps in its
own timing, as before.

The own checks printed, among others::

    turnaround-netlist: FIGURE turnaround_cycles 13 (limit 16) on build/flow/6_final.v
    accumulator loop: 60 registers, worst setup slack 179.2 ps at SS
    readback timing func: worst setup slack +37.0 ps at SS, worst hold slack +10.2 ps at FF
    readback timing shift: worst setup slack +7475.4 ps at SS, worst hold slack +11.9 ps at FF
    bench-other-lanes: LANES = 2, FIGURE slot_cycles 50128

Every bad-input twin (reset, scan, Vt mix, accumulator, other lane count,
hand-off SDC) failed as expected. The read-backs loaded the LEF and the three
Liberty models into the layout tool (221 signal pins, supply pins on M9,
obstructions on M1 to M8 except the keep-out) and the netlist, SPEF and both
SDCs into the timer with no unmatched name. Not checked by them: TT timing,
crosstalk, SRAM timing beyond its typical view, the GDS against the abstract,
and antenna data, which the abstract does not carry.
