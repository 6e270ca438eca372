# Dioptase-CHEST

Dioptase-CHEST is the phase-noise-aware PT-RS/DM-RS channel estimator of an
FR2 handset modem. For one 200 MHz component carrier at 120 kHz spacing it
takes the pilot tones of a slot for two receive chains and two layers, tracks
the common phase error of every symbol and chain in two joint passes, and
returns a Wiener-filtered, time-interpolated estimate for every subcarrier,
symbol and link. It is one flat ASAP7 macro with ten SRAMs, and the modem
carries four copies, one per component carrier. A saturation monitor counts
the estimate values that the rounding to the stream's 12 bits clips, and
spare cells stand ready for fixes in metal only.

It comes in two parts. Release 2.0 is the one-lane block `chest`, a layout
closed at 833 ps (the 1.2 GHz speed grade) and signed off a second time at
941 ps as the 1.0625 GHz part. `chest_l2` is the two-lane derivative at
941 ps in an outline of its own: the same function, ports, registers and
SRAMs, with a slot in 50,128 cycles (47.2 us) instead of 96,240 (90.6 us).
Release 3.1 is `chest_l2`'s current layout: release 3.0's abstract, pins,
outline and function, with unit clock gates that cut its idle power to a
quarter and its workload power by 1.5 mW.

| part | lanes | `clk` | release, commit | figures from | sign-off configuration |
|---|---|---|---|---|---|
| `chest`, 1.2 GHz grade | 1 | 833 ps | 2.0, 7cf4660 | run 34 | `signoff/chest_1g2.toml` at 7cf4660 |
| `chest`, 1.0625 GHz part | 1 | 941 ps | 2.0, 7cf4660 (the same layout) | run 34 | `signoff/chest.toml` at 7cf4660 |
| `chest_l2` | 2 | 941 ps | 3.0, c009890 | runs 37 and 38 | `signoff/chest_l2.toml` at c009890 |
| `chest_l2` | 2 | 941 ps | 3.1, 89e35cc | runs 41 and 42 | `signoff/chest_l2.toml` |

| floorplan | layout | global-routing congestion |
|---|---|---|
| ![Floorplan of chest_l2, release 3.1: SRAM row along the north edge with lane 0's SRAMs west and lane 1's east, logic strip below, keep-out at the northeast corner, spare-cell groups, pins by edge](doc/images/l2_layout.png) | ![Routed layout of chest_l2, release 3.1: placed cells and M2 to M7 wiring, SRAM and keep-out outlines](doc/images/l2_layout_real.png) | ![Global-routing usage over capacity per gcell of chest_l2's release 3.1 layout](doc/images/l2_congestion.png) |
| ![Floorplan of release 2.0](doc/images/layout.png) | ![Routed layout of release 2.0](doc/images/layout_real.png) | ![Global-routing congestion of release 2.0](doc/images/congestion.png) |

The top row is `chest_l2` release 3.1 (`make PART=chest_l2 picture`, run
41's layout, which run 42 rebuilt with the same DEF), the bottom row release
2.0 (`make picture`, run 34). Each floorplan shows the ten SRAMs in blue, the
standard-cell area in grey, the spare-cell groups in green, the keep-out
hatched and the signal pins as ticks on their edges. Each layout shows the
cells by their M1 and the signal and clock wires on M2 to M7. Each congestion
map gives, for each 0.57 um gcell, the global routes over the free tracks
after the router's reserve, for the busier of the horizontal and vertical
layers; the router's own gcells over capacity are white squares.

## Release 3.1 of `chest_l2`

Release 3.1 is commit 89e35cc. Its figures come from run 42, in which a
clean clone of that commit, with the locked files beside it and an empty
HOME, ran `make signoff`: it rebuilt release 3.0's layout from commit c009890
(held to run 38's DEF and routed netlist by hash, with its views) and release
2.0's from the same commit (held to run 34), then synthesized and laid out
release 3.1, ran the own checks and signed it off whole with the lock and the
record compared, in 61 minutes. Run 41 signed off the same layout in a
worktree first and wrote the record; run 42's DEF and routed netlist equal
run 41's by hash. The two workload power goals are missed after
three layouts and stand in `signoff/pending`, so sign-off's verdict is
SIGNOFF OPEN, with every other check passed.

| target | limit | release 3.1 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, func and shift | SIGNOFF OPEN: 29 checks passed with the record compared (18 of 18), goals `power_mw` and `logic_power_mw` pending | sign-off, run 42 |
| frozen against release 3.0 | pins, pin order, outline as release 3.0's DEF | 3 of 3 | sign-off, runs 41 and 42 |
| abstract | identical to release 3.0's `chest_l2.lef` | byte-identical | `lef-compare-l2`, run 42 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps | met | +33.0 ps | sign-off, run 42 |
| hold at FF, 8 ps, both modes | met | +11.8 ps | sign-off, run 42 |
| power at TT, workload (goal) | at most 36.4 mW | 36.99 mW, pending | sign-off, run 42 |
| logic power (goal) | at most 18.2 mW | 18.78 mW, pending | sign-off, run 42 |
| idle logic power, `clk` running (goal) | at most 1.58 mW | 0.79 mW, every unit gate shut | `power-idle`, run 42 |
| cell area, spares included (goal) | at most 12,015 um2 | 12,002 um2 | sign-off, run 42 |
| die area (locked goal) | at most 51,098 um2 | 51,097.7 um2 | sign-off, run 42 |
| hold buffers | at most 2,000 | 1,251 | `hold-buffers`, run 42 |
| accumulator loop | single cycle, from the final SPEF | +52.2 ps (`chest_func.sdc`) | `accumulator-sta`, run 42 |
| synchronizers | time left to settle | at least 769.3 ps | `sync-resolution`, run 42 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the routed netlist | bench and `turnaround-netlist`, run 42 |
| slot time | at most 51,009 cycles (locked) | 50,128 cycles | bench `workload`, run 42 |
| static IR drop | under 3% per rail | 0.23% (1.63 mV) | sign-off, run 42 |
| SLVT share | at most 25% of cells | 680 of 77,955 (0.9%) | `vt-mix`, run 42 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.5%, 99.2%; 93.3% (28 of 30), 90% (18 of 20) | sign-off, run 42 |
| equivalence of the routed netlist | proved | EQUIVALENT | `equivalence-final`, run 42 |
| unit gates | no register behind a gate written while it is closed | 19 gates, all twelve two-lane runs and the one-lane workload | `gate-check`, run 42 |
| spares | every point within 40 um of a complete group | 38.1 um | `spares-check`, run 42 |
| hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, named `chest_l2`, each read back | 40 comparisons with the layout passed, every view read back | `handoff-compare`, `handoff-readback`, run 42 |

## Release 3.1 against release 3.0

Both at TT and 941 ps on their routed netlists and final parasitics. The
workload figures are sign-off's (`make power-workload`); idle and held are the
project's own windows of 10.0 us (`make power-idle power-held`); the averages
take one slot every 125 us (`make power-average`), with the SRAMs at their
Liberty power in the slot and idle, and in brackets at sign-off's fixed SRAM
power in both.

| figure | release 3.0 (runs 38 and 40) | release 3.1 (run 42) |
|---|---|---|
| power, workload | 38.45 mW | 36.99 mW |
| logic power: clock, registers, other cells | 20.24 mW: 3.80, 6.31, 10.13 | 18.78 mW: 2.87, 5.49, 10.43 |
| clock tree to the gates, branches behind gates | 1.58, 1.65 mW | 0.46, 2.01 mW |
| registers on ungated clocks | 769, 1.02 mW | 47, 0.05 mW |
| Wiener filters, derotators, time interpolators | 8.12, 4.01, 2.94 mW | 8.33, 4.13, 3.02 mW |
| phase estimator, intake, register port | 0.66, 0.60, 0.36 mW | 0.17, 0.21, 0.09 mW |
| idle, `clk` running: logic, with SRAMs | 3.18, 4.47 mW | 0.79, 2.08 mW |
| `clk` held: logic, with SRAMs | 0.09, 1.38 mW | 0.09, 1.38 mW |
| energy a slot | 1.14 uJ (1.87 uJ) | 1.07 uJ (1.80 uJ) |
| average, one copy | 11.9 mW (27.4 mW) | 9.9 mW (25.4 mW) |
| average, four copies | 47.5 mW (109.5 mW) | 39.4 mW (101.4 mW) |
| hold buffers | 3,003 | 1,251 |
| on flop data inputs, cause | 2,203: SRAM gates tapped ahead of the Wiener filters' unit gate made both lanes' filters 21 ps late | 1,183, the SRAM gates on tap buffers of their own (`make hold-cause`) |
| cell area | 12,015 um2 | 12,002 um2 |
| cells by Vt | 684 SLVT, 39,008 LVT, 39,098 RVT | 680 SLVT, 39,325 LVT, 37,950 RVT |
| setup at SS, worst path | +36.0 ps, `tap_weight[2][2]` to `pair_sum[1][0][17]` | +33.0 ps, `u_derotator.factor[36]` to `g_lane[1].g_dmrs[1].low_i[17]` |
| hold at FF, worst path | +8.4 ps, `reg_wdata[23]` to `hold_data[23]` | +11.8 ps, `tone_data[56]` to `u_descrambler.beat_data[56]` |
| accumulator loop, final SPEF | +60.5 ps | +52.2 ps |
| turn-around, slot | 13 cycles, 50,128 cycles | 13 cycles, 50,128 cycles |

The power came down where the block waits: the trunk of the clock tree,
which reached 432 bank gates and 769 registers on every edge, now reaches
the unit gates and a few registers. The datapath of the output pass, 15.5 mW
of the 18.78, is unchanged, and a lever found there (the Wiener filters'
tap registers, -0.40 mW on layout 2) was left out because its enable's
mutants change no output and took the one-lane mutant check under its bar
(specification, Power recovery of the two-lane part).

## Release 3.0 of `chest_l2`

Release 3.0 is commit c009890. Its figures come from run 38 of the runs
table, in which a clean clone of that commit, with the locked files beside it
and an empty HOME, ran `make signoff SIGNOFF_FLAGS=--record`: it rebuilt
release 2.0's layout and held it to run 34's DEF and routed netlist by hash,
then synthesized and laid out `chest_l2`, ran the own checks and signed it off
whole with the lock compared and the record written. Run 37 signed off the
same layout in the working folder first and wrote the record that run 38
repeated.

| target | limit | `chest_l2` | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, func and shift | PASS, 28 checks passed | sign-off, run 38 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps | met | +36.0 ps | sign-off, run 38 |
| hold at FF, 8 ps, both modes | met | +8.4 ps | sign-off, run 38 |
| accumulator loop | single cycle at 941 ps, SLVT within its cap, from the routed database | +60.5 ps (final SPEF, `chest_func.sdc`), 684 SLVT cells | `accumulator-sta`, run 38 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the routed netlist | bench and `turnaround-netlist`, run 38 |
| slot time | at most 51,009 cycles (locked) | 50,128 cycles | bench `workload`, run 38 |
| static IR drop | under 3% per rail, SRAMs at 1.5, 2.5, 1.0 mW | 0.44% (3.06 mV) | sign-off, run 38 |
| SLVT share | at most 25% of cells | 684 of 78,790 (0.9%) | `vt-mix`, run 38 |
| cells | ceiling 144,000 (locked), estimate 72,000 | 70,325 from synthesis | sign-off, run 38 |
| power at TT, workload (goal) | 66.3 mW | 38.45 mW | sign-off, run 38 |
| logic power (goal) | 33.5 mW | 20.24 mW | sign-off, run 38 |
| cell area, spares included (goal) | at most 13,400 um2 | 12,015 um2 | sign-off, run 38 |
| die area (goal) | at most 51,098 um2, set at the first floorplan | 319.68 x 159.84 um, 51,097.7 um2 | sign-off, run 38 |
| outline and pins | 2:1, keep-out 20 x 20 um northeast, release 2.0's pin edges and order | 53.3% at the floorplan, 54.9% finished; pins in release 2.0's order on every edge | `check-floorplan-final`, `pin-order`, run 38 |
| routing | signals M1 to M7, power M8 and M9, no overflow | 3 gcell edges into the router's reserve, none over its tracks; 0 violations | `congestion-check`, router, run 36 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off, run 38 |
| coverage | 90% lines and branches | 99.5%, 99.2% | sign-off, run 38 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off, run 38 |
| hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, named `chest_l2`, each read back | 40 comparisons with the layout passed, every view read back | `handoff-compare`, `handoff-readback`, run 38 |

The power goals were set before the first layout as the same energy for the
workload as release 2.0 in every group, with an expected 62.2 mW. The
measured 38.45 mW is far under both, since sign-off's SRAM power does not
follow the work and most of the logic power is spent every cycle
(specification, Two-lane derivative, Result). The goals were not moved.

## Release 2.0 and release 3.0 at 941 ps

| figure | `chest` (release 2.0, run 34) | `chest_l2` (release 3.0, run 38) |
|---|---|---|
| setup slack, SS | +135.3 ps | +36.0 ps |
| worst setup path | `u_derotator.factor[58]` to `high_q[23]` | `u_wiener.g_lane[0].tap_weight[2][2]` to `pair_sum[1][0][17]` |
| hold slack, FF | +7.0 ps | +8.4 ps |
| worst hold path | input `reg_wdata[1]` to `u_reg_port.hold_data[1]` | input `reg_wdata[23]` to `u_reg_port.hold_data[23]` |
| power at TT, workload | 35.45 mW | 38.45 mW |
| SRAMs | 17.55 mW | 18.21 mW |
| clock network | 3.33 mW | 3.80 mW |
| registers | 5.26 mW | 6.31 mW |
| other cells | 9.31 mW | 10.13 mW |
| logic power | 17.90 mW | 20.24 mW |
| leakage, SRAMs included | 1.35 mW | 1.34 mW |
| leakage of the cells at TT by Vt (estimate) | 46.5 uW: SLVT 15.2, LVT 28.8, RVT 2.5 | 40.9 uW: SLVT 6.3, LVT 31.3, RVT 3.4 |
| slot time | 96,240 cycles, 90.56 us | 50,128 cycles, 47.17 us |
| energy a slot (power times slot time) | 3.21 uJ | 1.81 uJ |
| cell area without SRAMs | 9,834 um2 | 12,015 um2 |
| outline | 302.40 x 151.20 um | 319.68 x 159.84 um |
| utilization, floorplan and finished | 54.2%, 56.5% | 53.3%, 54.9% |
| cells by Vt (own Vt check) | 1,672 SLVT, 34,246 LVT, 27,760 RVT | 684 SLVT, 39,008 LVT, 39,098 RVT |
| hold buffers | 2,308 | 3,003 |
| on scan inputs, flop data inputs, SRAM inputs, ahead of inverters, other | 11, 1,081, 86, 1,108, 22 | 13, 2,203, 16, 726, 45 |
| accumulator loop, final SPEF and `chest_func.sdc` | +149.8 ps | +60.5 ps |
| turn-around | 13 cycles | 13 cycles |
| spares | 836 in 38 groups, reach 35.2 um | 880 in 40 groups, reach 37.9 um |
| synthesis cells | 53,144 (at 833 ps) | 70,325 |

Release 2.0's utilization is measured on its rebuilt layout, the same DEF as
run 34's by hash, with the floorplan check's rule. At 833 ps the 1.2 GHz
grade takes 39.86 mW for 80.17 us, 3.20 uJ a slot.

## Release 2.0

Release 2.0 stays the one-lane part. Its layout is rebuilt from commit
c009890 by `make release20-rebuild` and held to run 34's DEF and routed
netlist by SHA-256, so every figure below stands; `make signoff-r20` signs
off its two bins with that commit's own make, with release 1.3's layout as
the reference of its frozen check (run 39 did so from a clean clone of
release 3.0 and passed both, with run 34's record compared). The one-lane
build of this commit (`make final`) carries release 3.1's clock gates and is
not a released layout; CI takes it through placement. Its targets, from run 34
(commit 7cf4660):

| target | limit | 1.2 GHz grade, 833 ps | 1.0625 GHz part, 941 ps | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks passed | PASS, 28 checks passed | sign-off, run 34 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps | met | +27.3 ps | +135.3 ps | sign-off, run 34 |
| hold at FF, 8 ps, both modes | met | +7.0 ps | +7.0 ps | sign-off, run 34 |
| frozen: release 1.3's pins, pin order, outline | unchanged | pins, pin order and outline as release 1.3's DEF (3 of 3) | (same layout) | sign-off, run 34 |
| SLVT share | at most 25% of cells | 1,672 of 63,678 (2.6%) | same cells | `vt-mix`, run 34 |
| static IR drop | under 3% per rail | 0.53% (3.71 mV) (SRAMs at 1.70, 2.83, 1.13 mW) | 0.47% (3.28 mV) | sign-off, run 34 |
| power at TT, workload (goal) | 42.9 mW at 833 ps, 38.0 mW at 941 ps | 39.86 mW | 35.45 mW | sign-off, run 34 |
| logic power (goal) | 20.3 mW at 833 ps, 18.0 mW at 941 ps | 20.16 mW | 17.90 mW | sign-off, run 34 |
| cell area, spares included (goal) | at most 10,387 um2 | 9,834 um2 | same layout | sign-off, run 34 |
| slot time | 150,060 cycles at 833 ps, 132,812 at 941 ps | 96,240 cycles | 96,240 cycles | bench `workload`, run 34 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the routed netlist | 13 | bench and `turnaround-netlist`, run 34 |
| accumulator loop | single cycle, from the routed database | +41.8 ps (final SPEF, `chest_func_1g2.sdc`) | +149.8 ps (final SPEF, `chest_func.sdc`) | `accumulator-sta` on run 34's layout |
| outline | locked at most 45,723 um2, keep-out 20 x 20 um northeast | 302.40 x 151.20 um, abstract LEF identical to release 1.3's file | same | sign-off and `lef-compare`, run 34 |
| routing | signals M1 to M7, power M8 and M9, no overflow | 10 gcell edges into the router's reserve, none over its tracks | same | router, run 34 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | the same | sign-off, run 34 |
| coverage | 90% lines and branches | 99.5%, 99.2% | 99.5%, 99.2% | sign-off, run 34 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% | 90%, 90% | sign-off, run 34 |
| cells | ceiling 100,000, planned about 50,000 | 53,144 from synthesis at 833 ps | same netlist | sign-off, run 34 |

Release 2.0's flow now takes its settings file, layout SDC and pin table by
name, so that the derivative can name its own, and its final stage reads its
SPEF back before it reports; none of this moves its layout (run 38's hash
check). The accumulator row is timed again from the final SPEF (R1).

## Review findings of release 2.0

**R1, the accumulator loop.** Timed from the final parasitics with the
sign-off SDC (`make accumulator-sta`), release 2.0's loop has +41.8 ps at
833 ps and +149.8 ps at 941 ps, and `chest_l2`'s has +60.5 ps at 941 ps. The
+75.0 ps of release 2.0's README came from a final-stage report that timed
the routed netlist with no wires, and the routed repair's +37.9 ps from a
selective extraction that counts most coupling as ground; sign-off's own
extraction gives +46.5 ps at 833 ps. The specification (Two-lane derivative,
Accumulator figure) gives the extractions, the nets on which they differ and
the paths.

**R2, the synchronizers.** The two-flop synchronizers leave their first flop
at least 634.4 ps to settle at 833 ps (`u_request_sync`), 742.4 ps at 941 ps,
and 723.2 ps in `chest_l2`; the `reg_clk` ones at least 3,804 ps
(`make sync-resolution`, specification, Synchronizer settling time). No MTBF
is computed, since the kit documents no resolution time constant for its
flops.

## Synthesis cell counts of releases 1.2 and 1.3

Release 1.3's synthesis counts 52,395 cells against 51,389 for release 1.2,
although the change adds one register and a few gates of read path. The
change itself is a few dozen cells: synthesized unit by unit (the setting of
`make synth-units`), the register file grows by 16 cells, and the other units
move by at most 1.6% (the Wiener filter, +151), 243 cells in all. The flat
synthesis of the whole block decides the structure of every adder by its
timing estimate, which ends within 15 ps of the clock for both releases, and
any change to the netlist moves that search. Release 1.3's flat netlist has
291 fewer full-adder cells (FAx1) and in their place about 1,100 more XOR2,
XNOR2, majority and inverter cells, which accounts for the rest of the
difference (122 um2 of area). The same search gives 53,144 cells for release
2.0's synthesis at 833 ps.

## Earlier releases

Release 1.3's layout is the reference of release 2.0's frozen check and
abstract comparison. `make release13` extracts commit 7ed305e from the
clone's history into `build/rel13/src` and runs that commit's own `make
eco-final`, which rebuilds release 1.1 and release 1.2 from their commits in
turn and makes release 1.3's metal-only ECO; the result must equal run 28's
DEF and routed netlist by hash (`release13/final.sha256`). A clean clone
needs its full history for this (no `--depth`).

| release | commit | rebuilt by |
|---|---|---|
| 3.1 (`chest_l2`) | 89e35cc | `make signoff` on a clean clone with its full history, or `make PART=chest_l2 final` for its layout |
| 3.0 (`chest_l2`) | c009890 | `make release30` for its layout and views, held to run 38 by hash; `git checkout c009890` and `make signoff` as released |
| 2.0 | 7cf4660 | `make release20-rebuild` for its layout, held to run 34 by hash; `make signoff-r20` signs off both bins; `git checkout 7cf4660` and `make signoff` as released |
| 1.3 | 7ed305e | `git checkout 7ed305e` and `make signoff`, or `make release13` for its layout |
| 1.2 | ae9288c | `git checkout ae9288c` and `make signoff` |
| 1.1 | 3b4b40f | `git checkout 3b4b40f` and `make signoff` |
| 1.0 | 3601369 | `git checkout 3601369` and `make signoff` on a clean checkout |

The locked limits gained the die-area goal after release 1.0, so release
1.0's lock check passes only against the lock of its own time or with no
locked copy beside the checkout.

## Status

Release 3.1 changes the RTL: nineteen unit clock gates in front of the
intake, the sequencer, the output unit, the weight bank, the saturation
monitor, the register file's settings, the register port's read word and
each SRAM wrapper's request registers, and the phase estimator and rotation
unit shut between rotation jobs in the output pass (specification, Power
recovery of the two-lane part). The function is unchanged in every cycle:
the locked bench passes unchanged at both lane counts with the same slot and
turn-around, and every gate has an RTL assertion and the gate check. The
block has one level, so its flat timing is the sign-off timing.

Closed:
- release 3.1: timing at SS and hold at FF in both modes at 941 ps, with
  extracted parasitics and 5% OCV, and every other sign-off check: bench at
  two lanes, gate-level simulation, coverage, mutants, equivalence,
  crossings, structure, placement, routing, grid, power, IR drop, DRC, LVS
  and the frozen check of pins, pin order and outline against release 3.0
- release 3.1's abstract byte-identical to release 3.0's; its views renamed,
  compared with the layout and read back
- idle logic power 0.79 mW against the goal of 1.58 mW (release 3.0: 3.18
  mW), with every unit gate shut through the window; held and average power
  measured for both parts (Q1)
- hold buffers 1,251 against 2,000, with release 3.0's cause named by paths
  and removed in the clock tree (Q2)
- cell area 12,002 um2 against 12,015 um2; slot 50,128 cycles, turn-around
  13 cycles
- unit placement judged by the switching power of the nets between units,
  and design-review row D8 saying what the check does (Q3)
- the record written by run 41 and compared by the release run 42 (Q4)
- release 3.0 and release 2.0 rebuilt from commit c009890 and equal to runs
  38 and 34 by hash
- the locked bench, unchanged, at two lanes and at one lane

Open:
- Workload power 36.99 mW and logic power 18.78 mW miss their goals of 36.4
  and 18.2 mW after three layouts (`signoff/pending`). The Wiener filters,
  derotators and time interpolators draw 15.5 mW of it in the output pass,
  in registers that load on every edge; the one lever found there, the tap
  registers' load enable (18.32 mW on layout 2), was left out because its
  mutants change no output and took the one-lane mutant check under its bar.
- The unit gates' branch trees draw 2.01 mW at the workload against 1.65 mW
  before, since the output unit's and sequencer's registers hang on trees of
  their own that are open through the output pass.
- Stopping `clk` between slots would save about 0.7 mW more a copy, but no
  bench has run a stopped `clk` with register accesses or tones pending
  (integration notes, Between slots).
- Some registers stay on the free clock only so that the gate check can
  compare every signal (design review V11), about 0.1 mW of the idle floor.
- The SRAMs' power is an estimate: sign-off adds a fixed figure per macro at
  any activity, and the idle figures take their Liberty leakage; the averages
  are given on both bases.
- Release 2.0's open items stand: logic power with little room, the Gold
  generator's spread, synchronizers without an MTBF (the kit gives no time
  constant), the scan ports' 188 ps against 188.2 ps, `SAT_COUNT` unable to
  read 177,408, the survivor mutants without an effect at the ports, no
  antenna rules in the kit, and the DRC deck run on a sample of windows.

## Running

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs sign-off's source checks (lock, design, bench, coverage and mutants at
941 ps for `chest` and `chest_l2`, and lock, design and bench at 833 ps), the
model's self-test, release 2.0's flow through global placement with its
checks (unconstrained endpoints, unmatched constraints, macro legality,
supplies, floorplan, pin and scan targets, and the same check on a bad
floorplan, a moved pin and a wire through the keep-out), the equivalence of
the placed netlist with the RTL, sign-off's early run on the placed DEF for
both bins, the project's own checks, among them the workload and fullscale
runs at the lane count that is not built, and then the same flow and checks
for `chest_l2` with its pin order against release 2.0's placed DEF and its
unit placement, and the gate check on three of the bench's runs. It needs
nothing beyond the checkout, and took 17.8 minutes on a clean clone of commit
89e35cc with the release run 42 beside it, and 16.0 minutes alone on commit
3934141.

`PART=chest_l2` on any layout target builds the derivative in `build/l2/`;
without it the target is release 2.0's in `build/flow/`.

| target | result |
|---|---|
| `make signoff` | release 3.1's release run from a clean clone: release 3.0's and release 2.0's layouts rebuilt from commit c009890 and held to runs 38 and 34 by hash, then `chest_l2` from synthesis to GDS, the routed netlist's equivalence, the pin table and order, unit placement, final utilization, views, renamed views, their comparison and read-back and the abstract against release 3.0's, accumulator and synchronizer timing, own checks, hold buffers and their causes, spares and leakage, the gate check, idle and held power with their bad inputs, `signoff run signoff/chest_l2.toml`, and the workload breakdown, average power and unit nets |
| `make signoff-r20` | release 2.0's two bins, signed off by release 3.0's own make in `build/rel30/src` |
| `make release30`, `make release20-rebuild` | release 3.0's layout and views, and release 2.0's layout, from commit c009890, each held to its run by hash |
| `make PART=chest_l2 power-idle power-held power-workload power-average` | power of a finished layout idle, with `clk` held and at the workload, by unit and kind, and the average over the slot period |
| `make PART=chest_l2 power-stage` | workload power of a layout stage's database (`STAGE_POWER_STAGE=2_place`, `3_slvt`, `4_groute` or `6_final`) from windows of the output pass and the intake |
| `make gate-check` | the bench twice, with the unit gates forced open, compared signal by signal |
| `make hold-cause`, `make PART=chest_l2 unit-nets` | hold buffers by the clock branches and units of their paths; switching power of the nets between units |
| `make final`, `make PART=chest_l2 final` | the whole flow of a part: synthesis, floorplan, placement, clock tree, SLVT stage, routing, repair and GDS (CI takes both through placement) |
| `make PART=chest_l2 groute congestion-check` | the routing stage up to global routing on a copy, and its congestion near the weight bank and the keep-out |
| `make PART=chest_l2 unit-placement`, `pin-order`, `pins-l2` | where the lanes, weight bank and accumulator land; the pins against release 2.0's; the pin table against release 2.0's DEF |
| `make PART=chest_l2 handoff handoff-compare handoff-readback lef-compare-l2` | the views renamed to `chest_l2` in `build/l2/handoff/`, compared with the layout and read back, and the abstract against release 3.0's |
| `make accumulator-sta`, `make sync-resolution` | the accumulator loop and the synchronizers from the final SPEF with `NOTES_SDC` (941 ps by default) |
| `make release13` | release 1.3's layout in `build/rel13/src/build/eco13/`, from commit 7ed305e, held to run 28 by hash |
| `make views`, `make readback` | hand-off views of a part and the read-back of each by the tool that consumes it |
| `make pins-compare`, `make lef-compare` | release 2.0's pin table and abstract against release 1.3's |
| `make own-checks` | reset simulation in four states, SRAM clock gates, scan shift through every chain, turn-around on the layout netlist, Vt mix, the other lane count, and RTL copies with a broken zero-weight hold enable, each of which must fail on its assertion |
| `make spares-check` | spares by group and kind, ties, complete groups and their reach, in a finished layout's DEF |
| `make hold-buffers`, `make leakage-by-vt` | hold buffers by the kind of pin they end on; cells and leakage at TT by Vt beside a reference layout |
| `make synth-units` | cells per unit from a synthesis that keeps each unit whole |
| `make picture`, `make PART=chest_l2 picture` | the pictures above, from a finished layout |
| `make model` | the model's cases in `tests/cases/`, regenerated |

Stages restart from the last saved database whose inputs changed, judged by
content. `build` may be a link to a scratch folder.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. Synthesis, layout, simulation and the equivalence
check run through `tools/`, whose README gives the tools, their versions and
the step each one runs. OpenSTA reads the hand-off netlist back, times the
accumulator loop and the synchronizers, times release 1.3 at 833 ps and,
with the layout tool, gives the power of the simulated windows. KLayout
merges the GDS, renames and compares the derivative's GDS and draws the
pictures, and Python 3 with NumPy runs the model.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reset, scan and SRAM clock benches, simulation models of the macros |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated cases and bad inputs for the own checks |
| `constraints/` | SDC of the functional and shift modes of each part, and the flow's own |
| `flow/` | Tcl flow by stage: setup, each part's settings and pin table, floorplan, grid, scan, placement, clock tree, SLVT, spares, routing, ECO, final, views, read-backs |
| `scripts/` | own checks and reports, the hand-off SDC writer, the pin table, the pictures and a clock-gate model for the netlist simulations |
| `release13/` | release 1.3's commit and the hashes of its layout |
| `release20/` | the hashes of release 2.0's layout (run 34) |
| `release30/` | release 3.0's commit and the hashes of its layout (run 38) |
| `power/` | the idle and held power bench, the workload window bench, the timer and layout sessions of power, the breakdown by unit and kind, the average, the unit nets and the gate check with its gate list |
| `signoff/` | sign-off configurations of the 1.2 GHz grade, the 1.0625 GHz part and `chest_l2`, shared settings, locked limits, the pending list |
| `runs/` | runs table and records |
| `tools/` | everything that names a tool |
