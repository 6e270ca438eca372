Run 24: whole sign-off of the ECO, parasitics unpaired on new registers
=======================================================================

``make signoff`` ran on the ECO's layout of run 23 with release 1.2's bench:
the ECO to GDS, the equivalence job on the routed netlist (EQUIVALENT), the
views and their read-backs, the accumulator check, the clock report, every own
check and its bad twin on the ECO's netlist (among them the scan shift through
every chain with the 1,560-flop chain, the turn-around of 13 cycles on the
routed netlist, the other lane count, the spare-cell check at 35.2 um against
40 um, and 1,827 hold buffers), and then ``signoff run`` on
``signoff/chest_eco.toml``. It ended in **SIGNOFF FAIL** with 25 checks
passed:

::

    FAIL  parasitics   0 of 3 items passed, 497 s
            fail SS: 96 of 63123 loaded nets have no or partial parasitics (unrouted or open?):
            _005776_, clknet_leaf_100_clk, clknet_leaf_106_clk, clknet_leaf_107_clk, ...
    ERROR power        0 of 1 items passed, 1474 s
            error run: the parasitics do not fit the layout
            (net u_saturation.saturated_count\[12\]$_DFFE_PP_ not found)
    ERROR ir           0 of 1 items passed, 1474 s
    ERROR goals        4 of 6 items passed, 0 s
    SIGNOFF FAIL chest_eco (not signed off): 25 passed; failed: power, ir, parasitics, goals

The 96 nets are all nets on a pin of a new register whose name holds brackets,
among them the tapped clock leaves. The extracted SPEF connects every one of
their pins (a walk of each net's resistor graph from its driver reaches every
pin), and the timer's log names the cause: ``net
u_saturation.saturated_count\[12\]$_DFFE_PP_ not found``. The routed database
holds every register's name with its brackets escaped, as the router gives
names that it reads from a netlist, but the ECO created the new registers with
plain brackets. The netlist written from the layout prints both alike, so the
timer that reads it found the SPEF's names of the new registers' pins
nowhere.

The patch now gives new registers escaped names. On the same layout rebuilt so
(``build/eco2``), sign-off's parasitics and slack groups passed (3 of 3 and
42 of 42, setup +24.8 ps, hold +11.7 ps).

Everything else passed on this run: gate-level simulation (24 of 24), coverage
(99.5% lines, 99.2% branches), mutants (27 of 30 and 18 of 20, the five
survivors of release 1.1), equivalence with the new synthesis and the RTL,
frozen (1,208 cells added, 154 removed, none resized or moved, 974 nets
rerouted), DRC (0 judged markers on 100 of 496 windows), LVS, slack, clocks
and the rest. The record check wrote its figures, which were discarded with
the failing run.
