Run 28: release 1.3's whole sign-off
====================================

The bench of release 1.3 (new ``ID``, ``STATUS`` bit 7 in every check, the
flag after every slot in software's order, the aimed accesses at the
``SAT_COUNT`` load and saturation slot 4) was merged, and release 1.3's layout
of run 27, rebuilt on a new machine from committed files with both start hash
checks passing and the same wire and mask comparisons, was signed off whole
with ``signoff run signoff/chest_13.toml --record``. It gave **SIGNOFF PASS**
with 29 checks passed in 29 minutes (antenna, rebuilt, levels and faults not
applicable), and the 16 figures were recorded under ``chest_13``::

    PASS  frozen       14 of 14 items passed, 454 s
    PASS  gatesim      24 of 24 items passed, 1675 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS chest_13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence job
---------------

The project's equivalence job on the routed netlist first ended INCONCLUSIVE
(exit 2) after 2,413 s of its 3,600 s budget, with one compare point left
undecided, bit 7 of ``read_hold``. The register list that the job takes from
synthesis as a hint names each register's instance, and the flag register sits
on ``spare_g14_flop_0`` in the layout, a name that the list lacked, so the
search found no relation for it. Release 1.2's new registers had kept their
synthesis names. The job now gives the list the spare's name for each
register that the mapping check's report places on a spare (``make
eco-equivalence``), and it proved the routed netlist EQUIVALENT in 232 s. A
rename file naming a register that the list lacks stops the job.

Results
-------

==================================  ==================  ==================
figure                              release 1.2 (25)    release 1.3 (28)
==================================  ==================  ==================
setup slack, SS                     +24.8 ps            +24.8 ps
hold slack, FF                      +11.7 ps            +11.7 ps
power at TT, workload               34.758 mW           34.761 mW
logic power                         17.209 mW           17.213 mW
cell area                           9,407.6 um2         9,407.6 um2
cells added, removed, resized       1,208, 154, 0       0, 0, 0
cells moved                         0                   0
nets rerouted                       974                 19
M5 to M9 and V4 to V8               not held            0 changes
IR drop, worst rail                 0.45%               0.45% (VSS, 3.18 mV)
coverage, lines and branches        99.5%, 99.2%        99.5%, 99.2%
mutants, all and control            90%, 90%            90%, 90%
synthesis cells                     51,389              52,395
timed endpoints                     47,396              47,400
==================================  ==================  ==================

Sign-off's RTL comparison proved 10,125 of the 10,795 registers' next states
and the other 670 held in 64 random runs; none of them is in the change. The
gate-level simulation ran the twelve bench runs on the new synthesis and on
the routed netlist from four start states each. The mutant draw's five
survivors are release 1.2's.

The project's own checks passed on the routed netlist: reset in four states
and on the layout netlist, scan shift through all chains and its bad copy,
turn-around 13 cycles, Vt mix 0% SLVT of 58,967 cells, the SRAM clock bench,
the other lane count (slot 50,128 cycles, turn-around 13, and the fullscale run
with the saturation slots), 1,827 hold buffers, the spare check (7 spares in
use, 35.2 um and 49.0 um) with its bad copies, the views and their read-back
(+20.1 ps setup, +11.0 ps hold) and the abstract equal to release 1.2's.

Not run here: the release run from a clean clone, which follows as run 29.
