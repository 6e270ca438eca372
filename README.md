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

It comes in two parts, which release 2.1 and release 3.3 bring to the same
RTL with the reset repairs: no port handshakes on a clock edge at which the
logic behind it is reset, and no weight store is built from values that a
`clk` reset put into `WEIGHT_ADDR` or `WEIGHT_LOW` (interface description,
Resets and Weights). Release 2.1 is the one-lane block `chest`, a new layout
in release 2.0's outline and pins, closed at 833 ps (the 1.2 GHz speed grade)
and signed off a second time at 941 ps as the 1.0625 GHz part. Release 3.3 is
`chest_l2`, the two-lane derivative at 941 ps, a new layout behind release
3.0's abstract. Both carry release 3.1's unit clock gates and release 3.2's
held Wiener chain. A slot takes 96,240 cycles at one lane and 50,128 (47.2 us)
at two.

| part | lanes | `clk` | release, commit | figures from | sign-off configuration |
|---|---|---|---|---|---|
| `chest`, 1.2 GHz grade | 1 | 833 ps | 2.1, 8a0adfa | run 47 | `signoff/chest_1g2.toml` |
| `chest`, 1.0625 GHz part | 1 | 941 ps | 2.1, 8a0adfa (the same layout) | run 47 | `signoff/chest.toml` |
| `chest_l2` | 2 | 941 ps | 3.3, 8a0adfa | run 48 | `signoff/chest_l2.toml` |
| `chest`, both grades | 1 | 833 and 941 ps | 2.0, 7cf4660 | run 34 | `signoff/chest_1g2.toml` and `chest.toml` at 7cf4660 |
| `chest_l2` | 2 | 941 ps | 3.2, 93e103e | runs 44 and 45 | `signoff/chest_l2.toml` at 93e103e |
| `chest_l2` | 2 | 941 ps | 3.1, 89e35cc | runs 41 and 42 | `signoff/chest_l2.toml` at 89e35cc |
| `chest_l2` | 2 | 941 ps | 3.0, c009890 | runs 37 and 38 | `signoff/chest_l2.toml` at c009890 |

| floorplan | layout | global-routing congestion |
|---|---|---|
| ![Floorplan of chest_l2, release 3.3: SRAM row along the north edge with lane 0's SRAMs west and lane 1's east, logic strip below, keep-out at the northeast corner, spare-cell groups, pins by edge](doc/images/l2_layout.png) | ![Routed layout of chest_l2, release 3.3: placed cells and M2 to M7 wiring, SRAM and keep-out outlines](doc/images/l2_layout_real.png) | ![Global-routing usage over capacity per gcell of chest_l2's release 3.3 layout](doc/images/l2_congestion.png) |
| ![Floorplan of chest, release 2.1](doc/images/layout.png) | ![Routed layout of chest, release 2.1](doc/images/layout_real.png) | ![Global-routing congestion of chest, release 2.1](doc/images/congestion.png) |

The top row is `chest_l2` release 3.3 (`make PART=chest_l2 picture`, run
48's layout), the bottom row `chest` release 2.1 (`make picture`, run 47's
layout). Each floorplan shows the ten SRAMs in blue, the standard-cell area
in grey, the spare-cell groups in green, the keep-out hatched and the signal
pins as ticks on their edges. Each layout shows the cells by their M1 and the
signal and clock wires on M2 to M7. Each congestion map gives, for each 0.57
um gcell, the global routes over the free tracks after the router's reserve,
for the busier of the horizontal and vertical layers; the router's own gcells
over capacity are white squares.

## Releases 2.1 and 3.3: the reset repairs

Releases 2.1 and 3.3 are commit 8a0adfa (later commits are documents only).
Each part was laid out anew from synthesis (run 46) and signed off whole in
a worktree with `--record` (runs 47 and 48), at commits 2a2f95a and c4f2376,
whose build inputs of the part are those of 8a0adfa. No release run from a
clean clone was made for these releases; the run records give the DEF and
routed netlist hashes that one must reproduce. CI's clean clone of 4e6777e
synthesized and placed both parts to the same netlists and placed DEFs, by
hash, as the runs' worktrees.

Release 2.1, `chest`, one layout signed off in both grades (run 47):

| target | limit | 1.2 GHz grade, 833 ps | 1.0625 GHz part, 941 ps | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks passed | PASS, 28 checks passed | sign-off, run 47 |
| frozen against release 2.0 | pins, pin order, outline | 3 of 3 | (same layout) | sign-off, run 47 |
| abstract | pins and size as release 2.0's | equal, 223 pins, 302.4 x 151.2 um | (same) | `lef-compare`, run 47 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps | met | +25.6 ps | +133.6 ps | sign-off, run 47 |
| hold at FF, 8 ps, both modes | met | +10.9 ps | +10.9 ps | sign-off, run 47 |
| power at TT, workload (goal) | 42.9 mW at 833 ps, 38.0 mW at 941 ps | 37.05 mW | 32.96 mW | sign-off, run 47 |
| logic power (goal) | 20.3 mW at 833 ps, 18.0 mW at 941 ps | 17.35 mW | 15.41 mW | sign-off, run 47 |
| cell area, spares included (goal) | at most 10,387 um2 | 9,747.2 um2 | same layout | sign-off, run 47 |
| static IR drop | under 3% per rail | 0.41% (2.85 mV) | 0.36% (2.53 mV) | sign-off, run 47 |
| SLVT share | at most 25% of cells | 3,039 of 61,750 (4.9%) | same cells | `vt-mix`, run 47 |
| accumulator loop | single cycle, from the final SPEF | +48.3 ps (`chest_func_1g2.sdc`) | +156.3 ps (`chest_func.sdc`) | `accumulator-sta`, run 47 |
| synchronizers | time left to settle | at least 632.4 ps | at least 740.4 ps | `sync-resolution`, run 47 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the routed netlist | 13 | bench and `turnaround-netlist`, run 47 |
| slot time | 150,060 cycles at 833 ps, 132,812 at 941 ps | 96,240 cycles | 96,240 cycles | bench `workload`, run 47 |
| coverage | 90% lines and branches | 99.5%, 99.2% | 99.5%, 99.2% | sign-off, run 47 |
| mutants | 85% of 30, 70% of 20 | 87% (26 of 30), 95% (19 of 20); by the locked bench alone 80% | 87% (26 of 30), 95% (19 of 20); by the locked bench alone 80% | sign-off, run 47 |
| equivalence of the routed netlist | proved | EQUIVALENT | (same netlist) | `equivalence-final`, run 47 |
| hold buffers | | 1,413 (116 um2) | (same) | `hold-buffers`, run 47 |
| spares | every point within 40 um of a complete group | 836 in 38 groups, 35.5 um | (same) | `spares-check`, run 47 |
| reset edges, weight store | no transfer on an edge with the logic in reset; no store from reset values | both benches pass at one and two lanes, their bad copies fail | | `reset-edges`, `weight-reset`, CI |

Release 3.3, `chest_l2` (run 48):

| target | limit | release 3.3 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, func and shift | PASS, 29 checks passed | sign-off, run 48 |
| frozen against release 3.0 | pins, pin order, outline as release 3.0's DEF | 3 of 3 | sign-off, run 48 |
| abstract | identical to release 3.0's `chest_l2.lef` | byte-identical | `lef-compare-l2`, run 48 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps | met | +30.7 ps | sign-off, run 48 |
| hold at FF, 8 ps, both modes | met | +13.1 ps | sign-off, run 48 |
| power at TT, workload (goal) | at most 36.4 mW | 35.45 mW | sign-off, run 48 |
| logic power (goal) | at most 18.2 mW | 17.24 mW | sign-off, run 48 |
| cell area, spares included (goal) | at most 12,015 um2 | 11,951.9 um2 | sign-off, run 48 |
| die area (locked goal) | at most 51,098 um2 | 51,097.7 um2 | sign-off, run 48 |
| idle logic power, `clk` running | at most 1.58 mW | 0.79 mW, every unit gate shut | `power-idle`, run 48 |
| average power, one copy, SRAMs at Liberty power | not above release 3.2's 9.27 mW | 9.24 mW | `power-average`, run 48 |
| hold buffers | at most 2,000 | 1,382 | `hold-buffers`, run 48 |
| accumulator loop | single cycle, from the final SPEF | +42.2 ps (`chest_func.sdc`) | `accumulator-sta`, run 48 |
| synchronizers | time left to settle | at least 757.7 ps | `sync-resolution`, run 48 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the routed netlist | bench and `turnaround-netlist`, run 48 |
| slot time | at most 51,009 cycles (locked) | 50,128 cycles | bench `workload`, run 48 |
| static IR drop | under 3% per rail | 0.76% (5.31 mV) | sign-off, run 48 |
| SLVT share | at most 25% of cells | 728 of 77,630 (0.9%) | `vt-mix`, run 48 |
| coverage | 90% lines and branches | 99.5%, 99.2% | sign-off, run 48 |
| mutants, two lanes | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20); by the locked bench alone 80% | sign-off, run 48 |
| equivalence of the routed netlist | proved | EQUIVALENT | `equivalence-final`, run 48 |
| unit gates and held chain | no register behind a gate written while it is closed | gate check over all twelve two-lane runs and the one-lane workload | `gate-check`, run 48 |
| load counts | every kit clock gate opens on the edges of the tables | 36 gates at two lanes, 34 at one lane in both grades | `loads-check`, CI |
| spares | every point within 40 um of a complete group | 38.2 um | `spares-check`, run 48 |
| hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, named `chest_l2`, each read back | 40 comparisons with the layout passed, every view read back | `handoff-compare`, `handoff-readback`, run 48 |
| unit placement | lanes in order, accumulator within 25 um of both lanes' products | 15.0 and 20.9 um | `unit-placement-listed`, run 48 |


The repairs in the RTL, the same at both lane counts:

- Each reset synchronizer has a third plain flop, which drives the logic's
  reset. The port handshake flops (`tone_ready`, `est_valid`, `reg_ack`) and
  the phase monitor's outputs take a port reset, the OR of the second and
  third plain flops, one edge earlier, so counted after the pin falls the
  last transfer can happen on edge 3 and the logic is reset from edge 4.
  After the pin rises the logic runs from edge 6, one edge later than
  before. `make reset-edges` checks it at both lane counts with the pin
  falling at five points of the cycle; `make reset-edges-bad` shows a copy
  whose port flops clear with the logic taking a tone beat and handing over
  an estimate on the logic's first reset edge.
- A `WEIGHT_HIGH` write stores a word only once `WEIGHT_ADDR` and
  `WEIGHT_LOW` have both been written since the last `clk` reset, and is
  otherwise refused with `WEIGHT_ERROR`, also when it was in flight across
  the reset. `make weight-reset` runs both variants of the fault at both lane
  counts and checks the slots on set 0 and on set 5 against the model, before
  and after software writes the refused word again; `make weight-reset-bad`
  shows a copy without the guard storing {H, 0} at word 0 of set 0, which
  makes all 28 of layer 1's estimates at subcarrier 0 wrong in a slot on set
  0.

The logic's reset lasts one edge longer, so every clock gate that the reset
forces open opens on one more edge in the first slot after power-on, and the
load-count tables were generated again (`make loads-table`). The 1.2 GHz
grade's sign-off now runs the load-count bench too, with a table of its own:
without it its mutant check reached 24 of 30 (run 47).

Against the releases they replace, at TT on their routed netlists and final
parasitics:

| figure | `chest` 2.0 (run 34) | `chest` 2.1 (run 47) | `chest_l2` 3.2 (run 45) | `chest_l2` 3.3 (run 48) |
|---|---|---|---|---|
| power, workload, 941 ps | 35.45 mW | 32.96 mW | 35.53 mW | 35.45 mW |
| logic power, 941 ps: clock, registers, other cells | 17.90 mW: 3.33, 5.26, 9.31 | 15.41 mW: 2.33, 4.29, 8.79 | 17.32 mW: 2.86, 4.88, 9.58 | 17.24 mW: 2.86, 4.86, 9.52 |
| power and logic power, 833 ps | 39.86, 20.16 mW | 37.05, 17.35 mW | | |
| setup at SS, hold at FF | +27.3 ps (833 ps), +7.0 ps | +25.6 ps (833 ps), +10.9 ps | +25.9, +11.9 ps | +30.7, +13.1 ps |
| cell area | 9,834.1 um2 | 9,747.2 um2 | 12,002.6 um2 | 11,951.9 um2 |
| cells by Vt | 1,672 SLVT, 34,246 LVT, 27,760 RVT | 3,039 SLVT, 31,161 LVT, 27,550 RVT | 473 SLVT, 40,716 LVT, 36,471 RVT | 728 SLVT, 38,783 LVT, 38,119 RVT |
| hold buffers | 2,308 | 1,413 | 1,641 | 1,382 |
| synthesis cells | 53,144 | 51,988 | 70,083 | 70,342 |
| accumulator loop, final SPEF | +41.8 ps (833 ps) | +48.3 ps (833 ps) | +62.0 ps | +42.2 ps |

`chest` 2.1 draws 2.5 mW less than release 2.0 at 941 ps because it now has
the unit clock gates and the held Wiener chain of releases 3.1 and 3.2, which
release 2.0's RTL did not have.


## Release 3.2 of `chest_l2`

Release 3.2 is commit 93e103e. Its figures come from run 45, in which a
clean clone, with the locked files beside it and an empty HOME, rebuilt
releases 3.0, 2.0 and 3.1 from their commits (each held to its run by hash)
and release 3.2's layout, and then ran `make signoff`: synthesis and layout of release
3.2, the own checks, and sign-off whole with the lock and run 44's record
compared. Run 44 signed off the same layout in a worktree first and wrote
the record; run 45's DEF and routed netlist equal run 44's by hash
(a4c3f7146e05873b..., acb5613d4fbe0416...).

| target | limit | release 3.2 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, func and shift | PASS, 30 checks passed with the record compared (18 of 18) | sign-off, run 45 |
| frozen against release 3.0 | pins, pin order, outline as release 3.0's DEF | 3 of 3 | sign-off, runs 44 and 45 |
| abstract | identical to release 3.0's `chest_l2.lef` | byte-identical | `lef-compare-l2`, run 45 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps | met | +25.9 ps | sign-off, run 45 |
| hold at FF, 8 ps, both modes | met | +11.9 ps | sign-off, run 45 |
| power at TT, workload (goal) | at most 36.4 mW | 35.53 mW | sign-off, run 45 |
| logic power (goal) | at most 18.2 mW | 17.32 mW | sign-off, run 45 |
| cell area, spares included (goal) | at most 12,015 um2 | 12,002.6 um2 | sign-off, run 45 |
| die area (locked goal) | at most 51,098 um2 | 51,097.7 um2 | sign-off, run 45 |
| idle logic power, `clk` running | at most 1.58 mW | 0.78 mW, every unit gate shut | `power-idle`, run 45 |
| average power, one copy, SRAMs at Liberty power | not above release 3.1's 9.9 mW | 9.27 mW | `power-average`, run 45 |
| hold buffers | at most 2,000 | 1,641 | `hold-buffers`, run 45 |
| accumulator loop | single cycle, from the final SPEF | +62.0 ps (`chest_func.sdc`) | `accumulator-sta`, run 45 |
| synchronizers | time left to settle | at least 729.9 ps | `sync-resolution`, run 45 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the routed netlist | bench and `turnaround-netlist`, run 45 |
| slot time | at most 51,009 cycles (locked) | 50,128 cycles | bench `workload`, run 45 |
| static IR drop | under 3% per rail | 0.43% (3.03 mV) | sign-off, run 45 |
| SLVT share | at most 25% of cells | 473 of 77,660 (0.6%) | `leakage-by-vt`, run 45 |
| coverage | 90% lines and branches | 99.5%, 99.2% (the same by the locked bench alone) | sign-off, run 45 |
| mutants, two lanes | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20); by the locked bench alone 80% (24 of 30), which would not pass a `--release` run | sign-off, run 45 |
| mutants, one lane | 85% of 30, 70% of 20 | 87% (26 of 30), 95% (19 of 20); by the locked bench alone 80% | sign-off `--only mutants`, run 44 |
| equivalence of the routed netlist | proved | EQUIVALENT | `equivalence-final`, run 45 |
| unit gates and held chain | no register behind a gate written while it is closed; held values reach only zero weights | 24 gates in the gate check over all twelve two-lane runs and the one-lane workload; assertions with copies that must fail them | `gate-check`, `zero-weight-bad`, run 45 |
| load counts | every kit clock gate opens on the edges of the tables | 36 gates, workload, sweep and pilots at both lane counts | `loads-check`, `loads-check-bad`, CI |
| spares | every point within 40 um of a complete group | 37.8 um | `spares-check`, run 45 |
| hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, named `chest_l2`, each read back | 40 comparisons with the layout passed, every view read back | `handoff-compare`, `handoff-readback`, run 45 |
| unit placement | lanes in order, accumulator within 25 um of both lanes' products | accumulator 27.7 um from lane 0's products, a listed miss | `unit-placement-listed`, run 45 |

## Release 3.2 against releases 3.1 and 3.0

All at TT and 941 ps on their routed netlists and final parasitics, as in
the table of release 3.1 below. Release 3.0's and 3.1's figures are runs 38,
40 and 42; release 3.2's are run 45.

| figure | release 3.0 | release 3.1 | release 3.2 |
|---|---|---|---|
| power, workload | 38.45 mW | 36.99 mW | 35.53 mW |
| logic power: clock, registers, other cells | 20.24 mW: 3.80, 6.31, 10.13 | 18.78 mW: 2.87, 5.49, 10.43 | 17.32 mW: 2.86, 4.88, 9.58 |
| Wiener filters, derotators, time interpolators | 8.12, 4.01, 2.94 mW | 8.33, 4.13, 3.02 mW | 7.39, 3.70, 3.00 mW |
| output unit, sequencer | 0.97, 0.63 mW | 1.01, 0.74 mW | 1.00, 0.71 mW |
| idle, `clk` running: logic, with SRAMs | 3.18, 4.47 mW | 0.79, 2.08 mW | 0.78, 2.07 mW |
| `clk` held: logic, with SRAMs | 0.09, 1.38 mW | 0.09, 1.38 mW | 0.09, 1.38 mW |
| energy a slot | 1.14 uJ (1.87 uJ) | 1.07 uJ (1.80 uJ) | 1.00 uJ (1.73 uJ) |
| average, one copy | 11.9 mW (27.4 mW) | 9.9 mW (25.4 mW) | 9.27 mW (24.8 mW) |
| average, four copies | 47.5 mW (109.5 mW) | 39.4 mW (101.4 mW) | 37.1 mW (99.1 mW) |
| hold buffers | 3,003 | 1,251 | 1,641 |
| cell area | 12,015 um2 | 12,002 um2 | 12,002.6 um2 |
| cells by Vt | 684 SLVT, 39,008 LVT, 39,098 RVT | 680 SLVT, 39,325 LVT, 37,950 RVT | 473 SLVT, 40,716 LVT, 36,471 RVT |
| setup at SS, hold at FF | +36.0, +8.4 ps | +33.0, +11.8 ps | +25.9, +11.9 ps |
| accumulator loop, final SPEF | +60.5 ps | +52.2 ps | +62.0 ps |
| turn-around, slot | 13, 50,128 cycles | 13, 50,128 cycles | 13, 50,128 cycles |

Averages take one slot every 125 us, in brackets with sign-off's fixed SRAM
power in the slot and idle (`make power-average`). The Wiener filters draw
0.94 mW less than in release 3.1: their taps load on 41% of the unit clock's
edges, and a DM-RS symbol's taps and pair sums hold for an item whose time
weight is zero, 17.9% of the output pass's items in the workload
(specification, Power recovery of the two-lane part, Release 3.2).

Release 3.1's rise in the datapath (0.41 mW with the RTL unchanged) came from
synthesis: the same RTL was drawn anew after edits elsewhere, with more
zero-delay toggles in the logic between unchanged registers
(`make power-compare`, run 43). Release 3.2 takes the draw with the lowest
output-window power at placement of three seeds, which is synthesis's
default. The unit gates pay for themselves over the slot period
(`make gate-value`, run 43); the sequencer's split, worth 0.36 mW, is kept on
the branch `sequencer-split` and is not in release 3.2, since the cell area
has 12 um2 of room.

Release 3.1's two tap-enable survivors: `read_changed` inverted at one lane,
and the request term stuck at 1 at two lanes, are caught by the load-count
bench, since the taps now sit behind kit clock gates whose open edges it
counts. At one lane the request term sign-off draws (layer 1's) changes no
edge in any run and stays a survivor within the bar; no own proof was made
(specification, Result of release 3.2).

## Release 3.1 of `chest_l2`

Release 3.1 is commit 89e35cc. Its figures come from run 42, in which a
clean clone of that commit, with the locked files beside it and an empty
HOME, ran `make signoff`: it rebuilt release 3.0's layout from commit c009890
(held to run 38's DEF and routed netlist by hash, with its views) and release
2.0's from the same commit (held to run 34), then synthesized and laid out
release 3.1, ran the own checks and signed it off whole with the lock and the
record compared, in 61 minutes. Run 41 signed off the same layout in a
worktree first and wrote the record; run 42's DEF and routed netlist equal
run 41's by hash. The two workload power goals were missed after two
attempts that differed (W4) and stood in `signoff/pending` at 89e35cc, so
sign-off's verdict is SIGNOFF OPEN, with every other check passed.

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

Release 2.0 was the one-lane part until release 2.1, and is the frozen
reference of release 2.1's pins and outline. Its layout is rebuilt from
commit c009890 by `make release20-rebuild` and held to run 34's DEF and
routed netlist by SHA-256, so every figure below stands; `make signoff-r20`
signs off its two bins with that commit's own make, with release 1.3's layout
as the reference of its frozen check (run 39 did so from a clean clone of
release 3.0 and passed both, with run 34's record compared). Its targets,
from run 34 (commit 7cf4660):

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
needs its full history for this (no `--depth`). No layout of releases 2.1
and 3.3 needs an ECO script or a metal patch; the metal-only ECOs of releases
1.2 and 1.3 stay at their commits (ae9288c and 7ed305e), whose own make runs
them.

| release | commit | rebuilt by |
|---|---|---|
| 3.3 (`chest_l2`) and 2.1 (`chest`) | 8a0adfa | `make signoff` on a clean clone with its full history; `make PART=chest_l2 final` and `make final` for their layouts |
| 3.2 (`chest_l2`) | 93e103e | `git checkout 93e103e` and `make signoff` as released |
| 3.1 (`chest_l2`) | 89e35cc | `make release31` for its layout, held to run 42 by hash; `git checkout 89e35cc` and `make signoff` as released |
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

Releases 2.1 and 3.3 change the RTL of both parts for the reset repairs and
nothing else: the locked bench passes unchanged at both lane counts with the
same slot and turn-around. `chest_l2`'s synthesis takes seed 1, the least
area of five draws, and its repairs price area at the tool's default (run
46). The block has one level, so its flat timing is the sign-off timing.

Closed:
- both reset faults mended in the RTL of both parts, each with a bench of
  its own that fails on a copy without the mend (design review Z1, Z2)
- release 2.1: SIGNOFF PASS on `signoff/chest_1g2.toml` (29 checks, frozen
  against release 2.0) and on `signoff/chest.toml` (28 checks), with every
  goal met: 37.05 and 17.35 mW at 833 ps, 32.96 and 15.41 mW at 941 ps,
  9,747.2 um2
- release 3.3: SIGNOFF PASS on `signoff/chest_l2.toml` (29 checks, frozen against
  release 3.0, abstract byte-identical), with every goal met: 35.45 mW,
  logic 17.24 mW, 11,951.9 um2; idle logic 0.79 mW, one copy's average
  9.24 mW, 1,382 hold buffers, and the unit placement that release 3.2
  listed as a miss now passes
- the 1.2 GHz grade's sign-off now runs the load-count bench, which takes its
  mutant check from 24 to 26 of 30
- the documents' recovery rules for a cut `COMMIT` and a `COMMIT` after a
  `clk` reset, the demapper hold figures and nine gaps (Z4)
- releases 3.0 and 2.0 rebuilt from their commit and equal to runs 38 and 34
  by hash, as the frozen references
- the locked bench, unchanged, at two lanes and at one lane

Open:
- The clean-clone release run of releases 2.1 and 3.3 was not made; the
  worktree runs 47 and 48 signed them off, and their DEF and netlist hashes
  are in the run records. A clean clone reproduced both parts' synthesis and
  placement by hash; the stages after placement were not rebuilt there.
- A transfer that the `clk` side serves less than a `reg_clk` cycle before
  its logic resets may be acknowledged or not (Z3). The interface
  description states it; no committed case covers it.
- Mutants by the locked bench alone: 24 of 30 at both lane counts, under the
  bar that binds at a `--release` run. The survivors it leaves change only
  the edges that kit clock gates pass, which the load-count bench counts (X1).
- At one lane sign-off's survivor 8 (layer 1's request term of the tap
  enable) changes no edge; it counts as a survivor within the bar, without a
  proof of our own (X2).
- 16 bits of the zero-weight decode are not tested either way (X5); the
  forced tap reload after a held run has no case in `gate-check-bad` (X6).
- Release 3.1's open items stand: stopping `clk` between slots is not
  simulated with accesses pending, some registers stay on the free clock for
  the gate check (V11), and the SRAMs' power is an estimate.
- Release 2.0's open items stand: the Gold generator's spread, synchronizers
  without an MTBF (the kit gives no time constant), the scan ports' 188 ps
  against 188.2 ps, `SAT_COUNT` unable to read 177,408, the survivor mutants
  without an effect at the ports, no antenna rules in the kit, and the DRC
  deck run on a sample of windows.

## Running

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs sign-off's source checks (lock, design, bench, coverage and mutants at
941 ps for `chest` and `chest_l2`, and lock, design and bench at 833 ps), the
model's self-test, `chest`'s flow through global placement with its
checks (unconstrained endpoints, unmatched constraints, macro legality,
supplies, floorplan, pin and scan targets, and the same check on a bad
floorplan, a moved pin and a wire through the keep-out), the equivalence of
the placed netlist with the RTL, sign-off's early run on the placed DEF for
both bins, the project's own checks, among them the workload and fullscale
runs at the lane count that is not built and the reset-edge and weight-store
benches at both lane counts with their bad copies, and then the same flow and checks
for `chest_l2` with its pin order against release 2.0's placed DEF and its
unit placement, the gate check on three of the bench's runs, and the
load-count bench at both lane counts and at 833 ps with its bad copies. It
needs nothing beyond the checkout, and took 34.9 minutes on a clean clone
of commit 4e6777e with an empty HOME.

`PART=chest_l2` on any layout target builds the derivative in `build/l2/`;
without it the target is `chest`'s in `build/flow/`.

| target | result |
|---|---|
| `make signoff` | the release run of releases 2.1 and 3.3 from a clean clone: release 3.0's and release 2.0's layouts rebuilt from commit c009890, held to runs 38 and 34 by hash, with release 2.0's abstract; then `make signoff-chest` and `make PART=chest_l2 signoff-l2` |
| `make signoff-chest` | `chest` from synthesis to GDS, the routed netlist's equivalence, the pin table, final utilization, views and their read-back, the abstract against release 2.0's, accumulator and synchronizer timing at both periods, own checks, hold buffers, spares and leakage, then `signoff run` of `signoff/chest_1g2.toml` and `signoff/chest.toml` |
| `make PART=chest_l2 signoff-l2` | `chest_l2` from synthesis to GDS, the routed netlist's equivalence, the pin table and order, unit placement, final utilization, views, renamed views, their comparison and read-back and the abstract against release 3.0's, accumulator and synchronizer timing, own checks, hold buffers and their causes, spares and leakage, the gate check, idle and held power with their bad inputs, `signoff run signoff/chest_l2.toml`, and the workload breakdown, average power and unit nets |
| `make signoff-r20` | release 2.0's two bins, signed off by release 3.0's own make in `build/rel30/src` |
| `make reset-edges`, `make weight-reset` | the reset-edge and weight-store benches at both lane counts; `-bad` runs each on a copy of the RTL without its repair, which must fail; `make weight-reset-case` holds the weight-store case to its generator |
| `make release30`, `make release20-rebuild`, `make release31` | release 3.0's layout and views and release 2.0's layout from commit c009890, and release 3.1's layout from 89e35cc, each held to its run by hash |
| `make loads-check`, `make loads-table` | the load-count bench at both lane counts and at one lane and 833 ps against its tables, and the tables generated again from the RTL |
| `make PART=chest_l2 power-compare POWER_COMPARE="A:TABLE:NETLIST:SPEF:ACTIVITY B:..."` | sign-off's per-instance power of two layouts side by side by unit and kind |
| `make PART=chest_l2 gate-value` | each unit gate's value over the slot period, from a finished layout's sign-off and idle tables |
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
| `make pins-compare`, `make lef-compare` | `chest`'s pin table and abstract against release 2.0's |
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
| `verif/` | the reset-edge and weight-store benches, their make include and the weight-store case's generator |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated cases and bad inputs for the own checks |
| `constraints/` | SDC of the functional and shift modes of each part, and the flow's own |
| `flow/` | Tcl flow by stage: setup, each part's settings and pin table, floorplan, grid, scan, placement, clock tree, SLVT, spares, routing, ECO, final, views, read-backs |
| `scripts/` | own checks and reports, the hand-off SDC writer, the pin table, the pictures and a clock-gate model for the netlist simulations |
| `release13/` | release 1.3's commit and the hashes of its layout |
| `release20/` | the hashes of release 2.0's layout (run 34) |
| `release30/` | release 3.0's commit and the hashes of its layout (run 38) |
| `release31/` | release 3.1's commit and the hashes of its layout (run 42) |
| `power/` | the idle and held power bench, the workload window bench, the timer and layout sessions of power, the breakdown by unit and kind, the average, the unit nets, the gate check with its gate lists, the gates' value over the slot period, the power comparison of two layouts, and the load-count bench |
| `signoff/` | sign-off configurations of `chest`'s 1.2 GHz grade and 1.0625 GHz part and of `chest_l2`, shared settings, locked limits |
| `runs/` | runs table and records |
| `tools/` | everything that names a tool |
