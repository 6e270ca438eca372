Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Every fault below was shown with a failing
case, and the specification carries the fix. A second reading of the plan later
added S1 to S3, and the one-lane schedule was read the same way before its RTL
was written, which added L1a to L1e. Release 1.1's changes (gated SRAM clocks,
wider clock-gate banks and the scan stitch after the tree) were read the same
way against the requirements and the changed plan, in ordinary operation, scan
shift, reset in each domain, register-port weight writes during a slot and
stalls on both streams, which added P1a to P3a. Release 1.2's changed
specification and ECO plan were read the same way against the requirements,
in ordinary operation at both lane counts, resets in both domains,
write-1-to-clear, stalls on both streams, scan shift and capture of the new
flops and timing at the new clock taps, which added E1 to E8. A review of
release 1.2 itself added K1 and K2. Release 1.3's changed specification and
metal-only plan were read against the requirements by a reviewer new to the
block, covering the flag at both lane counts, a load meeting a clear, resets in
both domains, software's order of clear and read, scan through the changed
chain, the new flop's clock leaf and hold, the spares and ties left behind,
the claim that no base layer changed and antennas on the new wire, which added
K3 to K14. The speed-grade plan of release 2.0 was read against the
requirements by a reviewer new to the block before the first layout, covering
hold at FF with SLVT, scan shift, the crossings at 833 ps, IR drop with the
scaled SRAM power, the slow bin's power with the SLVT leakage, the SLVT count
near the cap, pins and abstract, the spares in the new flow and the views of
two parts, which added G1 to G15. A review of release 2.0 added R1 and R2,
on the accumulator loop's figure and the synchronizers at 833 ps. The
two-lane derivative's plan was read against the requirements by a reviewer
new to the block before its first layout, covering the congestion look
before detailed routing, the renamed views, the accumulator figure, release
2.0's hash under the part's settings, the power goals' arithmetic, CI time,
the area figures, the centre zone, the outline bookkeeping, the grid's
argument, the scan ports' budget and the comments, which added D1 to D12.
Release 3.1's power plan was read against the requirements by a reviewer
new to the block before its first layout, covering the new clock gates in
ordinary operation, resets in each domain, scan shift, register writes
while idle, a slot arriving while a gate wakes and the budgets, which
added V1 to V11 beside the review findings Q1 to Q4. A review of release
3.1 added W1 to W4, and release 3.2's plan and RTL were read by a reviewer
new to the block, covering the enables in ordinary operation, resets in each
domain, scan shift, register writes while idle, a slot arriving while a gate
wakes, back-pressure in mid-sweep, the one-lane design and the budgets, which
added the X rows. The reset behaviour of both parts was then read again
against the requirements' rule that no port accepts a transfer while the
logic behind it is in reset, in each domain and for register writes whose
effect uses state a reset clears, which added Z1 to Z4. Each row names
the test or run that covers it. The bench runs are those of ``tb/chest_tb.sv``
(``+test=NAME``), and the cases are in ``tests/cases/``. Targets of the ECO
rows (``make eco-compare`` and the like) live at the commits of releases 1.2
and 1.3, which rebuild them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Raw PT-RS and estimate both (8192, 0): each lane's product is 2^26, so
       a 30-bit sum passes 2^29 in the fourth of 33 cycles and the angle comes
       out near 180 degrees
     - high
     - Each conjugate product is rounded to 23 bits (half to even, saturating)
       before its register, and 66 x 2^22 < 2^29
     - ``fullscale`` run; bound asserted in the model
   * - R2
     - Sum cleared only per symbol, so chain 1's sum holds chain 0's 33
       products
     - high
     - Clear at the first product of every symbol and chain
     - ``phase_ramps`` run, different ramps per chain
   * - R3
     - Joint passes need two words of one DM-RS SRAM per cycle (layer 0,
       offset 0, tone ``m`` at comb index 24m)
     - high
     - Filter pass stores the 264 phase-free filter outputs in the PT-RS SRAM,
       and joint passes read only that SRAM
     - ``pilots`` run, every offset; sequencer assertion against two requests
       in one cycle
   * - R4
     - One derotator multiplier per lane needs 264 cycles a group, about
       61,000 a slot
     - high
     - Filter before derotating, one complex multiplier per lane and DM-RS
       symbol
     - ``workload`` run, ``slot_cycles`` against 51,000; every estimate
       compared with the model
   * - R5
     - A shared rotation register is written at T+12 while chain 1's tones 28
       to 32 are still in the derotator
     - medium
     - A rotation register per chain and DM-RS symbol
     - ``phase_ramps`` run, opposite ramps
   * - R6
     - Three CORDIC steps need about 1,020 ps against 780 available
     - high
     - Two steps a cycle, rotation in lockstep with the vectoring, budget 13
       cycles
     - Placed timing at SS; ``turnaround_cycles`` on RTL and netlist
   * - R7
     - Settings written partly before and partly after a slot starts give a
       mixed set with wrong pilots
     - high
     - Commit register, slot starts only with a commit pending, slot count,
       weights written into an unused set
     - ``settings`` run
   * - R8
     - A ``clk`` reset after 1,000 beats shifts every later slot by 1,000
       beats while ``est_last`` still looks right
     - high
     - Framing on ``tone_last``, discard after reset up to the next
       ``tone_last``, sticky error on a misplaced ``tone_last``, cut slot ends
       without ``est_last``
     - ``reset_intake``, ``reset_output`` and ``framing`` runs
   * - R9
     - At power-on a closed clock gate keeps ``est_valid`` at its power-up
       value through reset
     - high
     - Gates forced open during reset, handshake flops on the ungated clock,
       minimum reset length
     - Four-state reset simulation with gate latches at 0; gate-level runs
       from random starts
   * - R10
     - ``clk`` reset during a read clears the read data; ``reg_clk`` reset
       during a weight write turns it into a write of 0 to address 0
     - medium
     - Hold registers without reset that change only with both levels low,
       reset state synchronized across, transfer issued again
     - ``reset_intake`` (read across ``clk`` reset) and ``reset_reg`` runs
   * - R11
     - At the air interface's pace the demapper must hold about 3,400 beats
       of the next slot
     - medium
     - The interface description states the hold in beats and cycles
     - ``paced`` run
   * - R12
     - About 85 ``reg_clk`` flops cannot fill one of eight equal chains
     - medium
     - Seven equal ``clk`` chains and one ``reg_clk`` chain
     - Floorplan and scan check in CI; scan shift simulation
   * - R13
     - The cell ceiling of 100,000 lets synthesis hold twice the plan
     - medium
     - Kept as a ceiling against a runaway synthesis. The planned size is held
       by the lane choice and recorded at the first synthesis
     - First-synthesis cell count in ``runs/``
   * - S1
     - Flat channel, DM-RS at 2 and 11, phase rising 10 degrees a symbol.
       With the slot's time weights pass 1 already sees most of symbol 11's
       phase near it, takes the second DM-RS phase as about 1 degree instead
       of 90, and the output at symbol 6 has magnitude 0.71
     - high
     - Pass 1 uses time weights 1 and 0, so its angles are measured against
       the first DM-RS symbol
     - ``phase_ramps`` run (the 10-degree case); model quality check
   * - S2
     - A commit in flight across a ``clk`` reset is issued again after it and
       starts a slot with reset-value settings
     - high
     - Every ``clk`` reset sets ``LOCKED``; commits are refused with
       ``COMMIT_ERROR`` until ``UNLOCK``
     - ``reset_intake`` run
   * - S3
     - The synchronizer's output falls at any point of the cycle and can reach
       ``tone_ready`` or a gate enable inside its setup window
     - medium
     - Two plain flops after each reset synchronizer drive the synchronous
       resets and gate overrides
     - Structure of ``chest_reset_sync``; sign-off crossings check; reset runs
   * - L1a
     - Filter pass at one lane, offset 0: tone 1's window starts at comb point
       23 and needs words 5 and 6 of each SRAM, but a rule of one read in the
       item's own cycle gives it one word
     - high
     - The plan states the read order at both counts: chain 0 reads words A and
       A + 1 in consecutive steps and chain 1 repeats them a step later, each
       read in its layer's cycle
     - ``pilots`` run (every PT-RS offset) at one lane; workload run at two
       lanes (``make bench-other-lanes``)
   * - L1b
     - Tone 32 has no odd partner, so each chain's last filtered word never
       gets four items and is either not written or pairs every chain-1 word
       one tone off
     - high
     - A 34th tone, read from nothing, completes the word of tone 32, and
       every word is written with its odd tone's layer-1 item
     - Every bench run compares all estimates with the model, and tone 32
       enters every group's products
   * - L1c
     - The joint-pass rows of the schedule did not add up (about 844 and 1,659
       cycles, not 820 and 1,690), and the setup before the output pass was
       missing
     - low
     - Schedule table rebuilt from the sequencer's step counts and the bench's
       measured slot, 50,128 and 96,240 cycles
     - Workload run, ``FIGURE slot_cycles`` at both counts
   * - L1d
     - The Units section said the RTL is written for two lanes only, so the
       one-lane synthesis that sets the count could not be run
     - low
     - Units rewritten with the counts at both lanes; the RTL builds at both
     - Synthesis at both counts, runs table run 9
   * - L1e
     - At one lane a beat leaves at most every other cycle and the demapper
       waits about 92,300 cycles for the next slot, against 46,200 at two
     - low
     - The interface description gives the estimate rate and the hold
       obligation for each count, and the bench takes its limits from the
       count
     - ``paced`` run (hold limits by count) and the bench's beat-spacing check;
       ``bench-other-lanes-bad``
   * - P1a
     - An SRAM clock gate and its wire of up to 150 um load the tree net it
       taps, and every register below that net arrives later, while the tap
       is judged only by the SRAM's own hold slacks
     - medium
     - Each tap tried is also judged by the design's worst register setup
       slack at SS, and one that costs more than 5 ps is passed over. The taps
       of run 20 cost none. The setup and skew of the routed block are
       sign-off's
     - Clock-tree log of run 20 (worst setup with each tap); sign-off's slack
       and clocks groups, run 20
   * - P1b
     - The plan forced every clock gate open in reset, while the SRAM gates
       were said to stay shut there
     - low
     - The plan now says the SRAM gates take no reset override, and their
       enable, the request register, is cleared by the reset
     - ``sram-clock-sim`` (no macro clock edge in reset, one edge for each
       request) and its bad twin with the gate held open
   * - P1c
     - The SRAM lead and hold figures rest on the macros' typical-only view
       and did not say so, nor which derates they include
     - low
     - Marked as estimates with the SDC's derates (macros 0.90/1.10, other
       cells 0.95/1.05)
     - Specification, SRAM clocks; sign-off's slack group on the routed block,
       run 20
   * - P2a
     - The leaves aim at 60 ps at SS, which equals the kit's 60 ps limit at
       register clock pins, and the plan gave the slew at TT only
     - medium
     - Not changed. The kit's 60 ps bound on register clock pins applies at
       the typical corner, where sign-off's clocks group judges it, and at SS
       the Liberty limit of 320 ps holds. The plan now gives the routed
       figure: 40.1 ps at TT on the worst of 10,736 clock pins
     - Sign-off's clocks group (slew at TT) and electrical group (slew at
       every corner), run 20
   * - P2b
     - A gate's clock pin loads the clock as much as four or five register
       pins, so a gate on a four-register bank saves nothing by capacitance
     - low
     - Not changed. A register's clock energy is mostly inside the flop: in
       release 1.0's workload a free register took 1.36 uW and a gated one
       0.39 uW, against 0.57 uW for an ICGx1, so a four-register bank saves
       about 3.3 uW with its gate
     - Per-instance power table of run 15; run 17 (gate widths measured)
   * - P2c
     - The gate count of the plan's release 1.0 column included the ten SRAM
       gates, which release 1.0 did not have
     - low
     - The plan gives 1,550 gates for release 1.0 and 1,560 with the SRAM
       gates of run 16, and says every column of the table has them
     - Run 16 and run 17 records
   * - P3a
     - A chain entered at its earliest flop and then in the tree's order has
       at least one link whose capture clock is later than its launch clock,
       by up to the chain's whole spread of arrival
     - medium
     - The plan now states the order exactly: a walk of the tree with
       branches in falling order of arrival, each chain cut from it, and its
       earliest flop moved to the head. That one link per chain takes hold
       buffers by design
     - Run 18; the hold-buffer report of run 20 (28 buffers on 25 scan
       links); the scan shift simulation of every chain
   * - E1
     - The ECO's steps end with the routed repair and fill, with no routing
       after repair, so a hold buffer that repair adds (the new chain's entry
       link is 30 ps short of a perfect bracket) would be left unrouted
     - high
     - The plan now says that the repair is the router's routed repair,
       which routes and extracts again after each round, and the ECO's final
       stage stops when any net with two or more pins has no wire
     - The final stage's wire check in every ECO build (runs 23 to 25);
       sign-off's routing and LVS groups, run 25
   * - E2
     - Two new flops and their wire on a leaf delay every start register on
       it, and repair may not touch the start's paths, so a tap could take a
       start hold path below the routed margin
     - medium
     - The final stage reports every tapped net's start registers: arrival at
       FF before and after, and the worst setup and hold slack of the paths
       that end at them. The plan no longer says that no arrival moves
     - ``build/eco/reports/final_taps.txt``: +0.6 to +6.9 ps, worst hold
       +19.7 ps at FF and worst setup +178.1 ps at SS (run 23); sign-off's
       slack group, run 25
   * - E3
     - A ``V`` clipped to -32,768 by the estimate chain's earlier rounding
       rounds to exactly -2048 and is not counted, so overload on the negative
       side is never reported
     - medium
     - Not changed: the specification counts only what the rounding to 12
       bits clips, and -32,768 rounds to the limit. Both documents now say
       that the monitor sees the positive side only and that software reads
       it as a lower bound
     - Model self-test (a value of -32,768 is not counted); the saturation
       case, which holds values at -32,768 and checks the count
   * - E4
     - The spare-cell subsection said only the fill under each spare comes
       out, the ECO section that all fill does, and the frozen check's
       exceptions did not say which
     - low
     - The ECO takes all fill out and lays it once after routing, and the
       spare-cell subsection says that its own fill handling applies only on
       a database with fill. Sign-off's frozen check leaves fill out of its
       comparison, which its first run showed
     - Sign-off's frozen group, runs 23 to 25
   * - E5
     - Nothing in the plan connects the new gates' test enable to
       ``scan_en``, so in shift the ``SAT_COUNT`` flops would be clocked only
       when their gate's enable happened to be high
     - low
     - The ECO joins the test enables of the new flops and gates to the
       ``scan_en`` net of the nearest flop or gate of their kind, and the plan
       says so
     - The scan shift simulation through every chain of the ECO's routed
       netlist, runs 24 and 25
   * - E6
     - All 40 new flops join one chain, which then holds 1,560 flops against
       1,520 in the others, against the plan's equal chains
     - low
     - The plan gives the ECO's chain lengths. A block keeps one bracket
       link, and the scan check traces the lengths from the netlist
     - The scan shift simulation, runs 24 and 25
   * - E7
     - Each spare group's TIELO drives 51 pins, which a fanout limit could
       fail on all 38 tie nets
     - low
     - Not changed: neither the kit's Liberty nor the SDC sets a fanout
       limit, and sign-off's electrical group says so
     - Sign-off's electrical group, runs 23 to 25
   * - E8
     - The ordering table did not give the outcome of a ``STATUS`` read
       served in the cycle in which bit 6 is set
     - low
     - Row added: the read returns the bit as it was, and the next read sees
       it set
     - Interface description, Ordering; not tested cycle by cycle, since the
       bench cannot place a read in one ``clk`` cycle across the
       asynchronous port
   * - K1
     - Release 1.2's function existed only as patches applied at build time to
       a copy of release 1.1's ``rtl/`` and ``tb/``, so a reader of those
       folders saw release 1.1, and a further release would stack patches
     - medium
     - ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` hold the current
       release as plain files. Release 1.2's layout is rebuilt by release
       1.2's own commit from the clone's history (``make base-release``),
       which rebuilds and hash-checks release 1.1's layout itself, and the
       result is held to run 25's DEF and netlist by hash
     - Run 27 (two rebuilds from the commit, both hashes equal), the release
       run 29 from a clean clone; CI runs the plain sources
   * - K2
     - Two hand-tried mutants of the monitor passed every run: ``SAT_COUNT``
       bit 17 (no case reached 131,072) and the layer term of the one-lane
       last-item test
     - medium
     - (a) Slot 4 of the saturation case clips 158,400 values, the most the
       datapath allows, and sets bit 17. The 177,408 of a slot in which every
       value clips cannot be reached, since symbol d0's phase and the first
       PT-RS angles leave one part of three symbols' values unclipped.
       (b) The assertion ``last_item_layer`` checks in every RTL run at one
       lane that a slot ends on a layer-1 item, so the term cannot decide
       (specification, Saturation monitor)
     - (a) ``fullscale`` run, which plays slot 4, on the RTL at one lane and
       at two (``make bench-other-lanes``) and on the routed netlist
       (sign-off's gate-level simulation), run 28; a copy of the RTL with
       bit 17 of the read stuck at 0 fails it.
       (b) every RTL run of the bench, run 28; a proof is not claimed
   * - K3
     - The bench expected the old ``ID`` and masked ``STATUS`` bit 7 out, so
       it failed every run on release 1.3 and checked nothing of the flag
     - high
     - The bench takes the new ``ID``, checks bit 7 in every ``STATUS`` check
       and the flag after every slot with the software order
     - Sign-off's bench, coverage, mutants and gate-level groups, run 28
   * - K4
     - The spare check's bad copy without a group passed once any group was
       in use, so ``make signoff`` stopped at it
     - high
     - The 40 um placement rule counts every complete group, used or not,
       since a fix moves nothing; the reach of the unused groups is reported
       beside it
     - ``make spares-check`` and ``spares-check-bad`` on the ECO's DEF, run 27
   * - K5
     - The 40 um reach of the spare groups no longer holds for unused cells
       (49.0 um below group 14), and the plan did not say so
     - medium
     - The specification restates the rule as a placement rule and gives the
       reach of unused groups and where a fix there takes its cells
     - Specification, Release 1.3 metal-only ECO, Spares left; ``make
       spares-check``, run 28
   * - K6
     - Clearing bit 7 and then reading ``SAT_COUNT`` loses the earlier count
       when the next load falls between the two accesses, which a poll once a
       slot can meet
     - high
     - Software polls at least every 40 us, shorter than the 47.2 us between
       two loads less a poll's accesses, so no load falls inside a poll that
       saw the previous one; the order still keeps a late poll from losing
       the bit
     - Interface description, Saturation monitor; the bench checks the order
       after every slot, run 28. A late poll is not simulated
   * - K7
     - A ``clk`` reset inside a poll returns a zero count that looks real, and
       a repeated write of 1 after a ``reg_clk`` reset can clear a later load
     - low
     - Software discards a count when ``LOCKED`` is set after the read, and
       restarts a poll at its first step after a ``reg_clk`` reset; the
       reset paragraphs no longer call every write idempotent
     - Interface description, Saturation monitor and Resets; the bench's
       ``clk`` reset in mid-slot, run 28
   * - K8
     - A ``STATUS`` or ``SAT_COUNT`` read served in the cycle of the load is
       given an outcome that no run reaches
     - low
     - Not changed: the outcome follows from ``read_hold`` capturing at
       ``start`` one edge before the load
     - The ``stalls`` run aims a ``SAT_COUNT`` read at the load's cycle (it
       returns the previous count) and at the cycle after (the new one), and
       a write of 1 to bit 7 at both, run 28. A ``STATUS`` read in the load's
       cycle is not aimed
   * - K9
     - The wire comparison ran against the DEF written after the patch, not
       release 1.2's, so an edit of M1 to M4 wiring by the patch session would
       pass
     - low
     - ``make eco-compare`` compares with release 1.2's own DEF; a touched net
       may be new or change its connections, any other net keeps both
     - ``make eco-compare`` and its four bad copies, run 27
   * - K10
     - The mask report counted a cell drawn differently in its counts but not
       in the masks that change
     - low
     - A redrawn cell marks its layers as changed. The mask list stays a
       report, and the abstract's comparison prints any difference
     - ``make eco-masks``, ``make eco-lef-compare``, run 27
   * - K11
     - Antennas on the new wire are not judged, since the kit has no antenna
       rules, and the plan was silent
     - low
     - The specification gives the N/A and the longest new runs (reset branch
       50.7 um, ``slot_end`` about 66 um, a ``hold_data[7]`` branch that
       meets its driver only through M5)
     - Specification, Release 1.3 metal-only ECO, Antennas; sign-off's
       antenna check is N/A
   * - K12
     - Chain 5 now inverts, the integration notes were stale, and the scan
       check excused any spare flop off the chains by name
     - low
     - The integration notes give chain 5's length and polarity; the scan
       check excuses only spare flops still on their tie
     - ``make scan-sim`` on the ECO's netlist, run 27, and a copy with the
       spare flop bypassed, which the chain trace fails
   * - K13
     - The mapping check is random, not a proof, and does not follow clock
       gate enables, SRAM pins or ports; the leaf's arrival target averages
       ``reg_clk`` registers too
     - low
     - Not changed: the proof is the equivalence job and sign-off's ``equiv``
       on the routed netlist, and the timing after routing decides the leaf;
       the specification says both
     - ``make eco-equivalence`` and sign-off's ``equiv``, run 28
   * - K14
     - The ECO's own timing report gives hold at the new flop's data input
       only, not at its scan input or at SS
     - low
     - Not changed in the stage report: sign-off times every endpoint in both
       modes and corners
     - Sign-off's slack group, run 28
   * - G1
     - The floorplan sized the outline from the netlist and placed the pins
       again: 213 of 221 pins of a first floorplan at 833 ps stood elsewhere
       than in release 1.3, and 2.4% more cell area would have grown the die
     - high
     - The outline is fixed at 544 rows and 5,520 sites and the pins are
       placed from ``flow/pins.tcl``, generated from release 1.3's final DEF
     - ``make check-floorplan`` in CI holds the outline and every pin, and
       fails a copy with ``clk`` moved (``check-floorplan-bad``);
       ``make pins-compare`` against the rebuilt release 1.3 DEF and
       sign-off's frozen check in run 34
   * - G2
     - The abstract's pins against release 1.3's were planned as a report
       only, and the supply straps were not named
     - medium
     - ``make lef-compare`` compares every pin, supply straps included, and
       the size, and fails on any difference
     - ``make lef-compare`` and ``lef-compare-bad`` (``clk`` moved 0.144 um),
       run 34
   * - G3
     - The grade's configuration used ``design.json``, so the bench and the
       workload's power ran at 941 ps
     - high
     - ``design_1g2.json`` runs every bench test with ``+period_ns=0.833``
       and names the grade's SDC; the bench itself is unchanged
     - Sign-off's bench group on ``signoff/chest_1g2.toml`` (16 of 16, also
       in CI) and its power check in run 34
   * - G4
     - The slow bin's 38.0 mW binds harder than the grade's 42.9 mW, since
       the SRAMs' leakage does not scale with the clock
     - medium
     - Both goals stand in their configurations; the layout is judged on
       both
     - Sign-off's goals group of both configurations, run 34
   * - G5
     - SLVT is faster at FF; the stage's hold guard and the cells it leaves
       alone were not in the plan
     - medium
     - The plan names the guard (20 ps of hold slack at the cell's output)
       and every kind left alone, flops and latches included; hold is
       repaired after the stage
     - Sign-off's slack group at FF in both modes, and ``make hold-buffers``
       beside release 1.3, run 34
   * - G6
     - The budget's count, and what later repair does to SLVT cells, were
       open
     - low
     - The stage counts every cell but taps, fill and SRAMs, as the own Vt
       check does; repair cannot choose SLVT, so the routed count can only
       fall below the stage's
     - ``make vt-mix`` on the routed netlist (1,672 SLVT cells, as many as
       the stage placed), run 34
   * - G7
     - The equivalence job read only the LVT and RVT libraries
     - high
     - The job reads the SLVT libraries too
     - ``make equivalence-final`` on the routed netlist, run 34
   * - G8
     - Skew decides 409 of the 898 failing endpoints of the reading, and
       the plan spends SLVT on them instead of changing the tree
     - low
     - Not changed: synthesis at 833 ps and the tree's repair left the SLVT
       stage 641 cells on the first layouts (1.0%), and 1,672 (2.7%) once the
       flops went back to x1 for power, against the budget's 20%
     - The SLVT stage's report of each layout (runs 31 and 33)
   * - G9
     - The Gold-generator step only reconnected gates, counted registers it
       could not move, and had no stop when the spread grew
     - medium
     - The plan now says what the step does; moves that leave the spread no
       narrower are undone, and the spread is reported
     - The clock-tree stage's report (runs table)
   * - G10
     - What the 941 ps sign-off can still fail: power, the record of figures,
       and a grade whose SDCs CI never reads
     - medium
     - Both configurations run whole with the record in run 34; CI
       runs the grade's bench and its early check as well
     - ``make ci`` and run 34
   * - G11
     - The crossings and the port paths at 833 ps were not read separately,
       and the synchronizers lose 108 ps of resolution time
     - low
     - Not changed: the crossings keep one core period, which sign-off's
       crossings and slack groups judge at 833 ps; the resolution time is
       not measured
     - Sign-off's crossings and slack groups on ``signoff/chest_1g2.toml``
   * - G12
     - IR drop with the scaled SRAM power was not worked out
     - low
     - Sign-off's drop analysis takes the locked 1.70, 2.83 and 1.13 mW
     - Sign-off's ir group on ``signoff/chest_1g2.toml``, run 34
   * - G13
     - Spares were movable after placement, and all are RVT although a fix
       at 833 ps may need LVT
     - low
     - Spares are firm once legalized; their kinds stay release 1.2's
     - ``make spares-check`` on the routed DEF, run 34
   * - G14
     - The chains of a new stitch differ from release 1.3's in length and
       polarity
     - low
     - The integration notes give the new chains
     - ``make scan-sim`` on the routed netlist, run 34
   * - G15
     - Only the 941 ps SDCs were written and read back, and the clock
       insertion of the new layout had no comparison with release 1.3's
     - medium
     - The views hold an SDC for each mode of each part, each read back; the
       README compares the insertion delay with release 1.3's
     - ``make readback`` (four modes and a bad SDC) and ``make clock-report``,
       run 34
   * - R1
     - The accumulator loop's slack moves from stage to stage by more than
       the routing explains (+30.75 ps placed, +37.9 ps by the routed
       repair's extraction, +75.0 ps by the final stage's, release 2.0 at
       833 ps)
     - medium
     - The figure of record is timed by the timer on the routed netlist with
       the final stage's SPEF and the sign-off SDC, at the accumulator
       registers' data inputs; the specification says which extraction
       differs on which nets
     - ``make accumulator-sta`` on both parts, runs 37 and 38
   * - R2
     - The synchronizers' resolution time at 833 ps was never measured (G11)
     - low
     - Every two-flop synchronizer's settling time is reported at 833 ps,
       941 ps and in the derivative; no MTBF is computed without a source
       for the flop's time constant
     - ``make sync-resolution`` on both parts, runs 37 and 38
   * - D1
     - The routing stage runs global and detailed routing in one session, so
       the congestion map is seen only after the detailed router
     - high
     - ``make groute`` runs the stage on a copy up to global routing and
       stops; ``make congestion-check`` reads the report near the weight bank
       and the keep-out and fails on an edge that may be over its tracks (a
       report with one must fail it)
     - ``make PART=chest_l2 groute congestion-check congestion-check-bad``
       on run 36's layout before its detailed routing
   * - D2
     - The renamed views had no script, no read-back and no comparison, and
       the part's sign-off target named targets that did not exist
     - high
     - Renaming, read-back by the consuming tools and the comparison with the
       signed-off layout, with two bad copies; the first whole sign-off
       writes the record
     - ``make handoff handoff-compare handoff-compare-bad handoff-readback``,
       runs 37 and 38
   * - D3
     - The accumulator figure came from the layout SDC, whose endpoints
       include the scan-enable pins, and the router's extraction
     - medium
     - The timer times the data inputs with the final SPEF and
       ``chest_func.sdc``, and fails on a negative slack or on no register
     - ``make accumulator-sta`` and its bad case, runs 37 and 38
   * - D4
     - The part's settings file was exported only for ``chest_l2``, so a
       release 2.0 sub-make called from it would inherit the derivative's
       settings
     - medium
     - Each part exports its own settings file; the release run rebuilds
       release 2.0 and holds it to run 34 by hash
     - ``make signoff`` on a clean clone (``release20-check``), run 38
   * - D5
     - The power goals did not follow their stated rule (the SRAM row was the
       expected value), and the margins were misstated
     - medium
     - The SRAM goal is 32.82 mW and the power goal 66.3 mW, the same energy
       for the workload's two slots in every group; margins restated; energy a
       slot defined once as power times slot time
     - Sign-off's goals on ``signoff/chest_l2.toml``, runs 37 and 38
   * - D6
     - CI had no time budget with the derivative added
     - medium
     - The plan gives the budget, and every CI run is timed and recorded
     - ``.ci/run`` on a clean clone, 17.0 minutes (run 37)
   * - D7
     - The cell-area figures mixed the SRAMs' Liberty and LEF areas
     - low
     - Corrected to 8,057 and 10,391 um2 of synthesized cells, ratio 1.221,
       12,682 um2 expected against the 13,400 um2 goal
     - Sign-off's ``cell_area_um2``, 12,015 um2 (run 37)
   * - D8
     - The low-density zone was centred on the core, not on the middle SRAM
       pair, and nothing showed where the lanes, the weight bank and the
       accumulator landed
     - low
     - For the derivative the zone stands under the PT-RS and weight SRAMs;
       ``make unit-placement`` requires lane 0's datapath west of lane 1's
       and the accumulator within 25 um of both lanes' product registers (a
       copy with the lanes swapped must fail it), and reports the weight
       bank's place; the nets from the weight bank change once a slot, and
       their switching power is reported by ``make unit-nets``
     - ``make unit-placement unit-placement-bad`` in CI and run 36
   * - D9
     - The die-area goal is not in the locked limits, and the final
       utilization used another definition than the floorplan's
     - low
     - The goal stays in ``signoff/chest_l2.toml``, where the derivative's
       outline belongs, fixed at the first floorplan; the final utilization
       is measured by the floorplan check's rule on the final DEF
     - ``make check-floorplan-final``, 54.9% (run 37)
   * - D10
     - The grid's argument compared the whole power with the sizing case,
       although the cells take 20 to 32% more than in that case
     - low
     - Restated by the cells' current per area, 0.67 to 0.73% expected
       against the block's 1% share
     - Sign-off's ir group, 0.44% (run 37)
   * - D11
     - A fifth of 941 ps is 188.2 ps, and the scan ports get 188 ps
     - low
     - Not changed: the derivative takes release 2.0's 941 ps constraints,
       which use 188 ps; the 0.2 ps is stated in the specification
     - Sign-off's sdc and slack groups in func
   * - D12
     - Two comments sent the reader to the specification
     - low
     - Rewritten with their reasons
     - None; style is not checked
   * - Q1
     - Release 3.0's goals sat 73% and 65% above its measured power and
       logic power, and no figure existed for idle power, for power with
       ``clk`` held or for the average over the 125 us slot period
     - medium
     - Release 3.0 measured first (workload by unit and kind, idle 3.18 mW
       and held 0.09 mW of logic), averages for one and four copies of both
       parts; goals of release 3.1 from the measurement (36.4 and 18.2 mW,
       12,015 um2, idle 1.58 mW)
     - ``make power-workload power-idle power-held power-average`` with
       their bad inputs; sign-off's goals
   * - Q2
     - 3,003 hold buffers, 2,203 of them on flop data inputs, with no cause
       named
     - medium
     - Cause from the paths: four SRAM gates on the tree net ahead of the
       Wiener filters' unit gate made both lanes' filters 21 ps late; each
       SRAM gate now hangs on a tap buffer of its own
     - ``make hold-cause hold-buffers`` on the routed layout
   * - Q3
     - Row D8 stated the first form of the unit placement check, which was
       loosened after it failed, and the lanes' derotators and time
       interpolators stood apart from the plan's floorplan by lane
     - low
     - D8 states the check as it is; the datapath's placement is judged by
       the switching power of the nets between the units, which is 0.16 mW
       in all on release 3.0 and gives no reason to move a unit; the weight
       bank, whose outputs change once a slot, is no longer held between the
       lanes
     - ``make unit-placement unit-nets`` on the release 3.1 layout
   * - Q4
     - The release run of release 3.0 wrote the record instead of comparing it
     - low
     - The first whole sign-off of release 3.1's layout writes the record,
       and the release run from a clean clone compares it
     - Release run of release 3.1
   * - V1
     - The plan's levers added up to about 1.3 mW, leaving logic power near
       18.9 mW against the 18.2 mW goal, with the lever table and the text
       disagreeing on the global-route repair and no area estimate
     - medium
     - Lever table on one basis (sign-off's workload logic power against
       release 3.0), the global-route guard stated as keeping the SLVT
       stage's savings, the added area estimated; a fourth lever (the Wiener
       filters' tap registers) designed, laid out and measured (-0.40 mW),
       then left out because its enable's mutants change no output and took
       the one-lane mutant check under its bar; the goal stays open
     - Runs 40 and 41 (three attempts); ``signoff/pending``
   * - V2
     - The average power took sign-off's fixed SRAM power in the slot and the
       SRAMs' Liberty power between slots (18.1 mW a copy)
     - medium
     - Estimate on the Liberty basis on both sides (11.9 mW a copy), bound on
       sign-off's fixed power on both sides (27.4 mW), idle share stated as
       energy over the period
     - ``make power-average``
   * - V3
     - The idle goal was twice the expected floor, so a gate that never
       closed could pass it, the floor was miscounted, and neither the idle
       nor the hold-buffer goal failed anywhere
     - medium
     - The idle analysis fails when the clock output of any listed unit gate
       moves in the window and when the idle logic power is above 1.58 mW;
       ``make hold-buffers`` fails above 2,000; floor recounted (about
       0.9 mW)
     - ``make power-idle power-idle-bad hold-buffers hold-buffers-bad``
   * - V4
     - The sequencer gate's ``phase != IDLE`` term was redundant, so a
       mutant of it changed no output (survivor at one lane, at the bar)
     - medium
     - The enable is ``intake_done``, the flush count and a returned credit;
       the count clears on the next phase and stops at 15
     - Sign-off's mutant check at both lane counts (27/30 and 18/20 at one
       lane, 28/30 and 18/20 at two)
   * - V5
     - The guard on the global-route repair ran the whole sizing pass on a
       single failing endpoint
     - medium
     - A miss there repairs only the failing paths, through the tool's own
       procedure; the stage log says which way it went
     - Global-route logs of runs 40 and 41
   * - V6
     - The hold-buffer goal rested on a trial of neither the current RTL nor
       the current route settings
     - low
     - Measured on the layouts of release 3.1
     - ``make hold-buffers hold-cause`` on run 41's layout
   * - V7
     - The Gold generator's tree step could move bank gates from behind the
       intake's unit gate onto the trunk
     - low
     - Candidates come from the branch the gate hangs on
     - Clock-tree logs of run 41; the gate check and equivalence of the
       routed netlist
   * - V8
     - The estimate port's handshake flops sat behind the output gate,
       against the rule that port handshake flops run on the free clock
     - low
     - ``est_valid`` and ``est_last`` back on ``clk``; ``est_data`` stays
       gated
     - Reset check on RTL, synthesis and the routed netlist; gate check
   * - V9
     - The gate check ran 8 of the 12 two-lane runs and was not in CI
     - low
     - All twelve runs at two lanes and the workload at one lane; three runs
       in CI
     - ``make gate-check`` in the release run, ``make ci``
   * - V10
     - The SRAM wrappers' ``scan_en`` port defaults to 0, so an instance that
       missed it would build
     - low
     - Kept, because the locked SRAM clock bench instantiates the wrapper
       without it; every instance in the top connects it, and a missed one
       would stop the scan shift simulation of the routed netlist
     - ``make scan-sim`` on the routed netlist
   * - V11
     - Some registers stay on the free clock, or the intake gate stays open
       through the discard state, only so that every signal matches in the
       gate check
     - low
     - Not changed; the cost is in idle only while the intake discards, and
       the register counts are in the idle floor
     - Idle window of run 41
   * - W1
     - The Wiener filters' tap-register enable (-0.40 mW) was taken out of
       release 3.1 because two of its mutants, which only change the edges on
       which the taps load, survived sign-off's one-lane mutant check
     - medium
     - The enable is back. The taps of each lane and DM-RS symbol sit behind a
       kit clock gate, the only place where sign-off's mutant netlist keeps a
       name, and the load-count bench counts, slot by slot, the edges on
       which each of the 36 kit clock gates opens against generated tables
       (``make loads-table``); it is an extra bench of both sign-off
       configurations
     - ``make loads-check loads-check-bad``; sign-off's mutant check at both
       lane counts (run 44)
   * - W2
     - With their RTL unchanged, the Wiener filters, derotators and time
       interpolators drew 0.41 mW more in release 3.1 than in release 3.0,
       with no cause named
     - medium
     - Synthesis drew the same RTL anew after edits elsewhere, with more
       zero-delay toggles at the same function; the registers and their
       toggles are unchanged. The draw spreads 3% in the output window at
       placement, and release 3.2 takes the lowest of three seeds
     - ``make power-compare`` on runs 38 and 42; ``make power-stage`` at
       placement on three seeds (run 43)
   * - W3
     - The branches behind the unit gates rose from 1.65 to 2.01 mW, and no
       figure said whether each gate pays for itself
     - low
     - ``make gate-value`` weighs each gate's open share against its idle
       saving over the slot period; no gate pays to drop, the sequencer's
       pays to split
     - ``make gate-value`` on release 3.1 (run 43)
   * - W4
     - Release 3.1 counted three attempts at the datapath's power where its
       third layout repeated the first with the review's fixes
     - low
     - An attempt counts only if it changes what the one before did not; the
       pending rows and the README say which attempts were made
     - Run 44
   * - X1
     - By the locked bench alone, which is what binds at a ``--release`` run,
       release 3.2 catches 24 of 30 mutants at both lane counts, under the
       bar of 26; the mutants that only the load-count bench catches change
       nothing the locked bench can see, and the bench is locked
     - high
     - Not changed. Release 3.2 is judged by ``signoff run`` with the extra
       bench, as release 3.1 was; the README gives both figures, and W1's
       answer holds only outside a release run
     - Sign-off's mutant check at both lane counts (runs 44 and 45)
   * - X2
     - At one lane, sign-off's survivor 8 (layer 1's request term of the tap
       enable stuck at 1) changes no edge in any run, because every layer-1
       item follows a layer-0 item whose layer switch already loads the taps;
       ``loads-check-bad`` sticks both layers at once, which overstates what
       the counts catch
     - medium
     - The argument is in the specification (Result of release 3.2) and the
       survivor counts within the one-lane bar. The assertion the review
       proposed for the layer order and a per-layer bad copy were not added,
       since the RTL of the routed layout was settled
     - Sign-off's one-lane mutant check (26 of 30, run 44)
   * - X3
     - The specification's release 3.2 part described the held chain, budgets,
       the sequencer split and a seed kept in the synthesis script that the
       RTL and scripts no longer had
     - medium
     - Rewritten for the taps and pair sums, the default seed and the split
       left out, with the measured figures in Result of release 3.2
     - Runs 44 and 45 against the specification
   * - X4
     - The cell area had 13 um2 of room, and the tap gates' hold cost was not
       checked
     - medium
     - Four layouts, each changing what the one before showed to cost area;
       the release layout has 12.4 um2 of room, and ``make hold-cause`` and
       the clock report run on it in the release run
     - Runs 44 and 45
   * - X5
     - No case gives a zero weight on symbol 0 for DM-RS symbol 0 or on symbol
       13 for DM-RS symbol 1, nor weights of exactly 2^b there, so 16 of the
       zero-weight decode's 280 input bits are never tested either way
     - low
     - Not changed in release 3.2; listed in the README as open
     - None yet
   * - X6
     - The gate check's rows for the taps' gates were never seen to fail
     - low
     - A copy without the forced reload after a held run passes the locked
       bench and fails the gate check of ``power/held_gates.txt`` on the
       stalls run (20 of 83 derotator signals differ); it is not yet a case of
       ``make gate-check-bad``
     - Seen once beside the review; listed in the README as open
   * - X7
     - The specification said a load enable that opens on more or fewer edges
       than the specification's count fails; the tables come from the RTL,
       and the pair sums' enable, a synthesis bank gate, is not counted
     - low
     - Rephrased; the pair sums' enable is held by ``taps_unread``
     - ``make zero-weight-bad``
   * - Z1
     - A source offers a tone beat every cycle (or the estimate stream runs
       with ``est_ready`` high) and ``rst_n`` falls anywhere in a cycle. The
       port flops were cleared by the same synchronous reset as the logic, so
       on the third edge ``tone_ready`` and ``est_valid`` were still high: the
       beat was taken while the intake's pin register cleared, and an
       estimate was handed over as the output unit reset. ``reg_ack`` had the
       same pattern
     - high
     - A third plain synchronizer stage: the logic's reset comes from it, and
       the port handshake flops and the phase monitor's outputs take the OR of
       the second and third, one edge earlier, so the plain stages still
       sample no asynchronous edge
     - ``make reset-edges`` at both lane counts; ``make reset-edges-bad`` on a
       copy whose port flops clear with the logic
   * - Z2
     - ``WEIGHT_ADDR`` = 32A + q and ``WEIGHT_LOW`` = L written, then a
       ``clk`` reset while the ``WEIGHT_HIGH`` transfer is in flight, or
       before it: the store wrote {H, 0} to word 0 of set 0 from the reset
       values and left word 32A + q old, with no flag
     - high
     - A ``WEIGHT_HIGH`` write stores only once ``WEIGHT_ADDR`` and
       ``WEIGHT_LOW`` have both been written since the ``clk`` reset, and is
       otherwise refused with ``WEIGHT_ERROR``. The commit, the other write
       that reads registers the reset clears, is guarded by ``LOCKED``
     - ``make weight-reset`` at both lane counts, slots on set 0 and set 5
       against the model; ``make weight-reset-bad`` on a copy without the
       guard
   * - Z3
     - The interface description said a register transfer in flight across a
       ``clk`` reset is not acknowledged. A transfer served on the last edges
       before the logic's reset raises an acknowledge level that the reset
       cuts to less than a ``reg_clk`` cycle, which the register side may or
       may not see (seen with the reset 12 to 16 ``clk`` cycles after the
       request)
     - low
     - The interface description says such a transfer may be acknowledged
       or not, and one not acknowledged may be carried out twice
     - A sweep of the weight-store bench's reset delay, beside it; no
       committed case
   * - Z4
     - After a ``reg_clk`` reset cut a ``COMMIT``, software issued it again
       as the documents said; a slot had already taken the first, so the
       second became a new pending commit and the next slot ran with the old
       settings
     - medium
     - The interface description and integration notes issue a cut
       ``COMMIT`` again only if ``COMMIT_PENDING`` reads 0 and ``SLOT_COUNT``
       is unchanged
     - None, a rule for software in the documents
