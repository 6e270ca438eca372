Run 9: synthesis at both lane counts, one lane chosen
=====================================================

The one-lane datapath was written after the review of its schedule (L1a to
L1e), and the whole RTL was synthesized flat at both counts with the same
script at the SS corner, as in run 1.

==========================  ============  ============
figure                      two lanes     one lane
==========================  ============  ============
cells, flat                 71,651        53,064
cells, units kept whole     71,505        53,725
worst slack before repair   -213.6 ps     -242.3 ps
bench, slot_cycles          50,128        96,240
bench, turnaround_cycles    13            13
==========================  ============  ============

One lane comes nearer the planned 50,000 cells, so ``DEFAULT_LANES`` is 1. The
Wiener filter (18,041 to 10,416), derotator (11,664 to 6,353) and time
interpolator (9,222 to 4,726) halve, and the rest stays. The per-unit table is
in the specification's Units section. The two-lane flat count differs from run
1's 72,931 because the sequencer and the output unit now carry the layer of
each item.

The bench passed all twelve runs at both counts before the count was chosen,
in the simulator and in Verilator. CI keeps the other count built and checked
with the workload run (``make bench-other-lanes``).

The flow then placed the one-lane netlist on the new outline of 302.40 x
151.20 um (run 10).
