# Dioptase-CHEST

Dioptase-CHEST is the phase-noise-aware PT-RS/DM-RS channel estimator of an FR2
handset modem. For one 200 MHz component carrier at 120 kHz spacing it takes the
pilot tones of a slot for two receive chains and two layers, tracks the common
phase error of every symbol and chain in two joint passes, and returns a
Wiener-filtered, time-interpolated estimate for every subcarrier, symbol and
link. It is one flat ASAP7 macro with ten SRAMs, built with one datapath lane.
Release 2.0 is its 1.2 GHz speed grade: a new layout of release 1.3's
function, closed at 833 ps at SS, 0.63 V, 100 C, in release 1.3's outline and
pins, and signed off a second time at 941 ps as the 1.0625 GHz part, the slow
bin of the same silicon. The modem carries four copies, one per component
carrier. A saturation monitor counts the estimate values that the rounding to
the stream's 12 bits clips, and spare cells stand ready for fixes in metal
only.

| floorplan | layout | global-routing congestion |
|---|---|---|
| ![Floorplan of the routed block: SRAM row along the north edge, logic strip below, keep-out at the northeast corner, spare-cell groups, pins by edge](doc/images/layout.png) | ![Routed layout: placed cells and M2 to M7 wiring, SRAM and keep-out outlines](doc/images/layout_real.png) | ![Global-routing usage over capacity per gcell of release 2.0's layout](doc/images/congestion.png) |

`make picture` draws the floorplan, the layout and the global-routing
congestion map from release 2.0's layout (run 34 of the runs table). The
floorplan shows the ten SRAMs in blue, grouped by DM-RS symbol with the PT-RS
and weight SRAMs between them, the standard-cell area in grey, the 38
spare-cell groups in green, the keep-out hatched and the signal pins as ticks
on their edges. The layout shows the cells by their M1 and the signal and
clock wires on M2 to M7, with the SRAMs outlined in white and the keep-out in
yellow. The congestion map gives, for each 0.57 um gcell, the global routes
over the free tracks after the router's reserve, for the busier of the
horizontal and vertical layers; the router's own gcells over capacity are
marked as white squares.

## Targets

This is **release 2.0**, commit 7cf4660. Its figures come from run 34 of
the runs table, in which a clean clone of that commit, with the locked files
beside it and an empty HOME, rebuilt release 1.3's layout from its own commit
(hash check passed), synthesized and laid out release 2.0, ran the own checks
and then sign-off twice on the one layout: `signoff/chest_1g2.toml` at 833 ps
and `signoff/chest.toml` at 941 ps, each with the lock compared and the
record written. Run 35 rebuilt the same from a clean clone of commit 914b544,
whose build inputs are release 2.0's, and compared every figure with that
record (18 of 18 in each configuration, both SIGNOFF PASS, the same DEF and
netlist by hash).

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
| accumulator loop | single cycle, from the routed database | +75.0 ps (final stage), +37.9 ps (routed repair's for-timing extraction) | 108 ps more on the same paths | `accumulator-slack`, run 34 |
| outline | locked at most 45,723 um2, keep-out 20 x 20 um northeast | 302.40 x 151.20 um, abstract LEF identical to release 1.3's file | same | sign-off and `lef-compare`, run 34 |
| routing | signals M1 to M7, power M8 and M9, no overflow | 10 gcell edges into the router's reserve, none over its tracks | same | router, run 34 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | the same | sign-off, run 34 |
| coverage | 90% lines and branches | 99.5%, 99.2% | 99.5%, 99.2% | sign-off, run 34 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% | 90%, 90% | sign-off, run 34 |
| cells | ceiling 100,000, planned about 50,000 | 53,144 from synthesis at 833 ps | same netlist | sign-off, run 34 |

## Release 1.3 against release 2.0

Release 2.0 is a new base-layer layout of release 1.3's RTL; only the flow
changed (specification, Speed grade). Release 1.3's column is its whole
sign-off run 28 at 941 ps; release 2.0's columns are the two sign-offs of
run 34 on the one layout.

| figure | release 1.3, 941 ps (run 28) | release 2.0, 941 ps | release 2.0, 833 ps |
|---|---|---|---|
| setup slack, SS | +24.8 ps | +135.3 ps | +27.3 ps |
| worst setup path | `u_gold.product[4]` to `u_gold.x2[10]` | `u_derotator.factor[58]` to `high_q[23]` (lane 0, DM-RS symbol 1) | the same path |
| hold slack, FF | +11.7 ps | +7.0 ps | +7.0 ps |
| worst hold path | `u_derotator.factor[34]` to `low_i[2]` scan input | input `reg_wdata[1]` to `u_reg_port.hold_data[1]` | the same path |
| power at TT, workload | 34.76 mW | 35.45 mW | 39.86 mW |
| SRAMs | 17.55 mW | 17.55 mW | 19.70 mW |
| clock network | 3.33 mW | 3.33 mW | 3.75 mW |
| registers | 5.03 mW | 5.26 mW | 5.93 mW |
| other cells | 8.85 mW | 9.31 mW | 10.48 mW |
| logic power (clock, registers, other cells) | 17.21 mW | 17.90 mW | 20.16 mW |
| leakage, SRAMs included | 1.32 mW | 1.35 mW | 1.35 mW |
| leakage of the cells at TT by Vt (estimate) | 25.0 uW: LVT 22.1, RVT 2.9 | 46.5 uW: SLVT 15.2, LVT 28.8, RVT 2.5 | same cells |
| cell area without SRAMs | 9,408 um2 | 9,834 um2 | same |
| cells by Vt (own Vt check) | 0 SLVT, 26,312 LVT, 32,655 RVT | 1,672 SLVT, 34,246 LVT, 27,760 RVT | same |
| hold buffers | 1,827 | 2,308 | same |
| hold buffers at SRAM inputs and ahead of inverters | 73 and 620 | 86 and 1,108 | same |
| accumulator loop, routed | +117.8 ps (for-timing) | 108 ps over the 833 ps figure | +37.9 ps for-timing, +75.0 ps final stage |
| turn-around | 13 cycles | 13 | 13 |
| spares | 836 placed, 7 used by release 1.3 | 836 placed by the flow, none used, reach 35.2 um | same |

Release 2.0 closes at 833 ps with 2.6% SLVT, chosen by slack after the clock
tree (specification, Speed grade). Its logic power, at the same energy a
cycle as its goals, is the figure with the least room at both clocks. Release
1.3's Gold-generator path, which limited its setup, is no longer the worst.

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
| 2.0 | 7cf4660 | `make signoff` on a clean clone with its full history |
| 1.3 | 7ed305e | `git checkout 7ed305e` and `make signoff`, or `make release13` for its layout |
| 1.2 | ae9288c | `git checkout ae9288c` and `make signoff` |
| 1.1 | 3b4b40f | `git checkout 3b4b40f` and `make signoff` |
| 1.0 | 3601369 | `git checkout 3601369` and `make signoff` on a clean checkout |

The locked limits gained the die-area goal after release 1.0, so release
1.0's lock check passes only against the lock of its own time or with no
locked copy beside the checkout.

## Status

The RTL is release 1.3's, unchanged; release 2.0 changed no RTL (specification,
RTL freeze). The whole sign-off run 34 gave **SIGNOFF PASS** at both clocks on
the one layout, with the lock compared, the frozen check holding release
1.3's pins, pin order and outline, and the goals of each part met, and the
project's own checks passed on the same routed netlist. The block has one
level, so its flat timing is the sign-off timing. No item is pending, so
there is no `signoff/pending`.

Closed:
- timing at SS and hold at FF in both modes at 833 ps and at 941 ps, with
  extracted parasitics and 5% OCV, and every other sign-off check of both
  configurations: bench at each clock, gate-level simulation, coverage,
  mutants, equivalence, crossings, structure, frozen, placement, routing,
  grid, power, IR drop, DRC and LVS
- power, logic power and cell area within each part's goals, spares included
- the locked bench, unchanged, at 833 ps and at 941 ps
- release 1.3's pins, pin order and outline (sign-off's frozen check), the
  pin table against release 1.3's DEF (`pins-compare`) and the abstract LEF
  against release 1.3's (`lef-compare`, the same file byte for byte)
- SLVT at 2.6% of the cells, chosen by slack within a 20% budget
- floorplan and scan targets, reset, scan and SRAM-clock simulations,
  turn-around on the routed netlist, the other lane count, hold buffers by
  kind, leakage by Vt, spare groups within 40 um of every point of the logic
  area (35.2 um measured)
- hand-off views of the one layout with an SDC for each mode of each part,
  each read back once
- equivalence: sign-off proves the outputs, every register's clock and reset
  and every SRAM input, and rests the next states of some arithmetic
  registers on random runs; the project's own equivalence job (`tools/`)
  proves the placed netlist (CI) and the routed netlist (release run) equal
  to the RTL at every output and SRAM input from reset with `scan_en` at 0,
  with a checked certificate and registers not paired one to one

Open:
- The logic power has little room: 17.90 of 18.0 mW at 941 ps and 20.16 of 20.3 mW at 833 ps. More could come from the SLVT
  budget, of which 87% is unused, and from the gates that repair sized up.
- The Gold generator's gates were moved towards one arrival after the tree,
  but that widened the spread of its registers' clocks (56.7 to 63.0 ps at
  SS), since its ungated registers and the buffers behind two gates set most
  of it, so the step undoes itself; one gate over the whole generator would
  need an RTL change.
- Hold buffers rose from 1,827 to 2,308, most of them on short paths into the
  DM-RS SRAMs and into flops, as the faster cells shortened them at FF.
- The synchronizers' resolution time at 833 ps (108 ps less than at 941 ps)
  is not measured.
- No slot can make `SAT_COUNT` read 177,408; the saturation case's slot 4
  reaches 158,400, which sets bit 17.
- The one-lane count, 53,144 cells in release 2.0's synthesis, is 6% above
  the planned 50,000. Nothing was padded or cut.
- SRAM-bound slacks and the SRAMs' power are estimates at both clocks, since
  the SRAMs have a typical timing view only and no power model.
- Five mutants survive, each without an effect at the ports (specification,
  Verification).
- Antennas were not checked: the kit has no antenna rules, so sign-off
  reports the check as not applicable.
- The DRC deck runs on a sample of 100 of the die's 496 windows.

## Running

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs sign-off's source checks (lock, design, bench, coverage and mutants at
941 ps, and lock, design and bench at 833 ps), the model's self-test, the flow
through global placement with its checks (unconstrained endpoints, unmatched
constraints, macro legality, supplies, floorplan, pin and scan targets, and
the same check on a bad floorplan and a moved pin), the equivalence of the
placed netlist with the RTL, sign-off's early run on the placed DEF for both
parts, and the project's own checks, among them the workload and fullscale
runs at the lane count that is not built. It needs nothing beyond the
checkout.

Other targets:

| target | result |
|---|---|
| `make signoff` | release 2.0 from a clean clone: release 1.3's layout by `make release13`, the flow to GDS, the routed netlist's equivalence, the pin, abstract and leakage comparisons, the views and their read-back, the own checks, the hold-buffer report and the spare-cell check, then `signoff run` on `signoff/chest_1g2.toml` and on `signoff/chest.toml`, each with its own `--out` |
| `make final` | the whole flow in `build/flow/`: synthesis at 833 ps, floorplan, placement, clock tree, SLVT stage, routing, repair and GDS (CI takes it through placement) |
| `make release13` | release 1.3's layout in `build/rel13/src/build/eco13/`, from commit 7ed305e, held to run 28 by hash |
| `make grade-reading` | release 1.3's routed netlist timed at 833 ps, failing endpoints by unit and cause |
| `make views` | hand-off views in `build/flow/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode of each part |
| `make readback` | each view read once by the tool that consumes it |
| `make pins-compare`, `make lef-compare` | the pin table and the abstract against release 1.3's |
| `make own-checks` | reset simulation in four states, SRAM clock gates, scan shift through every chain, turn-around on the layout netlist, Vt mix, the other lane count |
| `make spares-check` | spares by group and kind, ties, complete groups and their reach, in a finished layout's DEF |
| `make hold-buffers`, `make leakage-by-vt` | hold buffers by the kind of pin they end on; cells and leakage at TT by Vt beside release 1.3 |
| `make synth-units` | cells per unit from a synthesis that keeps each unit whole |
| `make picture` | the three pictures above, from a finished layout |
| `make model` | the model's cases in `tests/cases/`, regenerated |

Stages restart from the last saved database whose inputs changed, judged by
content. `build` may be a link to a scratch folder.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. Synthesis, layout, simulation and the equivalence
check run through `tools/`, whose README gives the tools, their versions and
the step each one runs. OpenSTA reads the hand-off netlist back and times
release 1.3 at 833 ps, KLayout merges the GDS and draws the pictures, and
Python 3 with NumPy runs the model.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reset, scan and SRAM clock benches, simulation models of the macros |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated cases and bad inputs for the own checks |
| `constraints/` | SDC of the functional and shift modes of each part, and the flow's own |
| `flow/` | Tcl flow by stage: setup, floorplan and pin table, grid, scan, placement, clock tree, SLVT, spares, routing, ECO, final, views, read-backs |
| `scripts/` | own checks and reports, the hand-off SDC writer, the pin table, the pictures and a clock-gate model for the netlist simulations |
| `release13/` | release 1.3's commit and the hashes of its layout |
| `signoff/` | sign-off configurations of the 1.2 GHz grade and of the 1.0625 GHz part, shared settings, locked limits |
| `runs/` | runs table and records |
| `tools/` | everything that names a tool |
