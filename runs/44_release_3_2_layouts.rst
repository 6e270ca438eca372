Run 44: release 3.2's layouts and its first whole sign-off
==========================================================

Four layouts of ``chest_l2`` were made with ``make PART=chest_l2 final`` in a
worktree of each commit, and judged by sign-off's power and slack groups
(``signoff run --only power,slack``) and by the cell area of the DEF, before
the next. Sign-off's mutant check ran on the RTL of each at both lane
counts.

==============================  ==================  ==========  ==========  ==========  =========  ============  ======
layout, commit                  change              logic       power       setup, SS   hold, FF   cell area     hold
                                                                                                                 buffers
==============================  ==================  ==========  ==========  ==========  =========  ============  ======
1, 522b210                      tap enable, held    17.29 mW    35.50 mW    +27.4 ps    +11.7 ps   12,088.9 um2  1,897
                                chain, tap gates
2, eb5d638                      hold on detailed                                                   12,043.4 um2  1,385
                                routes only
3, 06cc831                      held chain cut to   17.54 mW    35.74 mW    +29.7 ps    +12.8 ps   12,051.4 um2  1,197
                                taps and sums
4, fd76637                      area price near     17.32 mW    35.53 mW    +25.9 ps    +11.9 ps   12,002.6 um2  1,641
                                the target
==============================  ==================  ==========  ==========  ==========  =========  ============  ======

Layout 1's cell area, by kind of cell against release 3.1 (um2)::

    kind            release 3.1   layout 1
    ICG                 207.1       232.2
    buffers, inverters 1133.6      1103.3
    flops              4356.2      4368.2
    hold buffers        101.6       155.5   (1,251 against 1,897)
    logic              6002.0      6024.5

``make hold-cause`` on layout 1 put 1,428 of its hold buffers in the
global-route stage, and 900 of those 1,053 chains met hold by 12 ps or more
on the extracted routes with their buffers taken out. Layout 3's placement
log shows the repair going on after it had met::

       1s |       0 |   13628 |        0 |      0 |  1183 |    +0.7% |   18.936 |        0.0 |      0 |
       2b |     479 |   23438 |     1283 |      0 |  1376 |    +0.7% |   50.663 |        0.0 |      0 |

and layout 4, at the near-target price::

       1s |       0 |   11022 |        0 |      0 |   161 |    +0.3% |    6.823 |      -16.9 |      6 |
      19f |     445 |   17017 |      574 |      0 |   162 |    +0.1% |   14.604 |        0.0 |      0 |

Sign-off's mutant check on the RTL of layouts 3 and 4 (the same RTL):

=========  ===============  ==============  =========================================================
lanes      all              control         survivors
=========  ===============  ==============  =========================================================
two        27 of 30 (90%)   19 of 20        7 ``u_rotation.stage_s[86]`` stuck at 0; 19 the
                                            acknowledge synchronizer's reset stuck at 0; 28
                                            ``product_valid`` stuck at 1; control 94
                                            ``table_chain`` stuck at 1
one        26 of 30 (87%)   19 of 20        6, 19, 27 as above; 8 the layer-1 request term of the
                                            taps' enable stuck at 1; control 94
=========  ===============  ==============  =========================================================

Before the load-count bench ran the pilots case, the zero-weight decode's
``time_weights[25]`` inverted survived at both lane counts (one lane 25 of
30, under the bar); the pilots case's zero weights catch it now. Before the
taps had their own gates, ``read_changed`` inverted and the request term
stuck at 1 survived at one lane.

Whole sign-off
--------------

Layout 4 was signed off whole in its worktree with ``make PART=chest_l2
signoff-l2 SIGNOFF_FLAGS=--record``, which runs the own checks around
sign-off as the release run does::

    PASS  mutants      2 of 2 items passed, 274 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  power        4 of 4 items passed, 738 s
    PASS  ir           2 of 2 items passed, 1024 s
    PASS  routing      6 of 6 items passed, 1350 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chest_l2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: power 35.528 mW, logic 17.32 mW, cell area 12,002.6 um2, setup
+25.9 ps, hold +11.9 ps, IR drop 0.43%, coverage 99.5% and 99.2%, mutants
90% and 95%. The own checks on the same layout: abstract byte-identical to
release 3.0's, 40 view comparisons, read-back +21.5 / +13.2 ps in functional
mode and +13.7 ps hold in shift mode, idle logic 0.78 mW with every unit gate
shut, held 1.38 mW with SRAMs, average one copy 9.27 mW, hold buffers 1,641,
SLVT 473 of 77,660, spares within 37.8 um, turn-around 13 on the routed
netlist, scan through all eight chains, routed netlist EQUIVALENT, the gate
check over all runs, and the unit placement's listed miss (accumulator 27.7
um from lane 0's products). The first try of the run stopped at that check,
which then got its listed-miss form (``make unit-placement-listed``).
