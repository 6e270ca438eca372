Run 16: SRAM clock gates with a designed lead
=============================================

The workload's power report of release 1.0 (run 15) charged 29.9 mW of its
65.7 mW to the ten SRAM clock pins, 2.86 mW each, because the macros' timing
view gives every clock edge 1.345 pJ whatever the chip enable. Each SRAM
wrapper now gates its macro's clock with the registered request that drives
the chip enable, and the clock-tree stage taps each gate into the ungated tree
where the macro's clock leads its earliest request register by 60 ps at FF
(specification, SRAM clocks). The layout was built from commit b981eb6 in a
trial folder and judged by sign-off's power, slack and clocks groups.

::

    cts: u_sram_ptrs.u_macro gated from clknet_leaf_1_clk, fast arrival 131.4 ps
         against 189.5 at the earliest of 266 request registers (lead 58.1 ps)
    PASS  power        4 of 4 items passed, 660 s
    figures: power_mw=37.56
    PASS  slack        42 of 42 items passed, 536 s
    figures: period_ns=0.941 setup_slack_ns=0.045403 hold_slack_ns=0.01168

The leads came out between 46.8 and 67.7 ps, since the tree offers taps only
at its buffers' arrivals. The bench passed bit-exact with the same slot time
(96,240 cycles) and turn-around (13 cycles), and the equivalence job proved
the routed netlist equal to the RTL.

==========================================  ============  ============
figure                                      run 15        run 16
==========================================  ============  ============
power at TT, workload                       65.68 mW      37.56 mW
SRAMs, pins and the specification's share   45.41 mW      17.55 mW
clock network                               6.25 mW       6.08 mW
registers                                   4.89 mW       4.91 mW
other cells                                 9.13 mW       9.02 mW
logic (clock, registers, other cells)       20.27 mW      20.01 mW
hold buffers inserted, tree/route/ECO       5,341/1,762/  1,962/1,784/
                                            1,671         829
hold buffers in all                         8,774         4,575
design area with SRAMs, flow report         25,301 um2    24,925 um2
setup WNS, sign-off SS                      +42.1 ps      +45.4 ps
hold WNS, sign-off FF                       +10.3 ps      +11.7 ps
==========================================  ============  ============

The SRAM clock pins now take 2.05 mW of the 17.55 mW, 0.22 mW for each DM-RS
macro, 0.18 mW for the PT-RS macro and 0.13 mW for the weights. The new gates
and their buffers add 7 uW. The logic power moved little, so the logic-power
goal of 18.0 mW needs the clock network itself (run 17).

The worst hold path at SS now runs from an SRAM's read data into its
read-data register (+33.2 ps), because the read starts earlier by the lead.
At FF, where the macro's typical-only view gives the same clock-to-output, the
worst hold path is a register-port input as before (+11.7 ps). These SRAM
slacks are estimates, as every SRAM-bound figure is. Only the power, slack
and clocks groups of sign-off were run on this layout.
