Run 7: whole sign-off run, SIGNOFF PASS
=======================================

The layout of commit 0bbd4ec (dont-touch port buffers, buffered scan inputs,
two-cut SRAM supply stacks) went through a whole ``signoff run`` with
``--record``, which took 31 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

==========================  ==========  ==========
figure                      run 5       run 7
==========================  ==========  ==========
setup slack, SS             +47.0 ps    +46.0 ps
hold slack, FF              +7.7 ps     +7.2 ps
clock skew                  33 ps       37 ps
clock latency, SS           305 ps      317 ps
port skew                   15.7 ps     19.2 ps
clock slew, TT              25.5 ps     33.9 ps
power (workload, TT)        70.8 mW     70.1 mW
IR drop                     0.95%       0.41%
drc markers judged          484         0
cell area                   13,514 um2  13,172 um2
==========================  ==========  ==========

Twice as many M9 straps mean twice as many via stacks through M3 to M7, and
the global router's congested gcells rose from 227 to 4,012. Detailed routing
still ended with no violation. The IR drop fell although each M9 strap is
narrower, because the straps are
twice as many and each is a supply pin that feeds the grid. The project's own
checks on this layout's netlist also passed: turn-around 13 cycles on the
routed netlist, SLVT 0% of 87,690 cells, scan shift through all eight chains,
every control output known after reset, and the accumulator loop at +176.6 ps
from the final stage's report.

Paths through the SRAMs rest on a typical-only timing view with 10% derate, so
their slacks are estimates. The drc deck ran on a sample of the die's windows
(103 of 512), as sign-off draws them for a die of this size.
