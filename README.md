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

It comes in two parts built from the same RTL. Release 2.0 is the one-lane
block `chest`, a layout closed at 833 ps (the 1.2 GHz speed grade) and signed
off a second time at 941 ps as the 1.0625 GHz part. Release 3.0 adds the
two-lane derivative `chest_l2`, signed off at 941 ps in an outline of its
own: the same function, ports, registers and SRAMs, with a slot in 50,128
cycles (47.2 us) instead of 96,240 (90.6 us).

| part | lanes | `clk` | release, commit | figures from | sign-off configuration |
|---|---|---|---|---|---|
| `chest`, 1.2 GHz grade | 1 | 833 ps | 2.0, 7cf4660 | run 34 | `signoff/chest_1g2.toml` |
| `chest`, 1.0625 GHz part | 1 | 941 ps | 2.0, 7cf4660 (the same layout) | run 34 | `signoff/chest.toml` |
| `chest_l2` | 2 | 941 ps | 3.0, c009890 | runs 37 and 38 | `signoff/chest_l2.toml` |

| floorplan | layout | global-routing congestion |
|---|---|---|
| ![Floorplan of chest_l2: SRAM row along the north edge with lane 0's SRAMs west and lane 1's east, logic strip below, keep-out at the northeast corner, spare-cell groups, pins by edge](doc/images/l2_layout.png) | ![Routed layout of chest_l2: placed cells and M2 to M7 wiring, SRAM and keep-out outlines](doc/images/l2_layout_real.png) | ![Global-routing usage over capacity per gcell of chest_l2's layout](doc/images/l2_congestion.png) |
| ![Floorplan of release 2.0](doc/images/layout.png) | ![Routed layout of release 2.0](doc/images/layout_real.png) | ![Global-routing congestion of release 2.0](doc/images/congestion.png) |

The top row is `chest_l2` (`make PART=chest_l2 picture`, run 36's layout,
which run 38 rebuilt with the same DEF), the bottom row release 2.0 (`make
picture`, run 34). Each floorplan shows the ten SRAMs in blue, the
standard-cell area in grey, the spare-cell groups in green, the keep-out
hatched and the signal pins as ticks on their edges. Each layout shows the
cells by their M1 and the signal and clock wires on M2 to M7. Each congestion
map gives, for each 0.57 um gcell, the global routes over the free tracks
after the router's reserve, for the busier of the horizontal and vertical
layers; the router's own gcells over capacity are white squares.

## Targets of `chest_l2`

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

## The two parts at 941 ps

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

Release 2.0 stays the one-lane part, and its layout is not touched by
release 3.0: `make final` rebuilds it, and the release run holds its DEF and
routed netlist to run 34's by SHA-256 (`release20/final.sha256`), so every
figure below stands. `make signoff-r20` signs off its two bins from this
commit, with release 1.3's layout rebuilt from its own commit as the
reference of its frozen check; run 39 did so from a clean clone and passed
both, with run 34's record compared (18 of 18 each). Its targets, from run 34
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
| 3.0 (`chest_l2`) | c009890 | `make signoff` on a clean clone with its full history, or `make PART=chest_l2 final` for its layout |
| 2.0 | 7cf4660 | `make final` and `make release20-check` for its layout at this commit; `make signoff-r20` signs off both bins here; `git checkout 7cf4660` and `make signoff` as released |
| 1.3 | 7ed305e | `git checkout 7ed305e` and `make signoff`, or `make release13` for its layout |
| 1.2 | ae9288c | `git checkout ae9288c` and `make signoff` |
| 1.1 | 3b4b40f | `git checkout 3b4b40f` and `make signoff` |
| 1.0 | 3601369 | `git checkout 3601369` and `make signoff` on a clean checkout |

The locked limits gained the die-area goal after release 1.0, so release
1.0's lock check passes only against the lock of its own time or with no
locked copy beside the checkout.

## Status

The RTL is release 1.3's, unchanged. `chest_l2` is the same RTL with the lane
count set to two in the package at build time (specification, Two-lane
derivative). Run 37 and the release run 38 gave **SIGNOFF PASS** on
`signoff/chest_l2.toml` in both modes, with the lock compared, the record
written and every goal met, and the project's own checks passed on the same
routed netlist. Release 2.0's layout equals run 34's by hash at this commit,
so its sign-off of run 34 stands. The block has one level, so its flat timing
is the sign-off timing. No item is pending, so there is no `signoff/pending`.

Closed:
- `chest_l2`: timing at SS and hold at FF in both modes at 941 ps, with
  extracted parasitics and 5% OCV, and every other sign-off check: bench at
  two lanes, gate-level simulation, coverage, mutants, equivalence,
  crossings, structure, placement, routing, grid, power, IR drop, DRC and LVS
- `chest_l2`: power, logic power, cell area and die area within the goals set
  before its first layout; slot 50,128 cycles against the locked 51,009
- the locked bench, unchanged, at two lanes on the derivative and at one lane
  on release 2.0
- `chest_l2`'s outline by the floorplan rule (53.3% at the floorplan, 54.9%
  finished), its pins in release 2.0's order and edges (`pin-order`), its pin
  table against the one generated from release 2.0's DEF (`pins-l2`), the
  weight bank between the lanes and the accumulator beside both lanes'
  product registers (`unit-placement`), no global-route edge over its
  tracks near the weight bank or the keep-out (`congestion-check`)
- `chest_l2`'s hand-off views renamed to `chest_l2`, compared with the
  signed-off layout and read back once each
- the accumulator loop and the synchronizers timed from the final SPEF with
  the sign-off SDC, for both parts (R1, R2)
- release 2.0's layout equal to run 34's by hash at this commit, and both
  bins signed off again from it with run 34's record compared (run 39)
- equivalence: sign-off proves the outputs, every register's clock and reset
  and every SRAM input, and rests the next states of some arithmetic
  registers on random runs; the project's own equivalence job (`tools/`)
  proves the placed netlist (CI) and the routed netlist (release run) equal
  to the RTL at every output and SRAM input from reset with `scan_en` at 0,
  for both parts
- release 2.0's closed items of run 34, which stand: both bins signed off,
  release 1.3's pins, pin order and outline, the abstract LEF identical to
  release 1.3's

Open:
- `chest_l2`'s power goals, set before its first layout as the same energy
  for the workload as release 2.0, were far above what it takes (38.45 of
  66.3 mW), because the plan's estimate assumed that the SRAMs' power and most
  of the logic power follow the work. They do not, in sign-off's figures. The
  goals were not moved.
- `chest_l2`'s derotators and time interpolators did not split by lane as the
  plan expected; both lanes' halves stand together, and the phase estimator
  stands at the east end. Timing met at every stage, so nothing forced them
  apart.
- `chest_l2` took 3,003 hold buffers, 2,203 of them on flop data inputs,
  against the plan's 2,000; the report does not give them by unit.
- Release 2.0's logic power has little room: 17.90 of 18.0 mW at 941 ps and
  20.16 of 20.3 mW at 833 ps.
- The Gold generator's clock spread in release 2.0 (56.7 ps at SS) needs an
  RTL change to narrow.
- No MTBF of the synchronizers is computed: the kit documents no resolution
  time constant for its flops. The time left to settle is measured (R2).
- A fifth of 941 ps is 188.2 ps; the scan ports get 188 ps in functional mode,
  as in release 2.0's 941 ps constraints that the derivative takes.
- The die-area goal of `chest_l2` lies in `signoff/chest_l2.toml`, not in the
  locked limits, which hold no die-area goal for it.
- No slot can make `SAT_COUNT` read 177,408; the saturation case's slot 4
  reaches 158,400, which sets bit 17.
- Release 2.0's count, 53,144 cells at synthesis, is 6% above the planned
  50,000. Nothing was padded or cut.
- SRAM-bound slacks and the SRAMs' power are estimates in both parts, since
  the SRAMs have a typical timing view only and no power model; sign-off adds
  the locked power per SRAM.
- Five mutants survive in both parts, each without an effect at the ports
  (specification, Verification).
- Antennas were not checked: the kit has no antenna rules, so sign-off
  reports the check as not applicable.
- The DRC deck runs on a sample of the die's windows.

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
unit placement. It needs nothing beyond the checkout and took 14.8 minutes
on a clean clone of commit 9743f24 with nothing else running, and 17.0 and
20.1 minutes with a release run beside it (runs 37 and 39).

`PART=chest_l2` on any layout target builds the derivative in `build/l2/`;
without it the target is release 2.0's in `build/flow/`.

| target | result |
|---|---|
| `make signoff` | release 3.0's release run from a clean clone: release 2.0's layout held to run 34 by hash, then `chest_l2` from synthesis to GDS, the routed netlist's equivalence, the pin table and order, unit placement, final utilization, views, renamed views and their comparison and read-back, accumulator and synchronizer timing, own checks, hold buffers, spares and leakage, and `signoff run signoff/chest_l2.toml` |
| `make signoff-r20` | release 2.0's two bins from this commit: release 1.3's layout by `make release13`, the flow, its checks and views, and `signoff run` on `signoff/chest_1g2.toml` and `signoff/chest.toml` |
| `make final`, `make PART=chest_l2 final` | the whole flow of a part: synthesis, floorplan, placement, clock tree, SLVT stage, routing, repair and GDS (CI takes both through placement) |
| `make release20-check` | release 2.0's DEF and routed netlist against run 34's by SHA-256 |
| `make PART=chest_l2 groute congestion-check` | the routing stage up to global routing on a copy, and its congestion near the weight bank and the keep-out |
| `make PART=chest_l2 unit-placement`, `pin-order`, `pins-l2` | where the lanes, weight bank and accumulator land; the pins against release 2.0's; the pin table against release 2.0's DEF |
| `make PART=chest_l2 handoff handoff-compare handoff-readback` | the views renamed to `chest_l2` in `build/l2/handoff/`, compared with the layout and read back |
| `make accumulator-sta`, `make sync-resolution` | the accumulator loop and the synchronizers from the final SPEF with `NOTES_SDC` (941 ps by default) |
| `make release13` | release 1.3's layout in `build/rel13/src/build/eco13/`, from commit 7ed305e, held to run 28 by hash |
| `make views`, `make readback` | hand-off views of a part and the read-back of each by the tool that consumes it |
| `make pins-compare`, `make lef-compare` | release 2.0's pin table and abstract against release 1.3's |
| `make own-checks` | reset simulation in four states, SRAM clock gates, scan shift through every chain, turn-around on the layout netlist, Vt mix, the other lane count |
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
accumulator loop and the synchronizers and times release 1.3 at 833 ps,
KLayout merges the GDS, renames and compares the derivative's GDS and draws
the pictures, and Python 3 with NumPy runs the model.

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
| `signoff/` | sign-off configurations of the 1.2 GHz grade, the 1.0625 GHz part and `chest_l2`, shared settings, locked limits |
| `runs/` | runs table and records |
| `tools/` | everything that names a tool |
