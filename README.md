# Dioptase-CHEST

Dioptase-CHEST is the phase-noise-aware PT-RS/DM-RS channel estimator of an FR2
handset modem. For one 200 MHz component carrier at 120 kHz spacing it takes the
pilot tones of a slot for two receive chains and two layers, tracks the common
phase error of every symbol and chain in two joint passes, and returns a
Wiener-filtered, time-interpolated estimate for every subcarrier, symbol and
link. It is one flat ASAP7 macro with ten SRAMs, built with one datapath lane
and closed at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. The modem carries four
copies, one per component carrier. Since release 1.2 a saturation monitor
counts the estimate values that the rounding to the stream's 12 bits clips,
for the software that scales the weights and the receive gain, and spare
cells stand ready for fixes in metal only.

| floorplan | layout | global-routing congestion |
|---|---|---|
| ![Floorplan of the routed block: SRAM row along the north edge, logic strip below, keep-out at the northeast corner, spare-cell groups, pins by edge](doc/images/layout.png) | ![Routed layout: placed cells and M2 to M7 wiring, SRAM and keep-out outlines](doc/images/layout_real.png) | ![Global-routing usage over capacity per gcell after the ECO's incremental route](doc/images/congestion.png) |

The three pictures are drawn by `make picture` from release 1.2's layout
of run 25 (`PICTURE_LAYOUT=build/eco PICTURE_ROUTE_DB=build/eco/5_eco.odb
PICTURE_CONGESTION=build/eco/reports/congestion_eco.rpt`). The floorplan shows the ten SRAMs in blue, grouped by
DM-RS symbol with the PT-RS and weight SRAMs between them, the standard-cell
area in grey, the 38 spare-cell groups in green, the keep-out hatched and the
signal pins as ticks on their edges. The layout shows the cells by their M1
and the signal and clock wires on M2 to M7, with the SRAMs outlined in white
and the keep-out in yellow. The congestion map gives, for each 0.57 um gcell,
the global routes over the free tracks after the router's reserve, for the
busier of the horizontal and vertical layers. Its track count reads higher
than the router's in the cell area, so the router's own overflow gcells are
marked as white squares.

## Targets

This is **release 1.2**, commit ae9288c. Its layout is release 1.1's routed
database with the saturation monitor and 836 spare cells added by an ECO, and
the figures come from the whole sign-off run 25 of the runs table on the
ECO's layout (configuration `signoff/chest_eco.toml`, with a frozen check
against release 1.1's DEF). The release run 26 rebuilt commit ae9288c from a
clean checkout with the locked files beside it, gave SIGNOFF PASS with 30
checks passed and the record compared, and left every figure below unchanged.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C | setup slack +24.8 ps | sign-off, run 25 |
| hold | met at FF | +11.7 ps | sign-off, run 25 |
| uncertainty | 28 ps setup, 8 ps hold | in the SDC, checked by sign-off | run 25 |
| frozen start (release 1.2) | placement, pins, pin order and outline of release 1.1 | 1,208 cells added, 154 removed (listed), 0 resized, 0 moved, 974 nets rerouted | sign-off, run 25 |
| slot time | at most 132,812 cycles (125 us) | 96,240 cycles | bench `workload`, run 25 |
| phase turn-around | at most 16 cycles | 13 on the RTL and on the ECO's routed netlist | bench and `turnaround-netlist`, run 25 |
| accumulator loop | single cycle at 941 ps, SLVT capped | +117.8 ps slack, routed, no SLVT | final stage report, run 25 |
| SLVT share | at most 25% of cells | 0% of 58,967 | `vt-mix`, run 25 |
| static IR drop | under 3% per rail | 0.45% (block's share 1%) | sign-off, run 25 |
| power (project goal) | at most 38.0 mW at TT in the workload | 34.76 mW (17.55 mW in the SRAMs) | sign-off, run 25 |
| logic power (project goal) | clock, registers and other cells at most 18.0 mW | 17.21 mW | sign-off, run 25 |
| cell area (project goal) | at most 10,387 um2, spares included | 9,408 um2 | sign-off, run 25 |
| starting utilization | 54% | 54.3% | floorplan check of release 1.1, run 20 |
| outline | 2:1, keep-out 20 x 20 um northeast; locked at most 45,723 um2 | 302.40 x 151.20 um, keep-out empty | sign-off, run 25 |
| global routing | no overflow | none over its tracks; the ECO's incremental route stored no congestion marker beyond release 1.1's 11 edges one track into the reserve | router, run 25 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off, run 25 |
| coverage | 90% lines and branches | 99.5%, 99.2% | sign-off, run 25 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off, run 25 |
| cells | ceiling 100,000, planned about 50,000 | 51,389 from synthesis of release 1.2's RTL, 52,069 of release 1.1's | sign-off, runs 25 and 20 |

The accumulator loop reads +117.8 ps on the extraction that the ECO times with
(`-for_timing`, within 0.6 ps of sign-off on hold). Release 1.1's README gave
+197.5 ps from the plain extraction of its final stage, which reads release
1.1's layout at +119.0 ps with `-for_timing` (specification, Timing of the
ECO).

## Release 1.2 against release 1.1

Release 1.2 adds the saturation monitor (`STATUS` bit 6 `EST_SATURATED` and
`SAT_COUNT` at 0x015, interface description) and spare cells, and reads `ID`
as 0x43480002. It was made as an ECO on release 1.1's routed database, so the
outline, the pins, the abstract LEF and every placed cell of release 1.1 stay.
Both columns are sign-off's figures, release 1.1 from run 20 and release 1.2
from run 25.

| figure | release 1.1 (run 20) | release 1.2 (run 25) |
|---|---|---|
| cells added by the ECO | | 1,208: 369 of the monitor's patch, 836 spares, 3 of repair |
| start cells removed, resized, moved | | 154 (the old read-path cones), 0, 0 |
| nets routed again | | 974 |
| spare cells | | 836 in 38 groups, 113.0 um2, 0.12 uW leakage |
| power at TT, workload | 34.69 mW | 34.76 mW |
| SRAMs | 17.55 mW | 17.55 mW |
| clock network | 3.30 mW | 3.33 mW |
| registers | 5.00 mW | 5.03 mW |
| other cells | 8.84 mW | 8.85 mW |
| logic power (clock, registers, other cells) | 17.14 mW | 17.21 mW |
| leakage, included above | 1.32 mW | 1.32 mW |
| cell area without SRAMs | 9,265 um2 | 9,408 um2 (113 um2 of it spares) |
| cells after layout | 57,913 | 58,967 |
| hold buffers | 1,833 | 1,827 |
| setup slack, SS | +24.9 ps | +24.8 ps |
| hold slack, FF | +11.7 ps | +11.7 ps |
| worst path through the new logic | | setup +32.8 ps (`flags[1]` to `saturated_count[17]`), hold +19.1 ps, router's extraction |

Release 1.1's layout is rebuilt by `make final` on any checkout of release
1.2, since release 1.1's RTL and layout scripts are kept as they are. Its DEF
and netlist must equal run 20's by hash (`eco/start.sha256`), and the ECO
checks that before it reads them (run 22). `make signoff-base` signs that
layout off with `signoff/chest.toml`, whose settings now sit in
`signoff/chest.common.toml` beside the ECO's; since that split CI has run its
source checks, not the whole target. Release 1.1 itself, with its own
documents, is rebuilt with `git checkout 3b4b40f` and `make signoff`.
Release 1.0 is rebuilt from its commit with `git checkout 3601369` and
`make signoff` on a clean checkout. The locked limits have gained the die-area
goal since, so its lock check passes only against the lock of its own time or
with no locked copy beside the checkout.

## Status

The RTL is frozen at one lane with the outline 302.40 x 151.20 um
(45,723 um2), the locked die area. Release 1.1 changed it in the SRAM
wrappers, for the power report of release 1.0, and release 1.2 adds the
saturation monitor as a patch in `eco/` (specification, RTL freeze). The whole
sign-off run 25 of the ECO's layout gave **SIGNOFF PASS** with the lock
compared, the frozen check against release 1.1 and the three goals met, and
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
- the saturation monitor at both lane counts, against the model, on the RTL
  and on the ECO's routed netlist (sign-off's gate-level simulation)
- slot time and phase turn-around at both lane counts (the other count's
  workload run is part of CI)
- floorplan and scan targets, Vt mix, reset, scan and SRAM-clock simulations,
  the accumulator loop on the routed database, hold buffers by kind, spare
  groups within 40 um of every point of the logic area (35.2 um measured)
- hand-off views built from the ECO's layout, each read back once; the
  abstract LEF is the same file as release 1.1's
- equivalence: sign-off proves the outputs, every register's clock and reset
  and every SRAM input, but its RTL comparison rests 674 of 33,902 compare
  points (next states of registers in the derotator's multipliers) on 64 random
  runs of 20,000 cycles. The project's own equivalence job (`tools/`, through
  `make equivalence` in CI and `make eco-equivalence` in the release run)
  proves the placed netlist of release 1.1 and the ECO's routed netlist equal
  to their RTL at every output and SRAM input from reset with `scan_en` at 0,
  with a checked certificate and registers not paired one to one. It covers
  those registers wherever they reach an output or an SRAM, and does not prove
  them register by register.

Open:
- The one-lane count, 51,389 cells in release 1.2's synthesis, is 3% above the
  planned 50,000. Nothing was padded or cut.
- Setup slack at SS is +24.8 ps against +42.1 ps in release 1.0, from the skew
  between gated branches of the shallower tree. The ECO could not recover it,
  and the specification says what a base-layer release would do (Recovering
  setup).
- SRAM-bound slacks and the SRAMs' power are estimates, since the SRAMs have a
  typical timing view only and no power model.
- The DM-RS SRAMs' inputs still take 693 hold buffers, because no tree net
  within 150 um of them gives more than about 30 ps of clock lead (run 19).
- Five mutants survive, each without an effect at the ports (specification,
  Verification). Of twelve mutants of the monitor tried by hand, two pass
  every run: bit 17 of the `SAT_COUNT` read path, which no case reaches, and
  the layer term of the one-lane last-item test, which repeats a condition of
  the sequencer.
- A saturated value beating a clear of `STATUS` bit 6 cannot be seen at the
  ports, so it rests on an assertion in the RTL that the bench reaches.
- The monitor counts the positive side only, as the specification defines it:
  a value that an earlier rounding clipped to -32,768 rounds to exactly -2048.
- Eleven gcell edges of release 1.1's global route use a track of the router's
  reserve (none is over its tracks), mostly at the PT-RS SRAM's east edge (run
  20). The routed repair of the ECO, which rebuilds global routes from the
  wires, counts 91 edges over the adjusted capacity, all with free tracks.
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
| `make views` | hand-off views in `build/flow/views/` (with `VIEW_LAYOUT=build/eco` in `build/eco/views/`): GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make readback` | each view read once by the tool that consumes it |
| `make signoff` | release 1.2 from a clean checkout: release 1.1's layout, the ECO to GDS, the ECO's routed netlist's equivalence, its views and their read-back, the own checks, the hold-buffer report and the spare-cell check, and `signoff run` on `signoff/chest_eco.toml` |
| `make eco-final` | release 1.2's layout in `build/eco/`, from release 1.1's in `build/flow/` |
| `make signoff-base` | the same for release 1.1's layout, with `signoff/chest.toml` |
| `make own-checks` | reset simulation in four states, SRAM clock gates, scan shift through every chain, turn-around on the layout netlist, Vt mix, the other lane count |
| `make spares-check` | spare groups, ties and reach in a finished layout's DEF |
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
| `eco/` | release 1.2's ECO: the RTL and bench patches, the netlist patch, the ECO's layout stages, the spare cells, the start's hashes |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO, shared settings, locked limits |
| `runs/` | runs table and records |
| `tools/` | everything that names a tool |
