Integration notes
=================

Dioptase-CHEST is handed to the modem top as one hard macro, and the modem
places four copies, one for each component carrier. This page gives what the
top needs to place, connect, power, time and test a copy. The ports and
registers are specified in the interface description (``doc/interface.rst``),
and the algorithm in the specification.

The physical and timing figures below are those of release 1.3, the
metal-only ECO of the runs table's run 28 and the read-back of its views, with
earlier releases' where they differ. Release 1.3 adds ``STATUS`` bit 7
``SAT_COUNT_NEW`` and reads ``ID`` as 0x43480003 (interface description). It
was made on release 1.2's routed database in metal only, with spare cells
that release 1.2 placed: every cell, the fill and the power grid are release
1.2's, and six masks change, M2, V1, V2, M3, V3 and M4. Its abstract LEF is
the same file as release 1.2's and release 1.1's, pins and obstructions alike,
so a top that placed release 1.2 takes release 1.3 with new GDS, netlist, SPEF
and Liberty only.

Views
-----

``make signoff`` writes the hand-off set of release 1.3 into
``build/eco13/views/`` from the ECO's routed database, and reads each view once
more in the tool that uses it (``make views readback VIEW_LAYOUT=build/eco13``).

=======================  ==========================================================
view                     contents
=======================  ==========================================================
``chest.gds``            merged layout, with the kit's cells and the SRAM abstracts
``chest.lef``            abstract: pins, supply pins on M9, obstructions on M1 to
                         M8 that leave the keep-out free
``chest_ss.lib``         timing model at SS, 0.63 V, 100 C
``chest_tt.lib``         timing model at TT
``chest_ff.lib``         timing model at FF
``chest.v``              routed netlist with scan, without fill and tap cells
``chest.spef``           parasitics of the routed block
``chest_func.sdc``       constraints of the functional mode
``chest_shift.sdc``      constraints of the scan shift mode
=======================  ==========================================================

Each timing model is written in a session that loads only its own corner, so
the fast model carries the fast clock-to-output delays. The models are written
without input drivers, so the top's own drivers count once. The kit's
extraction rules have a single process corner, so one SPEF serves SS, TT and
FF.

The SDCs stand alone. They hold the clocks, uncertainties, derates, the case
analysis of their mode and every exception with its reason, and they need no
file outside themselves.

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

The block takes 34.76 mW at TT in the workload (the bench's slot traffic),
17.5 mW of it in the SRAMs (run 28). Release 1.2's monitor and repair cells
added 0.07 mW to release 1.1's 34.69 mW, and the spare cells 0.12 uW of
leakage. Release 1.3's seven spares and 19 rerouted nets add less than
0.01 mW (logic 17.213 mW against 17.209 mW). Of the SRAMs' share, 15.5 mW are
the specification's figures per SRAM, and 2.0 mW are the SRAMs' clock pins,
which run only in the cycles with a request. The SRAMs' power is an estimate, since their model gives none
of its own. Release 1.0 took 65.7 mW, 29.9 mW of it in ungated SRAM clock
pins.

The 3% budget per rail covers the block and the top together, since their
drops add. The block's grid was sized for 1% and the top keeps 2%.

=============================================  =========================
drop                                           per rail
=============================================  =========================
inside the block, M9 pins held at the supply   0.45% (3.18 mV, VSS)
block's share of the 3%                        1%
left to the top's grid, at the block's pins    2%
=============================================  =========================

A strap over the weight SRAM carries about 22 uA per um of its length at
release 1.0's power, and less now. Fed only at its two ends it would drop
13 mV, nearly all of the top's share, but fed at least every 50 um it drops
at most 3.5 mV (0.5%), which leaves the top 1.5% for its own grid. The grid
and this rule are kept as released.

Clocks and timing
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other. The register port
crosses into ``clk`` inside the block through two-flop synchronizers, so the
top needs no synchronizer of its own.

=============  =======  ================  =========  =========  =========
clock          period   use               SS         TT         FF
=============  =======  ================  =========  =========  =========
``clk``        941 ps   core              273.8 ps   201.0 ps   160.5 ps
``reg_clk``    4 ns     register port     81.8 ps    60.9 ps    48.9 ps
=============  =======  ================  =========  =========  =========

The three right-hand columns give the insertion delay, the mean clock arrival
at the block's registers counted from the clock pin, as the Liberty headers
state it. They moved by 0.4 ps or less in release 1.2 and by 0.1 ps or less in
release 1.3. At the port registers
``clk`` arrives within 15.1 ps of its mean at SS (sign-off's port skew check,
release 1.1).

Port budgets
~~~~~~~~~~~~

Every output comes straight from a flop, and every input goes into a flop or,
for ``est_ready``, into the output registers' enables. Each port has a budget
outside the block, counted from the mean clock arrival at the block's
registers.

=====================================  ========  ==========  ===========
ports                                  clock     input       output
=====================================  ========  ==========  ===========
tone stream                            clk       380 ps      380 ps
estimate stream                        clk       425 ps      425 ps
phase monitor                          clk                   425 ps
register port                          reg_clk   2.0 ns      2.0 ns
scan ports, chains 0 to 6 (func mode)  clk       188 ps      188 ps
scan port, chain 7 (func mode)         reg_clk   800 ps      800 ps
scan ports, every chain (shift mode)   both      2.0 ns      2.0 ns
=====================================  ========  ==========  ===========

In the hand-off SDCs the budgets are written against the clock pins, shifted
by the mean register arrival of the routed block. That arrival was measured
with the SDC's driver model (``BUFx2``) on the clock pin, and it is 282.9 ps
(SS) and 164.6 ps (FF) for ``clk``, and 92.9 ps (SS) and 53.8 ps (FF) for
``reg_clk`` (release 1.1: 282.5 and 164.4 ps for ``clk``). The SS figure sets
every ``-max`` delay and the FF figure every ``-min`` delay. For example, the
tone inputs get ``-max 662.9`` (380 + 282.9) and ``-min 164.6``, and the
estimate outputs ``-max 142.1`` (425 - 282.9) and ``-min -164.6``. The budgets in the table
above hold for a top whose clocks reach the block's registers with these
latencies after the clock edge at its own driver. A top whose clocks arrive
later or earlier must shift the SDC's numbers by the difference.

Hold
~~~~

Hold is met inside the block with 8 ps of margin at FF on the routed block,
which covers the 4 to 6 ps that flat timing at a top reads worse than the block
alone. Inputs meet hold for a minimum input delay of 0 ps at the mean register
arrival, so the top needs no hold padding on the block's side of a port. The
SRAM clocks lead their request registers, which removed most hold buffers at
the SRAM inputs, and the scan chains follow the clock tree. The routed block
of release 1.2 and 1.3 holds 1,827 hold buffers, against 1,833 in release 1.1
and 8,790 in release 1.0. Release 1.2's ECO removed eight with the old logic it
replaced and added two, and release 1.3's added none.

=====================================  ===========  ===========  ===========
hold buffers, by the pin a chain ends  release 1.0  release 1.1  release 1.2
=====================================  ===========  ===========  ===========
scan inputs                            2,593        28           29
flop data inputs                       562          1,077        1,070
SRAM inputs and their inverters        5,585        693          693
other                                  50           35           35
=====================================  ===========  ===========  ===========

Resets
------

Each domain has its own active-low reset pin, synchronized inside the block.
The logic enters reset two edges of its clock after the pin falls and leaves
it four edges after the pin rises. No port accepts a transfer while the logic
behind it is in reset.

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
commit. Until software writes ``UNLOCK`` and then reloads every ``NEXT_``
register, each ``COMMIT`` is refused with ``COMMIT_ERROR``. That way a commit
from before the reset can never start a slot with reset values.

A ``reg_clk`` reset alone leaves the ``clk`` domain and the slot running. A
write that was in flight is carried out in full or not at all, so the master
issues it again after the reset.

Demapper and estimate receiver
------------------------------

The block is built with one lane, as the interface description states, and
the figures in this section are for that count. ``est_data`` stays 48 bits
wide, one estimate for each layer.

The SRAMs hold one slot. After a slot's last tone the block runs the filter
pass, both joint passes and the output pass before it takes the next slot's
first tone, and ``tone_ready`` stays low meanwhile.

============================================================  =============
demapper obligation                                           one lane
============================================================  =============
cycles from the last tone to the next slot's first tone       92,280
time                                                          86.9 us
symbols of the next slot that arrive meanwhile                10
beats the demapper must buffer                                3,696
``tone_ready`` low with ``est_ready`` high, at most (cycles)  92,400
============================================================  =============

Each cycle that ``est_ready`` is held low lengthens that time by up to one
cycle.

A slot gives 44,352 estimate beats of 48 bits. With ``est_ready`` high
throughout, a beat leaves every other cycle of ``clk``, and the slot's last
estimate is accepted 96,240 cycles after its first tone, within the 125 us
slot of 132,812 cycles. Over the slot the mean rate is 354.8 million beats a
second. After a stall the buffered beats may leave in consecutive cycles, so
the receiver must take one beat a cycle at its peak. It may stall at any time.

Test
----

Every flop is a scan flop except the reset synchronizers' asynchronous
stages. ASAP7's scan flop has only an inverted output, so a chain may invert
its data, and the test program takes each chain's polarity from the scan
netlist. The chains are stitched in the clock tree's order after the tree is
built, so the order of flops in a chain follows the tree and not the RTL, and
the test program takes it from the scan netlist as well.

=========  ==========  ==========  =====================================
chain      clock       flops       ports
=========  ==========  ==========  =====================================
0 to 6     clk         1,520 or    ``scan_in[6:0]``, ``scan_out[6:0]``
                       1,521, and
                       1,560 in
                       chain 1
7          reg_clk     89          ``scan_in[7]``, ``scan_out[7]``
=========  ==========  ==========  =====================================

=============  ===============  ===========
pin            functional mode  shift mode
=============  ===============  ===========
``test_mode``  0                1
``scan_en``    0                1
=============  ===============  ===========

In shift mode both clocks run at 10 ns, every clock gate is open through its
test enable, and the reset synchronizers pass the reset pins through. A load
of the longest chain takes 1,560 cycles (15.6 us). Release 1.2's 40 new flops
form one block in chain 1, which release 1.1 had at 1,520 flops. Release 1.3's
flop, a spare, joins chain 5, which grows from 1,520 to 1,521 flops and now
inverts its data, so release 1.2's patterns do not apply to it. Outside test mode every
``scan_out`` is held at 0 by a gate at its chain's end.

Spare cells
-----------

From release 1.2 the block holds 836 spare cells for metal-only fixes, in 38
groups spread over the logic area (1.4% of its cells, 113 um2). They are on
the block's VDD and VSS like every other cell, with their inputs tied low and
their outputs open, so they draw only leakage (about 0.1 uW at TT) and add
no path to the timing models. They appear in the hand-off netlist under names
that begin with ``spare_g``. Release 1.3 uses seven spares of group 14 (two
AO22, two NOR2, an OAI21, an INVx1 and a flop), so 37 groups stay complete and
unused, and the 75 unused spare flops are on no scan chain. A metal-only fix
keeps the outline, the pins and the base layers, and comes with new views.

What was not checked
--------------------

* SRAM timing beyond the typical view. The SRAMs have a typical timing view
  only, which sign-off derates by 10%, so every slack of a path through an
  SRAM, and the models' minimum period, is an estimate. No arc of the Liberty
  models ends or starts at an SRAM.
* The read-back of the netlist, SPEF and SDCs in the timer gave a worst setup
  slack of +20.1 ps at SS and a worst hold slack of +11.0 ps at FF in the
  functional mode (+12.5 ps hold in shift mode). Sign-off, with its own
  extraction, gave +24.8 ps and +11.7 ps (run 28). The read-back was not run
  at TT, and crosstalk was not analysed.
* The GDS was not compared with the abstract, and the abstract carries no
  antenna data.
