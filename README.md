# Dioptase-CHEST

Dioptase-CHEST is the phase-noise-aware PT-RS/DM-RS channel estimator of an FR2
handset modem. For one 200 MHz component carrier at 120 kHz spacing it takes the
pilot tones of a slot for two receive chains and two layers, tracks the common
phase error of every symbol and chain in two joint passes, and returns a
Wiener-filtered, time-interpolated estimate for every subcarrier, symbol and
link. It is one flat ASAP7 macro with ten SRAMs, built with one datapath lane
and closed at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. The modem carries four
copies, one per component carrier. A saturation monitor counts the estimate
values that the rounding to the stream's 12 bits clips, for the software that
scales the weights and the receive gain, and since release 1.3 a flag tells
software whether that count is new. Spare cells stand ready for fixes in metal
only, and release 1.3 is the first such fix.

| floorplan | layout | global-routing congestion |
|---|---|---|
| ![Floorplan of the routed block: SRAM row along the north edge, logic strip below, keep-out at the northeast corner, spare-cell groups, pins by edge](doc/images/layout.png) | ![Routed layout: placed cells and M2 to M7 wiring, SRAM and keep-out outlines](doc/images/layout_real.png) | ![Global-routing usage over capacity per gcell after release 1.2's incremental route](doc/images/congestion.png) |

`make picture` draws the floorplan and the layout from release 1.3's layout
of run 28 and the congestion map from release 1.2's global route of run 25,
which the metal-only ECO keeps (`PICTURE_LAYOUT=build/eco13
PICTURE_ROUTE_DB=build/base12/src/build/eco/5_eco.odb
PICTURE_CONGESTION=build/base12/src/build/eco/reports/congestion_eco.rpt`).
The floorplan shows the ten SRAMs in blue, grouped by DM-RS symbol with the
PT-RS and weight SRAMs between them, the standard-cell area in grey, the 38
spare-cell groups in green, the keep-out hatched and the signal pins as ticks
on their edges. The layout shows the cells by their M1 and the signal and
clock wires on M2 to M7, with the SRAMs outlined in white and the keep-out in
yellow. The congestion map gives, for each 0.57 um gcell, the global routes
over the free tracks after the router's reserve, for the busier of the
horizontal and vertical layers. Its track count reads higher than the
router's in the cell area, so the router's own overflow gcells are marked as
white squares.

## Targets

This is **release 1.3**, commit 7ed305e. Its layout is release 1.2's routed
database with `STATUS` bit 7 `SAT_COUNT_NEW` and the new `ID` joined in metal
on seven of release 1.2's spare cells, and the figures come from the whole
sign-off run 28 of the runs table (configuration `signoff/chest_13.toml`, with
a frozen check against release 1.2's DEF that holds the base layers and M5 to
M9). The release run 29 rebuilt commit 7ed305e from a clean clone with the
locked files beside it, gave SIGNOFF PASS with 30 checks passed and the record
compared, and left every figure below unchanged.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C | setup slack +24.8 ps | sign-off, run 28 |
| hold | met at FF | +11.7 ps | sign-off, run 28 |
| uncertainty | 28 ps setup, 8 ps hold | in the SDC, checked by sign-off | run 28 |
| frozen start (release 1.3) | cells, fill, power grid, pins, pin order, outline and M5 to M9 of release 1.2 | 0 cells added, removed, resized or moved; 19 nets rerouted | sign-off, run 28 |
| slot time | at most 132,812 cycles (125 us) | 96,240 cycles | bench `workload`, run 28 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the routed netlist | bench and `turnaround-netlist`, run 28 |
| accumulator loop | single cycle at 941 ps, SLVT capped | +117.8 ps slack, routed, no SLVT | `accumulator-slack`, run 28 |
| SLVT share | at most 25% of cells | 0% of 58,967 | `vt-mix`, run 28 |
| static IR drop | under 3% per rail | 0.45% (block's share 1%) | sign-off, run 28 |
| power (project goal) | at most 38.0 mW at TT in the workload | 34.76 mW (17.55 mW in the SRAMs) | sign-off, run 28 |
| logic power (project goal) | clock, registers and other cells at most 18.0 mW | 17.21 mW | sign-off, run 28 |
| cell area (project goal) | at most 10,387 um2, spares included | 9,408 um2 | sign-off, run 28 |
| starting utilization | 54% | 54.3% | floorplan check of release 1.1, run 20 |
| outline | 2:1, keep-out 20 x 20 um northeast; locked at most 45,723 um2 | 302.40 x 151.20 um, keep-out empty | sign-off, run 28 |
| global routing | no overflow | 0 in the 493 gcells that the patch's nets cross; elsewhere release 1.2's route, held | router, run 27 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off, run 28 |
| coverage | 90% lines and branches | 99.5%, 99.2% | sign-off, run 28 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off, run 28 |
| cells | ceiling 100,000, planned about 50,000 | 52,395 from synthesis of release 1.3's RTL | sign-off, run 28 |

## Release 1.3 against release 1.2

Release 1.3 adds `STATUS` bit 7 `SAT_COUNT_NEW`, which every load of
`SAT_COUNT` sets and software clears by writing 1, and reads `ID` as
0x43480003 (interface description). It was made in metal only on release
1.2's routed database: the change maps onto seven spare cells of group 14,
and the patch joins them on M2 to M4. Release 1.2's column is sign-off's run
25, release 1.3's run 28.

| figure | release 1.2 (run 25) | release 1.3 (run 28) |
|---|---|---|
| frozen check | against release 1.1: 1,208 cells added, 154 removed, 0 resized, 0 moved, 974 nets rerouted | against release 1.2: 0 added, removed, resized or moved, 19 nets rerouted, M5 to M9 held |
| spares used | none | 7 of group 14: 2 NOR2, 2 AO22, 1 OAI21, 1 INV, 1 scan flop |
| spares left | 836 in 38 groups | 829: 37 complete groups and group 14's other cells |
| masks changed | all (new cells) | six: M2, V1, V2, M3, V3, M4 |
| power at TT, workload | 34.76 mW | 34.76 mW |
| SRAMs | 17.55 mW | 17.55 mW |
| clock network | 3.33 mW | 3.33 mW |
| registers | 5.03 mW | 5.03 mW |
| other cells | 8.85 mW | 8.85 mW |
| logic power (clock, registers, other cells) | 17.21 mW | 17.21 mW |
| cell area without SRAMs | 9,408 um2 | 9,408 um2 (no cell added) |
| hold buffers | 1,827 | 1,827 |
| setup slack, SS | +24.8 ps | +24.8 ps |
| hold slack, FF | +11.7 ps | +11.7 ps |
| worst path through the change | setup +32.8 ps, hold +19.1 ps (the monitor) | setup +189.0 ps (`hold_address[8]` through `spare_g14_oai21_0` to `read_hold[7]`), hold +36.5 ps, router's extraction |

The spare cells used and the cells left in each group are listed by
`make spares-check`. The 37 complete groups keep the 40 um rule of the
specification over the logic area (35.2 um), and the unused ones reach every
point within 49.0 um.

## Earlier releases

Release 1.2's layout, the start of release 1.3's ECO, is built by `make
base-release`: it extracts commit ae9288c from the clone's history into
`build/base12/src` and runs that commit's own `make eco-final`, which builds
release 1.1's layout, checks it against run 20's DEF and netlist by hash, and
adds release 1.2's ECO. The result must equal run 25's DEF and netlist by
hash (`eco13/start.sha256`) before the patch reads it. A clean clone needs the
full history for this (no `--depth`), and nothing beyond it.

| release | commit | rebuilt by |
|---|---|---|
| 1.3 | 7ed305e | `make signoff` on a clean clone with its full history |
| 1.2 | ae9288c | `git checkout ae9288c` and `make signoff` |
| 1.1 | 3b4b40f | `git checkout 3b4b40f` and `make signoff` |
| 1.0 | 3601369 | `git checkout 3601369` and `make signoff` on a clean checkout |

The locked limits gained the die-area goal after release 1.0, so release
1.0's lock check passes only against the lock of its own time or with no
locked copy beside the checkout.

## Status

The RTL is frozen at one lane with the outline 302.40 x 151.20 um
(45,723 um2), the locked die area. Release 1.1 changed it in the SRAM
wrappers for the power report of release 1.0, release 1.2 added the
saturation monitor by an ECO with spare cells, and release 1.3 adds
`SAT_COUNT_NEW` in metal only (specification, RTL freeze). `rtl/`, `tb/`,
`model/` and `tests/cases/` hold release 1.3 as plain files. The whole
sign-off run 28 of release 1.3's layout gave **SIGNOFF PASS** with the lock
compared, the frozen check against release 1.2 and the three goals met, and
the project's own checks passed on the same routed netlist. The block has one
level, so its flat timing is the sign-off timing. No item is pending, so there
is no `signoff/pending`.

Closed:
- timing at SS and hold at FF in both modes, with extracted parasitics and 5%
  OCV, and every other sign-off check: bench, gate-level simulation, coverage,
  mutants, equivalence, crossings, structure, frozen, placement, routing, grid,
  power, IR drop, DRC and LVS
- power, logic power and cell area within the project's goals, spares
  included
- the metal-only patch: its mapping checked against the new synthesis on
  65,536 vectors, the wires of release 1.2 compared net by net (only the 19
  touched nets differ, on M2 to M4 and V1 to V3), the masks compared layer by
  layer, the abstract LEF the same file as release 1.2's
- the saturation monitor and `SAT_COUNT_NEW` at both lane counts, against the
  model, on the RTL and on the routed netlist (sign-off's gate-level
  simulation), with a slot that sets `SAT_COUNT` bit 17
- slot time and phase turn-around at both lane counts (the other count's
  workload and fullscale runs are part of CI)
- floorplan and scan targets, Vt mix, reset, scan and SRAM-clock simulations,
  the accumulator loop on the routed database, hold buffers by kind, spare
  groups within 40 um of every point of the logic area (35.2 um measured)
- hand-off views built from release 1.3's layout, each read back once
- equivalence: sign-off proves the outputs, every register's clock and reset
  and every SRAM input, but its RTL comparison rests the next states of 670 of
  10,795 registers (in the arithmetic of the derotator, the Wiener filter, the
  time interpolation, the rotation and the phase estimator, the Gold generator
  and the scrambling start, none in the change) on 64 random runs of 20,000
  cycles. Between the synthesis and the routed netlist it proves every
  register. The project's own equivalence job (`tools/`, through `make
  equivalence` in CI and `make eco-equivalence` in the release run) proves the
  placed netlist of the current RTL and release 1.3's routed netlist equal to
  the RTL at every output and SRAM input from reset with `scan_en` at 0, with
  a checked certificate and registers not paired one to one. It covers those
  registers wherever they reach an output or an SRAM, and does not prove them
  register by register.

Open:
- No slot can make `SAT_COUNT` read 177,408, the count if every value of a
  slot clipped: symbol d0's phase and the first PT-RS angles leave one part of
  three symbols' values unclipped. The saturation case's slot 4 reaches
  158,400, the most the datapath allows, which sets bit 17.
- Setup slack at SS is +24.8 ps against +42.1 ps in release 1.0, from the
  skew between gated branches of release 1.1's shallower tree. A metal-only
  release cannot recover it, and the specification says what a base-layer
  release would do (Recovering setup).
- The one-lane count, 52,395 cells in release 1.3's synthesis, is 5% above the
  planned 50,000. Nothing was padded or cut.
- SRAM-bound slacks and the SRAMs' power are estimates, since the SRAMs have a
  typical timing view only and no power model.
- The DM-RS SRAMs' inputs still take 693 hold buffers, because no tree net
  within 150 um of them gives more than about 30 ps of clock lead (run 19).
- Five mutants survive, each without an effect at the ports (specification,
  Verification). Each hand-tried mutant of release 1.3's change is caught, but
  by one run only. The stalls run aims its accesses at the `SAT_COUNT` load
  with the design's latency (18 edges after the taken beat at one lane, 17 at
  two), so a change of the pipeline must measure it again.
- A load of `SAT_COUNT` beating a clear of bit 7, and a saturated value
  beating a clear of bit 6, rest on assertions in the RTL as well as on the
  bench's aimed accesses.
- The monitor counts the positive side only, as the specification defines it:
  a value that an earlier rounding clipped to -32,768 rounds to exactly -2048.
- Antennas on the new wires were not checked: the kit has no antenna rules,
  so sign-off reports the check as not applicable.
- Commit f68f950 alone does not elaborate, since the register port passes the
  load flag only from a26cfab on.
- Eleven gcell edges of release 1.1's global route use a track of the router's
  reserve (none is over its tracks), mostly at the PT-RS SRAM's east edge (run
  20).
- The DRC deck runs on a sample of 100 of the die's 496 windows.

## Running

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs sign-off's source checks (lock, design, bench, coverage and mutants),
the model's self-test, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, supplies,
floorplan and scan targets, and the same check on a bad floorplan), the
equivalence of the placed netlist with the RTL, sign-off's early run on the
placed DEF, and the project's own checks, among them the workload and
fullscale runs at the lane count that is not built. It needs nothing beyond
the checkout.

Other targets:

| target | result |
|---|---|
| `make signoff` | release 1.3 from a clean clone: release 1.2's layout by `make base-release`, the metal-only ECO to GDS, its equivalence, mapping, wire and mask comparisons, its views and their read-back, the own checks, the hold-buffer report and the spare-cell check, and `signoff run` on `signoff/chest_13.toml` |
| `make base-release` | release 1.2's layout in `build/base12/src/build/eco/`, from commit ae9288c, held to run 25 by hash |
| `make eco-final` | release 1.3's layout in `build/eco13/`: synthesis of the RTL, the mapping onto spares, the patch, the routing of the touched nets and the GDS |
| `make eco-compare`, `make eco-masks` | release 1.3's wires against release 1.2's DEF, and its masks against release 1.2's GDS |
| `make final` | the whole flow on the current RTL in `build/flow/` (CI takes it through placement) |
| `make views` | hand-off views in `build/flow/views/` (with `VIEW_LAYOUT=build/eco13` in `build/eco13/views/`): GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make readback` | each view read once by the tool that consumes it |
| `make own-checks` | reset simulation in four states, SRAM clock gates, scan shift through every chain, turn-around on the layout netlist, Vt mix, the other lane count |
| `make spares-check` | spares in use by group and kind, ties, complete groups left and their reach, in a finished layout's DEF |
| `make hold-buffers` | hold buffers of the routed netlist by the kind of pin they end on |
| `make synth-units` | cells per unit from a synthesis that keeps each unit whole |
| `make picture` | the three pictures above, from a finished layout |
| `make model` | the model's cases in `tests/cases/`, regenerated |

Stages restart from the last saved database whose inputs changed, judged by
content. `build` may be a link to a scratch folder.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. Synthesis, layout, simulation and the equivalence
check run through `tools/`, whose README gives the tools, their versions and
the step each one runs. OpenSTA reads the hand-off netlist back, KLayout merges
the GDS and draws the pictures, and Python 3 with NumPy runs the model.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reset, scan and SRAM clock benches, simulation models of the macros |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated cases and bad inputs for the own checks |
| `constraints/` | SDC of the functional and shift modes, and the flow's own |
| `flow/` | Tcl flow by stage: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, final, views, read-backs |
| `scripts/` | own checks, the hold-buffer report, the hand-off SDC writer, the pictures and a clock-gate model for the netlist simulations |
| `eco/` | release 1.2's spare-cell plan, which the spare check reads |
| `eco13/` | release 1.3's metal-only ECO: release 1.2's commit and hashes, the mapping onto spares, the patch, routing and final stages, the wire and mask comparisons |
| `signoff/` | sign-off configurations of the whole flow and of release 1.3, shared settings, locked limits |
| `runs/` | runs table and records |
| `tools/` | everything that names a tool |
