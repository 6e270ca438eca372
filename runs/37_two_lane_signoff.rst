Run 37: the two-lane derivative signed off, record written
==========================================================

``make PART=chest_l2 signoff-l2 SIGNOFF_FLAGS=--record`` took run 36's
layout through the routed netlist's equivalence (EQUIVALENT), the pin table
against release 2.0's DEF, the pin order, the unit placement, the floorplan
check on the final DEF, the views and their read-back, the renamed views of
``chest_l2`` with their comparison and read-back, the accumulator and
synchronizer timing, the clock report, the own checks, the hold buffers,
the spares and the leakage by Vt, and then signed it off whole::

    PASS  slack        42 of 42 items passed, 462 s
    PASS  power        4 of 4 items passed, 805 s
            note: the power of fakeram_256x128, fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1091 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_slot_cycles=50128 bench_turnaround_cycles=13 synth_cells=70325 die_area_um2=51098
    core_area_um2=49045 cell_area_um2=12015 wire_length_um=6.8309e+05 power_mw=38.45 period_ns=0.941
    setup_slack_ns=0.036036 hold_slack_ns=0.008364 timed_endpoints=51914 exceptions=10 excepted_endpoints=956
    max_delays_ns=0.941 logic_power_mw=20.244
    SIGNOFF PASS chest_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             plan (before run)   run 37
=================================  ==================  ==================
setup slack, SS                    met                 +36.0 ps
hold slack, FF                     met                 +8.4 ps
power at TT, workload              62.2 mW expected    38.45 mW
logic power                        30.5 mW expected    20.24 mW
cell area, spares included         12,682 um2          12,015 um2
static IR drop                     0.67 to 0.73%       0.44% (3.06 mV)
utilization, floorplan and final   53.3%               53.3%, 54.9%
SLVT cells                         few                 684 (0.9%)
hold buffers                       about 2,000         3,003
hold buffers on SRAM input pins    about 80            16
accumulator loop, final SPEF       single cycle        +60.5 ps
turn-around on the routed netlist  13 cycles           13 cycles
spares within 40 um                40 groups           40 groups, 37.9 um
=================================  ==================  ==================

The power came in far under the plan's estimate. The SRAMs' share of sign-off's
figure is 18.21 mW, of which 15.5 mW is the locked power per SRAM that
sign-off adds to each instance at any clock, and only 2.7 mW comes from
their Liberty views. It therefore stays as it was at one lane (17.55 mW)
instead of following the work, as the plan assumed. The logic power rose by
13% (17.90 to 20.24 mW), and not by the plan's 70%. The workload spends
3.85 uJ over its two slots at two lanes (sign-off's ``workload_energy_nj``)
against about 6.6 uJ at one lane (35.45 mW over the 187 us run), so much
of the one-lane part's energy is spent every cycle rather than on the
arithmetic. The toggle counts of each unit at both lane counts were not
compared, so we cannot say more exactly where. The goals, set before the
first layout, were not moved.

The worst setup path runs in lane 0's Wiener filter, from the tap weight
``tap_weight[2][2]`` to ``pair_sum[1][0][17]``, a weight broadcast into a
multiplier. The worst hold path is the register port's input
``reg_wdata[23]`` into ``hold_data[23]`` (+8.4 ps). The accumulator loop's
worst path runs from ``u_sequencer.tag_first[13]``, the group's first-item
flag that selects the clear, to ``acc_i[28]`` (+60.5 ps with the final SPEF
and ``chest_func.sdc``). The five synchronizers have 723.2 ps (request) to
3,836.5 ps left to settle.

Mutants: 27 of 30 and 18 of 20 caught at two lanes, and the five survivors
are release 1.3's (specification, Verification). Coverage: 99.5% of lines,
99.2% of branches. Sign-off's RTL comparison left 1,213 of 37,319 compare
points on random cycles, in the derotator's multipliers.

Hold buffers by the pin that each chain ends on::

    chain ends on           buffers  chains  area um2
    scan input (SI)              13      11      0.98
    flop data input (D)        2203    1283    183.20
    SRAM input pin               16      16      1.20
    inverter input              726     499     58.29
    other logic input            45      28      4.27
    total                      3003    1837    247.93

The plan expected about 80 buffers on SRAM inputs and about 2,000 in all.
The SRAM inputs took 16 and the inverters ahead of them 726, so the DM-RS
SRAMs' request paths needed fewer buffers than in either one-lane release.
The flops' data inputs took 2,203; the report does not break them down by
unit.

CI (``.ci/run`` on a clean clone of commit 99f7b12, empty HOME) passed with
the derivative's source checks, flow through placement and checks in 1,018 s
(17.0 minutes).
