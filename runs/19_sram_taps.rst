Run 19: SRAM clock taps chosen by hold slack
============================================

Run 16 aimed every SRAM clock at a lead of 60 ps at FF over its earliest
request register. That cleared the SRAM inputs, but the lead at SS came out
between 105 and 152 ps, and the macro's typical-only view gives its read data
the same 218 ps at every corner. At SS the read data then reached the
read-data registers too early, and the final netlist held about 550 hold
buffers on read data (the own hold-buffer report, scripts/hold_buffers.py,
with the chains traced to their registers). A diagnostic session on the
clock-tree database of that layout measured, before repair, 32 to 74 ps of
hold slack at the SRAM inputs at FF and -10 to +80 ps at the read registers
at SS, so the lead was larger than the inputs needed.

Aiming by lead alone did not settle it. A lead of 25 ps (SS lead at most
100 ps) left the inputs short once routed, and 40 ps (SS at most 110 ps) gave
more hold buffers than either. The tap is now chosen by the two slacks it sets.
Among the eight tree nets nearest a 45 ps lead, each is tried, and the one
with the largest of min(input hold at FF less 15 ps, read hold at SS) stands.
The 15 ps is what routing took from the input hold in these trials. The
figures are the flow's own, from trial builds of one placement, the first
four on the release 1.0 clock tree and the last four on run 17's.

====================================  ========  ========  ========  ========
tap rule, tree                        tree      route     ECO       final
                                      stage     stage     stage     hold
                                                                    buffers
====================================  ========  ========  ========  ========
lead 60 ps at FF, 1.0 tree (run 16)   1,962     1,784     829       4,575
lead 60, read lead at most 140        829       607       186       1,641
lead 25, read lead at most 100        528       1,084     200       1,831
lead 40, read lead at most 110        875       1,089     144       2,127
by slack, allowance 15 ps             488       601       165       1,271
by slack, 15 ps, run 17 tree          392       1,028     387       1,833
by slack, 30 ps, run 17 tree          345       1,089     400       1,854
ICGx5 driving the pin, 30 ps          519       1,315     116       1,970
====================================  ========  ========  ========  ========

The rule by slack with a 15 ps allowance was kept. On run 17's tree, with
fewer levels and leaves at 60 ps, the nets within 150 um of the DM-RS SRAMs
give at most about 30 ps of lead, so some SRAM inputs still need buffers
after routing. Two ways round that were tried and dropped. Reaching 250 um
cleared the SRAM inputs (1,579 hold buffers) but hung six SRAM gates on one
trunk net, whose load and wire moved its subtree and cut the flow's setup
slack from +48.5 to +23.1 ps. Placing each gate beside its tap, so that the
long wire is gated, made that wire part of the SRAM's clock path, and the
leads turned negative (6,179 hold buffers).
