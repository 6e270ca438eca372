# Dioptase-CHEST

Dioptase-CHEST is the phase-noise-aware PT-RS/DM-RS channel estimator of an FR2
handset modem. For one 200 MHz component carrier at 120 kHz spacing it takes the
pilot tones of a slot for two receive chains and two layers, tracks the common
phase error of every symbol and chain in two joint passes, and returns a
Wiener-filtered, time-interpolated estimate for every subcarrier, symbol and
link. It is one flat ASAP7 macro with ten SRAMs, closed at 1.0625 GHz (941 ps)
at SS, 0.63 V, 100 C.

![Routed layout: SRAM row along the north edge, logic strip below, keep-out at the northeast corner](doc/images/layout.png)

The picture shows the routed block's wiring on M4 (blue), M5 (red), M6 (green)
and M7 (yellow), drawn from the GDS by `scripts/layout_picture.py`. The SRAM row
fills the northern half, and the keep-out is the empty northeast corner.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C | setup slack +46.0 ps | sign-off, run 7 |
| hold | met at FF | +7.2 ps | sign-off, run 7 |
| uncertainty | 28 ps setup, 8 ps hold | in the SDC, checked by sign-off | run 7 |
| slot time | at most 51,000 cycles | 50,128 cycles | bench `workload` |
| phase turn-around | at most 16 cycles | 13 on RTL and on the routed netlist | bench, `turnaround-netlist` |
| accumulator loop | single cycle, no SLVT | +176.6 ps slack, routed | final stage report, run 7 |
| SLVT share | at most 25% of cells | 0% of 87,690 | `vt-mix`, run 7 |
| static IR drop | under 3% per rail | 0.41% | sign-off, run 7 |
| starting utilization | 54% | 54.1% | floorplan check |
| outline | 2:1, keep-out 20 x 20 um northeast | 319.68 x 159.84 um, keep-out empty | floorplan check |
| DRC | no class beyond a stock block's | 0 judged markers | sign-off, run 7 |
| coverage | 90% lines and branches | 99.5%, 99.2% | sign-off, run 7 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | sign-off, run 7 |
| cells | ceiling 100,000 (plan about 50,000) | 72,931 | synthesis, run 1 |
| power | recorded | 70.1 mW (45.5 mW SRAMs) at TT, workload | sign-off, run 7 |

## Status

The figures above come from commit 0bbd4ec, whose layout gave **SIGNOFF PASS**
in a whole `signoff run` (runs table, run 7), with the project's own checks
passing on the same netlist. The release run, `make signoff` on a clean
checkout of commit 1f447fd, rebuilt the same layout and passed again with every
recorded figure unchanged (run 8). The RTL is frozen, with the outline
319.68 x 159.84 um (51,098 um2) at 54.1% starting utilization, as the
specification states. The block has one level, so its flat timing is the
sign-off timing.

Closed:
- timing at SS and hold at FF in both modes, with extracted parasitics and 5% OCV
- every sign-off group: bench, gate-level simulation, coverage, mutants,
  equivalence, crossings, structure, placement, routing, grid, power, IR drop,
  DRC and LVS
- slot time (50,128 cycles) and phase turn-around (13 cycles, also on the
  routed netlist)
- floorplan and scan targets, Vt mix, reset and scan simulations

Open:
- The block holds 72,931 cells after synthesis against about 53,500 in the
  plan (run 1). The count is within the limits' ceiling, and the lane count,
  which is the only sizing parameter, cannot move it.
- The RTL is written for two lanes. One lane, which would miss the
  51,000-cycle goal, is not built.
- SRAM-bound slacks are estimates, since the SRAMs have a typical timing view
  only.
- Four mutants survive, each without an effect at the ports (specification,
  Verification).

## Running

The test command, which CI runs from `.ci/run` on a clean checkout, is

    make ci

It runs sign-off's source checks (design, bench, coverage and mutants), the
model's self-test, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, supplies,
floorplan and scan targets, and the same check on a bad floorplan), the
equivalence of the placed netlist with the RTL, sign-off's early run on the
placed DEF, and the project's own netlist checks.

Other targets:

| target | result |
|---|---|
| `make final` | routed database and merged GDS in `build/flow/` |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/flow/views/` |
| `make signoff` | the whole flow from a clean checkout, then `signoff run` and the own checks |
| `make own-checks` | reset simulation in four states, scan shift through every chain, turn-around on the layout netlist, Vt mix |
| `make model` | the model's cases in `tests/cases/`, regenerated |

Stages restart from the last saved database whose inputs changed, judged by
content. `build` may be a link to a scratch folder.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and the
equivalence check run through `tools/`, whose README gives the tools, their
versions and the step each one runs. KLayout merges the GDS and draws the
picture, and Python 3 with NumPy runs the model.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reset and scan benches, simulation models of the macros |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated cases and bad inputs for the own checks |
| `constraints/` | SDC of the functional and shift modes, and the flow's own |
| `flow/` | Tcl flow by stage: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, final, views |
| `scripts/` | own checks and the picture |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | runs table and records |
| `tools/` | everything that names a tool |
