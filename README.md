# Dioptase-CHEST

Dioptase-CHEST is the phase-noise-aware PT-RS/DM-RS channel estimator of an FR2
handset modem. For one 200 MHz component carrier at 120 kHz spacing it takes the
pilot tones of a slot for two receive chains and two layers, tracks the common
phase error of every symbol and chain in two joint passes, and returns a
Wiener-filtered, time-interpolated estimate for every subcarrier, symbol and
link. It is one flat ASAP7 macro with ten SRAMs, built with one datapath lane
and closed at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. The modem carries four
copies, one per component carrier.

| floorplan | layout | global-routing congestion |
|---|---|---|
| ![Floorplan of the routed block: SRAM row along the north edge, logic strip below, keep-out at the northeast corner, pins by edge](doc/images/layout.png) | ![Routed layout: placed cells and M2 to M7 wiring, SRAM and keep-out outlines](doc/images/layout_real.png) | ![Global-routing usage over capacity per gcell at the route stage](doc/images/congestion.png) |

The three pictures are drawn by `make picture` from run 20
(`scripts/layout_picture.py`, `scripts/route_guides.tcl`,
`scripts/congestion_picture.py`). The floorplan shows the ten SRAMs in blue,
grouped by DM-RS symbol with the PT-RS and weight SRAMs between them, the
standard-cell area in grey, the keep-out hatched and the signal pins as ticks
on their edges. The layout shows the cells by their M1 and the signal and
clock wires on M2 to M7, with the SRAMs outlined in white and the keep-out in
yellow. The congestion map gives, for each 0.57 um gcell of the route stage's
global route, the routes over the free tracks after the router's reserve, for
the busier of the horizontal and vertical layers. Its track count reads
higher than the router's in the cell area, so the router's own overflow
gcells are marked as white squares.

## Targets

This is **release 1.1**, commit 3b4b40f. The figures come from the whole
sign-off run 20 of the runs table, on the layout that commit 6091542 builds
(commit a0463cd and later build the same layout byte for byte), and the
release run 21 rebuilt commit 3b4b40f from a clean checkout with the locked
files beside it and gave every figure below unchanged.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C | setup slack +24.9 ps | sign-off, run 20 |
| hold | met at FF | +11.7 ps | sign-off, run 20 |
| uncertainty | 28 ps setup, 8 ps hold | in the SDC, checked by sign-off | run 20 |
| slot time | at most 132,812 cycles (125 us) | 96,240 cycles | bench `workload`, run 20 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the routed netlist | bench and `turnaround-netlist`, run 20 |
| accumulator loop | single cycle at 941 ps, SLVT capped | +197.5 ps slack, routed, no SLVT | final stage report, run 20 |
| SLVT share | at most 25% of cells | 0% of 57,913 | `vt-mix`, run 20 |
| static IR drop | under 3% per rail | 0.45% (block's share 1%) | sign-off, run 20 |
| power (project goal) | at most 38.0 mW at TT in the workload | 34.69 mW (17.55 mW in the SRAMs) | sign-off, run 20 |
| logic power (project goal) | clock, registers and other cells at most 18.0 mW | 17.14 mW | sign-off, run 20 |
| cell area (project goal) | at most 10,387 um2 | 9,265 um2 | sign-off, run 20 |
| starting utilization | 54% | 54.3% | floorplan check, run 20 |
| outline | 2:1, keep-out 20 x 20 um northeast; locked at most 45,723 um2 | 302.40 x 151.20 um, keep-out empty | floorplan check and sign-off, run 20 |
| global routing | no overflow | none over its tracks; 11 gcell edges one track into the reserve | router, run 20 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off, run 20 |
| coverage | 90% lines and branches | 99.5%, 99.2% | sign-off, run 20 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off, run 20 |
| cells | ceiling 100,000, planned about 50,000 | 52,069 from synthesis at one lane | sign-off, run 20 |

## Release 1.1 against release 1.0

Release 1.1 keeps release 1.0's outline, pins, SRAMs, lane count, function
and testbench, and cuts its power and area. The SRAM clocks are gated by
their requests and lead their request registers by design (runs 16 and 19),
bank clock gates of up to 16 registers on ICGx5 drive their registers with no
buffer behind them (run 17), and the scan chains are stitched again in the
clock tree's order (run 18). Both columns are sign-off's figures, release 1.0
from run 15 and release 1.1 from run 20.

| figure | release 1.0 (run 15) | release 1.1 (run 20) |
|---|---|---|
| power at TT, workload | 65.68 mW | 34.69 mW |
| SRAMs | 45.41 mW | 17.55 mW |
| clock network | 6.25 mW | 3.30 mW |
| registers | 4.89 mW | 5.00 mW |
| other cells | 9.13 mW | 8.84 mW |
| logic power (clock, registers, other cells) | 20.27 mW | 17.14 mW |
| leakage, included above | 1.34 mW | 1.32 mW |
| cell area without SRAMs | 10,387 um2 | 9,265 um2 |
| cells after layout | 67,620 | 57,913 |
| hold buffers | 8,790 | 1,833 |
| clock-tree buffers | 1,650 | 385 |
| clock gates | 1,550 | 619 |
| setup slack, SS | +42.1 ps | +24.9 ps |
| hold slack, FF | +10.3 ps | +11.7 ps |

Release 1.0 is rebuilt from its commit with `git checkout 3601369` and
`make signoff` on a clean checkout. The locked limits have gained the die-area
goal since, so its lock check passes only against the lock of its own time or
with no locked copy beside the checkout.

## Status

The RTL is frozen at one lane with the outline 302.40 x 151.20 um
(45,723 um2), the locked die area. Release 1.1 changed it once, in the SRAM
wrappers, for the power report of release 1.0 (specification, RTL freeze),
and the bench passes bit-exact with release 1.0's testbench, which is now
locked. The whole sign-off run 20 gave **SIGNOFF PASS** with the lock compared
and the three goals above met, and the project's own checks passed on the same
routed netlist. The block has one level, so its flat timing is the sign-off
timing. No item is pending, so there is no `signoff/pending`. Release 1.1 is
commit 3b4b40f: `make signoff` on a clean checkout of it, with the locked
files beside it, rebuilt every result to GDS, the views, the read-backs and
the own checks, and gave SIGNOFF PASS with 29 checks passed, the lock compared
and the record check passing on all 18 recorded figures (run 21).

Closed:
- timing at SS and hold at FF in both modes, with extracted parasitics and 5%
  OCV, and every other sign-off check: bench, gate-level simulation, coverage,
  mutants, equivalence, crossings, structure, placement, routing, grid, power,
  IR drop, DRC and LVS
- power, logic power and cell area within the project's goals
- slot time and phase turn-around at both lane counts (the other count's
  workload run is part of CI)
- floorplan and scan targets, Vt mix, reset, scan and SRAM-clock simulations,
  the accumulator loop on the routed database, hold buffers by kind
- hand-off views built by `make views`, each read back once (`make readback`)
- equivalence: sign-off proves the outputs, every register's clock and reset
  and every SRAM input, but its RTL comparison rests 670 of 33,782 compare
  points (next states of registers in the derotator's multipliers) on 64 random
  runs of 20,000 cycles. The project's own equivalence job (`tools/`, through
  `make equivalence` in CI and `make equivalence-final` in the release run)
  proves the placed and the routed netlists equal to the RTL at every output
  and SRAM input from reset with `scan_en` at 0, with a checked certificate and
  registers not paired one to one. It covers those registers wherever they
  reach an output or an SRAM, and does not prove them register by register.

Open:
- The one-lane count, 52,069 cells, is 4% above the planned 50,000. Nothing
  was padded or cut.
- Setup slack at SS is +24.9 ps against +42.1 ps in release 1.0, from the skew
  between gated branches of the shallower tree (runs 17 and 20).
- SRAM-bound slacks and the SRAMs' power are estimates, since the SRAMs have a
  typical timing view only and no power model.
- The DM-RS SRAMs' inputs still take 693 hold buffers, because no tree net
  within 150 um of them gives more than about 30 ps of clock lead (run 19).
- Five mutants survive, each without an effect at the ports (specification,
  Verification).
- Eleven gcell edges of the global route use a track of the router's reserve
  (none is over its tracks), mostly at the PT-RS SRAM's east edge (run 20).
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
| `make signoff` | the whole flow from a clean checkout, the routed netlist's equivalence, the views and their read-back, `signoff run`, the own checks and the hold-buffer report |
| `make own-checks` | reset simulation in four states, SRAM clock gates, scan shift through every chain, turn-around on the layout netlist, Vt mix, the other lane count |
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
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | runs table and records |
| `tools/` | everything that names a tool |
