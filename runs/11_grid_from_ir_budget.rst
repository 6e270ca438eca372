Run 11: grid sized from its IR budget, clock wires on M6, routed hold margin
============================================================================

Run 10's global route left 2,302 gcell edges above the router's reserve, nearly
all over the SRAM row. Each SRAM's M4 supply stripes stacked up to every M9
strap that crossed them, about 13,000 stacks through M6, the only east-west
signal layer over an SRAM. The grid now ends the SRAM stripes on M5 straps and
stacks only those to M8, and M8 runs every 5.4 um a net to carry the SRAMs'
current (specification, Power). The tree is estimated on M6, and the routed
repair aims at 8 ps of hold.

==================================  ===========  ===========
figure                              run 10       run 11
==================================  ===========  ===========
gcell edges above the reserve, GR   2,302        21
of them over their physical tracks  0            0
detailed-route violations           0            0
setup WNS, sign-off SS              +42.4 ps     +41.7 ps
hold WNS, sign-off FF               +1.6 ps      +9.7 ps
static IR drop, worst rail          not run      0.45% (VSS)
power at TT, workload               not run      65.7 mW
cell area without SRAMs             10,509 um2   10,386 um2
==================================  ===========  ===========

The router reports the remaining edges as ``GRT-9010 21 gcell edges exceed the
adjusted capacity by 21 tracks; all have free tracks``: each uses one track of
the 30% that the layer adjustment holds back for detailed routing, and no edge
is over its tracks, so global routing ends without overflow. They lie in two
places:

==================  ========  ================  =====================================
where               edges     capacity, usage   cause
==================  ========  ================  =====================================
over the SRAM row,  14        6, 7              east-west wires over the PT-RS SRAM
x = 98 to 145 um,                               and the DM-RS symbol 0 pair, where
y = 96 to 122 um                                M6 is the only horizontal layer
logic strip,        7         14 to 17, one     dense logic of the Wiener filter and
y = 19 to 34 um                   more          derotator halves
==================  ========  ================  =====================================

Sign-off ran its layout, deck and timing groups on this layout
(``--only layout,decks,timing``): placement, macros, grid, routing, power, IR,
DRC (100 of 496 windows), LVS, corners, parasitics, slack, clocks, electrical,
SDC, constrained and exceptions all passed, and antenna is not applicable. The
IR drop is 3.15 mV on VSS at an SRAM clock buffer, within the block's 1% share.
The worst hold path at FF is now a register-port input,
``reg_wdata[5]`` into ``u_reg_port.hold_data[5]`` (+9.7 ps), and no longer an
SRAM pin.
