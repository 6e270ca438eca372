Integration notes
=================

Dioptase-CHEST is handed to the modem top as one hard macro, and the modem
places four copies, one for each component carrier. It comes in two parts:
release 2.1's one-lane ``chest`` and release 3.3's two-lane ``chest_l2``
(Two-lane part ``chest_l2``). This page gives what the
top needs to place, connect, power, time and test a copy. The ports and
registers are specified in the interface description (``doc/interface.rst``),
and the algorithm in the specification.

Release 2.1 is a new layout, base layers included, of the RTL that both parts
share. Its function is release 1.3's, with release 3.1's unit clock gates,
release 3.2's held Wiener chain and the reset repairs (Resets). ``ID`` still
reads 0x43480003. The layout was built for a 1.2 GHz core clock and is signed
off twice, once for each bin of the same silicon:

=================  ======  ===========================
part               clk     sign-off configuration
=================  ======  ===========================
1.2 GHz grade      833 ps  ``signoff/chest_1g2.toml``
1.0625 GHz part    941 ps  ``signoff/chest.toml``
=================  ======  ===========================

The 1.0625 GHz part is the slow bin of the grade's layout. The outline, the
keep-out and every pin stay where releases 1.3 and 2.0 have them, and the
abstract's pins and size equal release 2.0's. A top that placed release 2.0
therefore takes release 2.1 with the same abstract pins and outline, and with
new GDS, netlist, SPEF, Liberty and SDCs. The figures below are those of the
new layout and of the read-back of its views, beside release 2.0's where the
comparison helps. The sign-off of both parts is run 47 of the runs table.

Views
-----

``make views readback`` writes the hand-off set of release 2.1 into
``build/flow/views/`` from the final routed database, and reads each view
once more in the tool that uses it. ``make signoff`` runs both ahead of the
two sign-offs.

=========================  ==========================================================
view                       contents
=========================  ==========================================================
``chest.gds``              merged layout, with the kit's cells and the SRAM abstracts
``chest.lef``              abstract: pins, supply pins on M9, obstructions on M1 to
                           M8 that leave the keep-out free
``chest_ss.lib``           timing model at SS, 0.63 V, 100 C
``chest_tt.lib``           timing model at TT, 0.70 V, 25 C
``chest_ff.lib``           timing model at FF, 0.77 V, 0 C
``chest.v``                routed netlist with scan, without fill and tap cells
``chest.spef``             parasitics of the routed block
``chest_func_1g2.sdc``     constraints of the functional mode, 1.2 GHz grade
``chest_shift_1g2.sdc``    constraints of the scan shift mode, 1.2 GHz grade
``chest_func.sdc``         constraints of the functional mode, 1.0625 GHz part
``chest_shift.sdc``        constraints of the scan shift mode, 1.0625 GHz part
=========================  ==========================================================

One abstract, one netlist with its parasitics and one set of timing models
serve both parts, and only the SDCs differ. Each timing model is written in a
session that loads only its own corner, so the fast model carries the fast
clock-to-output delays. The models are written without input drivers, so the
top's own drivers count once. The kit's extraction rules have a single process
corner, so one SPEF serves SS, TT and FF.

The SDCs stand alone. They hold the clocks, uncertainties, derates, the case
analysis of their mode and every exception with its reason, and they need no
file outside themselves. The two parts' SDCs of a mode differ only in the
period of ``clk``, which also bounds the crossings and the reset pins, and in
the scan ports' functional budget.

Outline and placement
---------------------

The block is a 2:1 rectangle with its long side east-west. A copy may be
placed unrotated (N) or flipped north-south (FS, mirrored about the horizontal
axis), and the abstract declares ``SYMMETRY X`` for that. Both keep tones on
the west edge, estimates on the east edge and the north-south supply straps at
the same x positions. No copy may be rotated or flipped east-west, since that
would put the tone pins on the east edge.

===========  ==========================  ===================  ===================
orientation  keep-out, block's corner    register port,       tones, estimates
                                         clocks, test pins
===========  ==========================  ===================  ===================
N            northeast                   south edge           west, east
FS           southeast                   north edge           west, east
===========  ==========================  ===================  ===================

In an FS copy the keep-out occupies the square from (282.40, 0) to
(302.40, 20.00) of the placed outline, so the monitor of that copy is placed at
the copy's southeast corner. The pin offsets along each edge are unchanged,
and those of the south edge are measured along the north edge instead.

====================  =================================================
item                  value
====================  =================================================
outline               302.40 x 151.20 um (45,723 um2)
keep-out              20 x 20 um, from (282.40, 131.20) to (302.40, 151.20)
obstructions          M1 to M8 over the whole outline but the keep-out
free for the top      M9 between the supply pins, and every layer in the
                      keep-out
====================  =================================================

The keep-out holds nothing of the block on any layer. The modem's thermal and
process monitor is placed there, and the top may route through that square.
M8 is obstructed as well as M1 to M7, because the block's own supply straps
run on it.

Pins
~~~~

The pins are release 1.3's, which release 2.0 kept. The layout places them
from a table generated from release 2.0's DEF, and ``make lef-compare`` found
the new abstract's pins, supply straps included, and its size equal to those
of release 2.0's abstract::

    compare_lef_pins: 223 pins (221 signal), 441 shapes, size 302.4 x 151.2 um
    compare_lef_pins: PASS, pins and size as in the reference

Every signal pin is a 24 nm wide shape at the outline, on M4 on the east and
west edges and on M5 on the south edge. The north edge has no pins.

=======  =====  ====  ==================================================
edge     layer  pins  ports
=======  =====  ====  ==================================================
west     M4     67    tone stream: ``tone_valid``, ``tone_ready``,
                      ``tone_data[63:0]``, ``tone_last``
east     M4     51    estimate stream: ``est_valid``, ``est_ready``,
                      ``est_data[47:0]``, ``est_last``
south    M5     103   register port (middle third of the edge), clocks,
                      resets, test pins, scan ports, phase monitor
=======  =====  ====  ==================================================

The exact position of each pin is in ``chest.lef``.

Power pins
~~~~~~~~~~

==========  =====  ======  ===================================================
pin         layer  shapes  shape
==========  =====  ======  ===================================================
``VDD``     M9     110     north-south straps, 0.8 um wide, one every 2.7 um
``VSS``     M9     110     as ``VDD``, offset by 1.35 um
==========  =====  ======  ===================================================

The straps run from 2.1 um above the south edge to 2.1 um below the north
edge, and those under the keep-out stop 0.5 um short of it. The top connects
them from its own grid above M9 or by straps on M9 that abut them, and it must
feed every strap at least every 50 um along its length (see below).

Power and IR drop
~~~~~~~~~~~~~~~~~

The power below is taken at TT in the workload (the bench's slot traffic), at
each part's own clock. The logic figure is the block's own cells without the
SRAMs, that is the clock network, the registers and the other cells.

=========================  ===========================================
part                       power at TT, total and logic
=========================  ===========================================
1.2 GHz grade, 833 ps      37.05 mW, logic 17.35 mW (goals 42.9 and 20.3 mW)
1.0625 GHz part, 941 ps    32.96 mW, logic 15.41 mW (goals 38.0 and 18.0 mW)
release 2.0, 833 ps        39.86 mW, logic 20.16 mW (run 34)
release 2.0, 941 ps        35.45 mW, logic 17.90 mW (run 34)
=========================  ===========================================

The SRAMs' share is an estimate, since their model gives no power of its own.
The new layout holds 3,039 SLVT cells, so its cells leak more at TT than
release 2.0's:

===========  ================  ================
Vt           release 2.0       release 2.1
===========  ================  ================
SLVT         1,672, 15.2 uW    3,039, 27.0 uW
LVT          34,246, 28.8 uW   31,161, 27.7 uW
RVT          27,760, 2.5 uW    27,550, 2.4 uW
all          63,678, 46.5 uW   61,750, 57.1 uW
===========  ================  ================

The 3% budget per rail covers the block and the top together, since their
drops add. The block's grid was sized for 1% and the top keeps 2%. The grid is
release 1.3's, and the drop analysis of the 1.2 GHz grade adds the SRAMs'
power scaled by 941/833. The 1.0625 GHz part draws less current from the same
grid, so the grade's drop bounds both.

=============================================  =========================
drop                                           per rail
=============================================  =========================
inside the block, M9 pins held at the supply   0.41% (2.85 mV); 0.36% at 941 ps
block's share of the 3%                        1%
left to the top's grid, at the block's pins    2%
=============================================  =========================

Release 2.0 dropped 0.53% (3.71 mV) inside the block at 833 ps. A strap over the
weight SRAM carries about 22 uA per um of its length at release 1.0's
65.7 mW, more than either part takes. Fed only at its two ends it would drop
13 mV, nearly all of the top's share, but fed at least every 50 um it drops at
most 3.5 mV (0.5%), which leaves the top 1.5% for its own grid. This rule
holds for both parts.

Clocks and timing
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other. The register port
crosses into ``clk`` inside the block through two-flop synchronizers, so the
top needs no synchronizer of its own.

=============  ==================================  =============
clock          period                              use
=============  ==================================  =============
``clk``        833 ps in the 1.2 GHz grade,        core
               941 ps in the 1.0625 GHz part
``reg_clk``    4 ns in both parts                  register port
=============  ==================================  =============

The SDCs bound every path between the two clocks, and every path from the
reset pins, by one core period of the part (833 or 941 ps). Hold is not
checked on these paths, because the synchronizers and the handshake order
keep the data stable.

The clock trees are new, so the insertion delays differ from release 2.0's.
The insertion delay is the mean clock arrival at the block's registers counted
from the clock pin, as the Liberty headers state it. The arrival with the
driver model is the same mean measured with the SDCs' driver (``BUFx2``) on
the clock pin, and the port budgets count from it (below). It is measured at
SS and FF only, the corners that the SDCs use.

=============================================  ========  ========  ========
figure                                         SS        TT        FF
=============================================  ========  ========  ========
``clk`` insertion delay, release 2.1           308.5 ps  226.6 ps  180.2 ps
``clk`` insertion delay, release 2.0           279.3 ps  205.4 ps  164.3 ps
``clk`` arrival with the driver, 2.1           317.6 ps            184.3 ps
``clk`` arrival with the driver, 2.0           288.2 ps            168.4 ps
``reg_clk`` insertion delay, release 2.1       95.7 ps   71.3 ps   57.4 ps
``reg_clk`` insertion delay, release 2.0       104.3 ps  77.9 ps   62.8 ps
``reg_clk`` arrival with the driver, 2.1       122.0 ps            68.1 ps
``reg_clk`` arrival with the driver, 2.0       132.9 ps            74.4 ps
=============================================  ========  ========  ========

``clk`` moved later by 16 to 29 ps, since the unit clock gates add a level
ahead of most registers, and ``reg_clk`` earlier by 5 to 11 ps. A top that
balanced its clocks against release 2.0 must look at both again.

The read-back times the hand-off netlist with its SPEF against each SDC in the
timer. The crossings column holds the paths bounded by one core period.

=====================  =============  ===============  ==========
mode, part             setup, SS      crossings and    hold, FF
                                      resets, SS
=====================  =============  ===============  ==========
func, 1.2 GHz          +22.0 ps       +174.7 ps        +10.4 ps
func, 1.0625 GHz       +130.0 ps      +282.7 ps        +10.4 ps
shift, 1.2 GHz         +9,278.1 ps    +517.3 ps        +13.0 ps
shift, 1.0625 GHz      +9,278.1 ps    +625.3 ps        +13.0 ps
=====================  =============  ===============  ==========

The SS model gives ``clk`` a minimum period of 811.2 ps, inside the grade's
833 ps.

Port budgets
~~~~~~~~~~~~

Every output comes straight from a flop, and every input goes into a flop or,
for ``est_ready``, into the output registers' enables. Each port has a budget
outside the block, counted from the mean clock arrival at the block's
registers. The stream and register port budgets are the same in both parts,
so the 1.2 GHz grade leaves less of the cycle inside the block. In functional
mode the scan ports keep a fifth of the period, their share in shift mode.
A fifth of 833 ps is 166.6 ps, and the grade's SDC gives the larger 167 ps.
Every budget below holds for inputs and outputs alike, and the phase monitor
has outputs only.

=====================================  ========  ==============  ===============
ports                                  clock     1.2 GHz grade   1.0625 GHz part
=====================================  ========  ==============  ===============
tone stream                            clk       380 ps          380 ps
estimate stream                        clk       425 ps          425 ps
phase monitor                          clk       425 ps          425 ps
register port                          reg_clk   2.0 ns          2.0 ns
scan ports, chains 0 to 6 (func mode)  clk       167 ps          188 ps
scan port, chain 7 (func mode)         reg_clk   800 ps          800 ps
scan ports, every chain (shift mode)   both      2.0 ns          2.0 ns
=====================================  ========  ==============  ===============

In the hand-off SDCs the budgets are written against the clock pins, shifted
by the arrival with the driver model (table above). The SS figure sets every
``-max`` delay and the FF figure every ``-min`` delay. For example, the tone
inputs get ``-max 697.6`` (380 + 317.6) and ``-min 184.3``, and the estimate
outputs ``-max 107.4`` (425 - 317.6) and ``-min -184.3``. The scan inputs of
chains 0 to 6 get ``-max 484.6`` (167 + 317.6) in ``chest_func_1g2.sdc`` and
``-max 505.6`` (188 + 317.6) in ``chest_func.sdc``, and the register port
inputs ``-max 2122.0`` (2000 + 122.0) in both. The budgets hold for a top
whose clocks reach the block's registers with these latencies after the clock
edge at its own driver. A top whose clocks arrive later or earlier must shift
the SDC's numbers by the difference.

Hold
~~~~

Hold is timed with 8 ps of uncertainty at FF, which covers the 4 to 6 ps that
flat timing at a top reads worse than the block alone. The read-back meets it
with +10.4 ps to spare in functional mode and +13.0 ps in shift mode, in both
parts. Inputs meet hold for a minimum input delay of 0 ps at the mean register
arrival, so the top needs no hold padding on the block's side of a port. The
SRAM clocks lead their request registers and the scan chains follow the clock
tree, which keeps the hold buffers far below release 1.0's count.

Release 2.1's routed block holds 1,413 hold buffers (116 um2). The table
counts them by the pin that each chain of buffers ends on, beside the earlier
layouts. Release 1.3 added none to release 1.2's.

=====================================  ===========  ===========  ===========  ===========
hold buffers, by the pin a chain ends  release 1.1  release 1.2  release 2.0  release 2.1
                                                    and 1.3
=====================================  ===========  ===========  ===========  ===========
scan inputs                            28           29           11           29
flop data inputs                       1,077        1,070        1,081        1,058
SRAM inputs and inverter inputs        693          693          1,194        311
other                                  35           35           22           15
total                                  1,833        1,827        2,308        1,413
=====================================  ===========  ===========  ===========  ===========

In release 2.1 that row holds no buffer on an SRAM input and 311 ahead of
inverters (release 2.0: 86 and 1,108).

Resets
------

Each domain has its own active-low reset pin, synchronized inside the block.
No port accepts a transfer while the logic behind it is in reset. Counting the
domain's rising edges after the pin falls, edge 3 is the last on which a
transfer can happen and the logic is reset from edge 4. Counting them after
the pin rises, the logic runs again from edge 6, and edge 7 is the first on
which a beat can pass (interface description, Resets). Register accesses
begin only after both domains have been reset with their clocks running.

===============  ========  ==================  ================================
pin              domain    minimum low time    during reset
===============  ========  ==================  ================================
``rst_n``        clk       8 ``clk`` cycles    ``tone_ready`` and ``est_valid``
                                               low, the slot is abandoned
``reg_rst_n``    reg_clk   8 ``reg_clk``       ``reg_ack`` low, the ``clk``
                           cycles              domain keeps running
===============  ========  ==================  ================================

A ``clk`` reset alone abandons the slot in progress, and its estimate stream
stops without ``est_last``. After the reset the intake discards beats up to
and including the next ``tone_last``, unless software writes
``CONTROL.ALIGNED``. Register requests wait during the reset and are carried
out after it, and ``PORT_STATUS.CORE_RESET`` shows the state on the
``reg_clk`` side.

Every ``clk`` reset sets ``STATUS.LOCKED`` and clears the settings and any
commit. Until software writes ``UNLOCK``, each ``COMMIT`` is refused with
``COMMIT_ERROR``, and software reloads every ``NEXT_`` register before its next
commit. That way a commit from before the reset can never start a slot with
reset values.

A ``clk`` reset leaves the stored weights as they are and clears
``WEIGHT_ADDR`` and ``WEIGHT_LOW``. Until both have been written again, a
``WEIGHT_HIGH`` write, also one that was in flight across the reset, stores
nothing and sets ``WEIGHT_ERROR``. After the reset software reads ``STATUS``,
and if ``WEIGHT_ERROR`` is set it clears the bit and writes the word of its
last ``WEIGHT_HIGH`` write again, with all three registers.

A ``reg_clk`` reset alone leaves the ``clk`` domain and the slot running. A
write that was in flight is carried out in full or not at all, so the master
issues it again after the reset, with two exceptions. A write of 1 to a sticky
``STATUS`` bit also clears a flag set between the two writes. A cut
``COMMIT`` is issued again only if ``STATUS.COMMIT_PENDING`` reads 0 and
``SLOT_COUNT`` still has the value read before it, since a slot may already
have taken the first.

Demapper and estimate receiver
------------------------------

The block is built with one lane, as the interface description states, and
the figures in this section are for that count. ``est_data`` stays 48 bits
wide, one estimate for each layer.

The SRAMs hold one slot. After a slot's last tone the block runs the filter
pass, both joint passes and the output pass before it takes the next slot's
first tone, and ``tone_ready`` stays low meanwhile. The edges are counted from
the one that takes the last tone to the one that takes the next first tone,
with ``est_ready`` high and the next commit pending. They are the same in both
grades, and the faster clock shortens the wait.

============================================================  ==========  ==========
demapper obligation, one lane                                 1.2 GHz     1.0625 GHz
============================================================  ==========  ==========
edges from the last tone to the next slot's first tone        92,283      92,283
``tone_ready`` low between them (cycles)                      92,282      92,282
time                                                          76.9 us     86.8 us
symbols of the next slot that arrive meanwhile                9           10
beats the demapper must buffer                                3,630       3,696
``tone_ready`` low with ``est_ready`` high, at most (cycles)  92,400      92,400
============================================================  ==========  ==========

A demapper sized for the 1.0625 GHz part serves both. Each cycle that
``est_ready`` is held low lengthens that time by up to one cycle.

A slot gives 44,352 estimate beats of 48 bits. With ``est_ready`` high
throughout, a beat leaves every other cycle of ``clk``, and the slot's last
estimate is accepted 96,240 cycles after its first tone. The 125 us slot is
150,060 cycles in the 1.2 GHz grade and 132,812 in the 1.0625 GHz part. Over
the slot the mean rate is 354.8 million beats a second. After a stall the
buffered beats may leave in consecutive cycles, so the receiver must take one
beat a cycle at its peak. It may stall at any time.

Test
----

Every flop is a scan flop except the reset synchronizers' asynchronous
stages, and every scan flop is on a chain except the 76 spare flops. ASAP7's
scan flop has only an inverted output, so a chain may invert its data, and the
test program takes each chain's polarity from the scan netlist. The chains are
stitched in the clock tree's order after the tree is built, so the order of
flops in a chain follows the tree and not the RTL, and the test program takes
it from the scan netlist as well. Chain ``n`` enters at ``scan_in[n]`` and
leaves at ``scan_out[n]``.

=========  ==========  ==========  ================
chain      clock       flops       data
=========  ==========  ==========  ================
0          clk         1,530       not inverted
1 to 6     clk         1,531       inverted
7          reg_clk     90          not inverted
=========  ==========  ==========  ================

The chains hold 10,806 flops. They were stitched anew on the new layout, so
release 2.0's patterns do not apply.

=============  ===============  ===========
pin            functional mode  shift mode
=============  ===============  ===========
``test_mode``  0                1
``scan_en``    0                1
=============  ===============  ===========

In shift mode both clocks run at 10 ns in both parts, every clock gate is open
through its test enable, and the reset synchronizers pass the reset pins
through. A load of the longest chain takes 1,531 cycles (15.3 us). Outside test
mode every ``scan_out`` is held at 0 by a gate at its chain's end.

Spare cells
-----------

The block holds 836 spare cells for metal-only fixes, in 38 groups spread over
the logic area (1.3% of its standard cells, 113.0 um2). The flow places them
itself, after the clock tree and before routing, so the router joins their tie
nets with every other net. They are on the block's VDD and VSS like every
other cell, with their inputs tied low and their outputs open, so they draw
only leakage and add no path to the timing models. They appear in the
hand-off netlist under names that begin with ``spare_g``.

All 38 groups are complete and unused. Every point of the logic area lies
within 35.5 um of every cell of one complete group, inside the rule of 40 um,
and the 76 spare flops are on no scan chain. A metal-only fix keeps the
outline, the pins and the base layers, and comes with new views.

Two-lane part ``chest_l2``
--------------------------

``chest_l2`` is the same function with two datapath lanes, in an outline of
its own, signed off at 941 ps only (``signoff/chest_l2.toml``). Release 3.3
(run 48) is a new layout behind release 3.0's abstract, as releases 3.1 and
3.2 were: the LEF is byte-identical to release 3.0's, and a modem built
around release 3.0 takes it unchanged. Its RTL is ``chest``'s, with release
3.1's unit clock gates, so it draws far less while it waits between slots,
release 3.2's held datapath where a time weight is zero, and the reset
repairs. A slot takes 50,128 cycles (47.2 us) in place of 96,240, so its
estimates reach the stages after the estimator 43 us earlier in each 125 us
slot. The ports, registers, ``ID`` (0x43480003), port budgets and resets are
those of the sections above, and everything in this section that differs is
given here. One modem library can hold both macros, since every view names
the derivative ``chest_l2``.

Views
~~~~~

``make PART=chest_l2 views handoff`` writes the views of the routed block
into ``build/l2/views/`` under the layout's own name ``chest`` and then the
hand-off set into ``build/l2/handoff/``, renamed: ``chest_l2.gds`` (top cell
``chest_l2``), ``chest_l2.lef`` (``MACRO chest_l2``), ``chest_l2_ss.lib``,
``chest_l2_tt.lib`` and ``chest_l2_ff.lib`` (library ``chest_l2_ss`` and so
on, cell ``chest_l2``), ``chest_l2.v`` (module ``chest_l2``), ``chest_l2.spef``
(``*DESIGN "chest_l2"``), ``chest_l2_func.sdc`` and ``chest_l2_shift.sdc``.
Nothing but these names changes. ``make handoff-compare`` compares the
renamed set with the signed-off layout, and ``make handoff-readback`` reads
each view once in its tool::

    compare_views: PASS, 40 comparisons
    readback layout: chest_l2 319.68 x 159.84 um, 221 signal pins, 221 on u_chest_l2 in chest_l2_top
    readback timing func: worst setup slack +23.3 ps at SS, worst hold slack +12.4 ps at FF
    lef-compare-l2: build/l2/handoff/chest_l2.lef is byte-identical to release 3.0's abstract

Outline and pins
~~~~~~~~~~~~~~~~

====================  ====================================================
item                  value
====================  ====================================================
outline               319.68 x 159.84 um (51,097.7 um2)
keep-out              20 x 20 um, from (299.68, 139.84) to (319.68, 159.84)
obstructions          M1 to M8 over the whole outline but the keep-out
orientations          N and FS, as for ``chest`` (``SYMMETRY X``)
utilization           53.3% at the floorplan, 54.8% finished
====================  ====================================================

The pins keep release 2.0's edges, layers, sizes and order. Each pin's place
along its edge is release 2.0's multiplied by 1.0571, the ratio of the two
outlines, and moved to the nearest track. The tone pins span y = 29.0 to
130.5 um of the west edge, the estimate pins y = 16.9 to 40.5 um of the east
edge, and the register port x = 135.4 to 154.2 um of the south edge, inside
its middle third. A top that routes to ``chest`` therefore reaches the same
pins in the same order, further apart by 5.7%. The exact places are in
``chest_l2.lef``.

Power
~~~~~

The supply pins are M9 straps of 0.8 um every 2.7 um, as for ``chest``: 116
shapes of ``VDD`` and 117 of ``VSS``. The top feeds every strap at least every
50 um along its length.

===================================  ========================  ========================
figure (TT, 941 ps)                  ``chest`` 2.1, run 47     ``chest_l2`` 3.3, run 48
===================================  ========================  ========================
power, workload                      32.96 mW                  35.45 mW
logic power, workload                15.41 mW                  17.24 mW
idle, ``clk`` running, logic         not measured              0.79 mW
idle, ``clk`` running, with SRAMs    not measured              2.08 mW
``clk`` held, with SRAMs             not measured              1.38 mW
average over 125 us, one copy        not measured              9.24 mW
average over 125 us, four copies     not measured              36.97 mW
static IR drop inside the block      0.36%                     0.76% (5.31 mV)
===================================  ========================  ========================

The SRAMs' power is an estimate in both parts. Sign-off adds a fixed power
for each macro (15.5 mW at two lanes) to its workload figure whatever the
SRAMs do; the idle figures take the macros at their Liberty power, mostly
1.29 mW of leakage. The averages take one slot every 125 us, its energy
from sign-off's workload less the fixed SRAM power, and the idle power for
the rest of the period; with sign-off's SRAM power through both, they are
the bound given in the README.

Between slots
~~~~~~~~~~~~~

The register port needs ``clk`` to acknowledge a transfer, and the block
must see ``clk`` to take a slot's first tone beat, so the top should keep
``clk`` running between slots. With ``clk`` running and no slot, the unit
gates shut everything but the tone stream's pin registers, the
synchronizers, the register file's flags and counts and the gates' own clock
pins, which gives the idle figure above. Stopping ``clk`` as well would save
about 0.7 mW more a copy, down to leakage and the ``reg_clk`` domain, but a
register access would then wait for its acknowledgement until ``clk`` runs
again; no bench has run a stopped ``clk`` with accesses or tones, so the top
must hold both while it stops ``clk``. ``reg_clk`` must keep running for the
register port.

Clocks, budgets and hold
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are those of the 1.0625 GHz part in Port budgets, with the
scan ports at 188 ps in functional mode. The hand-off SDCs count them from
release 3.3's own clock arrival with the driver model, 320.9 ps at SS and
189.5 ps at FF for ``clk`` and 115.7 and 66.1 ps for ``reg_clk``, so the tone
inputs get ``-max 700.9`` and ``-min 189.5``, and the estimate outputs
``-max 104.1``. The Liberty headers give the insertion delay of ``clk`` as
304.2, 225.8 and 182.4 ps at SS, TT and FF, about 3 ps later than release
3.2's, which moved by about 12 ps from release 3.0's because the unit gates
add a level ahead of most registers; a top balanced to release 3.0's views
should take the new ones. The read-back meets hold with +12.4 ps in
functional mode and +14.2 ps in shift mode.

Demapper and estimate receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two-lane column of the interface description applies: 46,171 edges
(43.4 us) from the one that takes a slot's last tone to the one that takes
the next slot's first, with ``tone_ready`` low for the 46,170 cycles between,
in which the
demapper must hold 5 symbols or 3,366 beats. With ``est_ready`` high a beat
leaves every cycle, so the estimate receiver must take one beat a cycle for
the whole output pass, 44,352 cycles, and not only at its peak.

Test
~~~~

=========  ==========  ==========  ================
chain      clock       flops       data
=========  ==========  ==========  ================
0          clk         1,692       not inverted
1, 2       clk         1,693       inverted
3          clk         1,692       not inverted
4 to 6     clk         1,693       inverted
7          reg_clk     90          not inverted
=========  ==========  ==========  ================

The chains hold 11,939 flops in release 3.3, and 80 spare flops stand off
them. A load of the longest chain takes 1,693 cycles (16.9 us at 100 MHz). The test pins and
shift mode are as for ``chest``; ``scan_en`` opens every unit gate, so the
chains shift whatever state the block was in.

Spare cells
~~~~~~~~~~~

40 groups of the same 22 cells (880 cells, 119.0 um2), all complete and
unused, every point of the logic area within 38.2 um of one of them.

What was not checked
--------------------

* SRAM timing beyond the typical view. The SRAMs have a typical timing view
  only, which sign-off derates by 10%, so every slack of a path through an
  SRAM, and the models' minimum period, is an estimate at both clocks. No arc
  of the Liberty models ends or starts at an SRAM.
* The read-back was not run at TT, crosstalk was not analysed, and the
  models' arcs were not compared with the netlist.
* No MTBF of the synchronizers was computed, since the kit documents no
  resolution time constant for its flops. The time left to settle is in
  the specification (Synchronizer settling time): at least 634 ps at
  833 ps and 723 ps in ``chest_l2``.
* The GDS was not compared with the abstract, and the abstract carries no
  antenna data.
