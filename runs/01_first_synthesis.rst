Run 1: first synthesis at full size
===================================

The whole RTL at two lanes was synthesized at the SS corner with LVT and RVT
cells, registers kept by name, and clock gates inferred. The flat netlist holds
72,941 cells and 11,845 registers, against about 53,500 cells and 7,000 flops
in the plan. A hierarchical run of the same RTL, made to count the units, gives
68,535 cells.

================================  ======  =======
unit                              plan    cells
================================  ======  =======
descrambler and Gold generator    4,000   2,594
phase estimator                   8,000   7,347
rotation                          2,500   6,323
Wiener filter                     13,000  17,526
derotator                         10,000  11,577
time interpolator                 8,500   8,724
weight bank                       2,500   1,459
sequencer                         2,000   997
output                            1,000   3,091
register port                     1,500   1,037
wrappers                          500     5,411
top (clock gates, buffers)        0       2,449
total                             53,500  68,535
================================  ======  =======

The wrappers hold every SRAM's address, control, write-data and read-data
registers at the pin edge (1,664 flops for the eight 256 x 128 macros alone),
which the plan counted inside the units. The rotation unit carries the 19-bit
lockstep rotation of all 12 CORDIC steps and the ``cs()`` path, and the output
unit's 32-beat buffer is 1,568 flops.

Lanes stay at two. One lane misses the 51,000-cycle goal (about 96,000 cycles
a slot) and a third lane has no layer to serve, so the count is not moved by the
lane choice. The cell ceiling in the limits (100,000) holds. The size above the
plan stays open as an area item, and nothing was padded or removed to meet a
number.

The estimate before layout had a worst slack of -206 ps, on paths that layout
repair buffers (fan-out of 35 to 56 on control nets). Run 2 follows it to
placement.
