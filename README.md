# Dioptase-CHEST

Dioptase-CHEST is the phase-noise-aware PT-RS/DM-RS channel estimator of an FR2
handset modem. For one 200 MHz component carrier at 120 kHz spacing it takes the
pilot tones of a slot for two receive chains and two layers, tracks the common
phase error of every symbol and chain in two joint passes, and returns a
Wiener-filtered, time-interpolated estimate for every subcarrier, symbol and
link. It is one flat ASAP7 macro with ten SRAMs, built with one datapath lane
and closed at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. The modem carries four
copies, one per component carrier.

![Floorplan of the routed block: SRAM row along the north edge, logic strip below, keep-out at the northeast corner, pins by edge](doc/images/layout.png)

The picture is drawn from the final GDS and DEF by `make picture`
(`scripts/layout_picture.py`). The ten SRAMs are blue, grouped by DM-RS symbol
with the PT-RS and weight SRAMs between them, the standard-cell area is grey,
the keep-out is hatched, and the signal pins are ticks on their edges.

## Targets

The layout figures come from commit 9141348, whose whole sign-off run is run
13 of the runs table. The RTL and bench figures are the same in runs 12 and 13,
which share the RTL.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C | setup slack +42.1 ps | sign-off, run 13 |
| hold | met at FF | +10.3 ps | sign-off, run 13 |
| uncertainty | 28 ps setup, 8 ps hold | in the SDC, checked by sign-off | run 13 |
| slot time | at most 132,812 cycles (125 us) | 96,240 cycles | bench `workload`, run 13 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the routed netlist | bench and `turnaround-netlist`, run 13 |
| accumulator loop | single cycle at 941 ps, SLVT capped | +179.2 ps slack, routed, no SLVT | final stage report, run 13 |
| SLVT share | at most 25% of cells | 0% of 67,620 | `vt-mix`, run 13 |
| static IR drop | under 3% per rail | 0.45% (block's share 1%) | sign-off, run 13 |
| starting utilization | 54% | 54.3% | floorplan check, run 13 |
| outline | 2:1, keep-out 20 x 20 um northeast | 302.40 x 151.20 um, keep-out empty | floorplan check, run 13 |
| global routing | no overflow | none over its tracks; 1 gcell edge one track into the reserve | router, run 13 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off, run 13 |
| coverage | 90% lines and branches | 99.5%, 99.2% | sign-off, runs 13 and 14 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off, run 14 |
| cells | ceiling 100,000, planned about 50,000 | 53,064 at one lane (71,651 at two) | synthesis, run 9 |
| power | recorded | 65.7 mW (45.4 mW in the SRAMs) at TT in the workload | sign-off, run 13 |

## Status

The RTL is frozen at one lane with the outline 302.40 x 151.20 um
(45,723 um2), as the specification states. The lane count was set from flat
synthesis at both counts: 53,064 cells at one lane against 71,651 at two, so
one lane comes nearer the planned 50,000 (run 9). The whole sign-off runs 12
and 13 gave **SIGNOFF PASS**, and the project's own checks passed on the same
routed netlists. The block has one level, so its flat timing is the sign-off
timing. This is **release 1.0**, commit 3601369: `make signoff` on a clean
checkout of it rebuilt every result to GDS, the views and the own checks, and
gave SIGNOFF PASS with every figure above unchanged (run 15). No item is
pending, so there is no `signoff/pending`.

Closed:
- timing at SS and hold at FF in both modes, with extracted parasitics and 5%
  OCV, and every other sign-off check: bench, gate-level simulation, coverage,
  mutants, equivalence, crossings, structure, placement, routing, grid, power,
  IR drop, DRC and LVS
- slot time and phase turn-around at both lane counts (the other count's
  workload run is part of CI)
- floorplan and scan targets, Vt mix, reset and scan simulations, the
  accumulator loop on the routed database
- hand-off views built by `make views`, each read back once (`make readback`)

Open:
- The one-lane count, 53,064 cells, is 6% above the planned 50,000. The
  specification's budget is corrected to it, and nothing was padded or cut.
- SRAM-bound slacks and the SRAMs' power are estimates, since the SRAMs have a
  typical timing view only and no power model.
- Five mutants survive, each without an effect at the ports (specification,
  Verification). A sixth is caught by the `sweep_stalls` run added for it
  (run 14).
- One gcell edge of the global route uses a track of the router's reserve (no
  edge is over its tracks), in the logic strip (run 13).
- The DRC deck runs on a sample of 100 of the die's 496 windows.

## Running

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs sign-off's source checks (lock, design, bench, coverage and mutants),
the model's self-test, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, supplies,
floorplan and scan targets, and the same check on a bad floorplan), the
equivalence of the placed netlist with the RTL, sign-off's early run on the
placed DEF, and the project's own checks, among them the workload run at the
lane count that is not built.

Other targets:

| target | result |
|---|---|
| `make final` | routed database and merged GDS in `build/flow/` |
| `make views` | hand-off views in `build/flow/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make readback` | each view read once by the tool that consumes it |
| `make signoff` | the whole flow from a clean checkout, the views, `signoff run` and the own checks |
| `make own-checks` | reset simulation in four states, scan shift through every chain, turn-around on the layout netlist, Vt mix, the other lane count |
| `make synth-units` | cells per unit from a synthesis that keeps each unit whole |
| `make picture` | the layout picture above, from the final layout |
| `make model` | the model's cases in `tests/cases/`, regenerated |

Stages restart from the last saved database whose inputs changed, judged by
content. `build` may be a link to a scratch folder.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. Synthesis, layout, simulation and the equivalence
check run through `tools/`, whose README gives the tools, their versions and
the step each one runs. OpenSTA reads the hand-off netlist back, KLayout merges
the GDS and draws the picture, and Python 3 with NumPy runs the model.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reset and scan benches, simulation models of the macros |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated cases and bad inputs for the own checks |
| `constraints/` | SDC of the functional and shift modes, and the flow's own |
| `flow/` | Tcl flow by stage: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, final, views, read-backs |
| `scripts/` | own checks, the hand-off SDC writer and the picture |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | runs table and records |
| `tools/` | everything that names a tool |
