Run 27: release 1.2's layout from its commit, and the first metal-only layouts of release 1.3
=============================================================================================

Release 1.3 is a metal-only ECO on release 1.2's routed database, which must
be run 25's and must be rebuilt from committed files now that ``rtl/`` and
``tb/`` hold release 1.3. ``make base-release`` extracted commit ae9288c into
``build/base12/src`` and ran its ``make eco-final`` there. The first call
rebuilt both layouts (release 1.1's to GDS, then release 1.2's ECO) in 5.6
minutes, since the copied stamps did not match, and so did a second call: the
extracted files carry the commit's date, older than the stamp, so make
extracted the commit again each time. The Makefile now touches the extracted
Makefile, and a third call took 2 s.

=================================  ==================  ==================
file                               run 25              rebuilt twice
=================================  ==================  ==================
release 1.1's ``6_final.def``      c35c66cd...9d5577   equal (its own check)
release 1.1's ``6_final.v``        f908cd49...549a1a   equal (its own check)
release 1.2's ``6_final.def``      f474d85c...6967c2   f474d85c...6967c2
release 1.2's ``6_final.v``        4b9ab161...f62808   4b9ab161...f62808
=================================  ==================  ==================

Mapping
-------

Synthesis of release 1.3's RTL gave 52,395 cells. Reading the cones of the
three changed registers in the new netlist beside release 1.2's showed that
the start already carries every term the change needs (the inverted status
write, the ``STATUS`` select and its inversion, the ``ID`` read term of bits 1,
19, 22, 24, 25 and 30, the reset, ``slot_end`` and ``hold_data[7]``), so seven
spares of one group suffice. ``eco13/map_patch.py`` found no difference from
the new synthesis on 65,536 vectors for any of the three registers.

Two errors of the first script showed up before any layout: a gate's input
named by a new net took the gate's own output name (the check caught it as a
loop), and the layout edits were written by a second path that repeated the
error after the check had passed on a corrected netlist. The edits are now
read from the checked netlist itself. The bad mapping of ``tests/cases/
metal_eco`` (the flag left out of ``STATUS``) fails the check.

Routing
-------

The first route, with every touched net that only gained pins kept as a
branch, left three markers outside the branch nets' own joints::

    Lef58EolKeepOut  net:eco__017654_ net:metal_branch_5  M2 (125.375, 16.308)
    Lef58EolKeepOut  net:eco__017654_ net:metal_branch_5  M2 (125.375, 16.326)
    Lef58SpacingEndOfLine  net:eco__017654_ net:metal_branch_5  M2

A branch reaches its net at the old pin nearest the new ones, here the output
of the NAND2 that drives the inverted status write, and that pin's access met
the fixed M2 wire of the gate's other input. Branch nets whose old wire lies
on M1 to M4 are now routed whole, which leaves four branches (the reset, the
inverted ``STATUS`` select, ``hold_data[7]`` and the clock leaf). Markers
between a branch net and its own new wire go when the two join, and the
layout's rule check after the join found none:

======================================  =========================
figure                                  second route
======================================  =========================
touched nets                            19 (15 routed whole)
markers between a branch and its wire   11
other markers                           0
rule check of the joined layout         0 violations
wiring faults                           0
gcells crossed, overflowing             493, 0
routing session                         about 40 s
======================================  =========================

The wire comparison against release 1.2's DEF found 19 nets changed and no
fault, with every change on M2 to M4 and V1 to V3, and it failed on each of
its four bad copies. The mask report, 41 s:

======  ====================  ==================
mask    shapes, start / new   merged area differs
======  ====================  ==================
M1      25 / 35               0 um2 (new via enclosures on pin metal)
M2      173 / 213             17.0 um2
V1      25 / 35               0.31 um2
V2      70 / 92               0.84 um2
M3      140 / 261             39.1 um2
V3      10 / 69               0.55 um2
M4      15 / 105              67.0 um2
======  ====================  ==================

Its first version compared merged layers over the whole die and took 14.5
minutes; the second compares drawn shapes and placed cells and then merged
geometry around each difference only.

Sign-off, partial
-----------------

``signoff run signoff/chest_13.toml --only frozen`` passed with cells added,
removed, resized and moved all 0 and 19 nets rerouted. A run of every group
that needs no bench passed 19 checks (size, structure, crossings, equiv,
placement, grid, LVS, electrical, parasitics, corners, slack, macros, rtl,
DRC, exceptions, constrained, clocks, SDC, routing), with setup +24.8 ps and
hold +11.7 ps as in release 1.2, cell area 9,407.6 um2. Antenna was N/A (the
kit has no antenna rules). Power and IR could not run, since their workload
run still failed on the bench's old ``ID``.

Own checks on the routed netlist: views and read-back, abstract LEF equal to
release 1.2's byte for byte, scan shift through all chains (chain 5 1,521
flops, now inverting) and its bad copy, reset in the layout netlist, Vt mix
0% SLVT, 1,827 hold buffers as in release 1.2. The spare check first passed a
bad copy without a group, because it skipped the reach limit once a group was
in use (review row K4); with the limit over every complete group it reads
35.2 um and reports 49.0 um for the unused groups, and both bad copies fail.
A copy of the routed netlist with the spare flop bypassed in chain 5 fails
the scan trace.

Not run here: the bench, coverage, mutants, gate-level simulation, power, IR
and the goals, which wait for the bench of release 1.3.
