Run 23: the saturation monitor as an ECO, first layout and sign-off groups
==========================================================================

The patched RTL (``eco/saturation_monitor.patch``) was synthesized with release
1.1's script, and ``eco/build_patch.py`` compared it with run 20's routed
netlist by register name:

::

    registers added: 40
    registers changed: 56
    clock gates added: 2, reused with a new enable: 2
    cells imported from the new synthesis: 327
    pins rewired: 58
    dead cells of the start: 154

The new synthesis as a whole has 51,399 cells against release 1.1's 52,069,
since a flat synthesis of a slightly different RTL comes out differently
everywhere. That is why cones are taken only for the registers that the RTL
change touches, and why the list of changed registers comes from the RTL
change and is held to equivalence by sign-off rather than taken from a
comparison of the two netlists.

Fixes on the way
----------------

* The first tap rule let a flop join any leaf net near it. Two faults showed in
  the tap report: ``saturated_flag`` joined a ``reg_clk`` leaf, and 14 flops
  of the running count joined one leaf, whose arrival then rose from 154.8 to
  194.4 ps as each was added. The rule now keeps to the flop's own clock,
  passes over gated nets for ungated flops, and allows two new flops on one
  leaf.
* The new gates appeared in both tap lists and were tapped twice. They are
  tapped once now.
* The chain trace that counts the ECO's chain lengths walked forward from the
  scan inputs and followed functional buffers off the chain (1,459 and 9 flops
  where 1,520 were). It now walks back from each scan output's gate, where
  every net has one driver.
* The first routed repair padded 45 hold endpoints of the start, since the
  router's stage reports of release 1.1 read its input-port hold paths at
  -31.5 ps. Every start cell and untouched net is now dont-touch for repair,
  and repair added one slew buffer and two hold buffers, all on the ECO's
  nets. Timing release 1.1's layout with ``extract_parasitics -for_timing``
  showed the cause: the plain extraction reads those paths 40 to 60 ps lower
  than sign-off, the for-timing one within 0.6 ps (specification, Timing of
  the ECO). The ECO's stages now use the latter.
* The spare cells' script refilled the rows at its end, which would have left
  repair no free site. In the ECO it leaves the gaps, and the final stage lays
  fill once.

Result
------

The whole ECO, from the patched RTL to GDS, takes about 5 minutes, of which the
patch and placement stage takes 2 (most of it the scan link search) and
detailed routing 3 s. Detailed routing ended with no violation, and every net
with two or more pins has a wire. The taps moved the arrival at the start
registers below them by +0.6 to +6.9 ps at FF, and the worst slack of paths
ending at those registers is +178.1 ps setup at SS and +19.7 ps hold at FF.
The monitor's worst setup path is ``flags[1]`` to ``saturated_count[17]`` at
+32.8 ps, and its worst hold path ``running_count[13]`` to
``running_count[14]`` at +19.1 ps, on the router's extraction.

``signoff run --only`` on the ECO's layout, with the groups that need no bench
(frozen, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, slack, clocks, electrical, sdc, constrained, exceptions):

::

    PASS  frozen       5 of 5 items passed, 278 s
            note: placement: frozen.except allows 154 changes
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  rtl          7 of 7 items passed, 652 s
            note: not a full proof: 674 of 33902 compare points rest on 20000 random cycles
    PASS  slack        42 of 42 items passed, 407 s
    PASS  routing      6 of 6 items passed, 750 s
    figures: cell_area_um2=9407.6 setup_slack_ns=0.02482 hold_slack_ns=0.011699
    cells_added=1208 cells_removed=154 cells_resized=0 cells_moved=0 nets_rerouted=974
    SIGNOFF PARTIAL chest_eco (not signed off): 15 passed; not applicable: antenna

The first frozen run failed on the 154 removed cells alone, and reported that
an exception for fill matched no change, since the check leaves fill out. The
exceptions now name exactly those 154 cells. The added cells are the 369 of the
patch, the 836 spares and the three repair buffers. The abstract LEF written
from this layout is the same file as release 1.1's.

Not run here: the bench and everything that needs it (gate-level simulation,
coverage, mutants, power), IR drop, DRC and LVS. Those came with the whole run.
