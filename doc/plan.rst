Dioptase-CHEST specification
============================

Dioptase-CHEST estimates the downlink channel of one 200 MHz component carrier at
120 kHz subcarrier spacing. Each slot it takes the DM-RS and PT-RS tones of 132
resource blocks for two receive chains and two layers (four links), tracks the
common phase error of every symbol and chain, and returns a channel estimate for
every subcarrier, symbol and link. The modem carries four copies, one per
component carrier. The block is one flat ASAP7 macro with ten SRAMs, closed at
1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. Release 2.0 is a faster speed grade
of the same function, outline and pins, closed at 1.2 GHz (833 ps) on a layout
that also serves as the 1.0625 GHz part (Speed grade).

This document is the specification. It fixes the algorithm bit for bit, so the
Python reference model in ``model/`` and the RTL give identical estimates. The
ports and registers are specified in the interface description
(``doc/interface.rst``), and the findings of the plan's review are in
``doc/design_review.rst``.

Slot format
-----------

A slot has 1,584 subcarriers (132 resource blocks of 12) and 14 symbols,
numbered 0 to 13. Two symbols carry DM-RS, at positions ``d0 < d1`` that
software sets for each slot. The other 12 symbols carry PT-RS. We call them the
PT-RS symbols and number them ``p = 0 .. 11`` in time order when we need an
index.

The DM-RS is type 1. Layer 0 occupies the even subcarriers and layer 1 the odd
ones, so each layer has a comb of 792 points. Comb point ``n`` of layer ``l``
sits at subcarrier ``k = 2n + l``.

PT-RS occupies every fourth resource block, one tone per block and layer. PT-RS
tone ``m = 0 .. 32`` of layer ``l`` sits on comb point ``n = 24m + o`` of that
layer, that is at subcarrier ``k = 48m + 2o + l``, where the offset ``o = 0 .. 5``
is set per slot.

Tone order
~~~~~~~~~~

The demapper sends the slot's symbols in time order. A tone beat carries one
subcarrier for both receive chains (64 bits, chain 0 I, chain 0 Q, chain 1 I,
chain 1 Q, 16 bits each, I lowest).

* A DM-RS symbol takes 1,584 beats, beat ``k`` holding subcarrier ``k``.
* A PT-RS symbol takes 66 beats. Beat ``t`` holds tone ``m = t >> 1`` of layer
  ``l = t & 1``.

A slot is therefore exactly 2 x 1,584 + 12 x 66 = 3,960 beats, and ``tone_last``
marks the 3,960th.

Number formats and rounding
---------------------------

Every value is a two's complement integer. The table gives the formats that
cross unit boundaries.

=============================  =======  =====================================
value                          bits     scale
=============================  =======  =====================================
received sample, I or Q        16       as delivered
raw estimate, I or Q           16       see below
weight (filter or time)        10       256 is 1.0
filtered value, I or Q         16       as raw estimates
rotation, cos or sin           16       16,384 is 1.0
conjugate product, I or Q      23       see below
phase sum, I or Q              30       sum of 66 products
angle                          16       65,536 is one full turn
estimate, I or Q               12       raw estimate / 16
=============================  =======  =====================================

Two operators define every truncation. ``rnd(v, s)`` divides ``v`` by ``2^s``
and rounds half to even. ``rs(v, s, w)`` is ``rnd(v, s)`` saturated to a
``w``-bit signed range. A complex ``rs`` applies to I and Q separately. The RTL
takes both from ``chest_pkg`` and the model from ``model/fixed.py``.

Complex multiplications are written ``cmul(a, b) = (aI bI - aQ bQ, aI bQ + aQ bI)``
and are exact before their ``rs``. Angles add and subtract modulo 65,536, which
is wrap-around by definition and not an overflow.

Pilot sequences and raw estimates
---------------------------------

The pilots come from the length-31 Gold sequence ``c(i)`` of 3GPP TS 38.211,
section 5.2.1, with ``Nc = 1600``. The descrambler starts ``x2`` from

``c_init(s) = (2^17 (14 ns + s + 1)(2 nid + 1) + 2 nid) mod 2^31``

at each symbol ``s``, where ``nid`` (16 bits) and the slot number ``ns``
(0 to 79) are slot settings. It reaches ``c(0)`` by a jump of 1,600 steps,
computed as a fixed linear map of the starting state.

The pilot of index ``j`` is ``p(j) = (1 - 2c(2j)) + i(1 - 2c(2j+1))``. In a
DM-RS symbol, beat ``k`` uses ``p(k >> 1)``, so both layers of one comb index
share a pilot. In a PT-RS symbol, beat ``t`` uses ``p(t)``.

The raw least-squares estimate of a received sample ``y`` with pilot ``p`` is
``e = rs(y conj(p), 1, 16)``. With pilot parts of plus or minus one the product
is a sum of two samples, and only ``-2 x (-32768)`` pairs can reach the
saturation.

Storage
-------

Eight SRAMs of 256 words by 128 bits hold the raw DM-RS estimates, one for each
chain ``r``, layer ``l`` and DM-RS symbol ``d``. Comb point ``n`` goes to word
``n >> 2`` at slot ``n & 3``, slot ``j`` holding I in bits ``32j+15:32j`` and Q
above it. A symbol fills words 0 to 197.

The 256 x 256 SRAM holds two regions of 32-bit values (I low, Q high), eight to
a word.

* Raw PT-RS: the group of PT-RS symbol ``p`` and chain ``r`` starts at word
  ``9(2p + r)``. Tone ``m`` of layer ``l`` goes to word ``9(2p + r) + (m >> 2)``,
  slot ``2(m & 3) + l``. Words 0 to 215 are used, and the unused slots of each
  group's last word are zero.
* Filtered values: the value ``G(r, l, d, m)`` goes to word
  ``216 + 17r + (m >> 1)``, slot ``4(m & 1) + 2l + d``. Words 216 to 249 are used.

A joint pass then needs, per four tones, one raw word and two filtered words, so
its single port is never asked for two words in one cycle.

The 256 x 64 SRAM holds eight weight sets of 32 words. Set ``w`` starts at word
``32w``.

==============  =====================================================
word in set     contents
==============  =====================================================
0 to 8          frequency row ``q``: taps 0 to 3 in bits 9:0, 19:10,
                29:20 and 39:30
16 to 29        time row of symbol ``s = word - 16``: ``wt0(s)`` in bits
                9:0 and ``wt1(s)`` in bits 19:10
others          not read
==============  =====================================================

The weight bank copies the 23 rows of the slot's set into registers while the
slot's tones arrive.

Wiener filter
-------------

The filter is a real four-tap filter along one layer's comb. The output for
layer ``l`` at subcarrier ``k`` is computed from position ``x = k - l`` (from -1
to 1,583). With ``n0 = floor(x / 2)``, the window starts at
``b = min(max(n0 - 1, 0), 788)`` and the frequency row is ``q = x - 2b + 1``,
from 0 to 8. In the interior ``q`` is 3 on the comb and 4 between comb points.
Rows 0 to 2 and 5 to 8 serve the two band edges. With raw estimates ``R(n)`` of
the link and DM-RS symbol,

``F = rs(sum over i = 0 .. 3 of Wf(q, i) R(b + i), 8, 16)``.

Filter pass
~~~~~~~~~~~

After the last beat of the slot, the filter pass computes the filter output at
every PT-RS tone, ``G(r, l, d, m) = F`` at ``x = 2(24m + o)``, for all four links
and both DM-RS symbols (264 values), and writes them into the filtered region of
the PT-RS SRAM. These values do not depend on phase, so both joint passes read
them instead of the DM-RS SRAMs.

Estimate chain
--------------

An estimate of lane ``l`` (layer ``l``) for chain ``r`` passes the same chain in
every pass.

1. Derotate each DM-RS symbol's filtered value,
   ``D(d) = rs(cmul(F(d), Rd(r, d)), 14, 16)``, where ``Rd(r, d)`` is the
   rotation register of chain ``r`` and DM-RS symbol ``d``.
2. Interpolate in time, ``T = rs(w0 D(0) + w1 D(1), 8, 16)``.
3. Reapply the symbol's phase, ``V = rs(cmul(T, P), 14, 16)``, where ``P`` is a
   rotation.

Because the filter is real and the rotation is common to its four taps,
filtering before derotating gives the same estimate, and it lets the joint
passes reuse the filtered values.

CORDIC
------

The phase estimator turns a sum into an angle by CORDIC vectoring, and the
rotation unit turns angles into rotations by CORDIC rotation. Both run 12 steps
with the arctangent table ``A(i) = round(atan(2^-i) 65536 / 2pi)``, which is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10 and 5. The rotation
vector starts at ``C0 = 39797``, which is ``2^16`` divided by the gain of 12
steps, rounded. All updates in one step use the old values.

**Vectoring with lockstep rotation.** The input is a 16-bit pair ``(X, Y)``.
Set ``x = 8X``, ``y = 8Y`` (20 bits), ``z = 0``, ``c = C0``, ``s = 0``
(19 bits). If ``x < 0``, negate ``x`` and ``y``, set ``z = 32768`` and
``c = -C0``. Then for ``i = 0 .. 11``:

* if ``y >= 0``: ``x += rnd(y, i)``, ``y -= rnd(x, i)``, ``z += A(i)``,
  ``c -= rnd(s, i)``, ``s += rnd(c, i)``;
* else: ``x -= rnd(y, i)``, ``y += rnd(x, i)``, ``z -= A(i)``,
  ``c += rnd(s, i)``, ``s -= rnd(c, i)``.

The angle is ``z`` and the rotation is ``E = (rs(c, 2, 16), rs(s, 2, 16))``.
The rotation follows the vectoring's direction bits, so no second CORDIC runs
after the angle is known.

**Rotation of an angle.** ``cs(a)`` starts with ``z = a``, ``c = C0``,
``s = 0``. If bits 15 and 14 of ``a`` differ, it sets ``z = a - 32768`` and
``c = -C0``. Then for ``i = 0 .. 11``, with ``z`` read as signed:

* if ``z >= 0``: ``c -= rnd(s, i)``, ``s += rnd(c, i)``, ``z -= A(i)``;
* else: ``c += rnd(s, i)``, ``s -= rnd(c, i)``, ``z += A(i)``.

The result is ``(rs(c, 2, 16), rs(s, 2, 16))``. Note that ``cs(0)`` is
(16,384, -4), not exactly one.

Joint passes
------------

A joint pass visits the 12 PT-RS symbols in time order and, within a symbol,
chain 0 and then chain 1. For symbol ``s`` and chain ``r`` it forms, for every
tone ``m`` and layer ``l``, the estimate ``V(s, r, l, m)`` from the filtered
values ``G(r, l, d, m)`` with ``P = (16384, 0)``, and the conjugate product with
the raw PT-RS estimate ``Q(s, r, l, m)``,

``U = rs(Q conj(V), 9, 23)``.

The accumulator adds the 66 products of the group,
``S = sum over m, l of U``. Because ``66 x 2^22 < 2^29``, ``S`` fits 30 bits and
needs no saturation. The sum is cleared at the first product of every symbol
and chain.

The sum is normalized to 16 bits. With ``L`` the bit length of
``max(|SI|, |SQ|)`` and ``h = max(0, L - 14)``, ``X = rnd(SI, h)`` and
``Y = rnd(SQ, h)``. Vectoring gives the change of phase ``z`` and its rotation
``E``. Then

* the tracked angle of the chain moves, ``theta(r) = theta(r) + z``, and the
  angle table keeps ``A(s, r) = theta(r)``;
* both rotation registers of the chain take the change,
  ``Rd(r, d) = rs(cmul(Rd(r, d), E), 14, 16)`` for ``d = 0, 1``.

The next symbol of the same chain is therefore estimated with the phase found so
far, and its sum measures only the change.

**Pass 1** starts with ``theta(r) = 0`` and ``Rd(r, d) = cs(0)``, and uses the
time weights ``w0 = 256`` and ``w1 = 0`` for every symbol. Every angle of pass 1
is thus measured against the first DM-RS symbol, whatever phase the second one
carries.

**DM-RS phases.** The phase of the first DM-RS symbol is 0 by definition. The
phase ``phi(r)`` of the second is taken from its neighbours in the angle table.
Let ``lo = d1 - 1`` count if it is not ``d0``, and ``hi = d1 + 1`` count if it
is at most 13.

* With both, ``phi = A(lo) + rnd(wrap(A(hi) - A(lo)), 1)``, where ``wrap``
  reads the 16-bit difference as signed.
* With one of them, ``phi`` is that neighbour's angle.
* With neither, ``phi = 0``.

**Pass 2** starts with ``theta(r) = 0``, ``Rd(r, 0) = cs(0)`` and
``Rd(r, 1) = cs(-phi(r))``, with ``phi`` from pass 1, and uses the slot's time
weights.

Output pass
-----------

After pass 2 the DM-RS entries of the angle table are set, ``A(d0, r) = 0`` and
``A(d1, r) = phi(r)`` from pass 2's angles by the same neighbour rule. The
output pass loads ``Rd(r, 0) = cs(0)`` and ``Rd(r, 1) = cs(-A(d1, r))`` and
visits symbols 0 to 13, then chains 0 and 1, then subcarriers 0 to 1,583. At each
beat, lane ``l`` computes the filter at ``x = k - l`` for both DM-RS symbols,
derotates, interpolates with the slot's ``w0(s)`` and ``w1(s)``, and reapplies
``P = cs(A(s, r))``. The estimate is ``rs(V, 4, 12)``.

An estimate beat carries the estimates of both layers for one symbol, chain and
subcarrier, and ``est_last`` marks the 44,352nd.

Saturation monitor
~~~~~~~~~~~~~~~~~~

Software scales the Wiener weights and sets the receive gain, and it watches
for estimates clipped by the final rounding. ``V`` has 16 bits with 4 fraction
bits, so ``rs(V, 4, 12)`` can only pass the upper limit, and it does so for
``V >= 32,760``: 32,760 is 2047.5, a tie that rounds to the even 2048. The
monitor (``chest_saturation``) sits beside the output stage and tests each of
the item's values with one AND gate (bit 15 low and bits 14 to 3 high). It
registers the flags of each item, adds their count to the slot's running sum,
and loads the sum into ``SAT_COUNT`` one cycle after the slot's last item, so
two cycles after its last estimate is rounded. Any flag also sets
``STATUS.EST_SATURATED``. At one lane the slot's last item is its layer-1 item.
A slot has at most 4 x 44,352 = 177,408 saturated values, which 18 bits hold.
The model gives both figures for every slot of every case, and the bench checks
them (interface description, Saturation monitor).

The cycle in which ``SAT_COUNT`` loads also sets ``STATUS.SAT_COUNT_NEW``
(bit 7), so that software can tell a count it has not read from one it has.
The monitor passes its ``slot_end`` register to the register file as
``saturated_count_loaded``, and the flag follows the other sticky bits: set by
the load, cleared by a write of 1 to bit 7, with the load winning when both
fall in one cycle (assertion ``count_new_kept``). A ``clk`` reset clears it,
and a slot dropped for framing never raises ``slot_end``.

At one lane, ``item_last`` is ``estimate_last`` and ``estimate_layer``
together. The sequencer only raises ``estimate_last`` on the slot's final item,
which is always a layer-1 item at one lane, so the layer term never decides.
The assertion ``last_item_layer`` checks exactly that in every RTL run at one
lane, so a mutant that drops the term cannot change an output in any run of
the bench. This rests on the runs, not on a proof.

Lanes
-----

``LANES`` sets the size of the datapath, and the RTL builds at one and at two
lanes. A lane is one Wiener filter, derotator and time interpolator, with a
multiplier for each DM-RS symbol where the estimate chain needs one. The
estimates, the SRAM contents and word formats, the register map and the port
are the same at both counts. Only the time a slot takes changes.

At two lanes, lane ``l`` serves layer ``l``, and each cycle the sequencer issues
one item that carries both layers of one tone or subcarrier. At one lane the
datapath serves the layers in turn. Each item carries one layer, and the items
of one tone or subcarrier follow each other, layer 0 first and layer 1 in the
next cycle. The sequencer keeps its two-lane order and spends two cycles on each
step of it, so every unit sees the same sequence of tones and subcarriers, one
layer at a time.

=====================================  =============================  ==============================
                                       two lanes                      one lane
=====================================  =============================  ==============================
filter pass items                      66, both layers each           132, one layer each
joint pass group (symbol, chain)       33 items in a 34-cycle step    66 items in 34 steps of two
                                       sequence                       cycles
products into the phase sum            two a cycle                    one a cycle
output pass                            one beat a cycle               one beat every two cycles
=====================================  =============================  ==============================

The one-lane datapath keeps what depends on the layer for both layers and shares
the arithmetic.

* The Wiener filter keeps a window register for each layer and DM-RS symbol, as
  at two lanes, and selects the item's layer ahead of the tap registers. A
  DM-RS SRAM is read only for items of its own layer, in the cycle of that item,
  and its read register holds the word until the SRAM's next read.
* In the filter pass the window of tone ``m`` starts at ``b = 24m + o - 1`` and
  spans two words, ``A`` and ``A + 1``, for most offsets. At both counts chain 0
  reads ``A`` in one step and ``A + 1`` in the next, and chain 1 repeats both
  reads a step later, so every DM-RS SRAM is read in two steps of each tone. The
  pass runs 76 steps. A 34th tone, read from nothing, only completes the word of
  tone 32, so each chain's last filtered word is written like the others.
* The output of a chain's even tone waits for its odd tone, and the filtered
  word of two tones, both layers and both DM-RS symbols is written with the odd
  tone's layer-1 item. The filter pass never reads the PT-RS SRAM.
* In a joint-pass group a filtered word is read in the first cycle of each even
  step and serves the four items of its two tones. The derotator keeps the odd
  tone's half. At one lane a raw word is read in the second cycle of steps 1, 5
  .. 33. It lands in the cycle in which the first of its eight items needs it,
  and the next one lands in the cycle after its last item, so the phase
  estimator's single raw-word register suffices.
* The phase sum takes one product a cycle. A group still holds 66 products, so
  the bound ``66 x 2^22 < 2^29`` and the 30-bit sum are unchanged. The sum is
  cleared at the group's first item, tone 0 of layer 0.
* The output unit rounds each item and packs layer 0 and layer 1 into one 48-bit
  beat. Its buffer and the sequencer's credits count beats. A beat is issued
  when a credit is free in the cycle of its layer-0 item, and its layer-1 item
  follows in the next cycle.

The lane count is the one whose flat synthesis comes nearer the planned size of
about 50,000 cells (see Units).

Schedule and throughput
-----------------------

The sequencer runs these phases back to back.

=================================================  ============  ============
phase                                              two lanes     one lane
=================================================  ============  ============
intake, one beat a cycle                           3,960         3,960
filter pass, 76 steps                              76            152
joint pass 1, 24 groups of 34 steps and the drain  842           1,684
setup for pass 2                                   17            17
joint pass 2                                       842           1,684
setup for the output pass                          17            17
output pass, 44,352 beats                          44,352        88,704
start, pipeline and port registers                 22            22
slot, first tone accepted to last estimate         50,128        96,240
=================================================  ============  ============

The last row is the bench's measured ``slot_cycles`` in the workload run with
``est_ready`` high. The drain of a joint pass waits 26 steps for the last
group's rotation update, which is longer than needed at one lane.

The SRAMs hold one slot, so the next slot's first tone is accepted only after
this slot's last estimate. The goal is the 125 us slot, 132,812 cycles. Two
lanes take 47.2 us of it and one lane 90.6 us. The demapper's hold obligation
that follows is stated in the interface description.

Phase turn-around
~~~~~~~~~~~~~~~~~

The sequencer does not wait for the phase. Between the last product of symbol
``s``, chain ``r`` and the first product of symbol ``s+1``, chain ``r`` lie the
other chain's group, 34 cycles at two lanes and 68 at one, and the pipeline
from the derotator's input to the accumulator's input is at most 17 cycles. At
two lanes the rotation of symbol ``s`` must therefore reach the derotator within
16 cycles of its last product. One lane leaves more room, and the same limit of
16 cycles holds at both counts. The steps below are counted in cycles and do not
depend on the lane count.

=======================================  ======
step                                     cycles
=======================================  ======
last product into the sum                1
normalize the sum to 16 bits             2
CORDIC vectoring, two steps a cycle      6
lockstep rotation, one stage behind      1
multiply into the rotation registers     2
rotation registers in the derotator      1
total (limit 16)                         13
=======================================  ======

The monitor outputs ``trace_product_last`` and ``trace_rotation_load`` show the
two ends through equal register delays. The testbench measures the distance in
every run.

The accumulator loop is the block's critical loop. It holds a carry-save stage,
a 30-bit carry-propagate adder and the clear multiplexer, which selects
``U0 + U1`` in place of ``S + U0 + U1`` at the first cycle of a group (at one
lane ``U1`` is zero). Each lane's product is registered before the loop. The loop is single-cycle at
941 ps without SLVT cells, and at 833 ps in release 2.0 (Speed grade).

Units
-----

The lane count was set from flat synthesis of the whole RTL at both counts, with
the same script: 71,651 cells at two lanes and 53,064 at one. One lane comes
nearer the planned size of about 50,000, so the design is built with
``LANES = 1`` (``DEFAULT_LANES`` in ``chest_pkg``), and its budget is the
one-lane count. The table counts a second synthesis of each that keeps every
unit whole (runs table, run 9). Run 1 is the first synthesis at two lanes,
before the one-lane datapath was written.

================================  ===========================================  ======  ======  ======
module                            job                                          run 1   two     one
                                                                                       lanes   lane
================================  ===========================================  ======  ======  ======
``chest``                         instances and wiring                         2,449   38      40
``chest_descrambler``,            tone intake, slot framing, pilots, raw       2,594   3,151   3,197
``chest_gold``                    estimates, writes to the DM-RS and PT-RS
                                  SRAMs
``chest_phase_estimator``         conjugate products, accumulator,             7,347   8,842   8,547
                                  normalization, CORDIC vectoring, angle
                                  table
``chest_rotation``                lockstep rotation, rotation updates,         6,323   6,948   6,857
                                  ``cs()`` of stored angles
``chest_wiener``                  four-tap filter per lane and DM-RS symbol    17,526  18,041  10,416
``chest_derotator``               complex multiplier per lane and DM-RS        11,577  11,664  6,353
                                  symbol, rotation registers
``chest_time_interp``             time weights and phase reapplication         8,724   9,222   4,726
``chest_weight_bank``             weight registers and their broadcast         1,459   1,488   1,489
``chest_sequencer``               passes, SRAM addresses and enables, clock    997     1,647   1,640
                                  gate enables
``chest_output``                  rounding to 12 bits, layer packing, credit   3,091   3,122   3,114
                                  buffer
``chest_reg_port``                register port handshake, crossing, settings  1,037   1,232   1,236
wrappers                          SRAMs, clock gates, synchronizers            5,411   6,096   6,086
total, units kept whole                                                        68,535  71,505  53,725
total, flat                                                                    72,931  71,651  53,064
================================  ===========================================  ======  ======  ======

Halving the lanes halves the three units that hold the multipliers, the
Wiener filter, derotator and time interpolator, and leaves the rest. The
wrappers row counts the clock-gate and synchronizer wrappers once each, so the
rows add up to slightly less than the totals. The phase estimator, the rotation
unit, the wrappers and the output buffer are the same at both counts and keep
the one-lane count above the planned 50,000. The wrappers hold every
SRAM's port registers (1,664 flops for the eight 256 x 128 macros alone), and
the output buffer holds 32 beats. Nothing was padded or removed to meet a
number. Release 1.1's synthesis gives 52,069 cells, since the wider clock-gate
banks take fewer gates (run 20).

Clocks and resets
-----------------

``clk`` (941 ps, or 833 ps in the 1.2 GHz grade) runs everything but the register port's own side, which runs on
``reg_clk`` (4 ns, asynchronous). Each domain has its own reset pin, ``rst_n``
and ``reg_rst_n``. A reset synchronizer asserts asynchronously and releases
after two clock edges. Its output then passes three plain flops of the
domain, so the assertion reaches no data input or gate enable at an arbitrary
point of the cycle. The third drives the synchronous resets and the
clock-gate overrides. The port handshake flops (``tone_ready``, ``est_valid``,
``reg_ack``) and the phase monitor's two output flops take a port reset, the
OR of the second and third, which asserts one edge before the logic's reset
and releases with it. A port's ready or valid is therefore already low on the
first edge at which the logic behind it is reset, and no beat is taken into a
register that the same edge clears. ASAP7 scan flops have no asynchronous
reset, so every other flop resets synchronously. Every unit and bank clock
gate is forced open while its domain's reset is asserted, and port handshake
flops and the phase monitor's outputs are on the ungated clock.
The SRAM clock gates take no reset override. Their enable, the registered
request, is cleared by the reset, so an SRAM is not clocked while its wrapper
is in reset. In test mode the
synchronizer's output follows the reset pin.

Reset must be held for at least 8 cycles of its domain's clock. Counting the
domain's rising edges after the pin falls, the ports are cleared on edge 3 and
the logic is reset from edge 4. Counting them after the pin rises, both
releases act on edge 5 and the logic runs from edge 6.

The register file keeps a written flag for ``WEIGHT_ADDR`` and one for
``WEIGHT_LOW``, both cleared by the ``clk`` reset. A ``WEIGHT_HIGH`` write
issues a store only with both set. Otherwise it is answered at once and sets
``WEIGHT_ERROR``, so no store is ever built from the reset values of those two
registers, also when the ``WEIGHT_HIGH`` transfer was in flight across the
reset. The commit is the other write that reads registers the reset clears,
and ``LOCKED`` guards it.

Test
----

Every flop is a scan flop except the reset synchronizers' asynchronous stages.
Eight chains never mix domains: seven equal ``clk`` chains (1,520 or 1,521
flops, one of them 1,560 since release 1.2's ECO) and one ``reg_clk``
chain. They are stitched by location after global placement and again once
the clock tree is built, in the tree's order. The order is a walk of the tree
from its root in which, at every net, the branches are taken in falling order
of their mean clock arrival at FF, and the flops of one leaf net follow each
other by location. The flops of the clock in that order are cut into seven
equal chains. A link then mostly runs from a later branch to an earlier one,
or within one leaf, where its capture clock is no later than its launch clock.
Where two branches overlap in arrival it can be later, and each chain has one
such link by design (below). In release 1.0 the chains were stitched by location alone, and a third
of the links between leaves needed hold buffers, 2,593 in all, because the
capture flop's leaf was clocked later than the launch flop's (runs table,
run 18). Every unit and bank gate takes ``scan_en`` as its test enable, so
shift clocks every register. The SRAM clock gates keep their test enable low.

Each chain's earliest flop is moved to its head, because ``scan_in`` is timed
from the mean clock arrival and entering a chain at its latest flop failed
hold at the port by 29 ps once routed. The link from that flop to the next
carries the chain's whole spread of arrival, and the hold repair buffers it.
On the layout of run 20, 25 scan links in all took hold buffers (28 buffers),
against 2,039 links in release 1.0.

RTL freeze
----------

The RTL is frozen at one lane, at the state that the runs table's run 12
signed off in every functional check (bench, coverage, mutants, gate-level
simulation and equivalence). The outline that 54% starting utilization gives
for it is 302.40 x 151.20 um, 45,723 um2, and the project's floorplan check
measured a utilization of 54.3% at the floorplan. The die area is a goal in the
sign-off configuration. From here on an RTL change needs a reason from a
report, a review or a failing test, and it goes through the same review as the
plan. The freeze at two lanes (run 7, 319.68 x 159.84 um) was lifted for the
lane count.

Release 1.1 changed the frozen RTL once, in the three SRAM wrappers, which now
gate their macro's clock. The reason is the power report of release 1.0's
workload (runs table, run 15), in which the ten SRAM clock pins took 29.9 mW
of 65.7 mW while the SRAMs are enabled in at most 3.1% of the cycles. The
change went through the same review as the plan (design review, rows P1a and
on), and the bench passes bit-exact with the release 1.0 testbench.

Release 1.2 changed the RTL a second time, for the saturation monitor that
software needs to scale the weights and the receive gain. It adds one module
and the monitor's two registers, and changes the ``ID`` value. The review of
the changed specification and the ECO plan is in the design review (rows E1
and on).

Release 1.3 changes it a third time. Software reads ``SAT_COUNT`` once a slot
but cannot tell whether the value belongs to a slot it has already read,
since ``SLOT_COUNT`` counts slots started, not counts loaded. The change adds
``STATUS.SAT_COUNT_NEW``, one register and its read path, raises ``ID`` to
0x43480003, and adds the assertion on the one-lane last item. It is made in
metal only (Release 1.3 metal-only ECO), and its review is in the design
review (rows K1 and on).

Release 2.0, the 1.2 GHz speed grade (Speed grade), changed no RTL. It was
allowed to change the RTL only where a timing report gave the reason, and
only in structure, but synthesis at 833 ps, the tree's repair and the SLVT
stage closed every miss of the reading, and the sign-off's equivalence and
the unchanged bench show the same function at both clocks.

``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` hold the current release's
design as plain files. Release 1.2 kept its RTL change as a patch applied at
build time, so that release 1.1's sources could rebuild its start. A layout
that serves as a start is now rebuilt from the commit of the release that
made it (Release 1.3 metal-only ECO, Start).

Floorplan
---------

The outline is sized from the flat synthesis at one lane (runs table, run 9).
Standard cells take 8,878 um2 with every flop counted at the size of its scan
twin, and the ten SRAMs take 14,731 um2. At the starting utilization of 54%
they need 43,720 um2 of core. The keep-out's part inside the core,
(20 - 2.16)^2 = 318 um2, comes on top, so the core must offer about 44,040 um2.

A 2:1 die with a 2.16 um core margin on each side gives that at a die height of
about 151 um. The SRAMs' pins sit on the M4 track grid only when the row count
is a multiple of eight, so the height is rounded to 544 rows of 0.27 um. The die
is 302.40 x 151.20 um (45,723 um2) and the core 298.08 x 146.88 um.

The SRAMs stand in one row along the north edge, their tops flush with the core.
Their order follows the one-lane datapath's reads. The Wiener filter, derotator
and time interpolator each have one half for DM-RS symbol 0 and one for DM-RS
symbol 1, and in every cycle the half of symbol ``d`` reads one of the four
SRAMs of that symbol, the one of the item's layer and the sweep's chain. The
four SRAMs of symbol 0 therefore stand at the west end and those of symbol 1 at
the east end, each above its half of the datapath. The PT-RS SRAM, which the
joint passes read into the derotator and the phase estimator, and the weight
SRAM, whose registers feed both halves, stand in the middle.

==========================  ===========  ===========================================
position, west to east      macro        contents
==========================  ===========  ===========================================
1, 2                        256 x 128    DM-RS symbol 0, chain 0, layers 0 and 1
3, 4                        256 x 128    DM-RS symbol 0, chain 1, layers 0 and 1
5                           256 x 256    raw PT-RS and filtered values
6                           256 x 64     weights
7, 8                        256 x 128    DM-RS symbol 1, chain 0, layers 0 and 1
9, 10                       256 x 128    DM-RS symbol 1, chain 1, layers 0 and 1
==========================  ===========  ===========================================

The measured utilization at the floorplan is 54.3%.

The SRAMs are mirrored in pairs so that each pair's pin edges face a shared
channel of 10 um, which holds their port registers and hold buffers. A pair
holds the two layers of one chain and DM-RS symbol, which the datapath reads
in alternate cycles. The row is 8 x 16.72 + 33.25 + 16.72 + 5 x 10 = 233.7 um
wide and is centred in the 280.2 um of core west of the keep-out. The 84 um
tall SRAMs leave a logic strip of 62.9 um below them. The placer keeps the
centre of that strip, where the weight bank's broadcast meets both halves of
the datapath, at 30% density while it spreads the cells.

The 20 x 20 um keep-out at the die's northeast corner holds a placement blockage
and an obstruction on every routing and cut layer. Tones enter on the west edge
and estimates leave on the east edge. Everything else is on the south edge,
with the register port in its middle third. Pins are on M4 and M5.

Power
~~~~~

The rails are M1 and M2 follow-pins. Straps on M8 and M9 carry the supply, and
the block's supply pins are the M9 straps. Signals and clocks route on M2 to
M7. Static IR drop must stay under 3% per rail, with 1.5 mW for each 256 x 128,
2.5 mW for the 256 x 256 and 1 mW for the 256 x 64 added to the cells' power.

**Budget.** The limit of 3% at 0.7 V is 21 mV. In the modem the drop in the
top's grid adds to the drop in ours, so the block takes at most 1% (7 mV) and
leaves 2% (14 mV) to the top. Sign-off holds the block's pins, the whole M9
straps, at the supply, so our 1% covers the rails, the via stacks and the SRAMs'
supply straps, and the top's 2% covers its own grid and the drop along our M9
straps between the points where it feeds them. The grid is sized for the
workload's power at TT, about 70 mW or 100 mA a net, of which the SRAMs take
45.5 mW and the cells the rest, about 1 uA per um2 of logic.

**Rails and stacks.** An M1 and an M2 rail of 18 nm in parallel make 28 ohm per
um, and a via stack of two cuts a via from M2 to M9 is about 40 ohm. A load I
halfway between two stacks P apart drops I r P / 4 along the rail and I R / 2
in a stack. For a leaf clock buffer of about 43 uA that is 1.7 mV at P =
2.7 um, 2.5 mV at 5.4 um and 4.1 mV at 10.8 um. The channels between the SRAMs
bind, because their rails are short and carry the SRAMs' port registers and
clock buffers, so every rail gets a stack at each crossing with an M9 strap of
its net, every 2.7 um.

**SRAMs.** Over an SRAM, M2 and M4 lie inside its obstruction, and M6 is the only
signal layer that runs east-west. Stacks from each of an SRAM's M4 supply
stripes (one a net every 0.768 um) up to every M9 strap that crossed it put
about 13,000 stacks through M6 there, and the global router found over 2,000
gcell edges above their reserve over the SRAM row (runs table, run 10). The
stripes now end on M5 straps 0.408 um wide, the widest M5 under its 480 nm
limit that is an odd multiple of its 24 nm width, 4.18 um apart and 2.8 um
clear of the SRAM's pin edge. Only these stack up to M8, with four cuts a via,
which keeps the M7 landing at 374 nm under its 640 nm limit, and M8 carries the
current to the nearest M9 strap of its net. The 256 x 64 binds, with 4 mW in
42 um of height: its 23 stacks of about 7 ohm a net carry 250 uA each and drop
1.8 mV, M8 adds up to 1.7 mV and the rest 0.5 mV, about 3.8 mV or 0.54%. With
M8 at 10.8 um a net the stacks carry twice the current, so M8 runs every 5.4 um
a net.

**Straps.** An M8 strap sits between two rails 0.27 um apart at 0.08 um wide,
clear of the rails' stacks. The M9 pitch of 2.7 um a net is set by the rails,
and two straps of 0.8 um with gaps of 0.55 um fit in it (0.50 ohm per um). A
strap over a 256 x 64 carries 22 uA per um of its length. Fed only at its two
ends it would drop 13 mV, nearly all of the top's share, but fed at least every
50 um it drops at most 3.5 mV (0.5%), so the integration notes ask the top to
feed the straps at that spacing.

====================  ==================================================
part                  size
====================  ==================================================
rails                 M1 and M2, 18 nm, each net every 0.54 um
M9 straps, the pins   0.8 um wide, 0.55 um apart, each net every 2.7 um
M8 straps             0.08 um wide, each net every 5.4 um
rail stacks           M2 to M9, two cuts a via, every 2.7 um along a rail
SRAM straps           M5, 0.408 um wide, each net every 4.18 um
SRAM stacks           M4 to M5 at every stripe, M5 to M8 at every M8
                      strap, four cuts a via
====================  ==================================================

Sign-off measured 0.45% on the one-lane layout (runs table, run 11), which
leaves 0.55% of the block's 1% as margin. Release 1.1 takes 34.7 mW in the
same workload (run 20), about half the power the grid was sized for, since
the SRAM clocks are gated. The grid was kept as released, with the outline and
the top's feed points, and sign-off measured 0.45% on VSS and 0.41% on VDD.
The worst drop is now at clock-tree buffers in the logic strip rather than at
the SRAMs. Release 1.2 takes 34.76 mW (run 25) and sign-off measured 0.45% again.

Spare cells
~~~~~~~~~~~

Release 1.2 adds spare cells to the routed block, so that a later fix can be
made in metal only. They stand in 38 groups of 22 cells, 836 cells in all
(1.4% of release 1.1's 57,913), and take 113.0 um2. Every group holds the same
cells, all RVT, with their inputs tied low through the group's own TIELO and
their outputs open.

=========  =======  =====  ======================================
kind       cell     count  typical use
=========  =======  =====  ======================================
``inv``    INVx1    3      inversion, a multiplexer's select
``inv4``   INVx4    1      a stronger inversion or a longer wire
``buf``    BUFx2    1      a delay or a split load
``buf4``   BUFx4    1      a long wire or a high fanout
``nand2``  NAND2x1  2      gating, a missing term
``nor2``   NOR2x1   2      gating, a missing term
``aoi21``  AOI21x1  1      and-or terms
``oai21``  OAI21x1  1      or-and terms
``aoi22``  AOI22x1  1      an inverting multiplexer
``oai22``  OAI22x1  1      or-and terms
``ao22``   AO22x1   2      a 2:1 multiplexer
``xor2``   XOR2x1   1      a parity or a compare
``xnor2``  XNOR2x1  1      a compare
``flop``   SDFHx1   2      a missing register or a pipeline stage
``gate``   ICGx5    1      a clock gate for a bank of up to 16
``tielo``  TIELOx1  1      the low level for the group's inputs
=========  =======  =====  ======================================

The kit's 7.5-track library has no 2:1 multiplexer. An AO22 with an INVx1 on
the select makes one (A1 = A, A2 = select inverted, B1 = B, B2 = select), and
an AOI22 wired the same way gives the inverted output. Two of the three INVx1
are meant for the two AO22. The flops are the scan flops of the swap after
the floorplan, and the gate is the size of the bank gates. No TIEHI is
needed, because a low level on every input is a quiet state for every kind
(the flops and the gate see no clock edge).

**Grid.** Every point of the logic area lies within 40 um, counted along x
plus along y, of every cell of one complete group. The logic area is the core
less the SRAMs with their 1.08 um halo and the keep-out. The groups stand on
a grid over the logic strip, one beside each SRAM's pins, and on grids at the
strip's pitch in the three wider spaces above the strip.

===================================================  ============  ======
area                                                 grid          groups
===================================================  ============  ======
logic strip, 298.1 x 61.8 um                         9 x 2         18
SRAM pin channels, beside each SRAM's pins           one per SRAM  10
west of the SRAM row, 22.2 x 85.1 um                 1 x 3         3
east of the SRAM row, 40.0 x 85.1 um, less keep-out  2 x 3         5
under the weight SRAM, 24.6 x 42.0 um                1 x 2         2
===================================================  ============  ======

The strip's pitch is 33.1 x 30.9 um, and a group stands at the centre of each
grid cell. A group beside an SRAM stands in the middle of the 10 um channel,
a quarter of the macro's height from its bottom when the pins face east and
from its top when they face west, so the two groups of a shared channel stand
42 um apart. The site of the east grid that falls in the keep-out is dropped.

**Placement.** The spares go into the free sites of the routed database, and no
other cell moves. Each group's cells are taken widest first, and each goes to
the free place nearest its site, so a group spans about 3 um. Placed on a
database with fill, the script takes out only the fill cells under those
places and fills the remains of cut runs again. In the ECO the fill is already
out (Release 1.2 ECO) and comes back after routing. The spares and their tie nets are dont-touch, so the routed repair
leaves them alone, and the ECO's incremental route wires the ties. Groups are
numbered from west to east, and a cell is named by its group, kind and index
(``spare_g07_nand2_1``, ``spare_g07_tielo``, tie net ``spare_g07_low``).

On a copy of run 20's routed database, with its fill, the spares took out
4,072 fill cells.
The worst point lay 35.2 um from its nearest complete group, at the east edge
just below the keep-out. Placement took 1.6 s, and routing the 38 tie nets
took 1.2 s of global and 3.6 s of detailed routing, which ended with no
violation. Setup and hold slack on the flow's extraction (+19.5 ps and
+11.8 ps) were the same as without the spares, and the routed netlist with
the spares was proved equal to the RTL.

**Area and leakage.** The spares take 113.0 um2, 1.2% of release 1.1's cell
area of 9,265 um2. With their inputs held low and no clock, they draw leakage
only, 0.12 uW at TT in sign-off's power report of run 25, which is 0.01% of
the cells' leakage and nothing measurable in the workload's 34.76 mW.

**Metal-only fixes.** A fix takes its cells from the nearest complete group.
For each input it uses, the connection to the group's tie net is cut in metal
and the input is joined to the logic to fix, and the open output is joined to
its load. Inputs that the fix does not use stay on the tie, and the tie net
stays as long as any cell of its group is spare. A spare flop's CLK is cut
from its tie and joined in metal to a nearby clock-tree leaf net of its
domain, such as a bank gate's output, whose load and skew must then be timed
again. Its SE and SI may stay tied, which keeps the flop off the scan chains,
or be joined to ``scan_en`` and a chain. The clock gate is used the same way,
with CLK on a leaf net, ENA on its enable, SE on ``scan_en`` and GCLK driving
the registers it gates. The spare flops are on no chain, and the scan check
leaves out flops named as spares.

``make spares-check`` reads the final DEF, finds every group by name and holds
it to the table, measures the distance on a 0.25 um sampling of the logic
area, and fails on a spare input that is not on its group's tie or a spare
output that is connected. ``make spares-check-bad`` runs it on two copies of
the same DEF, one without the group nearest the northwest corner and one with
a spare output joined to a logic net, and both must fail.

Clock tree
----------

Each clock gets its own register tree with a skew bound of 40 ps, which is 4%
of the period and keeps the port registers near the mean arrival that the port
budgets count from.

SRAM clocks
~~~~~~~~~~~

Each SRAM wrapper gates its macro's clock with the registered request that
drives the macro's chip enable (``u_macro_clock``), so the macro is clocked
only on the edges that carry a read or a write. The macros' timing view charges
1.345 pJ to the clock pin on every rising and every falling edge, whatever the
chip enable, which at 1.0625 GHz is 2.86 mW a macro. On release 1.0 the ten clock pins took 29.9 mW
of the 65.7 mW in the workload (runs table, run 15), while the workload enables
each DM-RS SRAM in 3.1% of its cycles, the PT-RS SRAM in 1.5% and the weight
SRAM in 0.05%. The macro ignores an edge without a request, so the gated clock
gives the same reads and writes on the same edges. The gate stays shut in
reset, where the request register is cleared, and its test enable is tied low,
so in shift the macro is clocked only where the chain loads a 1 into that
register.

The timing of the gated clock is set by hand rather than left to hold repair.
An SRAM input needs 50 ps of hold (55 ps with the 10% derate on the macro's
checks), more than a request register's clock-to-output at FF, so a macro
clocked with its registers needs hold buffers on most of its inputs. In
release 1.0, 5,400 hold buffers stood ahead of the inverters into the SRAM
inputs (runs table, run 18). The macro's clock must therefore lead its request
registers at FF. It must not lead its read-data registers by too much at SS,
though, because the macro's typical-only view gives the same 218 ps
clock-to-output at every corner, and with a large lead the read data reaches
those registers before their hold ends.

Each gate is taken off the clock net before the tree is built. After the tree
it is placed beside the macro's clock pin with a BUFx12 after it, and fed from
an ungated tree net within 150 um. A first tap gives the delay from tap to pin.
Then the eight taps whose arrival comes nearest a lead of 45 ps at FF over the
earliest request register are each tried. The one with the largest worst hold
slack stands, counting the inputs at FF, less 15 ps that routing takes from
them, and the read-data registers at SS. The gate and its wire load the tap's
net and delay every register below it, so a tap that costs the design's worst
register setup slack more than 5 ps is passed over. The gate's enable comes from a
register clocked after the gate, so its setup and hold at the gate have the
whole cycle. The read path gains the lead, and the request registers' paths
into the macro lose it, which they have to spare (one register and a short
wire in a 941 ps cycle).

=============================================  =====================
figure, run 20, clock-tree stage               range over the macros
=============================================  =====================
lead at FF over the earliest request register  27 to 55 ps
lead at SS over the latest read register       63 to 136 ps
worst hold at the inputs, FF                   15 to 98 ps
worst hold at the read registers, SS           60 to 93 ps
=============================================  =====================

These are estimates, from placement parasitics and from the macros'
typical-only view, with the SDC's derates: the macro's delays and checks take
0.90 early and 1.10 late, and every other cell 0.95 and 1.05. Routing then
takes up to about 30 ps from the input hold, and the routed repair buffers
what remains (runs table, run 19). Sign-off times the routed block.

Clock gates
~~~~~~~~~~~

There is one clock gate for each datapath unit (Wiener filter, derotator, time
interpolator, phase estimator and rotation), enabled by the sequencer in the
passes that use the unit. The sequencer, the intake, the register port and the
output run on the ungated clock. Below and beside the unit gates, synthesis
infers a gate for every bank of four or more registers with a common enable,
and it splits larger banks into gates of at most 16 registers. The unit gates
are ICGx1 cells in the RTL, and the bank gates are ICGx5.

The bank width and the gate size were chosen from the workload's power at TT
(runs table, run 17). Every size from ICGx1 to ICGx5 loads the clock with the
same 2.2 fF, as much as four or five register clock pins, and that pin
switches on every edge. In release 1.0 synthesis used ICGx1 only and split
every bank into gates of five or six registers, the most an ICGx1 drives. That
gave 1,550 gates on the ungated part of the tree (1,560 with the SRAM gates of
run 16), and the tree builder put a
buffer behind 982 of the 1,055 six-register gates to meet its 37.5 ps slew
aim at the registers. ICGx5 has the drive for 16 registers and their wire, so
the same registers now need 619 gates, the ungated top of the tree shrinks
from 212 to 133 buffers, and the tree as a whole from 1,636 to 375. The DC
gates stay barred, because they load the clock with 5.9 fF and take 2.5 times
the energy an edge.

The leaves aim at a slew of 60 ps at SS, so 549 of the 619 gates drive their
registers with no buffer behind them. The kit bounds the slew at register
clock pins to 60 ps at TT, and on the routed block of run 20 the worst of them
sees 40.1 ps there. At SS the Liberty limit of 320 ps applies. The layout's list of barred cells must allow
ICGx5, or the tree builder sizes the bank gates down to ICGx1 and buffers them
again.

=======================  ==============  ==============  ==============  ===============
figure, TT workload      ICGx1, 5 or 6   ICGx1, 5 or 6   ICGx5, up to 8  ICGx5, up to 16
                         registers,      registers,      registers,      registers,
                         37.5 ps aim     60 ps aim       60 ps aim       60 ps aim
=======================  ==============  ==============  ==============  ===============
clock gates              1,560           1,560           1,155           619
clock power              6.08 mW         5.54 mW         4.56 mW         3.31 mW
register power           4.91 mW         4.84 mW         4.92 mW         4.91 mW
other cells              9.02 mW         9.02 mW         9.08 mW         9.27 mW
logic power              20.01 mW        19.41 mW        18.57 mW        17.49 mW
cell area without SRAMs  10,011 um2      9,760 um2       9,784 um2       9,506 um2
=======================  ==============  ==============  ==============  ===============

Every column has the SRAM clock gates of run 16, and its gate counts include
them and the five unit gates. Banks of
32 registers needed a buffer behind 188 of their 354 gates again (652 tree
buffers at the same aim), judged at the clock-tree stage. The price of the
wider banks is skew. The port registers lie within 31.6 ps of the mean arrival,
against 20.8 ps before, where the clock check allows 47 ps (5% of the period),
and the setup slack at SS fell from +45.4 to +31.5 ps on that layout.

The tree of ``clk`` is still shaped by its gates rather than its register
count. A datapath register waits for the trunk, a unit gate, a branch across
its unit and its bank gate. The ungated registers are padded to the same
arrival, because the builder's own reserve for routing takes up the skew bound
and the tree aims at no skew at all.

The clock wires are estimated on M6 (11.9 ohm/um) rather than M5
(19.3 ohm/um). The router lays most clock wire on M6 and M7 and only 8% on M5,
so a tree built for M5 wires got more stages than the routed wires need. Built
for M6, the same two-lane placement gave a tree one level shallower that
arrived 18 ps earlier once routed, with 5 ps less skew and 870 fewer hold
buffers. Setup slack did not improve. The table compares the two on that
placement, routed and extracted, with the flow's own timing.

=====================================  ===================  ===================
figure (two-lane layout, run 8)        clock wires on M5    clock wires on M6
=====================================  ===================  ===================
insertion delay at SS, min/mean/max    295 / 316 / 332 ps   280 / 298 / 312 ps
skew at SS                             36.8 ps              31.6 ps
setup WNS at SS                        +34.1 ps             +30.6 ps
hold WNS at FF                         +6.9 ps              +7.1 ps
clock buffers                          1,775                2,101
hold buffers                           7,507                6,639
tree levels                            8 to 10              7 to 9
=====================================  ===================  ===================

Larger trunk buffers (BUFx16f), a slower slew target at the leaves (50 ps) and
copies of the clock gates were also tried on that placement, with ICGx1 bank
gates. Each gave more skew and more hold buffers.

Timing budget
~~~~~~~~~~~~~

The slow corner leaves 941 - 28 = 913 ps for a path, less the 5% derate, and
833 - 28 = 805 ps in the 1.2 GHz grade. The
longest paths by design are two CORDIC steps (about 340 ps each), the accumulator
loop (carry-save stage, 30-bit adder and clear multiplexer) and the Wiener
filter's sum of tap pairs. Each was given a cycle of its own.

Hold is repaired with a margin of 5 ps after the tree and of 8 ps on the routed
block. A block's hold reads 4 to 6 ps worse in flat timing at the top than
alone, so the routed margin covers that with 2 ps to spare. The SRAMs' inputs
need 50 ps of hold at every corner, and their clocks lead their request
registers for it (SRAM clocks). The tightest hold paths left are the input
ports, whose minimum delay is 0 at the mean arrival, and register pairs under
different bank gates.

Release 1.2 ECO
---------------

The scripts and files that this section and the next one name (``eco/``,
``eco13/`` and their make targets) belong to the commits of releases 1.2
(ae9288c) and 1.3 (7ed305e), which rebuild them; release 2.0's flow places
its spares itself and no longer carries them.

Release 1.2 adds the saturation monitor to release 1.1's routed database as
an ECO, because the modem top places release 1.1's abstract and its timing is
closed. Every placed cell, the pins and the outline stay where they are, new
cells go into free sites, and only the nets they touch are routed again.

Start
~~~~~

Release 1.2 (commit ae9288c) kept release 1.1's RTL and scripts as they
were, so that its ``make final`` built release 1.1's routed database in
``build/flow``, held by SHA-256 to run 20's DEF and netlist. Its RTL and bench
changes were patches applied to a copy of the sources. That commit still
rebuilds both layouts, and release 1.3 uses it so (Release 1.3 metal-only
ECO, Start). The paragraphs below describe release 1.2's ECO as that commit
makes it.

Patch
~~~~~

The patched RTL is synthesized with the same script. Registers pair by their
RTL names between the new netlist and the routed one. The patch
(``eco/build_patch.py``) takes from the new netlist

* the 40 registers that the routed netlist lacks (``u_saturation`` and
  ``saturated_flag``), as scan flops of the same size and Vt,
* the new next-state logic of the registers that ``eco/changed_registers.txt``
  names, which are the registers whose next state the RTL change alters: the
  reg_clk side's ``port_state``, ``request_level``, ``reg_ack`` and
  ``reg_rdata``, and bits 17 to 0 of ``read_hold``,
* and the fan-in cones of both, down to registers, clock gates, SRAMs and
  ports, which are found in the routed netlist by name.

That is 327 logic cells and two ICGx5 gates for the ``SAT_COUNT`` bank. The two
gates of ``reg_rdata`` group the same registers in both netlists, so they stay
and only their enable input is rewired. The old cones of the changed registers
are then left without loads, and those 154 cells are removed. The sign-off
configuration of the ECO lists exactly these under its frozen check's
exceptions. Equivalence of the result with the new synthesis is sign-off's
``equiv`` check, and the project's own equivalence job proves the routed
netlist equal to the patched RTL, so a register missing from the list fails
both.

Clock taps and scan
~~~~~~~~~~~~~~~~~~~

A new gate's clock input joins the tree net that feeds an existing gate within
40 um, the one whose registers' mean arrival is nearest the mean arrival of the
registers that the new bank exchanges data with. A new flop without a gate
joins an ungated leaf net within 40 um by the same rule, at most two new flops
on one leaf, so that no leaf's arrival moves. The arrivals come from the
start's extracted wires at FF.

===========================  ==========================  =====================
registers                    tap                         arrival, FF
===========================  ==========================  =====================
``SAT_COUNT``, two banks     nets of clockgate$_420 and  156.8 and 156.2 ps,
                             clockgate$_9                target 159.0 ps
``running_count``, 18 flops  nine leaves, two each       152.9 to 156.8 ps
``flags``, ``slot_end``,     four leaves                 146.7 to 152.6 ps
``saturated_flag``
===========================  ==========================  =====================

The 40 new flops join one chain as a block, latest clock first, between two of
its flops whose arrivals bracket theirs as closely as any link does (at a cost
of 30 ps against a perfect bracket), which is how release 1.1 orders its
chains. That chain grows from 1,520 to 1,560 flops.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The global router starts incrementally from the start's routes before the
first edit. Fill is taken out, every start cell is held FIRM, the new cells
start at the mean place of the cells they connect to and are legalized into
the free sites, and the spare cells follow (Spare cells). The wires of the 805
nets whose pins changed are removed, and the incremental global route routes
them. Detailed routing then works on the whole block and finds them. Repair
runs on the routed block, only on new cells and touched nets, since every start
cell and every untouched net is marked dont-touch for it. It is the router's
routed repair, which routes and extracts again after each round and keeps a
round only if it gained, so its buffers leave it routed. Fill is laid again at
the end, and the final stage stops if any net with two or more pins has no
wire. Sign-off's frozen check then compares placement, pins, pin order and
outline with release 1.1's DEF. It leaves fill cells out of the comparison.

A tap adds two clock pins and their wire to a leaf, so the start registers on
a tapped net are clocked a little later. The final stage reports, for every
tapped net, the arrival at its start registers before and after, and the worst
setup and hold slack of the paths that end at them.

Timing of the ECO
~~~~~~~~~~~~~~~~~

The ECO times with the router's own extraction (``extract_parasitics
-for_timing``, one RC corner from the kit's rules) and the SS and FF
libraries. Release 1.1's stage reports used the extraction without
``-for_timing``, which read hold on the input-port paths 40 ps lower than
sign-off. On release 1.1's routed database the two read:

===============================  ==========  ==========  ==========
figure, release 1.1 (run 20)     plain       for timing  sign-off
===============================  ==========  ==========  ==========
setup, SS                        +48.5 ps    +19.5 ps    +24.9 ps
hold, SS                         -31.5 ps    +33.7 ps    +33.1 ps
hold, FF                         -22.4 ps    +11.8 ps    +11.7 ps
worst hold path, FF              tone_last   derotator   derotator
                                 input       scan link   scan link
===============================  ==========  ==========  ==========

So the ECO's hold figures stand for sign-off's, and its setup figures are
about 5 ps pessimistic. The plain column is in fact timed without wires:
without ``-for_timing`` the extraction goes only into the SPEF, and the timer
of the same session sees no parasitics (Accumulator figure). Release 1.1's own scripts are not changed for this,
since they must rebuild the start as it was.

Recovering setup
~~~~~~~~~~~~~~~~

Setup fell from +42.1 to +24.9 ps in release 1.1 because the shallower tree
puts the descrambler's Gold generator under gates whose branches differ: the
path from ``product[4]`` to ``x2[10]`` is launched about 67 ps after its
capture. The ECO leaves it, since it may not move start cells. A base-layer
release could recover it by putting the Gold generator's registers in one bank
under one gate, or by building their gates' branches to the same arrival (a
skew group in the tree). Either needs a new tree, which an ECO cannot give.

Release 1.3 metal-only ECO
--------------------------

Release 1.3 puts ``SAT_COUNT_NEW`` and the new ``ID`` into release 1.2's
routed database in metal only. Release 1.2's base layers are done: every
cell, every fill cell and the power grid stay exactly as they are, and the
change uses the spare cells that release 1.2 placed. Only wires and vias on M1
to M4 change, and everything on M5 and above stays as it was.

Start
~~~~~

Release 1.2's layout is rebuilt by release 1.2's own commit, whose hash is in
``eco13/base_commit``. ``make base-release`` extracts that commit from the
clone's history into ``build/base12/src`` and runs its ``make eco-final``
there with none of the calling make's variables. That make rebuilds release
1.1's layout from release 1.1's sources, holds it to run 20's DEF and netlist
by SHA-256, and makes release 1.2's ECO. Its DEF and netlist are then held to
run 25's by SHA-256 (``eco13/start.sha256``). A clean clone therefore needs
its full history (not a shallow clone). Only a change of the named commit
rebuilds the start, and the ECO's stages read it and write only into
``build/eco13``. Run 27 rebuilt the start twice from the commit with both hash
checks passing.

Patch
~~~~~

The RTL is synthesized with the same script. The change touches three
registers: the new ``count_new_flag``, bit 7 of ``read_hold`` (the read data
held for the crossing back) and bit 0 of ``reg_rdata`` (the ``ID`` read). The
mapping (``eco13/mapping.txt``) builds their new logic from spare kinds and
from nets of the start that already carry the terms it needs, which were found
by reading the new synthesis's cones beside the start's:

==================  ======  =================================================
net                 spare   function
==================  ======  =================================================
``status_clear``    NOR2    write to ``STATUS`` with data bit 7 set, from the
                            start's inverted status write and ``hold_data[7]``
``count_held_n``    AO22    ``slot_end`` low and (flag low or clear)
``count_new_next``  NOR2    next state, zero under the ``clk`` reset
``count_new_n``     SDFHx1  the flag, kept inverted as synthesis keeps it
``status_bit7_n``   OAI21   the start's term for bit 7's other sources, pulled
                            low on a ``STATUS`` read with the flag set
``status_bit7``     INV     its inversion, into the start's AO21 in place of
                            the old term
``id_bit0``         AO22    the start's bit 0 term or the ``ID`` read term
                            that bits 1, 19, 22, 24, 25 and 30 share
==================  ======  =================================================

All seven come from spare group 14 at (117.9, 17.4) um, the complete group
nearest to the start cells they join. ``eco13/map_patch.py`` takes the mapping,
puts each new gate on a spare of the group, and checks the patched start
netlist against the new synthesis before any layout step: the next state of
every register that the patch reaches is evaluated from the same register
states in both netlists, with the kit's cell functions, on 65,536 vectors in
which each register bus of up to 12 bits holds a value below 128 half of the
time, so that address decodes are met. Any difference stops the stage, and a
mapping that leaves the flag out of ``STATUS`` must fail it (``make
eco-map-bad``). The proof is the project's equivalence job and sign-off's
``equiv`` check on the routed netlist. The flag register keeps the name of its
spare, ``spare_g14_flop_0``, so the equivalence job is told which register of
the synthesis it stands for, taken from the mapping check's report. The job
takes this only as a hint for pairing registers, and without it the search
ended undecided (run 28).

Clock leaf and scan
~~~~~~~~~~~~~~~~~~~

The spare flop's clock pin joins an ungated leaf of ``clk``, since the flag
can change in any cycle (load, clear, reset). Among the leaves with a register
within 40 um, the one whose registers' mean FF arrival is nearest the mean
arrival of the registers that the flag exchanges data with is taken, as
release 1.2 chose its taps: ``clknet_leaf_86_clk``, 25 registers at 146.3 ps
against a target of 146.7 ps. The flop joins scan chain 5 between two
registers of the same leaf (``committed_scramble_start[5]`` and ``[9]``), so
the shift paths see no skew, on a link whose wire lies on M1 to M4. Its scan
enable is the enable net of the register after it. Chain 5 grows from 1,520
to 1,521 flops, and since the scan flop has only an inverted output, the chain
now inverts where release 1.2's did not. The test program takes each chain's
length and polarity from the scan netlist, and the project's scan check
traces both (``make scan-sim``). Only spare flops whose data input is still on
their group's tie may stay off the chains.

The arrival target averages every register within four cells of logic of the
flop, across nets of at most 20 pins. That includes a few ``reg_clk``
registers (``hold_data``, ``hold_address``), which cross by a qualified
crossing and take no part in the flag's timing, so the target is a guide, and
the timing after routing is what decides (Timing).

Routing
~~~~~~~

Only the touched nets are routed, and every other wire is held by the
held-net method: in the routing session every routed net that is not routed
again is made special, with its wire copied as special wires, so that the
detailed router treats it as fixed metal, and its own wire goes back unchanged
afterwards. A touched net is routed whole if it is new or lost a pin, or if
its old wire lies on M1 to M4 anyway. A net that only gained pins and has wire
above M4 keeps its wire: its new pins are routed, with its nearest old pin,
as a scratch net whose wire is then added to the net's own. The new wire is
limited to M2 to M4.

=================================  ======
nets                               count
=================================  ======
touched                            19
routed whole                       15
kept, with a branch added          4 (reset, the inverted ``STATUS`` select,
                                   ``hold_data[7]``, the clock leaf)
=================================  ======

The router's markers between a branch net and its own scratch wire go when the
two join, and the rule check of the whole joined layout must then find none;
any marker that involves another net stops the stage. A branch at an old pin
can meet a fixed wire beside that pin, which is why nets that lie on M1 to M4
are routed whole. The touched nets cross 493 gcells, none of them overflowing
in a global route of the whole block.

``make eco-compare`` then compares the final DEF with release 1.2's net by
net and layer by layer. It fails if an untouched net, a component, a special
net or any shape on M5 to M9 or V4 to V8 changed, or if a kept net lost a
shape, and it fails on four damaged copies (``make eco-compare-bad``).
Sign-off's frozen check keeps the base layers, pins, pin order and outline,
and holds M5 to M9 with their vias.

Masks
~~~~~

``make eco-masks`` compares the two GDS files layer by layer, first as drawn
shapes and placed vias, then as merged geometry around each difference, since
a new via's enclosure can lie wholly on metal that was there. Six masks
change: M2, V1, V2, M3, V3 and M4. M1 gets new via enclosures only on existing
pin metal, so its mask is unchanged, and no base layer, V4 or layer above
changes.

Timing
~~~~~~

The router's extraction with ``-for_timing`` reads the worst path through the
patch at +189.0 ps setup (SS) and +36.5 ps hold (FF), and the 26 registers of
the tapped leaf at +285.1 ps setup and +29.6 ps hold. No hold or slew fix was
needed, so no spare buffer is used.

Spares left
~~~~~~~~~~~

Group 14 has used two AO22, two NOR2, an OAI21, an INVx1 and one flop, and
still holds its other 15 cells, so 37 groups remain complete and unused. The
placement rule of the Spare cells section (every point within 40 um of a
complete group) still holds as placed, at 35.2 um, since a fix moves nothing,
and ``make spares-check`` keeps it as a check. What a later fix can use is
reported beside it: the worst distance from the logic area to every cell of a
complete group that no fix has touched is now 49.0 um, at the south edge below
group 14. A fix there takes the kinds that group 14 still holds, or reaches
groups 10 and 18, 33 um to either side. The check lists the used cells by
group and kind, and fails on a spare that is neither tied nor fully joined.

Antennas
~~~~~~~~

Sign-off's antenna check is N/A, since the kit has no antenna rules, so the new
wire is not judged for antennas. The longest new runs are the reset branch
(39.7 um of M4 and 11.0 um of M3, joined at the INVx6 that drives the net),
the ``slot_end`` net routed whole (about 66 um, 44.7 um of it on M4, where
release 1.2 had 10.7 um), and the ``hold_data[7]`` branch (10.2 um of M3 and
9.3 um of M4, joined at a scan input whose old wire reaches its driver only
through M5). The first two reach a driver's diffusion within M2 to M4; the
last leaves two gate inputs joined to a driver only once M5 is made, which a
kit with antenna rules would have to judge.

Speed grade
-----------

Release 2.0 is a second speed grade of the same block: release 1.3's function,
outline and pins, closed at a 1.2 GHz core clock (833 ps) on a new layout of
its own, base layers included. The same layout is also the 1.0625 GHz part,
the slow bin of the same silicon, so it is signed off twice:
``signoff/chest_1g2.toml`` holds it to the grade's limits (``clk`` at 833 ps,
the SRAM power of the drop analysis scaled by 941/833, the slot within
150,060 cycles) and ``signoff/chest.toml`` to the 1.0625 GHz limits and
release 1.3's goals. ``ID``, the turn-around, the slot time, the latency of the
``SAT_COUNT`` load and every other cycle at a port stay release 1.3's; the
testbench is release 1.3's and unchanged.

Constraints
~~~~~~~~~~~

Each mode's SDC sets ``core_period``, which ``chest_timing.sdc`` takes for the
clock crossings' and the reset pins' maximum delay:

==========================  ===================  ==========  ===================
file                        mode, part           clk         scan ports, func
==========================  ===================  ==========  ===================
``chest_func_1g2.sdc``      func, 1.2 GHz        833 ps      167 ps (a fifth)
``chest_shift_1g2.sdc``     shift, 1.2 GHz       10 ns       (crossings 833 ps)
``chest_func.sdc``          func, 1.0625 GHz     941 ps      188 ps
``chest_shift.sdc``         shift, 1.0625 GHz    10 ns       (crossings 941 ps)
``chest_flow.sdc``          layout               833 ps      167 ps
==========================  ===================  ==========  ===================

The port budgets keep their absolute values in both parts (380 ps tone
stream, 425 ps estimate stream, 2.0 ns register port), the stricter reading
at the faster clock. A fifth of 833 ps is 166.6 ps; the SDC gives the scan
ports 167 ps outside the block, the larger budget.

Reading
~~~~~~~

``make grade-reading`` times release 1.3's routed netlist with its SS
parasitics against ``chest_func_1g2.sdc`` (propagated clocks, register
endpoints, the timer alone) and classes every failing endpoint by unit and by
the first cause that alone covers its negative slack: an SRAM launching or
capturing the path; skew, the launch clock later than the capture clock by
the slack or more once the clock paths' 5% derates are taken out; hold
buffers on the path; RVT cells whose delay, 20% shorter as LVT, covers it; or
else logic depth. With sign-off's SS parasitics of run 28
(``GRADE_SPEF=build/signoff/chest_13/parasitics/SS.spef``) release 1.3 reads
as below; with the router's own extraction (the default) it reads 980
failing endpoints, the worst at -87.9 ps, in the same proportions.

==================== ===== ======= ====== ===== ===== ====== ======== ===== ======
unit                 ends  worst   SRAM   skew  hold  Vt     depth    RVT   skew,
                           (ps)                                       delay median
==================== ===== ======= ====== ===== ===== ====== ======== ===== ======
phase estimator      355   -49.6   0      233   0     15     107      3%    18.8
rotation             173   -55.9   0      38    0     22     113      11%   13.6
Wiener filter        150   -66.3   0      39    0     8      103      9%    18.7
derotator            109   -51.0   0      41    0     47     21       21%   14.3
time interpolator    94    -51.0   0      52    0     14     28       12%   24.6
descrambler          11    -83.2   0      4     5     0      2        42%   15.9
saturation monitor   3     -58.2   0      1     0     2      0        67%   47.6
register port        3     -47.3   0      1     0     2      0        58%   17.7
all                  898   -83.2   0      409   5     110    374
==================== ===== ======= ====== ===== ===== ====== ======== ===== ======

Total negative slack is -20.9 ns. No path through an SRAM fails. The failing
paths are the datapath's single-cycle steps as designed: a median of 20 to 23
cells, about 800 ps of cell delay and 1 to 5% wire delay, in cells that are
LVT for most of their delay already. The median skew of 14 to 25 ps is the
tree's ordinary spread between gated banks, and it decides the endpoints that
miss by less than that; Vt decides most derotator endpoints. The worst path
is the descrambler's Gold generator, ``product[4]`` to ``x2[10]``: its launch
clock is 44 ps later than its capture clock with the derates, and two hold
buffers at ``x2[10]`` add 81 ps; the short path from ``x2`` to itself needs
them because of that same skew (Recovering setup).

Synthesis
~~~~~~~~~

Synthesis times ``chest_func_1g2.sdc`` with the same aim as before: a late
derate of 1.10 and 48 ps of setup uncertainty, 20 ps and 5% more than
sign-off, which the scan flops' setup time and placement take back. At 833 ps
with LVT and RVT it gives 53,154 cells with the SRAMs (release 1.3: 52,405 at 941 ps), and by
its own estimate of the layout it misses that aim by 102 ps, about 40 ps once
the aim's extra margin is taken off. A trial with SLVT offered as well met
within 31 ps of the aim but made 12,172 of 48,992 cells SLVT (24.8%), at the
cap with no margin, and chose them by synthesis's timing before any wire or
tree existed. So synthesis keeps LVT and RVT only and chooses between them by
its timing (LVT replaces RVT wherever a path needs it), the layout's repair
does the same, and SLVT is placed by a stage of its own.

SLVT
~~~~

The stage ``flow/slvt.tcl`` runs after the clock tree's repair, on the placed
design with the tree's propagated clocks and the clock wires estimated as
in the tree's stage, at SS with the flow SDC's derates and uncertainty. It
first takes every flop that the repair left at x2 to x4 back to x1 of its
flavour where the paths through its pins keep a setup slack of 0 ps or more,
because strong flops on datapath registers that toggle every cycle put the
slow bin's logic power over its goal (runs table, run 32). Then it
takes the endpoints whose setup slack is below its target of +20 ps, worst
first (SRAM inputs excluded), and on each one's worst path swaps LVT or RVT
cells for their SLVT twins of the same function and size (the same
footprint, so no cell moves), the cells with the most delay first, until
their expected gain (15% of an LVT cell's delay, 30% of an RVT cell's) covers
the endpoint's shortfall. It times again after each round of up to 300
endpoints and stops when no endpoint is below the target, when no cell on the
failing paths may be swapped, or when the budget is spent. The budget is 20%
of the standard cells (every cell but taps, fill and the SRAMs, the count
that the own Vt check uses), five points under the specification's 25% cap;
the stage never passes it. The target lies 20 ps above zero because global
routing takes 5 to 10 ps from the placed estimate, and the routing stage's
repair, which aims above zero, would otherwise win the rest back by sizing
thousands of cells up, at a cost in power (runs table, run 33). Flops, latches, clock gates, clock-tree buffers,
hold and port buffers and spares keep their flavour, and so does every cell
with less than 20 ps of hold slack at its output, which keeps SLVT off the
short paths into the SRAM inputs. Every layout session after it reads the SLVT libraries
so that the swapped cells are timed, and bars SLVT masters from repair, so
that only this stage places them. The own Vt check states the count and share
on the routed netlist.

SLVT cells are faster at FF as well. The stage swaps only cells of setup
paths that fail by the target, and hold is repaired after it, on the routed
design, with the same 8 ps margin. Their leakage counts in both parts' power:
sign-off's power check includes it, and ``make leakage-by-vt`` reports the
leakage at TT by Vt beside release 1.3's.

Clock tree
~~~~~~~~~~

The Gold generator's branches are built towards one arrival. After the tree,
each bank gate whose registers all lie in ``u_descrambler.u_gold`` is moved
to the ungated tree net within 150 um that brings its registers nearest the
generator's median clock arrival at SS, counting the delay from the gate's
clock pin to its registers (some banks have a buffer behind the gate). The
stage reports the spread of all 109 registers' arrivals at SS before and
after, and undoes the moves when the spread is not narrower. This is the
second of the two ways that Recovering setup names; one gate over all of them
would need an RTL change (their enables differ). The rest of the tree keeps release 1.3's
settings (M6 wire estimate, bank gates of up to 16, 60 ps leaves, 40 ps skew
bound).

Placement
~~~~~~~~~

The floorplan stays release 1.3's, since the data flow between the SRAMs and
the datapath is unchanged. The outline is fixed at release 1.3's 544 rows and
5,520 sites, not sized from the netlist, and the signal pins are placed from
``flow/pins.tcl``, a table that ``scripts/pin_table.py`` generates from
release 1.3's final DEF; the pin placer would otherwise move them. The CI
floorplan check holds the outline and every pin to the table (a copy with
one pin moved must fail it), ``make pins-compare`` regenerates the table
from the rebuilt release 1.3 DEF in the release run, and sign-off's frozen
check holds pins, pin order and outline to that DEF. The weight bank's broadcast keeps its place at the centre of the
logic strip, which the placer holds at 30% density while it spreads cells, so
that the broadcast's wires to both halves stay short. The accumulator loop
(phase estimator) is placed by timing-driven placement without a fence; its
worst slack is reported at every stage, and a region for its cells comes in
only if placed timing shows the loop as the limit.

Hold at the DM-RS SRAMs
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 holds 693 buffers ahead of the DM-RS SRAMs' inputs (73 on the
inputs and 620 ahead of inverters into them), because no tree net within
150 um gives those macros more than about 30 ps of lead. Faster cells at FF
would shorten the request paths further. SLVT is therefore kept off every path
that ends at an SRAM input, the SRAM clock taps keep their rule (SRAM clocks),
and ``make hold-buffers`` reports the buffers by kind beside release 1.3's.

Spares
~~~~~~

The flow itself places the spare groups of release 1.2's plan (Spare cells:
the same kinds, the same grid and the 40 um rule), after the tree's repair and
the SLVT stage and before global routing, so that the router joins their tie
nets with everything else. They are RVT, dont-touch and firm once
legalized, outside the scan chains, and their clock pins are tied low, and
``make spares-check`` measures the 40 um rule on the routed DEF.

Judging and attempts
~~~~~~~~~~~~~~~~~~~~

Each idea is judged at placement or global route: placed timing at SS with
scan flops, clock gates, OCV and uncertainty within 5% of 833 ps (no worse
than -42 ps) before the tree, then the tree's and the SLVT stage's slack, then
global route's congestion and timing. Detailed routing follows only without
overflow and with setup nearly met; the last misses are repaired on the
routed database. The attempts are recorded in the runs table with what each
changed and why. If 833 ps still fails after three different attempts with a
reason each, it goes on the grade's pending list with its best figure and its
limit, and the 941 ps sign-off of the same layout must still pass.

Result
~~~~~~

The first plan closed 833 ps on its first layouts, so no second attempt at
timing was needed (runs 31 and 32). The logic power was then 0.10 mW over the
slow bin's goal, which the flop step of the SLVT stage and its +20 ps target
brought back (run 33). The release run 34 signed the one layout off at both
clocks:

=============================  ===============  ===============
figure                         833 ps           941 ps
=============================  ===============  ===============
sign-off                       PASS, 29 checks  PASS, 28 checks
setup at SS                    +27.3 ps         +135.3 ps
hold at FF                     +7.0 ps          +7.0 ps
power, logic power at TT       39.86, 20.16 mW  35.45, 17.90 mW
static IR drop                 0.53%            0.47%
cell area, spares included     9,834 um2        9,834 um2
SLVT cells                     1,672 (2.6%)     the same cells
=============================  ===============  ===============

The worst setup path at both clocks runs in the derotator, from ``factor[58]``
to ``high_q[23]``; the Gold generator's path of release 1.3 is no longer
among the worst. The worst hold path is the register port's input
``reg_wdata[1]`` into ``hold_data[1]``. The frozen check found release 1.3's
pins, pin order and outline unchanged, and the abstract LEF came out the same
file as release 1.3's.

Bench and views of the two parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench runs at the grade's clock with ``+period_ns=0.833``, which
``design_1g2.json`` adds to every run, so that the grade's sign-off judges
the function, the slot and the workload's power at 833 ps; ``design.json``
runs it at 941 ps. The hand-off views hold one abstract, one netlist with
its parasitics and Liberty at SS, TT and FF for the one layout, and an SDC
for each mode of each part (``chest_func_1g2.sdc``, ``chest_shift_1g2.sdc``,
``chest_func.sdc``, ``chest_shift.sdc``), each read back once.

Release 1.3 as the reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release13`` extracts release 1.3's commit (``release13/commit``) from
the clone's history and runs its own ``make eco-final``, which rebuilds
release 1.1 and 1.2 from their commits in turn; the result must equal run
28's DEF and routed netlist by SHA-256 (``release13/final.sha256``). The
grade's frozen check starts from that DEF and keeps pins, pin order and
outline, and ``make lef-compare`` compares the abstract's pins (supply
straps included) and size with release 1.3's abstract, which fails on any
difference (a copy with one pin moved must fail it).

Two-lane derivative
-------------------

``chest_l2`` is release 1.3's function built with two datapath lanes in an
outline of its own and signed off at 941 ps. A slot takes 50,128 cycles
(47.2 us) in place of 96,240 (90.6 us), which leaves the stages after the
estimator 43 us more of each 125 us slot. The accumulator then adds both
lanes' products every cycle and the weight bank drives the multipliers of
both lanes, which is the critical path that the requirements describe. The
estimates, the register map, ``ID``, the ports and their budgets, the SRAMs
and the testbench are release 1.3's. Release 2.0 stays the one-lane part in
its two speed grades, and its layout is not touched (Release 2.0 kept).

Build of the part
~~~~~~~~~~~~~~~~~

The lane count reaches the RTL only through ``DEFAULT_LANES`` in
``chest_pkg``. The derivative's package is made at build time from
``rtl/chest_pkg.sv`` with the count set to two (``build/l2/rtl/chest_pkg.sv``),
so there is one source and no committed copy. ``design_l2.json`` lists it in
place of the one-lane package, and the testbench takes its ``LANES`` from the
same package, so the locked bench runs at two lanes unchanged and no
parameter is overridden. ``make PART=chest_l2`` builds the part in
``build/l2/``, with ``flow/settings_l2.tcl`` on top of release 2.0's settings.

========================  ====================================  =======================================
item                      release 2.0                           ``chest_l2``
========================  ====================================  =======================================
sign-off configuration    ``chest_1g2.toml``, ``chest.toml``    ``chest_l2.toml``
design file               ``design.json``                       ``design_l2.json``
synthesis SDC             ``chest_func_1g2.sdc`` (833 ps)       ``chest_func.sdc`` (941 ps)
layout SDC                ``chest_flow.sdc`` (833 ps)           ``chest_flow_l2.sdc`` (941 ps)
sign-off SDCs             per grade                             ``chest_func.sdc``, ``chest_shift.sdc``
layout folder             ``build/flow``                        ``build/l2``
macro in the views        ``chest``                             ``chest_l2``
========================  ====================================  =======================================

The layout database, the netlist and the bench keep the module name
``chest``. Only the hand-off views are renamed to ``chest_l2`` (LEF macro,
GDS top cell, Liberty cell and library, netlist module, SPEF design), so that
one modem library can hold both parts. ``scripts/rename_views.py`` writes the
renamed set from the views of the layout, and each renamed view is read once
by the tool that takes it: the LEF and the three Liberty files by the layout
tool around a small top that instantiates ``chest_l2``, the netlist with its
SPEF and each mode's SDC by the timer. ``scripts/compare_views.py`` then
compares them with the signed-off layout: the LEF's size and every pin's
name, direction, layer and shapes against the final DEF, the GDS top cell's
shapes and placed cells against the final GDS, the Liberty cell's pins, and
the netlist's module, ports and instances against the routed netlist. Copies
with one LEF pin moved and with one GDS shape removed must fail it. The
first whole sign-off of the part writes its figures into the record, which
later runs are held to.

Synthesis and size
~~~~~~~~~~~~~~~~~~

Synthesis runs the same script as release 2.0 against ``chest_func.sdc``,
with the same aim of a 1.10 late derate and 48 ps of setup uncertainty. It
gives 70,335 cells with the SRAMs, 11,907 of them registers, against 53,154
and 10,777 for release 2.0 at 833 ps. The estimate of about 72,000 (Units)
holds, and the locked ceiling is 144,000. By its own estimate of the layout
synthesis misses the aim by 14 ps, which the aim's extra margin covers, so
the derivative is expected to close at 941 ps with few SLVT cells. The
second lane adds 1,130 registers and 17,000 cells, nearly all in the Wiener
filter, derotator and time interpolator.

Outline
~~~~~~~

The rule is release 1.0's. Standard cells count at their synthesized size
with every flop at the size of its scan twin, and the SRAMs at their LEF size.
At 54% starting utilization they need a core of that area over 0.54, and the
keep-out's part inside the core comes on top. The die is a 2:1 rectangle with
a 2.16 um core margin, and its height is rounded to a row count that is a
multiple of eight, so that the SRAM pins sit on the M4 track grid.

========================================  =====================
step                                      value
========================================  =====================
standard cells, flops at scan size        11,258.5 um2
ten SRAMs                                 14,731.1 um2
core needed at 54%                        48,128.9 um2
keep-out inside the core, 17.84^2         318.3 um2
core to offer                             48,447.2 um2
exact 2:1 die height                      158.88 um
core rows, 572.4 rounded to eight         576 rows, 155.52 um
die                                       319.68 x 159.84 um
core                                      315.36 x 155.52 um (5,840 sites)
die area                                  51,097.7 um2
utilization at the floorplan              53.3%
========================================  =====================

The nearest multiple of eight is 576 rows, which leaves the start 0.7 points
under 54%. It is the outline of the two-lane freeze of release 1.0 (RTL
freeze). The die area is a goal of ``signoff/chest_l2.toml`` at 51,098 um2,
fixed now and not moved after. The floorplan stage and the CI floorplan check
report the utilization at the floorplan, and the final stage's report gives
it for the finished layout.

Floorplan
~~~~~~~~~

At two lanes lane ``l`` serves layer ``l``, and its Wiener filter reads only
the four DM-RS SRAMs of that layer. The row is therefore ordered by lane:
lane 0's SRAMs at the west end, lane 1's at the east end, and the PT-RS and
weight SRAMs between them. Each pair still holds the two chains of one layer
and DM-RS symbol, which the lane reads in alternate steps, mirrored about a
10 um channel for their port registers. The row keeps its width of 233.7 um
and is centred in the 297.5 um of core west of the keep-out, so it ends
31.9 um short of the keep-out. The SRAMs leave a logic strip of 71.5 um.

==========================  ===========  ===========================================
position, west to east      macro        contents
==========================  ===========  ===========================================
1, 2                        256 x 128    layer 0 (lane 0), DM-RS symbol 0, chains 0 and 1
3, 4                        256 x 128    layer 0 (lane 0), DM-RS symbol 1, chains 0 and 1
5                           256 x 256    raw PT-RS and filtered values
6                           256 x 64     weights
7, 8                        256 x 128    layer 1 (lane 1), DM-RS symbol 0, chains 0 and 1
9, 10                       256 x 128    layer 1 (lane 1), DM-RS symbol 1, chains 0 and 1
==========================  ===========  ===========================================

Each lane's Wiener filter, derotator and time interpolator are expected under
its own four SRAMs, with the halves of DM-RS symbol 0 and 1 under their pairs.
The weight bank's registers broadcast the filter and time weights to every
multiplier of both lanes, so they belong under the middle SRAMs, between the
lanes. The placer holds the middle 60 um of the strip at 30% density while it
spreads the cells, as in release 2.0, so that the broadcast's wires to both
sides stay short and have room. The phase estimator takes one product sum of
each lane per cycle into the accumulator, and its registers are expected in
the middle too, between the two lanes' product registers. It is placed by
timing-driven placement without a fence. Its worst slack is reported at every
stage, and a region comes in only if placed timing shows the loop as the
limit. The figure of record comes from the routed database: the timer reads
the routed netlist, the final stage's SPEF and ``chest_func.sdc``, and times
the accumulator registers' data inputs at SS with propagated clocks.

Before any detailed routing, the global route's congestion map is read,
around the weight bank and around the keep-out first. The estimate stream
leaves on the east edge below lane 1, about 100 um under the keep-out.

Pins
~~~~

The pins keep release 2.0's edges, layers, sizes and order: tones on the west
edge, estimates on the east edge, everything else on the south edge with the
register port in its middle third. ``scripts/pin_spread.py`` generates
``flow/pins_l2.tcl`` from release 2.0's final DEF by one rule: a pin's place
along its edge is multiplied by the new edge's length over the old one's
(319.68/302.40 = 159.84/151.20 = 1.0571) and moved to the nearest track of its
layer. A pin's depth into the die is unchanged. Since the factor is above one
and the pins sat on tracks, no two pins meet and none changes its order. The
release run regenerates the table from the rebuilt release 2.0 DEF and compares
it with the committed one, and ``scripts/compare_pin_order.py`` compares names,
edges, layers and order on each edge of the derivative's DEF with release
2.0's (a copy with two west pins swapped must fail it).

Grid
~~~~

The grid is release 2.0's (Power), with the block's share of the drop at 1%
(7 mV). It was sized in release 1.0 for about 70 mW at two lanes, of which the
SRAMs took 45.5 mW and the cells 25.3 mW on this same die. The derivative's
cells are expected at 30.5 mW and may take 33.5 mW (Power goals), 20 to 32%
more than that sizing case, so the argument rests on the cells' current per
area instead. Release 2.0's worst drop, 0.47% at 941 ps, is at clock-tree
buffers in the logic strip, with 17.9 mW of cells in about 18,800 um2 of strip.
The derivative puts 30.5 to 33.5 mW in about 22,500 um2, 1.42 to 1.56 times
the current per area, which scales the drop to 0.67 to 0.73%. That is inside
the 1% share and well under the 3% limit, and sign-off's drop analysis on the
first routed layout is judged against the share. The SRAM figures of the drop analysis are the locked 1.5,
2.5 and 1.0 mW. The M9 straps keep the pitch of 2.7 um a net, and the top
feeds them at least every 50 um, as for release 2.0.

Scan
~~~~

Eight chains on the existing scan ports: seven on ``clk`` and one on
``reg_clk``, stitched as in Test. Release 2.0's chains hold 1,526 or 1,527
flops and 89. The derivative's 1,130 added registers are all on ``clk``, so its
core chains hold about 1,687 flops each, and the ``reg_clk`` chain stays at
89. A load takes about 1,690 shift cycles, 16.9 us at the tester's 100 MHz.

Timing
~~~~~~

The constraints are release 2.0's at 941 ps: ``chest_func.sdc`` and
``chest_shift.sdc`` at sign-off, with the core period in both modes'
crossings and reset pins and the scan ports at a fifth of it in functional
mode (188 ps as in release 2.0's 941 ps part, 0.2 ps under the exact fifth), and ``chest_flow_l2.sdc`` for the layout, the same as release 2.0's
layout SDC with 941 ps and 188 ps. The clock tree, clock gates, SRAM clock
gates and taps keep release 2.0's settings. The SLVT stage runs as in Speed
grade, with its +20 ps target and a budget of 20% of the cells, under the 25%
cap. Hold is repaired at FF with the same 8 ps margin in both modes.

The phase turn-around does not depend on the lane count, and the bench
measures 13 cycles at two lanes on the RTL, against a limit of 16. Two lanes
leave the least room, 34 cycles between a chain's groups. The turn-around
is measured again on the routed netlist.

Hold at the DM-RS SRAMs
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM wrappers and their request paths are the same at both lane counts,
and the DM-RS SRAMs keep their clock taps and lead (SRAM clocks). Release 1.3
took 73 hold buffers on SRAM input pins and 620 ahead of inverters at 941 ps,
and release 2.0 took 86 and 1,108 at 833 ps with faster cells. Closed at
941 ps with few SLVT cells, the derivative is expected near release 1.3's
figures at the SRAMs, about 80 on SRAM pins, and near 2,000 hold buffers in
all for its 10% more registers. ``make hold-buffers`` reports them by kind.

Power goals
~~~~~~~~~~~

The goals are derived from release 2.0's figures at 941 ps (run 34), group
by group. The bench's workload run does two slots back to back, which takes
187 us at one lane and 100 us at two. The SRAMs do the same reads and writes
a slot at both counts, and the datapath does the same arithmetic, so their
energy a run is the same and their power rises by 187/100 = 1.87. Power that
is spent every cycle whatever the work (the ungated clock tree, the bank
gates' clock pins, the sequencer and the ports) stays the same a cycle and
grows only with the hardware, by 1.10 for registers and 1.32 for cells.

====================  ==========  ========================  ==========  ==========
group                 release     share that scales         expected    goal, same
                      2.0, 941    with the work             two lanes   energy a
                      ps                                                run
====================  ==========  ========================  ==========  ==========
SRAMs                 17.55 mW    all but 1.30 mW leakage   31.69 mW    32.82 mW
clock network         3.33 mW     half                      4.95 mW     6.23 mW
registers             5.26 mW     70%                       8.62 mW     9.84 mW
other cells           9.31 mW     90%                       16.90 mW    17.41 mW
logic power           17.90 mW                              30.47 mW    33.47 mW
power                 35.45 mW                              62.2 mW     66.29 mW
====================  ==========  ========================  ==========  ==========

The goals are the last column: the derivative may spend no more energy on the
workload's two slots than the one-lane part, in each group. That is 66.3 mW
for the power and 33.5 mW for the logic power. The expected column assumes
the shares shown, which are estimates. The goals leave 6.6% above it for the
power and 9.9% for the logic power. The other cells, with most of the logic
power, have only 3% if all of their power follows the work. The cell area
follows release 2.0's layout, 9,834 um2 for 8,057 um2 of synthesized standard
cells (1.221 for scan flops, tree, hold buffers and spares), which gives
12,682 um2 for the derivative's 10,391 um2. The synthesis areas are counted
without the SRAMs' Liberty area of 14,447 um2. The goal is 13,400 um2, 5.7%
above. Energy a slot is reported for both parts as the workload's power times
the slot time in the table of Schedule and throughput: 3.21 uJ for release 2.0
at 941 ps (35.45 mW for 90.56 us), and at most 3.13 uJ for the derivative at
its goal (66.3 mW for 47.17 us). The bench's run also holds the setup before
and between the slots, so the ratio of run times, 1.87, is a little under the
ratio of slot times, 1.92.

Spares
~~~~~~

The spare groups are release 2.0's (Spare cells), placed by the flow. The
logic strip is 315 um wide and 71.5 um tall, so nine columns would leave
points 35 um from a group's site before the group's own spread. Ten columns
and two rows keep every point within the 40 um rule with room, about 40
groups with those beside the SRAMs' pins. ``make spares-check`` measures the
rule on the routed DEF.

Judging and attempts
~~~~~~~~~~~~~~~~~~~~

Each idea is judged at placement or global route. Placed timing at SS with
scan flops, clock gates, OCV and uncertainty must be within 5% of 941 ps (no
worse than -47 ps) before the tree, and ``make unit-placement`` must find the
weight bank and the accumulator between the lanes. Then the tree's and the
SLVT stage's slack. ``make PART=chest_l2 groute`` then runs the routing stage
on a copy up to the end of global routing and stops before the detailed
router, and ``make congestion-check`` reads its congestion report near the
weight bank's cells and the keep-out. An edge counts as over its tracks when
its usage exceeds its capacity after the reserve divided by 0.8, since every
layer keeps at least a fifth of its tracks in reserve, and any such edge
fails the check. The congestion map is drawn from the same database. Detailed routing follows only without
overflow and with setup nearly met, and the last misses are repaired on the
routed database. A target that still misses after three attempts with a
reason each is listed as pending with its best figure and its limit.

Accumulator figure
~~~~~~~~~~~~~~~~~~

The accumulator loop's figure of record is timed by the timer (OpenSTA) on
the routed netlist with the final stage's SPEF and the part's sign-off SDC in
functional mode, at SS with propagated clocks, to the 60 accumulator
registers (``make accumulator-sta``). Functional mode holds ``scan_en`` low,
so only the data inputs are timed. The script fails when a driver on the
worst paths has no net in the SPEF, and a SPEF without the loop's nets must
fail it. On release 2.0's layout the worst path runs from ``acc_i[0]`` to
``acc_i[29]`` for every extraction:

=========================================  ==========  ==========
extraction, release 2.0 (run 34 layout)    833 ps      941 ps
=========================================  ==========  ==========
final stage's SPEF (figure of record)      +41.8 ps    +149.8 ps
router's extraction as the repair uses it  +38.6 ps    +146.6 ps
router's exact extraction                  +41.8 ps    +149.8 ps
sign-off's SS extraction                   +46.5 ps    +154.5 ps
final stage's own report                   +75.0 ps    not run
=========================================  ==========  ==========

The final stage's report of release 2.0 timed the routed netlist with no
wires at all. Its extraction ran without ``-for_timing``, which writes the
SPEF but gives the session's timer nothing, so the +75.0 ps of earlier
records is not an extraction figure, and neither are the other figures of
that report. The stage now reads its SPEF back before it reports. The SPEF
itself is sound: all 67,875 nets carry the same total capacitance and
resistance as the router's exact extraction. The routed repair extracts
selectively, pricing exactly only the clock nets and those near the worst
slack (1,867 nets) and counting the rest's coupling as ground. That adds a
median 5.8% to a net's capacitance, 9% on the loop's worst data path (4.70 to
5.14 fF), and costs the loop 3.3 ps. Sign-off's own extraction uses the same
rules with a resistance for each via layer. It reads 9.3% less capacitance
over the block (12% less on the loop's worst path, 4.70 to 4.13 fF) and 1.7%
more resistance, and gives the loop 4.7 ps more. The nets that differ most
between the final SPEF and sign-off's are long signal nets that lose 2.6 to
3.3 fF each (``net11167``, 20.89 to 17.60 fF, and ``net6477``, 19.62 to
16.46 fF), and one clock leaf gains 2.7 fF (``clknet_leaf_2_clk``). The
placed +30.75 ps comes from placement's wire estimate before the tree.

On the derivative's layout (run 37) the same measure gives +60.5 ps at
941 ps. Its worst path starts at the sequencer's first-item flag
(``tag_first[13]``), which selects the clear, and ends at ``acc_i[28]``; the
loop from the sum back to itself is not the worst at two lanes.

Synchronizer settling time
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the five two-flop synchronizers leaves its first flop the period
less its clock-to-output delay, the wire to the second flop, the second
flop's setup time and the 28 ps uncertainty, plus the skew between the two
clock pins, at SS with the SDC's derates (``make sync-resolution``). The
figures are the setup slack of the path between the two flops, and the
script fails when it finds another count of synchronizers than the RTL's
five. On release 2.0's layout and the derivative's (run 37):

===================================  ========  =======  ============  ============  =============
synchronizer                         clock     period   release 2.0,  release 2.0,  ``chest_l2``,
                                                        833 ps        941 ps        941 ps
===================================  ========  =======  ============  ============  =============
``u_reg_port.u_request_sync``        clk       core     634.4 ps      742.4 ps      723.2 ps
``u_reset_sync``                     clk       core     669.6 ps      777.6 ps      776.4 ps
``u_reg_port.u_acknowledge_sync``    reg_clk   4 ns     3,805.3 ps    3,805.3 ps    3,814.6 ps
``u_reg_port.u_core_reset_sync``     reg_clk   4 ns     3,810.8 ps    3,810.8 ps    3,804.1 ps
``u_reg_reset_sync``                 reg_clk   4 ns     3,836.9 ps    3,836.9 ps    3,836.5 ps
===================================  ========  =======  ============  ============  =============

The request synchronizer's two flops sit on different clock leaves, 9.8 ps
apart, which the figure includes. No MTBF is computed, because there is no
documented resolution time constant or window for the kit's flops, and a
figure from a guessed constant would mean nothing.

Result
~~~~~~

The first plan closed at 941 ps on its first layout (run 36), and the first
whole sign-off passed with the record written (run 37):

=================================  ==================  ==================
figure                             plan                run 37
=================================  ==================  ==================
sign-off                           PASS                PASS, 28 checks
setup slack, SS                    met                 +36.0 ps
hold slack, FF                     met                 +8.4 ps
power at TT, workload              62.2 mW expected    38.45 mW
logic power                        30.5 mW expected    20.24 mW
cell area, spares included         12,682 um2          12,015 um2
static IR drop                     0.67 to 0.73%       0.44%
utilization, floorplan and final   53.3%               53.3%, 54.9%
SLVT cells                         few                 684 (0.9%)
hold buffers, on SRAM inputs       about 2,000, 80     3,003, 16
accumulator loop, final SPEF       single cycle        +60.5 ps
turn-around, routed netlist        13 cycles           13 cycles
=================================  ==================  ==================

The power estimate was wrong in both groups. Sign-off's SRAM power is mostly
the locked 1.5, 2.5 and 1.0 mW per SRAM, which it adds at any clock, so it
does not follow the work (18.21 mW against 17.55 mW at one lane), and the
logic power rose by 13%, not 70%: most of the one-lane part's logic energy is
spent every cycle, not on the arithmetic. The goals were set before the
first layout and stand as they were, with a wide margin. The energy a slot
is 1.81 uJ at two lanes (38.45 mW for 47.17 us) against 3.21 uJ for release
2.0 at 941 ps and 3.20 uJ at 833 ps.

The placement kept each lane's Wiener filter under its SRAMs, but the
derotators and time interpolators of the two lanes stand together, the
derotators west of the middle and the time interpolators east of it. Timing
at every stage gave no reason to force them apart. The phase estimator
with the accumulator and both lanes' product registers stands at the east
end beside the rotation unit and the output buffer. The weight bank stands
between the lanes' filters. The worst setup path is a tap weight into lane
0's filter sum.

CI
~~

CI adds the derivative's sign-off source checks (lock, design, bench,
coverage and mutants at two lanes, 3.8 minutes), its synthesis, floorplan and
placement with the floorplan checks, the placed netlist's equivalence, the
early check, the pin order and the unit placement. Release 2.0's CI took 12
minutes, and the derivative's part was expected at 10 to 12. A clean clone
ran the whole CI in 17.0 minutes (run 37).

Release 2.0 kept
~~~~~~~~~~~~~~~~

The flow changes that the derivative needs are settings that a part names
(its settings file, layout SDC and pin table), and release 2.0 keeps its
own. ``make final`` still builds release 2.0's layout, and the release run
holds its DEF and routed netlist to run 34's by SHA-256
(``release20/final.sha256``), so every release 2.0 figure stands. ``make
signoff-r20`` signs off release 2.0's two bins from the same commit.

Power recovery of the two-lane part
-----------------------------------

Release 3.1 is a new layout of ``chest_l2`` behind release 3.0's abstract.
A modem built around release 3.0 takes it unchanged: the same LEF, pins,
outline, views, constraints and function, with less power at the workload
and far less while the block waits between slots. Release 3.0's power goals
came from the assumption that SRAM and logic power follow the work, and the
measured figures sit well under them, so release 3.1's goals come from
measurement. The part is idle for 77.8 of every 125 us (a slot takes
47.17 us), and the register port needs ``clk`` to acknowledge, so the top
cannot stop ``clk`` between slots. What the block draws idle with ``clk``
running is therefore as important to the modem as the workload figure.

Measuring release 3.0
~~~~~~~~~~~~~~~~~~~~~

Every figure here is release 3.0's routed netlist (run 38's DEF and netlist)
with its final SPEF at TT and 941 ps, before any change. The workload is
sign-off's own per-instance report of the same layout (run 37), and the idle
and held windows are our own runs (``make power-idle power-held``). For
those, ``power/chest_power_tb.sv`` resets both domains, writes the slot
settings and commits them, and then holds a window of 10,630 ``clk`` cycles
(10.0 us) with no tone beat, no estimate beat and no register transfer. In
the idle window ``clk`` and ``reg_clk`` run; in the held window ``clk`` stays
low. The simulator dumps the window from the gate-level netlist, and the
timer (``power/power_activity.tcl``) reads it with the SPEF and writes the
power of every instance. ``power/power_breakdown.py`` sorts instances by unit
(the top's instances, with combinational cells given to the unit of the
registers they feed) and by kind (clock tree up to the gates, unit and bank
gates, branches behind gates, registers on gated and ungated clocks, hold
buffers, other cells, SRAMs). Both runs fail on a window that holds a slot,
on a VCD without clock activity and on a held window in which ``clk`` moves.

The SRAM rows below are the macros' Liberty figures, 1.29 mW of leakage and
the internal power of their accesses. Sign-off adds the locked 1.5, 2.5 and
1.0 mW a macro to its power figure at any activity, which is why its
workload power of 38.45 mW holds 18.21 mW of macro power against 2.71 mW
here. The logic power is the same in both.

==============================  ===========  ===========  ===========
kind                            workload     idle         ``clk`` held
==============================  ===========  ===========  ===========
clock tree to the gates         1.58 mW      1.60 mW      0.00 mW
unit and bank gates             0.57 mW      0.30 mW      0.01 mW
branches behind gates           1.65 mW      0.01 mW      0.01 mW
registers, gated clock          5.29 mW      0.24 mW      0.02 mW
registers, ungated clock        1.02 mW      0.98 mW      0.00 mW
hold buffers                    0.08 mW      0.00 mW      0.00 mW
other cells                     10.05 mW     0.03 mW      0.03 mW
``reg_clk`` tree                0.01 mW      0.01 mW      0.01 mW
logic                           20.24 mW     3.18 mW      0.09 mW
SRAM macros (Liberty)           2.71 mW      1.29 mW      1.29 mW
==============================  ===========  ===========  ===========

By unit, the workload's logic power sits in the datapath: the Wiener filters
8.1 mW, the derotators 4.0 mW and the time interpolators 2.9 mW, 74% of it,
nearly all of it in the output pass, which takes 87% of the run. Idle, the
same units draw nothing, because their unit gates are shut. What runs idle is
the clock trunk, which reaches 432 bank gates and 755 registers on every
edge: 114 buffers (1.60 mW), the gates' clock pins (0.30 mW) and the
ungated registers (0.98 mW: 273 in the sequencer's tag pipeline and
counters, 214 of the register file and register port in the ``clk`` domain,
187 in the intake, 23 in the saturation monitor, 13 in the weight bank, 11 in
the output unit). The toggling bank gates belong to the output unit (138),
the SRAM wrappers (190), the intake (45) and the weight bank (38). Most of
these registers are clocked on every edge of the workload too, while their
value changes on fewer than 2% of edges: 890 registers and 1.13 mW.
Synthesis gates none of them, because their enables are either absent
(registers that load every cycle) or come through the register port's
crossing, which the constraints time as an exception.

Average power over the slot period, with one slot every 125 us, is the energy
of a slot plus the idle energy over the rest of the period. The energy of a
slot is the workload's energy less the idle power over the workload's time
outside its two slots, halved. Sign-off's workload energy holds its fixed
SRAM power (15.5 mW at two lanes), which it adds at any activity, while the
idle windows hold the macros' Liberty power. The estimate takes the SRAMs
at their Liberty power on both sides, which rests on the macros' typical
views alone; the bound takes sign-off's fixed SRAM power through the slot
and the idle time alike (``make power-average``).

=========================  ==========  ==========  ==========  ==========  ==================
part                       slot        energy a    idle        idle share  average, one copy
                                       slot        power       of energy   (four copies)
=========================  ==========  ==========  ==========  ==========  ==================
``chest_l2``, 941 ps       47.17 us    1.14 uJ     4.47 mW     23%         11.9 mW (47.5 mW)
release 2.0, 941 ps        90.56 us    1.85 uJ     4.45 mW     8%          16.0 mW (64.2 mW)
release 2.0, 833 ps        80.17 us    1.84 uJ     4.85 mW     11%         16.4 mW (65.8 mW)
=========================  ==========  ==========  ==========  ==========  ==================

With sign-off's SRAM power through the slot and the idle time the averages
are 27.4, 31.5 and 34.0 mW for one copy (109.5, 126.2 and 136.0 mW for
four), and idle takes 45%, 17% and 24% of the energy. On either basis the
two-lane part spends a quarter to a half of its energy waiting, so the idle
levers below matter to the modem about as much as the workload's.

Levers
~~~~~~

The breakdown points to three places: the trunk and the registers that run
every edge whatever the work, the phase estimator, which stays open through
the output pass for a few rotations per sweep, and the layout's own choices.
The figures are changes of sign-off's workload logic power and of the idle
logic power against release 3.0, at TT.

==========================================  ===============  ===============
lever                                       expected,        expected,
                                            workload logic   idle logic
==========================================  ===============  ===============
unit gates on the idle units                -1.0 mW          -2.4 mW
phase estimator shut between rotations      -0.4 mW          0
SRAM gates on tap buffers (hold buffers)    +0.1 mW          +0.15 mW
Wiener filters' tap registers               -0.3 mW          0
==========================================  ===============  ===============

The global-route repair is not a lever against release 3.0, whose repair
sized nothing: with the tap buffers it sized 9,150 cells at a met slack
(+0.76 mW at the stage), and the settings now stop that. The RTL adds 19 unit
gates with their enables, a flush counter and load enables on the intake's
pin and stage-2 registers and on ``product``, about 60 um2 by synthesis
(24,918 um2 of synthesized area against 24,838 um2 for release 3.0); the tap
buffers add 10 BUFx12 (about 3 um2); fewer hold buffers (about 1,300 fewer at
0.08 um2) and no upsizing at global route give back about 100 and 280 um2.
The cell area is therefore expected at or a little under release 3.0's.

*Unit gates.* Seventeen gates of the kit's clock-gate cell, each in front of a
unit's registers and enabled only while the unit has work: the intake after
its pin registers (a beat in the pipeline, the intake in progress, a write
pending), the sequencer (not idle, or its tag pipeline not yet flushed), the
output unit (an estimate arriving or held, a credit pending), the weight bank
(copying a set, or a register-port weight write), the saturation monitor,
the register file's settings (a register access), the register port's read
word and the request registers of each of the ten SRAM wrappers (a request
presented or in flight). The bank gates then hang behind them, off the
trunk. In idle only the gates' own clock pins, the pin registers, the
synchronizers, the reset synchronizers and the phase and mode registers run.
Each gate opens in reset and in shift like the existing unit gates. Each
has an RTL assertion that no load condition of a register behind it is true
while it is closed, and ``make gate-check`` runs eight of the bench's runs at
two lanes and the workload at one lane twice, once with the gates forced
open, and compares every signal of the gated units at every step (a copy
with an enable term cut fails it). The idle logic power that must remain is the trunk to 34 gates (the 24 unit
gates and the 10 SRAM macro gates, with the macros' tap buffers ahead of them,
about 0.15 mW), about 120 registers on ``clk`` (the intake's pin, mode and
ready registers, which load while ``tone_ready`` is high as it is between
slots, the sequencer's slot settings, the register file's flags and counts,
the register port's ``clk`` side and the synchronizers) and the ``reg_clk``
domain: about 0.9 mW. In the workload the intake, the weight bank, the
settings and most SRAM wrappers sit shut through the passes (about 1.0 mW).

*Phase estimator.* Its unit gate is open through the output pass, though it
only turns one angle into a rotation per sweep. Its ``product`` register
loads the time interpolator's products every cycle, which only the joint
passes use. Giving ``product`` the joint pass's valid as its load, and
opening the gate in the output pass only around each rotation, is expected
to save most of its 0.66 mW.

*Clock tree.* Four SRAM gates hung on the net ahead of the Wiener filters'
unit gate, and their long wires made both lanes' filters 21 ps late. Every
transfer from the DM-RS read registers into the filters' window registers then
needed hold buffers: 1,542 of release 3.0's 2,203 chains on flop data inputs
run from bank gates into bank gates behind a unit gate, and 1,236 of them
end in the Wiener filters (``make hold-cause``). Each SRAM gate now hangs on a
tap buffer of its own beside the tap net's driver. At global route that
took 1,717 hold buffers in place of 3,003, with the ten tap buffers costing
about 0.15 mW. Hold buffers draw only 0.08 mW, so this is for area, timing
and the cause, not for power.

*Layout.* Trials at global route found little in the tree's buffer choice or
slew (about 1%) and nothing in the router's power recovery, which gives back
only slack above the worst path's. They found that the repair on global
routes sized 9,150 cells up, 2,600 flops among them, at a setup slack that
already met (+12.5 ps), which took back what the SLVT stage saves (0.76 mW
at the stage). The derivative's settings now repair setup on global routes
only where it fails.

The levers add up to about 1.6 mW at the workload, which puts the logic
power near 18.6 mW, still about 0.4 mW above the 18.2 mW goal. The Wiener
filters' tap registers load every edge of the output pass, but the window
moves only every other item and the data change only when a new SRAM word
arrives; an exact load enable on them (the value they would load can differ
from the one they hold) is the fourth lever, reviewed with the others and
measured on the layout.

Placement of the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 placed both lanes' derotators west of the middle and both time
interpolators east of it, the product registers at the east end beside the
accumulator, and the weight bank's median 70 um west of its SRAM. The units
are placed where the switching power of the nets between them says, and
moved only where that report gives a reason. ``make unit-placement`` holds
the weight bank between the lanes' medians and the accumulator within 25 um
of both lanes' product registers, as design-review row D8 now states.

Goals
~~~~~

=======================================  ===============  ==================
figure                                   release 3.0      goal, release 3.1
=======================================  ===============  ==================
power, workload (sign-off)               38.45 mW         36.4 mW
logic power, workload (sign-off)         20.24 mW         18.2 mW
cell area (sign-off)                     12,015 um2       12,015 um2
idle logic power, ``clk`` running        3.18 mW          1.58 mW
hold buffers                             3,003            2,000
=======================================  ===============  ==================

The first three are goals of ``signoff/chest_l2.toml``. The idle goal is half
of release 3.0's idle logic power; the floor that must keep running is
expected near 0.9 mW, below it. Because a gate that never closed could still
pass that figure, ``make power-idle`` also fails when the clock output of any
unit gate moves in the idle window, and when the idle logic power is above
the goal. ``make hold-buffers`` fails above 2,000 hold buffers. Release 3.1 is judged at placement and global route by the
power of the placed or routed database as well as by timing, and a figure is
kept only once sign-off's power confirms it. Three well-founded attempts at a
goal that still misses leave it open with the best figure and what limits it.

Abstract and references
~~~~~~~~~~~~~~~~~~~~~~~

The layout keeps release 3.0's outline, pin table (``flow/pins_l2.tcl``),
SRAM places and grid, and sign-off's frozen check holds its pins, pin order
and outline to release 3.0's DEF. Release 3.0's layout is rebuilt from
commit c009890 by ``make release30`` and held to run 38's DEF and routed
netlist by SHA-256 (``release30/final.sha256``); that build also writes
release 3.0's renamed views, and ``make lef-compare-l2`` requires release
3.1's ``chest_l2.lef`` to be byte-identical to release 3.0's. The RTL changes,
so the one-lane build of this commit is no longer release 2.0's layout:
release 2.0 is rebuilt from the same commit c009890 (``make
release20-rebuild``), which holds it to run 34 by hash, and the one-lane
part of this commit runs in CI through placement only.

Result of release 3.1
~~~~~~~~~~~~~~~~~~~~~

Three layouts were made after the review. The first carried the unit gates,
the phase estimator's narrower gate, the tap buffers and the global-route
guard. The second added the Wiener filters' tap-register enable and the
review's sequencer and output fixes (V4, V8). The tap-register enable took
0.40 mW, but its mutants (a request term stuck at 1, and at one lane, where
the lane alternates layers every item and the taps load on every edge anyway,
the read-data term inverted) change no output, and they took sign-off's
one-lane mutant check under its bar, so the third layout left it out. The
third layout is release 3.1 (runs 41 and 42).

=================================  =============  ===========  ===========  ===========
figure                             release 3.0    layout 1     layout 2     layout 3
=================================  =============  ===========  ===========  ===========
logic power, workload              20.24 mW       18.72 mW     18.32 mW     18.78 mW
power, workload                    38.45 mW       36.93 mW     36.53 mW     36.99 mW
idle logic power                   3.18 mW        0.78 mW                   0.79 mW
setup at SS (sign-off)             +36.0 ps       +25.5 ps     +29.7 ps     +33.0 ps
hold at FF (sign-off)              +8.4 ps        +13.3 ps     +9.1 ps      +11.8 ps
hold buffers                       3,003          1,758                     1,251
cell area                          12,015 um2                               12,002 um2
=================================  =============  ===========  ===========  ===========

Release 3.1 meets the idle goal with room (0.79 against 1.58 mW, near the
expected floor), the hold buffers (1,251 against 2,000) and the area, and
misses the workload goals by 0.58 mW. By kind, the clock trunk fell from
1.58 to 0.46 mW and the ungated registers from 1.02 to 0.05 mW, while the
branches behind the unit gates rose from 1.65 to 2.01 mW, because the output
unit's and the sequencer's registers now hang on trees of their own that are
open for most of the output pass. What is left is the datapath of the output
pass: the Wiener filters, derotators and time interpolators draw 15.5 mW, in
registers that load on every edge and arithmetic that works on every item.
The two workload goals stay open in ``signoff/pending`` with these figures.
Over the slot period one copy now averages 9.9 mW with the SRAMs at their
Liberty power (25.4 mW with sign-off's fixed SRAM power), 39.4 mW for four
copies, against 11.9 mW and 47.5 mW for release 3.0.
The placement report of the nets between units gives no reason to move one:
their switching power is a few hundredths of a milliwatt a pair.

Release 3.2
~~~~~~~~~~~

Release 3.2 is a third layout behind release 3.0's abstract, made to close
the two workload goals that release 3.1 left open (18.78 against 18.2 mW of
logic power). A review of release 3.1 found four things to settle first
(design review, W1 to W4): the Wiener filters' tap-register enable had been
taken out for its mutants, the datapath drew 0.41 mW more than in release
3.0 with its RTL unchanged, some unit gates might cost more than they save,
and the count of attempts was wrong.

*Why the datapath rose.* ``make power-compare`` sets sign-off's
per-instance power of release 3.0 (run 38's layout) beside release 3.1's
(run 42's), by unit and kind, with the output wire capacitance and the
toggles a cycle at each cell's output from sign-off's own activity.

=========================  =================  =================  =======================
release 3.0 / 3.1          cells              combinational mW   output toggles a cycle
=========================  =================  =================  =======================
Wiener filters             17,814 / 17,829    5.30 / 5.47        4,688 / 4,717
derotators                 11,448 / 11,960    2.28 / 2.39        2,062 / 2,140
time interpolators         8,861 / 9,063      1.80 / 1.91        1,713 / 1,768
=========================  =================  =================  =======================

The registers of the three units are the same 3,418 in both, with the same
toggles and within 0.02 mW of each other. The rise is all in the logic
between them, and it comes from synthesis, not from the layout. The
synthesized netlists already differ in how the same RTL is mapped: release
3.1's has 906 more AO222 cells, 870 fewer OA222, 690 more AO32 and 360 more
XOR2 than release 3.0's, for a few hundred more cells in the derotators and
time interpolators. Synthesis orders its work by the whole design's text,
so the unit-gate enables added elsewhere drew the datapath's cells anew, and
that draw carries more zero-delay toggles at the same function. Mean drive
strength, SLVT count and wire capacitance per cell changed little. The
spread of the draw was measured on release 3.2's first RTL (the tap-register
enable back) at placement, where ``make power-stage`` gives the output
window's logic power: three seeds of the same synthesis gave 21.13, 21.30
and 21.82 mW, 3% apart, and release 3.0 and 3.1's placements 22.06 and 21.84
mW (release 3.0's clock trunk still ran then). The fix is in synthesis: the
draw is chosen by the output window's logic power at placement. On the
first layout's RTL the default seed drew 19.66 mW against 20.21 and 20.26 mW
for seeds 1 and 2, so the synthesis script keeps its default, and a later
RTL edit is judged the same way.
A datapath kept whole in synthesis was also tried and drew 0.4 mW more in
the same window, for 236 um2 more area at placement.

*Unit gates.* ``make gate-value`` sets each unit gate's open share of the
workload against what its branch draws open and shut, and gives the change
of the workload logic power and of the average over the slot period if the
gate were dropped, or split where its registers change on very different
shares of edges. Release 3.1's rise of the branches from 1.65 to 2.01 mW is
mostly a change of label: buffers that were on the trunk in release 3.0 now
sit below a unit gate, and the trunk and branches together fell from 3.23
to 2.47 mW. No gate is worth dropping: dropping any raises both figures, by
0.01 to 0.39 mW of workload power and 0.04 to 1.6 mW of the average. The
sequencer's gate is open 86.7% of the workload because its flush count holds
it open through every pass, while 36 of its 42 register groups change on
4.6% of edges. The six that change through the output pass (``tag_row``,
``tag_offset``, ``tag_cross``, ``beat_index``, ``dmrs_read``,
``dmrs_read_address``) would move to a gate of their own and the rest keep
the unit gate with a narrower enable, which is expected to save 0.36 mW of
workload logic power and 0.14 mW of the average. A split of the output
unit's gate would save 0.02 mW of the average, within the estimate's
margin, and is not made.

*Levers.* The plan before the first layout counted four levers. The table
gives what each was expected to save and what release 3.2 carries.

==========================================  ===============  =================================
lever                                       expected,        in release 3.2
                                            workload logic
==========================================  ===============  =================================
tap-register enable (measured in 3.1)       -0.40 mW         yes, taps on kit clock gates
held DM-RS chain at a zero time weight      -0.8 mW          yes, taps and pair sums only
sequencer gate split                        -0.36 mW         no (Result of release 3.2)
synthesis seed by placement power           0 to -0.3 mW     default seed, which drew least
==========================================  ===============  =================================

*Held chain at a zero time weight.* The time interpolator forms
``w0 D0 + w1 D1``, and one of the two weights is zero on the DM-RS symbols
themselves and, for a weight set without extrapolation reach, on every
symbol outside the DM-RS pair: the workload's second slot (``d0 = 3``,
``d1 = 10``, no reach) has ``w1 = 0`` on symbols 0 to 3 and ``w0 = 0`` on 10
to 13. For such an item the whole chain of that DM-RS symbol, from the Wiener
taps to the derotated value, computes what nothing reads. The sequencer
decodes a zero weight for each symbol and DM-RS symbol from the weight
bank's time rows, and a flag travels with each item of the output pass
through its tag pipeline. For a held item the Wiener filter keeps that
symbol's taps and pair sums. The taps then load on the first used item after
a held run, whatever the change detection says, because the points may have
moved meanwhile. With the sums held, the filtered value, the derotator's
operand, products and derotated value reload the same values, so their
inputs stay still without enables of their own. A held item's stale value
reaches the time interpolator, where its weight is zero (assertion
``held_weight_zero``). The filter and joint passes never hold. In the
workload each DM-RS symbol is held on 17.9% of the output pass's items (10
of its 56 sweeps). The first layout also held the later stages, whose
enables saved only clock pins (about 0.15 mW) for 52 bank gates that the
cell-area goal could not carry, and the third layout took them out. The
expected saving came from the placement's output window, which holds three
sweeps with one DM-RS symbol held in one of them: the window fell from 21.13
to 19.66 mW, and scaled from that window's 33% to the workload's 17.9% this
gave about 0.8 mW. The taps' multipliers still see the tap weights, which
change every item. Zeroing a held symbol's taps would quiet them too, but
costs a gate on each of 512 tap bits, about 45 um2.

*Observing the enables.* A mutant of one of these enables changes no output,
only the edges on which registers load, and sign-off's mutant check
simulates a netlist written from the RTL in which only kit cells keep their
names. The taps of each lane and DM-RS symbol therefore sit behind a clock
gate of the kit's cell, and the load-count bench (``power/chest_loads_tb.sv``,
an extra bench of sign-off's configurations) counts, slot by slot, the
edges on which each of the design's 36 kit clock gates opens. The counts are
compared with tables that ``make loads-table`` generates from the RTL
(``tests/cases/loads/``), so the bench holds the design to the edges it takes
now: a kit gate that opens on other edges fails the run. The pair sums'
enable becomes bank gates of synthesis, which the counts do not see; it is
held by the assertion ``taps_unread`` in every RTL run. For the workload at
two lanes the taps' gates open on 20,587 of 44,446 edges in the first slot
and 15,850 in the second. Sign-off counts an extra bench for the mutant
check, but not at a release (``--release``): by the locked bench alone
release 3.2 catches 24 of 30 mutants at both lane counts, under the bar of
26, because the mutants that only the counts catch change nothing the locked
bench can see.

*Budgets.* The tap enable adds a three-stage copy of the requests and the
last selection registers, the held chain the zero-weight decode, a hold flag
per stage of the tag pipeline and the taps' four gates, and the pair sums
gain bank gates. Release 3.1 had 13 um2 of room under the cell-area goal,
and the layouts spent most of the effort there (Result of release 3.2). The
slot stays at 50,128 cycles and the turn-around at 13 cycles.

*Adding up.* From release 3.1's 18.78 mW, the tap enable (-0.40 mW) and the
held chain (about -0.8 mW) put the workload logic power near 17.6 mW, 0.6 mW
under the 18.2 mW goal, with the sequencer split another 0.36 mW in reserve.
The room covers the draw's spread (about 0.3 mW of sign-off power). The idle
goal is not touched by these levers, and the average over the slot period
falls with the workload. An attempt counts as a new one only if it changes
something that the one before did not: release 3.1's third layout repeated
its first with the review's fixes, so it made two attempts at the
datapath, not three.

Result of release 3.2
~~~~~~~~~~~~~~~~~~~~~

Four layouts were made, each judged by sign-off's power and slack groups or,
where the cell area already failed, by the area of its DEF. The first met
both power goals at once and missed the area goal by 74 um2. Each later
layout changed one thing that the one before had shown to cost area.

===================================  ===========  ===========  ==========  =========  ============  ============
layout                               logic        power        setup, SS   hold, FF   cell area     hold buffers
===================================  ===========  ===========  ==========  =========  ============  ============
release 3.1 (run 42)                 18.78 mW     36.99 mW     +33.0 ps    +11.8 ps   12,001.7 um2  1,251
1: tap enable, held chain from the   17.29 mW     35.50 mW     +27.4 ps    +11.7 ps   12,088.9 um2  1,897
taps to the derotated value, tap
gates
2: hold repaired on the detailed                                                      12,043.4 um2  1,385
routes only
3: held chain cut to the taps and    17.54 mW     35.74 mW     +29.7 ps    +12.8 ps   12,051.4 um2  1,197
pair sums
4: repair's area price near the      17.32 mW     35.53 mW     +25.9 ps    +11.9 ps   12,002.6 um2  1,641
target (release 3.2)
===================================  ===========  ===========  ==========  =========  ============  ============

In the first layout the repair on global routes had put in 1,428 hold
buffers, and 900 of its 1,053 chains met hold by 12 ps or more on the
extracted routes without them, so the second layout left hold to the ECO
stage, which repairs on the detailed routes with its 8 ps margin. The
clock-only enables of the held chain (filtered value, operand, products,
derotated value) cost 52 bank gates for about 0.15 mW and were taken out in
the third. Its new synthesis draw then let the placement's repair go on from
+18.9 ps to +50.6 ps with 1,283 buffers, because the layout's repair priced
a percent of period at 20 percent of area, a price meant for a block whose
area does not count. At the tool's near-target price the fourth layout's
placement stopped at +14.6 ps and the cell area came out at 12,002.6 um2.
The logic power of 17.32 mW is 1.46 mW under release 3.1's and 0.88 mW under
the goal.

The sequencer's gate split was written and checked beside the layouts but
is not in release 3.2. The cell area has 12 um2 of room, and a new draw of
synthesis moved the area by up to 50 um2 between the layouts above, while
the workload goals close without the split's 0.36 mW. It is kept on the
branch ``sequencer-split`` (commit d156f36): the sequencer's gate opens on
4.6% of the two-lane workload's edges in place of 86.7%, the new gate on
83.5%, with the locked bench unchanged at both lane counts, both gates'
assertions, the gate check over all runs and the load tables generated
again.

*Surviving mutants.* Sign-off's mutant check on release 3.2's RTL keeps
three survivors at two lanes and four at one (run 44). Release 3.1's two tap
survivors took these routes. ``read_changed`` inverted at one lane, and the
request term stuck at 1 at two lanes, change the edges on which the taps'
gates open and are caught by the load-count bench. At one lane the request
term that sign-off draws is layer 1's, and it changes no edge: at one lane
every layer-1 item follows a layer-0 item, so the layer-switch term already
loads the taps whenever layer 1's read data could have landed. No test can
catch it and no own proof was made; it is counted as a survivor within the
bar (26 of 30). The others (a rotation step's tie term, the acknowledge
synchronizer's reset, ``product_valid`` in the job-chain register) are
release 3.0's, listed below.

Releases 2.1 and 3.3
~~~~~~~~~~~~~~~~~~~~

Releases 2.1 (``chest``) and 3.3 (``chest_l2``) carry the reset repairs of
Clocks and resets into both parts and change nothing else. Each part is laid
out anew from synthesis behind its frozen abstract: ``chest`` in release
2.0's outline and pins at 833 ps, with the 1.0625 GHz part as its slow bin,
and ``chest_l2`` behind release 3.0's. The one-lane part thereby takes
release 3.1's unit gates and release 3.2's held chain, which the shared RTL
already had, and its load-count bench now runs at 833 ps as well, with a
table of its own.

Synthesis draws the unchanged logic anew after any edit. On the repaired RTL
the default draw put ``chest_l2`` 92 um2 over its cell-area goal of 12,015
um2 (run 46). ``chest_l2`` therefore takes the draw with the least area of
five seeds (seed 1, 95 um2 less at synthesis), and its repairs price area
at the tool's default of 1.2 in place of 3, which prices near misses no
higher. That layout finished with 11,951.9 um2 of cells and +30.7 ps of setup at
sign-off (run 48). ``chest`` keeps the default draw, and its layout closed
at 833 ps after the SLVT stage, with 9,747.2 um2 of cells (run 46).

Checks of the repairs: ``make reset-edges`` runs a bench that offers a tone
beat every cycle, runs the estimate stream and polls the register port while
each reset pin falls at five points of the cycle. It fails on any edge at
which the domain's logic reset is set and a beat, an estimate or an
acknowledge passes, and measures the edge counts of the interface
description. ``make weight-reset`` resets the ``clk`` domain across a
``WEIGHT_HIGH`` write and before it, and compares slots on the two weight
sets with the model. Each has a copy of the RTL without its repair that must
fail (``-bad``).

Verification
------------

The self-checking bench compares every estimate with the model's cases, and
measures the slot time and the phase turn-around in every run. It runs whole at
the built lane count, and CI runs its workload run at the other count as well
(``make bench-other-lanes``). Sign-off's mutant check draws its mutants over
the RTL. At one lane six survived in runs 12 and 13. One of them held
``phase_load`` on while the sequencer waits for a credit at a sweep's first
beat, which no run had made it do, so the ``sweep_stalls`` run now holds
``est_ready`` low from 30 to 36 beats before sweep boundaries, and it catches
that mutant. The other five were found to have no effect at the ports.

The bench reads ``SAT_COUNT`` after every slot of every run and compares it
with the model's count for that slot (``saturation.hex`` beside each case's
estimates), and every check of ``STATUS`` includes bits 6 and 7. Bit 7 is left
out only from 128 beats before a slot's last estimate until ``est_last`` is
offered, since the load falls somewhere in that time. After every slot the
bench follows software's order of the interface description: it reads
``STATUS`` and expects bit 7 set, a count of zero included, writes 1 to bit 7,
reads ``SAT_COUNT`` and reads ``STATUS`` again with bit 7 clear. Only the
fullscale case and the saturation case clip. The saturation case holds five
slots, which the fullscale, stalls and reset_output runs play in phases after
their own slots:

==========  ===========  ====================================================
slot        count        what it holds and where it is checked
==========  ===========  ====================================================
0           410          8 ties at 32,760, 139 values that round to 2047, a
                         tie at 32,744, 38 values from -32,768 to -32,761 and
                         one at -32,760 (fullscale run); bit 7 stays set
                         through a ``reg_clk`` reset
1           unchanged    dropped for an early ``tone_last``, so ``SAT_COUNT``
                         keeps 410 and bit 7 stays as it was
2           88,592       a clipped value in every beat; a ``clk`` reset after
                         5,000 beats, which clears bit 7 (reset_output run),
                         and writes of 1 to bit 6 among the clipped values,
                         which must read 1
3           44,296       only layer 1's Q values clip; ``est_ready`` held low
                         across the last estimate (stalls run)
4           158,400      the most values that any slot can clip, which sets
                         ``SAT_COUNT`` bit 17 (fullscale run)
==========  ===========  ====================================================

A slot in which all 177,408 values clip cannot be made. Symbol d0's phase
``cs(0)`` and the first PT-RS angles leave one part of three symbols' values
unclipped, so slot 4 pins the raw estimates and trims the PT-RS values until
the angles stay on the half-turn rotations that clip both parts elsewhere.

The stalls run aims one register access at each of four ``SAT_COUNT`` loads.
It holds ``est_ready`` low with 33 beats of the slot left, so the output
buffer's credits run out, and then takes one beat at an edge chosen from the
request's time, so that the access acts in the load's cycle or one cycle
after it. The load follows the taken beat by 18 ``clk`` edges at one lane and
17 at two, a latency of the design and not of the interface, measured with a
probe and pinned by the run itself: a read of ``SAT_COUNT`` in the load's
cycle returns the previous count and one cycle later the new one, and copies
of the bench with 17 or 19 edges at one lane failed. A write of 1 to bit 7 in
the load's cycle must leave it set (the RTL also asserts this as
``count_new_kept``), and one cycle later it must clear it.

The fullscale case clips 14,982 values in its slot, two of them ties at
32,760. A copy of the RTL that missed the tie failed the fullscale run with
14,980 against 14,982. Whether a saturated value beats a clear of bit 6
cannot be seen at the ports, since the latency from the rounding to the port
is not specified, so the RTL asserts it and the bench's clears among clipped
values reach the assertion: a copy in which the clear won failed the
fullscale run on it. The layer term of the one-lane test of a slot's last
item repeats a condition of the sequencer, which raises ``estimate_last``
only with the step's second item. The assertion ``last_item_layer`` checks in
every RTL run at one lane that this item is layer 1's, so the term cannot
decide any run; this is checked by simulation and not proved.

Mutants of release 1.3's change tried by hand on copies of the RTL, each at
both lane counts:

=========================================  ==============  ==============================
mutant                                     caught by       how
=========================================  ==============  ==============================
``SAT_COUNT`` read bit 17 stuck at 0       fullscale       slot 4 reads 27,328
a clear of bit 7 beats a load              stalls          ``count_new_kept``, and
                                                           without it the bench: bit 7
                                                           reads 0 after the aimed clear
a framing-dropped slot sets bit 7          framing         ``STATUS`` reads 0xa1 for 0x01
bit 7 kept through a ``clk`` reset         reset_output    ``STATUS`` reads 0x88
bit 7 cleared by a ``reg_clk`` reset       fullscale       ``STATUS`` reads 0x40 for 0xc0
=========================================  ==============  ==============================

Each of them is caught by one run only, and each aimed case (a clear or a
read, in the load's cycle or one after) happens once per lane count.
Sign-off's mutant draw of release 1.3 put two mutants in the monitor (the
clear of bit 6 and ``SAT_COUNT`` bit 6), both caught, and none on bit 7. Its
five survivors are those of release 1.2, none in the monitor:

* The half-to-even tie term of the rotation's step 10 rounding never meets a
  tie. All 1,024 direction histories through step 9 were enumerated, and none
  gives a remainder of one half.
* The first-DM-RS entry of the angle table is written at two setup steps. A
  mutant that moves the earlier write to the other chain ends with the same
  table, because the later step writes it again before the output pass reads it.
* A mutant in the reg_clk side's view of the core reset changes that view one
  ``reg_clk`` cycle earlier, which the interface leaves open.
* The reset value of the derotator's gate enable is invisible, because the gate
  is forced open during reset and the unit's state is reloaded before use.
* The register that names the chain and symbol of the sum being vectored loads
  on every ``product_last``, valid or not, under a mutant. The only other
  ``product_last`` is the output pass's last estimate, after which no sum is
  vectored, and every group loads the register again before its own sum is
  vectored.
