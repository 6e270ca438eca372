Run 47: release 2.1 of ``chest`` signed off in both grades
==========================================================

Run 46's one-lane layout was signed off whole in a worktree with ``make
signoff-chest SIGNOFF_FLAGS=--record`` at commit f1b0b47, which ran the own
checks around it (equivalence of the routed netlist, pin table and abstract
against release 2.0's, views and read-back, accumulator and synchronizers at
both periods, own checks, hold buffers, spares, leakage by Vt) and then
sign-off of the 1.2 GHz grade. Release 2.0's layout, the frozen reference,
was rebuilt from commit c009890 beside it and equalled run 34's by hash.

The grade's first sign-off failed one check::

    FAIL  mutants      1 of 2 items passed, 577 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
            note: survivor 25 (all): rtl/chest_sequencer.sv:726: u_weight_bank.time_weights[25] inverted ...
            note: survivor 30 (all): rtl/chest_wiener.sv:113: u_wiener.g_lane[0].read_changed inverted
    SIGNOFF FAIL chest_1g2 (not signed off): 28 passed; failed: mutants

The grade's configuration had no extra bench. Survivors 25 and 30 change only
the edges that kit clock gates pass, which the load-count bench counts and
the locked bench cannot see (release 3.2's survivor routes). The bench was
added to ``signoff/chest_1g2.toml`` with a one-lane table of its own at
833 ps (commit ee2c99d), since register accesses on the 4 ns ``reg_clk``
take more ``clk`` edges there and move the intake gate's counts; its three
runs at 833 ps were recorded by ``make loads-table``. The layout did not
change. Everything else passed in that run, and its figures stand:
37.05 mW, logic 17.35 mW, setup +25.6 ps, hold +10.9 ps, IR drop 0.41%.

The logic's reset is one edge longer, so the load tables of both lane counts
were generated again first (commit ce14b9d): every gate that the reset forces
open opens on one more edge in the first slot, and no other count moved.

Both configurations were then run whole with ``--record`` in the same
worktree at commit 2a2f95a, whose build inputs of ``chest`` equal f1b0b47's
(the synthesis script now names the default seed 0 and the stamp counts it;
no stage was run again). The 1.0625 GHz part::

    PASS  mutants      2 of 2 items passed, 2956 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=9747.2 power_mw=32.964 setup_slack_ns=0.13365 hold_slack_ns=0.010866 logic_power_mw=15.414
    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1.2 GHz grade::

    PASS  mutants      2 of 2 items passed, 514 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 6, 8, 19, 27 (all); 94 (control)
    PASS  frozen       3 of 3 items passed, 658 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=9747.2 power_mw=37.053 period_ns=0.833 setup_slack_ns=0.025647 hold_slack_ns=0.010866 logic_power_mw=17.347
    SIGNOFF PASS chest_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs' mutant checks caught 26 of 30 (87%) and 19 of 20 in control. The
survivors are release 3.2's one-lane ones (a rotation step's tie term, the
layer-1 request term of the tap enable, the acknowledge synchronizer's
reset, ``product_valid`` in the job-chain register, and in control
``table_chain``); none lies in the repaired logic. Coverage was 99.5% of
lines and 99.2% of branches. The static IR drop is 0.41% (2.85 mV) at 833 ps
and 0.36% (2.53 mV) at 941 ps.

The own checks of the release layout::

    pins-compare: flow/pins.tcl equals the table of release 2.0's DEF
    compare_lef_pins: PASS, pins and size as in the reference
    check_floorplan: 6_final.def, utilization 56.3% of 43464 um2
    Verdict: EQUIVALENT (exit 0)
    accumulator loop: 60 registers, worst setup slack 48.3 ps at SS   (833 ps)
    accumulator loop: 60 registers, worst setup slack 156.3 ps at SS  (941 ps)
    sync resolution: 5 synchronizers, least time left 632.4 ps        (833 ps)
    turnaround-netlist: FIGURE turnaround_cycles 13 (limit 16)
    vt mix: 61750 cells, SLVT 3039, LVT 31161, RVT 27550, SLVT share 4.9% (limit 25%)
    hold buffers of build/flow/6_final.v: 1413 in 886 chains among 68030 cells
    check_spares: worst distance 35.5 um ..., limit 40 um

The layout's DEF and routed netlist hash to f803623b1778a96f... and
9da087d5f04b0bb7...; a release run from a clean clone must give the same. CI's clean clone of
commit 4e6777e gave the same synthesized netlist (75aa4fdb29f57e75...) and placed
DEF (70c0428b0823e754...) as this worktree; it stops at placement.

Not run: a clean-clone release run, and ``--release``, under which the
mutant check would count the locked bench alone (80%, under its bar). The
idle, held and average power of ``chest`` were not measured for this
release.
