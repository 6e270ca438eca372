Runs
====

One row for each run that decided something. Slacks are at SS in ps and hold
is the worst over SS and FF. Rows marked sign-off come from ``signoff run``,
the others from the flow's own reports. Overflow counts the gcell edges that
the global router reports above its adjusted capacity, that is into the share
of tracks that the layer adjustment holds back; from run 10 on none is over its
physical tracks. DRC counts the markers that the sign-off deck judges, or the
detailed router's violations where no deck ran. Area is the standard-cell area
without the SRAMs. Runs 1 to 8 are at two lanes, runs 9 on at one. Runs 30
to 35 are release 2.0, the 1.2 GHz grade, with slacks at 833 ps. Runs 36 on
are release 3.0's two-lane derivative ``chest_l2`` at 941 ps, runs 40 on release
3.1's power recovery of it. Runs 46 to 48 are the reset repairs of both parts:
``chest`` release 2.1 with slacks at 833 ps, and ``chest_l2`` release 3.3.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - synthesis
     - -206 (estimate before repair)
     - -94,574
     - not run
     - not run
     - not run
     - 10,470
     - `first synthesis <01_first_synthesis.rst>`_
   * - 2
     - global placement
     - +14
     - 0
     - -8 (before the tree)
     - not run
     - not run
     - 12,170
     - `placement timing <02_placement_timing.rst>`_
   * - 3
     - detailed routing, GDS
     - +95, sign-off +47
     - 0
     - -38, sign-off +7.7
     - 227
     - 0 (router)
     - 13,710
     - `first route <03_first_route.rst>`_
   * - 4
     - global placement
     - +16
     - 0
     - -8 (before the tree)
     - not run
     - not run
     - 12,170
     - `scan output gating <04_scan_output_gating.rst>`_
   * - 5
     - whole sign-off, FAIL
     - sign-off +47.0
     - 0
     - sign-off +7.7
     - 227
     - 484
     - 13,514
     - `first sign-off <05_first_signoff.rst>`_
   * - 6
     - sign-off groups, FAIL
     - sign-off +45.3
     - 0
     - sign-off -4.0
     - 3,334
     - 1,886
     - not read
     - `grid and port buffers <06_grid_and_port_buffers.rst>`_
   * - 7
     - whole sign-off, PASS
     - sign-off +46.0
     - 0
     - sign-off +7.2
     - 4,012
     - 0
     - 13,172
     - `sign-off pass <07_signoff_pass.rst>`_
   * - 8
     - release run from a clean checkout, PASS
     - sign-off +46.0
     - 0
     - sign-off +7.2
     - 4,012
     - 0
     - 13,172
     - `release run <08_release_run.rst>`_
   * - 9
     - synthesis at both lane counts
     - -242 (one lane, estimate before repair)
     - -92,008
     - not run
     - not run
     - not run
     - 7,812
     - `one lane <09_one_lane.rst>`_
   * - 10
     - detailed routing, sign-off timing groups
     - sign-off +42.4
     - 0
     - sign-off +1.6
     - 2,302
     - 0 (router)
     - 10,509
     - `first one-lane layout <10_first_one_lane_layout.rst>`_
   * - 11
     - sign-off layout, deck and timing groups
     - sign-off +41.7
     - 0
     - sign-off +9.7
     - 21
     - 0
     - 10,386
     - `grid from its IR budget <11_grid_from_ir_budget.rst>`_
   * - 12
     - whole sign-off, PASS
     - sign-off +41.7
     - 0
     - sign-off +9.7
     - 21
     - 0
     - 10,386
     - `one-lane sign-off <12_one_lane_signoff.rst>`_
   * - 13
     - whole sign-off, PASS
     - sign-off +42.1
     - 0
     - sign-off +10.3
     - 1
     - 0
     - 10,387
     - `smaller M6 reserve <13_m6_reserve_signoff.rst>`_
   * - 14
     - sign-off bench, coverage and mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `sweep-boundary stalls <14_sweep_stalls.rst>`_
   * - 15
     - release run from a clean checkout, PASS
     - sign-off +42.1
     - 0
     - sign-off +10.3
     - 1
     - 0
     - 10,387
     - `release 1.0 <15_release_run.rst>`_
   * - 16
     - sign-off power, slack and clocks
     - sign-off +45.4
     - 0
     - sign-off +11.7
     - not recorded
     - not run
     - 9,924 (flow)
     - `SRAM clock gates <16_sram_clock_gates.rst>`_
   * - 17
     - sign-off power and timing on trial layouts
     - sign-off +31.5
     - 0
     - sign-off +10.6
     - not recorded
     - not run
     - 9,506
     - `clock-gate banks <17_clock_gates.rst>`_
   * - 18
     - final layout, sign-off slack
     - sign-off +45.5
     - 0
     - sign-off +11.4
     - not recorded
     - not run
     - not recorded
     - `scan stitch after the tree <18_scan_hold.rst>`_
   * - 19
     - final layouts, trial builds
     - +48.5 (flow, last trial)
     - 0
     - -31.5 (flow's own extraction)
     - not recorded
     - not run
     - not recorded
     - `SRAM clock taps <19_sram_taps.rst>`_
   * - 20
     - whole sign-off, PASS
     - sign-off +24.9
     - 0
     - sign-off +11.7
     - 11
     - 0
     - 9,265
     - `release 1.1 layout <20_release_1_1_signoff.rst>`_
   * - 21
     - release run from a clean checkout, PASS
     - sign-off +24.9
     - 0
     - sign-off +11.7
     - 11
     - 0
     - 9,265
     - `release 1.1 <21_release_run.rst>`_
   * - 22
     - release 1.1 rebuilt from a clean checkout to GDS, as the ECO's start
     - same DEF as run 20
     - 0
     - same DEF as run 20
     - 11
     - not run
     - 9,265
     - `ECO start <22_eco_start.rst>`_
   * - 23
     - release 1.2 ECO to GDS, sign-off groups without the bench, PARTIAL
     - sign-off +24.8
     - 0
     - sign-off +11.7
     - no new edge
     - 0 (router)
     - 9,408
     - `ECO layout <23_eco_layout.rst>`_
   * - 24
     - release 1.2 whole sign-off, FAIL (parasitics unpaired on new registers)
     - sign-off +24.8
     - 0
     - sign-off +11.7
     - no new edge
     - 0
     - 9,408
     - `ECO sign-off, names <24_eco_signoff_names.rst>`_
   * - 25
     - release 1.2 whole sign-off, PASS with ``--record``
     - sign-off +24.8
     - 0
     - sign-off +11.7
     - no new edge
     - 0
     - 9,408
     - `release 1.2 sign-off <25_release_1_2_signoff.rst>`_
   * - 26
     - release run from a clean checkout, PASS
     - sign-off +24.8
     - 0
     - sign-off +11.7
     - no new edge
     - 0
     - 9,408
     - `release 1.2 <26_release_run.rst>`_
   * - 27
     - release 1.3 metal-only ECO, partial sign-off (19 checks PASS, bench waiting)
     - sign-off +24.8
     - 0
     - sign-off +11.7
     - 0 in 493 gcells crossed
     - 0 (router)
     - 9,408
     - `metal-only ECO <27_metal_eco_layout.rst>`_
   * - 28
     - release 1.3 whole sign-off, PASS with ``--record``
     - sign-off +24.8
     - 0
     - sign-off +11.7
     - 0 in 493 gcells crossed
     - 0
     - 9,408
     - `release 1.3 sign-off <28_release_1_3_signoff.rst>`_
   * - 29
     - release run from a clean clone, PASS
     - sign-off +24.8
     - 0
     - sign-off +11.7
     - 0 in 493 gcells crossed
     - 0
     - 9,408
     - `release 1.3 <29_release_run.rst>`_
   * - 30
     - release 1.3 timed at 833 ps, synthesis at 833 ps
     - -83.2 (release 1.3 at 833 ps); synthesis estimate -102
     - -20,933
     - not judged
     - not run
     - not run
     - 9,408 (release 1.3)
     - `reading at 833 ps <30_grade_reading.rst>`_
   * - 31
     - first layouts at 833 ps, sign-off slack and electrical groups
     - sign-off slack PASS; flow +11.0 (routed)
     - 0
     - flow +11.6
     - 8 edges into the reserve
     - not run
     - 10,095 (flow)
     - `first layouts <31_grade_layouts.rst>`_
   * - 32
     - whole sign-off at 833 ps, FAIL on logic power (20.38 > 20.3 mW)
     - sign-off +17.9
     - 0
     - sign-off +9.4
     - 8 edges into the reserve
     - 0
     - 9,912
     - `logic power <32_grade_signoff_power.rst>`_
   * - 33
     - flop step and SLVT target, power at 941 ps
     - flow +21.1 (routed)
     - 0
     - flow +9.8
     - 10 edges into the reserve
     - not run
     - about 10,017 (flow)
     - `flop sizes <33_flop_sizes.rst>`_
   * - 34
     - release 2.0 from a clean clone, PASS at 833 ps and at 941 ps with ``--record``
     - sign-off +27.3 (833 ps), +135.3 (941 ps)
     - 0
     - sign-off +7.0
     - 10 edges into the reserve
     - 0
     - 9,834
     - `release 2.0 <34_release_2_0.rst>`_
   * - 35
     - commit 914b544 from a clean clone, ``make signoff``, PASS at 833 ps and at 941 ps with the record compared
     - sign-off +27.3 (833 ps), +135.3 (941 ps)
     - 0
     - sign-off +7.0
     - 10 edges into the reserve
     - 0
     - 9,834
     - `release check <35_release_check.rst>`_
   * - 36
     - ``chest_l2``, first layout to GDS, with a look at global routing
     - +28.6 (flow, final SPEF)
     - 0
     - +8.3
     - 3 edges into the reserve
     - 0 (router)
     - about 12,015
     - `two-lane layout <36_two_lane_layout.rst>`_
   * - 37
     - ``chest_l2`` signed off whole, PASS with ``--record``
     - sign-off +36.0
     - 0
     - sign-off +8.4
     - 3 edges into the reserve
     - 0
     - 12,015
     - `two-lane sign-off <37_two_lane_signoff.rst>`_
   * - 38
     - release 3.0 from a clean clone, ``make signoff``, release 2.0 held by hash, ``chest_l2`` PASS with ``--record``
     - sign-off +36.0
     - 0
     - sign-off +8.4
     - 3 edges into the reserve
     - 0
     - 12,015
     - `release 3.0 <38_release_3_0.rst>`_
   * - 39
     - release 2.0's two bins from release 3.0's sources, ``make signoff-r20``, PASS at 833 ps and 941 ps with the record compared
     - sign-off +27.3 (833 ps), +135.3 (941 ps)
     - 0
     - sign-off +7.0
     - 10 edges into the reserve
     - 0
     - 9,834
     - `release 2.0 check <39_release_2_0_check.rst>`_
   * - 40
     - release 3.0 and 2.0 rebuilt from c009890 and measured at the workload, idle and held; hold-buffer cause; trials at global route
     - sign-off +36.0 (release 3.0)
     - 0
     - sign-off +8.4
     - 3 edges into the reserve
     - 0
     - 12,015
     - `power baseline <40_power_baseline.rst>`_
   * - 41
     - release 3.1, three layouts to GDS and the third signed off whole with ``--record``; power goals missed, pending
     - sign-off +33.0
     - 0
     - sign-off +11.8
     - 4 edges into the reserve
     - 0
     - 12,002
     - `power layouts <41_power_layouts.rst>`_
   * - 42
     - release 3.1 from a clean clone, ``make signoff``, releases 3.0 and 2.0 held by hash, ``chest_l2`` OPEN on the two power goals with the record compared
     - sign-off +33.0
     - 0
     - sign-off +11.8
     - 4 edges into the reserve
     - 0
     - 12,002
     - `release 3.1 <42_release_3_1.rst>`_
   * - 43
     - releases 3.0 and 3.1 rebuilt and held by hash; power of 3.0 against 3.1 by unit and kind; unit gates' value; synthesis draws at placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12,002 (release 3.1)
     - `release 3.1 analysis <43_release_3_1_analysis.rst>`_
   * - 44
     - release 3.2, four layouts to GDS, the fourth signed off whole with ``--record``: SIGNOFF PASS
     - sign-off +25.9
     - 0
     - sign-off +11.9
     - 8 gcells over capacity in the congestion map
     - 0
     - 12,003
     - `release 3.2 layouts <44_release_3_2_layouts.rst>`_
   * - 45
     - release 3.2 from a clean clone, ``make signoff``, releases 3.0, 2.0 and 3.1 held by hash, ``chest_l2`` PASS with the record compared
     - sign-off +25.9
     - 0
     - sign-off +11.9
     - 8 gcells over capacity in the congestion map
     - 0
     - 12,003
     - `release 3.2 <45_release_3_2.rst>`_
   * - 46
     - reset repairs: ``chest`` laid out to GDS once, ``chest_l2`` three times (default draw, seed 1, seed 1 with area priced at 1.2); sign-off's power and slack on the first ``chest_l2``
     - ``chest`` +21.8 at 833 ps; ``chest_l2`` +20.9, +16.4, +23.1
     - 0
     - +10.8; +13.2, +13.9, +13.4
     - not read; 16 gcells over capacity in the third ``chest_l2``'s congestion map
     - 0 (router)
     - 9,747; 12,107, 12,021, 11,952
     - `reset repair layouts <46_reset_repair_layouts.rst>`_
   * - 47
     - release 2.1 (``chest``) signed off whole with ``--record``: 1.2 GHz grade FAIL on mutants without the load-count bench, then PASS with it; 1.0625 GHz part PASS
     - sign-off +25.6 (833 ps), +133.6 (941 ps)
     - 0
     - sign-off +10.9
     - 8 gcells over capacity in the congestion map
     - 0
     - 9,747
     - `release 2.1 <47_release_2_1.rst>`_
   * - 48
     - release 3.3 (``chest_l2``) signed off whole with ``--record``: SIGNOFF PASS
     - sign-off +30.7
     - 0
     - sign-off +13.1
     - 16 gcells over capacity in the congestion map
     - 0
     - 11,952
     - `release 3.3 <48_release_3_3.rst>`_
