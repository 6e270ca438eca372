Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Every fault below was shown with a failing
case, and the specification carries the fix. A second reading of the plan later
added S1 to S3, and the one-lane schedule was read the same way before its RTL
was written, which added L1a to L1e. Each row names the test or run that covers it. The bench runs
are those of ``tb/chest_tb.sv`` (``+test=NAME``), and the cases are in
``tests/cases/``.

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
