Dioptase-CHEST interface
========================

The block has three interfaces. Tones enter on the west edge as a valid/ready
stream, estimates leave on the east edge as a valid/ready stream, and software
reaches the settings and weights through a request/acknowledge register port on
the south edge, on its own clock. The algorithm and the formats of the values
that cross these ports are given in the specification (``doc/plan.rst``).

Ports
-----

Release 2.0 (macro ``chest``) is built with one datapath lane
(``DEFAULT_LANES`` in ``chest_pkg``) and the two-lane derivative (macro
``chest_l2``) with two. Both have the ports, registers and ``ID`` below, and
``est_data`` is 48 bits wide at either lane count.

=========================  ====  =====  ========  ===========================================
port                       dir   bits   clock     use
=========================  ====  =====  ========  ===========================================
``clk``                    in    1                core clock, 941 ps
``rst_n``                  in    1                ``clk`` domain reset, active low
``reg_clk``                in    1                register port clock, 4 ns
``reg_rst_n``              in    1                ``reg_clk`` domain reset, active low
``tone_valid``             in    1      clk       a tone beat is offered
``tone_ready``             out   1      clk       the block takes the beat
``tone_data``              in    64     clk       chain 0 I, chain 0 Q, chain 1 I, chain 1 Q,
                                                  16 bits each, I lowest
``tone_last``              in    1      clk       last beat of a slot
``est_valid``              out   1      clk       an estimate beat is offered
``est_ready``              in    1      clk       the receiver takes the beat
``est_data``               out   48     clk       layer ``l``: I in bits ``24l+11:24l``, Q in
                                                  bits ``24l+23:24l+12``
``est_last``               out   1      clk       last beat of a slot's estimates
``reg_req``                in    1      reg_clk   request level
``reg_write``              in    1      reg_clk   1 for a write
``reg_addr``               in    12     reg_clk   register address
``reg_wdata``              in    32     reg_clk   write data
``reg_ack``                out   1      reg_clk   acknowledge level
``reg_rdata``              out   32     reg_clk   read data, valid while ``reg_ack`` is high
``trace_product_last``     out   1      clk       pulse, last product of a symbol and chain
                                                  entered the phase sum
``trace_rotation_load``    out   1      clk       pulse, that chain's rotation registers
                                                  were written
``test_mode``              in    1                0 in functional operation
``scan_en``                in    1                scan shift enable
``scan_in``                in    8                scan chain inputs
``scan_out``               out   8                scan chain outputs
=========================  ====  =====  ========  ===========================================

Every output that switches comes straight from a flop. A beat is transferred at
a rising edge of ``clk`` where valid and ready are both high.

Tone stream
-----------

The tone order of a slot is given in the specification (3,960 beats per slot).
The block raises ``tone_ready`` when it can take the next beat.

* Between slots, ``tone_ready`` is low until a commit is pending (see
  `Settings and commit`_). The slot's first beat copies the committed settings,
  clears the commit and increments ``SLOT_COUNT``.
* During a slot's intake ``tone_ready`` stays high, so a source that offers a
  beat every cycle delivers the slot in 3,960 cycles.
* After the slot's last beat, ``tone_ready`` is low until the slot's last
  estimate has been accepted on the estimate stream.

The source may lower ``tone_valid`` before its beat is taken.

``tone_last`` must be set on the 3,960th beat and only there. A ``tone_last`` on
an earlier beat ends the slot at that beat, and a 3,960th beat without
``tone_last`` ends it there too. Either way ``FRAMING_ERROR`` is set, the slot
is dropped without any estimate, and in the second case the intake discards the
following beats up to and including the next ``tone_last``. ``tone_ready`` is
low on the edge after the 3,960th beat and high from the next one until the
discard ends, whether or not a commit is pending. The next slot then needs a new
commit. A commit served after the dropped slot's first beat stays pending for
the next slot.

Demapper hold obligation
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs hold one slot. When tones arrive at the air interface's pace, the last
beat of a slot arrives at the end of that slot's 125 us, and the block then
needs the filter pass, both joint passes and the output pass before it takes
the next slot's first tone. During that time ``tone_ready`` is low, and the
demapper must hold the next slot's tones. A symbol lasts 8.9 us, and the
figures below count the symbols that start within that time, with both DM-RS
symbols (1,584 beats each) among them and the rest PT-RS symbols (66 beats).

===============================================  ============  ============
figure                                           two lanes     one lane
===============================================  ============  ============
edges from the last tone to the next first one   46,171        92,283
``tone_ready`` low between them (cycles)         46,170        92,282
time                                             43.4 us       86.8 us
symbols of the next slot held                    5             10
beats the demapper must hold                     3,366         3,696
``tone_ready`` low with ``est_ready`` high, at   46,200        92,400
most (cycles)
===============================================  ============  ============

The edges are counted from the ``clk`` edge that takes a slot's last tone to
the one that takes the next slot's first tone, with ``est_ready`` high and the
next commit pending. The slot's last estimate is accepted 46,169 edges (92,281
at one lane) after its last tone, and ``tone_ready`` rises on the next edge.
The right-hand column applies to ``chest`` and the left-hand one to
``chest_l2``. Each stalled cycle of ``est_ready`` lengthens the time by up to
one cycle.

Estimate stream
---------------

Estimates leave in the order symbol, chain, subcarrier, 44,352 beats per slot,
and ``est_last`` marks the last. ``est_valid`` stays high while the block has a
beat and ``est_data`` and ``est_last`` hold until the beat is taken. The receiver
may hold ``est_ready`` low for any time. With ``est_ready`` high throughout, a
beat leaves every cycle at two lanes and every other cycle at one lane, and a
slot's last estimate is accepted 50,128 cycles (two lanes) or 96,240 cycles (one
lane) after its first tone. The limit is the 125 us slot, 132,812 cycles. After
a stall the buffered beats may leave in consecutive cycles at either count.

Phase monitor
-------------

``trace_product_last`` pulses for one cycle when the last conjugate product of a
symbol and chain enters the phase sum, and ``trace_rotation_load`` pulses when
that chain's rotation registers are written with the result. Both pass the same
number of registers on their way to the pins, so the distance between the pulses
is the phase turn-around. It is at most 16 cycles.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` when the access is done (with ``reg_rdata`` valid for a read),
the master lowers ``reg_req``, and the block lowers ``reg_ack``. The master must
not raise ``reg_req`` again before ``reg_ack`` is low. ``reg_rdata`` is zero
after a write.

The port crosses into ``clk`` as a level handshake through two-flop
synchronizers. A transfer takes about 4 ``reg_clk`` cycles plus 6 ``clk``
cycles. Registers marked ``reg_clk`` below are served on the port's own side and
need nothing from the ``clk`` domain, as long as no transfer to the ``clk``
side is still open. A transfer whose acknowledge level is still high waits for
``clk`` to lower it, so with ``clk`` stopped at that point no further access is
served.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reads of an unlisted address return zero and
writes to it are ignored. Both are acknowledged.

=======  =================  ======  ========  =====================================================
address  name               access  domain    contents
=======  =================  ======  ========  =====================================================
0x000    ``ID``             RO      reg_clk   0x43480003 (0x43480002 in release 1.2,
                                              0x43480001 in release 1.1)
0x001    ``PORT_STATUS``    RO      reg_clk   bit 0 ``CORE_RESET``: the ``clk`` domain is in
                                              reset, as seen through a synchronizer
0x010    ``CONTROL``        RW      clk       bit 0 ``ALIGNED``: the tone stream restarts at a
                                              slot boundary
0x011    ``STATUS``         RO/W1C  clk       bit 0 ``FRAMING_ERROR``, bit 1 ``WEIGHT_ERROR``,
                                              bit 2 ``COMMIT_ERROR`` (sticky, write 1 to clear);
                                              bit 3 ``LOCKED``, bit 4 ``COMMIT_PENDING``,
                                              bit 5 ``SLOT_BUSY`` (read only);
                                              bit 6 ``EST_SATURATED``, bit 7
                                              ``SAT_COUNT_NEW`` (sticky, write 1 to
                                              clear)
0x012    ``SLOT_COUNT``     RO      clk       bits 15:0, slots started since reset
0x013    ``UNLOCK``         WO      clk       any write clears ``LOCKED``
0x014    ``COMMIT``         WO      clk       any write commits the next-slot settings
0x015    ``SAT_COUNT``      RO      clk       bits 17:0, estimate values saturated in the
                                              last completed slot
0x020    ``NEXT_DMRS``      RW      clk       bits 3:0 ``d0``, bits 11:8 ``d1``
0x021    ``NEXT_PTRS``      RW      clk       bits 2:0 PT-RS offset ``o``
0x022    ``NEXT_SCRAMBLE``  RW      clk       bits 15:0 ``nid``, bits 22:16 slot number ``ns``
0x023    ``NEXT_WEIGHTS``   RW      clk       bits 2:0 weight set
0x040    ``WEIGHT_ADDR``    RW      clk       bits 7:0 weight SRAM word
0x041    ``WEIGHT_LOW``     RW      clk       bits 31:0 of the next weight word
0x042    ``WEIGHT_HIGH``    RW      clk       bits 63:32; a write stores the word
                                              ``{WEIGHT_HIGH, WEIGHT_LOW}`` at ``WEIGHT_ADDR``
=======  =================  ======  ========  =====================================================

All ``clk`` domain registers reset to zero, except that ``LOCKED`` is set by
every ``clk`` reset. Register fields that are not listed read as zero.
``SLOT_BUSY`` is set from the cycle after a slot's first beat is taken until
the cycle after its last estimate is accepted, or until the slot is dropped.

Saturation monitor
~~~~~~~~~~~~~~~~~~

Every estimate value is rounded from 16 bits with 4 fraction bits to the
stream's 12 bits (specification, output rounding). A value saturates when its
rounded value lies outside -2048..2047 before it is clipped. Only the upper
limit can be passed: values from 32,760 up saturate, since 32,760 is 2047.5, a
tie that rounds to the even 2048. A value of 32,744 (2046.5) rounds to 2046 and
values from 32,745 to 32,759 round to 2047, and none of them saturates. The
lowest value, -32,768, rounds to exactly -2048 and does not saturate either,
even where the estimate chain clipped it there (specification, Saturation
monitor).

``STATUS.EST_SATURATED`` is set by every saturated value, I or Q, of either
layer. It stays set until software writes 1 to bit 6 of ``STATUS``. When a
saturated value and such a write meet in one cycle, the bit stays set. The
monitor sits ahead of the output unit's 32-beat buffer, so the bit can be set
up to 31 beats before the beat that saturated is offered at the port.

``SAT_COUNT`` holds the number of saturated values of the last completed
slot, from 0 to 177,408 (four values for each of the slot's 44,352 beats), so
it never wraps. It is loaded two cycles after the slot's last estimate has been
rounded. That is before ``est_last`` is offered at the port, so a read issued
after the slot's last beat was accepted returns that slot's count. A read
served in the cycle of the load returns the previous count. The count of a
slot that ends without its last estimate is dropped: a ``clk`` reset clears
``SAT_COUNT`` and the count in progress, and a slot dropped for a framing
error has no estimates and leaves ``SAT_COUNT`` as it was. A ``reg_clk`` reset
changes neither register. Both figures are the same at one and two lanes.

``STATUS.SAT_COUNT_NEW`` (bit 7) tells software whether ``SAT_COUNT`` holds a
count it has not read yet. The bit is set in every cycle in which
``SAT_COUNT`` loads, so by every completed slot, a count of zero included. It
stays set until software writes 1 to bit 7 of ``STATUS``, and when a load and
such a write meet in one cycle, the bit stays set. A ``clk`` reset clears it
together with ``SAT_COUNT``. A slot dropped for a framing error loads nothing
and leaves the bit as it was, and a ``reg_clk`` reset does not change it.

Software reads each count once by polling ``STATUS`` at least every 40 us.
That is shorter than the 50,128 cycles (47.2 us) between two loads at two
lanes, and the 96,240 cycles (90.6 us) at one lane, less the three accesses
of a poll. A poll that finds bit 7 set clears it before it reads the count:

1. Read ``STATUS``. If bit 7 is clear, no slot has completed since the last
   clear, and ``SAT_COUNT`` holds a count already read.
2. Write ``STATUS`` with bit 7 set (and no other bit set, unless those flags
   are to be cleared as well).
3. Read ``SAT_COUNT``.

With that poll interval the next load cannot fall inside the poll that saw the
last one, so step 3 returns exactly the count that set bit 7. A late poll does
not lose the bit either: a load between steps 2 and 3 is returned by step 3
and sets bit 7 again, so the next poll reads the same count once more, and the
count before it is then lost, as it would be without the bit. Reading first
and clearing afterwards would instead clear the bit of a load that falls
between the two accesses, and that count would look already read.

A ``clk`` reset clears ``SAT_COUNT`` and bit 7 and sets ``LOCKED``, so
software that finds ``LOCKED`` set after step 3 discards the count it read.
A ``reg_clk`` reset can end an access without its acknowledge, and software
then issues it again (Register port). A repeated step 2 could clear the bit of
a load that came after the first write, so after a ``reg_clk`` reset software
starts the poll again at step 1.

Settings and commit
~~~~~~~~~~~~~~~~~~~

Settings for a slot are written into the ``NEXT_`` registers, which the running
slot does not use. A write to ``COMMIT`` checks them and copies them into a
committed set, and the next slot's first beat copies the committed set into the
active one. Writes to ``NEXT_`` registers after a commit therefore change only a
later commit.

* A commit while ``LOCKED`` is set is acknowledged, sets ``COMMIT_ERROR`` and
  leaves nothing pending. A commit that was already pending is withdrawn too,
  and the committed set keeps its old contents.
* A commit with settings out of range (``d0 >= d1``, ``d1 > 13``, ``o > 5`` or
  ``ns > 79``) does the same.
* A commit while another is pending replaces it.
* The slot starts internally one cycle after its first beat is taken. A commit
  served in that cycle does not reach the slot and stays pending for the next
  one. A commit served earlier, up to the edge that takes the first beat,
  reaches the slot. Software cannot tell these apart across the asynchronous
  port, so it commits only between slots (``SLOT_BUSY`` low) when the choice
  matters.

A ``clk`` reset clears all settings and the commit, and sets ``LOCKED``. Software
must write ``UNLOCK`` and then reload every ``NEXT_`` register before the next
commit. That way a commit that was in flight across the reset, or issued again
after it, can never start a slot with reset values.

Weights
~~~~~~~

A weight word is written by ``WEIGHT_ADDR``, ``WEIGHT_LOW`` and a write to
``WEIGHT_HIGH``. Software writes weights into a set that the running slot does
not use. A ``WEIGHT_HIGH`` write whose address lies in the running slot's set
(``WEIGHT_ADDR >> 5`` equal to the active set while ``SLOT_BUSY``) is
acknowledged, sets ``WEIGHT_ERROR`` and stores nothing. At a slot's start the
weight bank reads the slot's set during about 32 cycles. A weight write that
meets the load waits for it to end, and is then checked against the new slot's
set. ``WEIGHT_HIGH`` itself takes the written value even when the store is
refused. A store leaves ``WEIGHT_ADDR`` and ``WEIGHT_LOW`` as they are. Weights
cannot be read back.

A ``clk`` reset leaves the weight SRAM's words as they are and clears
``WEIGHT_ADDR`` and ``WEIGHT_LOW``. Until software has written both since the
last ``clk`` reset, a ``WEIGHT_HIGH`` write is acknowledged, sets
``WEIGHT_ERROR`` and stores nothing. That includes a ``WEIGHT_HIGH`` write that
was in flight across the reset and is carried out after it. After a ``clk``
reset software therefore reads ``STATUS``, and if ``WEIGHT_ERROR`` is set it
clears the bit and writes the word of its last ``WEIGHT_HIGH`` write again,
with all three registers. Every other word stored before the reset stands.

Resets
------

Each domain has its own reset, and no port accepts a transfer while the logic
behind it is in reset. Number the rising edges of the domain's clock after the
pin falls 1, 2, 3 and so on. ``tone_ready`` and ``est_valid`` (or ``reg_ack``)
are cleared on edge 3, which is the last edge on which a transfer can happen,
and the logic is reset from edge 4 on, the first edge on which none happens.
After the pin rises the logic runs again from edge 6, counted the same way.
``tone_ready`` can rise on edge 6, so edge 7 is the first on which a beat can
pass, and ``reg_ack`` can rise on edge 7 at the earliest. A pin edge less than
a setup time before edge 1 may move all of these one edge later. Each pin must
stay low for at least 8 cycles of its clock. Register accesses begin only after
both domains have been reset with their clocks running.

``clk`` reset alone
  ``tone_ready`` and ``est_valid`` go low and stay low during reset. A slot in
  progress is abandoned, and its estimate stream stops without ``est_last``.
  After reset the intake discards beats, with ``tone_ready`` high, up to and
  including the next ``tone_last``. Writing ``CONTROL.ALIGNED`` to 1 ends that,
  and the next beat is then taken as a slot's first beat once a commit is
  pending. ``ALIGNED`` ends only this discard after reset. The discard after a
  3,960th beat without ``tone_last`` always runs to the next ``tone_last``.

  A register transfer that the ``clk`` side has not served when its logic is
  reset is not acknowledged. It is carried out once the domain is out of
  reset, and requests wait while it is in reset (``PORT_STATUS.CORE_RESET``
  shows it). The reset cuts the acknowledge level short, so a transfer served
  less than a ``reg_clk`` cycle before the logic's reset may be acknowledged
  or not. A transfer that was acknowledged stays done, and the reset then
  clears its effect. One that was not acknowledged may therefore be carried
  out both before and after the reset. The second time a ``COMMIT`` is refused, because ``LOCKED`` is
  set, and a ``WEIGHT_HIGH`` write is refused with ``WEIGHT_ERROR`` (Weights).
  A second write of 1 to a sticky ``STATUS`` bit also clears a flag set
  between the two (Saturation monitor). Every other write gives the same
  result as once. ``ID``, ``PORT_STATUS`` and unlisted addresses are answered
  on the ``reg_clk`` side, also during a ``clk`` reset.

``reg_clk`` reset alone
  ``reg_ack`` goes low and stays low during reset. The ``clk`` domain keeps
  running and the slot continues. The ``clk`` side sees the reset as the
  request level falling. A request still high when the reset ends is served
  then. A write that was in flight is either carried out in full or not at
  all, and the master must issue it again after reset. The address and data
  hold registers change only while both handshake levels are low, and the
  read-data register loads only while the acknowledge level is low. None of
  them has a reset, so a reset never turns a pending write into one with other
  data. Issuing a write twice gives the same result as once, with two
  exceptions. A second write of 1 to a sticky ``STATUS`` bit also clears a
  flag set between the two writes (Saturation monitor). A second ``COMMIT``
  makes a new pending commit after a slot has taken the first, so a cut
  ``COMMIT`` is issued again only if ``STATUS.COMMIT_PENDING`` reads 0 and
  ``SLOT_COUNT`` still has the value read before it.

Ordering
--------

Where requests meet on one resource, the outcome is as follows.

=========================================  ==========================================
case                                       outcome
=========================================  ==========================================
settings write and slot start              the slot uses the committed set, never
                                           a ``NEXT_`` register directly
commit and slot start in one cycle         the slot takes the earlier commit
weight write and weight-bank load          the load goes first, the write waits
weight write into the running slot's set   dropped, ``WEIGHT_ERROR``
register request during ``clk`` reset      waits, carried out after reset
register request during ``reg_clk`` reset  not seen (``reg_ack`` stays low), served
                                           when the reset ends if still high
two writes to one register                 the later one wins (the port carries
                                           one transfer at a time)
saturation and bit 6 clear in one cycle    ``EST_SATURATED`` stays set
``SAT_COUNT`` read and load in one cycle   the read returns the previous count
``STATUS`` read meets the bit 6 set        the read returns bit 6 as it was, the
                                           next read sees it set
``SAT_COUNT`` load and bit 7 clear in one  ``SAT_COUNT_NEW`` stays set
cycle
``STATUS`` read meets the bit 7 set        the read returns bit 7 as it was, the
                                           next read sees it set
=========================================  ==========================================
