Run 20: whole sign-off of release 1.1's layout
==============================================

The SRAM clock gates with taps chosen by hold slack (runs 16 and 19), the bank
gates of up to 16 registers on ICGx5 with leaves at 60 ps (run 17) and the scan
stitch after the tree (run 18) were built together by ``make signoff`` from
commit 6091542, with ``--record``. The same make run rebuilt the clock-tree
stage once more when commit a0463cd added the setup check on SRAM taps, and
that layout came out byte for byte the same (DEF and netlist), since no tap
cost setup. Sign-off gave **SIGNOFF PASS** in 34 minutes with the lock
compared, and the three new goals passed.

::

    figures: bench_slot_cycles=96240 bench_turnaround_cycles=13 synth_cells=52069
    die_area_um2=45723 core_area_um2=43782 cell_area_um2=9264.8 wire_length_um=5.4812e+05
    power_mw=34.69 period_ns=0.941 setup_slack_ns=0.024851 hold_slack_ns=0.011729
    logic_power_mw=17.141
    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ===============  ===============
figure                                  run 15 (1.0)     run 20 (1.1)
======================================  ===============  ===============
power at TT, workload                   65.68 mW         34.69 mW
SRAMs                                   45.41 mW         17.55 mW
clock network                           6.25 mW          3.30 mW
registers                               4.89 mW          5.00 mW
other cells                             9.13 mW          8.84 mW
logic power (goal at most 18.0)         20.27 mW         17.14 mW
leakage, included above                 1.34 mW          1.32 mW
cell area without SRAMs                 10,387 um2       9,265 um2
cells after layout                      67,620           57,913
hold buffers                            8,790            1,833
clock-tree buffers                      1,650            385
clock gates                             1,550            619
setup WNS, SS                           +42.1 ps         +24.9 ps
hold WNS, FF                            +10.3 ps         +11.7 ps
port-register skew, SS                  19 ps            15.1 ps
clock slew at TT (limit 60 ps)          not recorded     40.1 ps
static IR drop, worst rail              0.449%           0.454%
gcell edges into the reserve, GR        1                11
======================================  ===============  ===============

The hold buffers by the pin they end on (``make hold-buffers``) are 28 on
scan inputs (2,593 in release 1.0), 1,077 on flop data inputs, 73 on SRAM
inputs and 620 ahead of inverters into SRAM inputs, 147 um2 in all. The SRAM
inputs of the DM-RS macros still take buffers because no tree net within
150 um gives them more than about 30 ps of lead (run 19).

Setup is 17 ps lower than in release 1.0. The worst path runs inside the
descrambler's Gold generator, from ``product[4]`` to ``x2[10]``, and its
launch clock arrives about 67 ps after its capture clock by the flow's own
report. The wider banks and the
shallower tree leave more skew between gated branches (run 17 measured the
same loss on its own). The worst hold path at FF is a scan link inside the
derotator, ``factor[34]`` into ``low_i[2]``'s scan input, at +11.7 ps.

The own checks ran on the routed netlist in the same make run and passed,
each bad twin failing as it should: reset in four states (RTL, synthesized and
routed netlists), scan shift through all eight chains (chains cut from the
tree order, 1,520 or 1,521 flops and 89), turn-around 13 on the routed
netlist, Vt mix (0 SLVT of 57,913 cells), the workload at two lanes, the
accumulator loop (+197.5 ps on the routed database, final stage) and the
routed netlist's equivalence with the RTL. The read-back of the views gave
+20.1 ps setup at SS and +11.0 ps hold at FF in the functional mode, and
+12.5 ps hold in shift mode. The SRAM clock testbench (``sram-clock-sim``)
joined the own checks after this run and ran in run 21.

Mutants: 27 of 30 and 18 of 20 caught, with the same five survivors as
release 1.0 (specification, Verification). Global routing put 11 gcell edges
one track into the router's reserve and none over its tracks, most of them at
the PT-RS SRAM's east edge. Sign-off's RTL comparison left 670 of 33,782
compare points on random cycles, in the derotator's multipliers.
