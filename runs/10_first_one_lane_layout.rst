Run 10: first layout at one lane
================================

The one-lane netlist of run 9 went through the whole flow on the outline of
302.40 x 151.20 um with the grid and clock settings of run 7, and sign-off ran
its timing and electrical groups on the result
(``signoff run --only slack,electrical``).

=================================  ==============
figure                             run 10
=================================  ==============
placed setup WNS at SS (flow)      +15.7 ps
placed accumulator loop (flow)     +85.9 ps
global-route congested gcells      2,168, 2,302 after repair
detailed-route violations          0
setup WNS, sign-off SS             +42.4 ps
hold WNS, sign-off FF              +1.6 ps
electrical                         13 of 13 passed
cell area without SRAMs            10,509 um2
=================================  ==============

Placed timing at SS met with margin, so the lane count closes at 941 ps. Hold
met by only 1.6 ps. The worst hold path ends at the weight SRAM's address pin::

    u_sram_weight.address_q[7]$_DFFE_PP_/CLK   0.1659   (behind a bank clock gate)
    u_sram_weight.u_macro/clk                  0.1995   (own buffer from leaf 49)
    library hold time                          0.0500
    slack                                      0.0016

The SRAM's clock buffer hangs on the leaf nearest its pin, which arrives 34 ps
after the gated bank that holds its address registers, and the routed repair
aimed at a hold margin of 0. The next run repairs the routed block to 8 ps of
hold, which the specification's timing budget now states, and estimates clock
wires on M6.

The flow's own final report read hold at FF as -19.8 ps on the SRAMs' write
enables, against sign-off's +1.6 ps for the same layout and the routed
repair's own +1.6 ps. The difference is in the final stage's extraction of the
SRAM clock nets, and sign-off's figure is the one that counts.

The global router left 2,302 congested gcells, nine in ten of them horizontal,
at y = 70 to 150 um and x = 40 to 160 um, that is over the SRAM row and its
channels where M2 and M4 end at the SRAMs' pin edges and the rails' via stacks
close tracks. Detailed routing ran clean, but the rule is no overflow before
it. The grid's stack density is taken up in the next runs.
