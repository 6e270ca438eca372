Integration notes
=================

Dioptase-CHEST is handed to the modem top as one hard macro. The modem places
four copies, one per component carrier. This page lists what the top needs to
know to place, connect, time and test a copy. The ports and registers are
specified in the interface description, and the algorithm in the
specification.

Views
-----

``make views`` builds the hand-off set in ``build/flow/views/``.

===========================  ==============================================
view                         contents
===========================  ==============================================
``chest.gds``                merged layout, kit cells and SRAM abstracts
``chest.lef``                abstract with pins, obstructions and the
                             keep-out
``chest_ss.lib``             timing model at SS, 0.63 V, 100 C
``chest_tt.lib``             timing model at TT
``chest_ff.lib``             timing model at FF
``chest.v``                  scan-inserted, routed netlist
``chest.spef``               parasitics of the routed block
``chest_func.sdc``,          constraints of the functional and scan shift
``chest_shift.sdc``          modes
===========================  ==============================================

The SDCs count the port budgets from the mean clock arrival through the
sign-off command's helper ``at_mean_arrival``, which they source from its
installed place. A top that times the block without that helper must replace
those lines with its own clock arrival at the block's registers.

Each timing model is written in a session with only its own corner loaded, so
the fast model carries the fast clock-to-output delays. The SRAMs have a
typical timing view only, which sign-off derates by 10%. Figures that depend
on SRAM timing are therefore estimates.

Placement
---------

The block is a 2:1 rectangle with its long side east-west, and it must be
placed unrotated or mirrored about the vertical axis only, so that tones stay on
the west edge and estimates on the east. Its northeast corner holds a
20 x 20 um keep-out on every layer. The modem's thermal and process monitor
goes there, and the top may route through that square.

Pins are on M4 and M5 at the block edge.

* West edge: the tone stream.
* East edge: the estimate stream.
* South edge: the register port (centred), clocks, resets, test and the two
  monitor outputs.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9. The top connects them
from its own grid above M9 or by abutting straps on M9. The block's static IR
drop was computed with feed points on its M9 straps. The requirement's 3% per
rail is shared between the levels, so the top must hold its own drop to the
block's M9 pins to 3% less the block's figure in the runs table.

Clocks and timing
-----------------

``clk`` runs at 941 ps and ``reg_clk`` at 4 ns, asynchronous to each other.
The port budgets outside the block are 380 ps on the tone stream, 425 ps on the
estimate stream and the monitor outputs, and 2.0 ns each way on the register
port. They count from the mean clock arrival at the block's registers, so the
top's clock must reach ``clk`` and ``reg_clk`` with the latency that the
Liberty models state.

Every output comes straight from a flop, and every input goes into a flop or,
for ``est_ready``, into the output registers' enables. The register port
crosses into ``clk`` inside the block, so the top needs no synchronizer of its
own. The reset pins are synchronized inside, and each must stay low for at
least 8 cycles of its clock.

Test
----

Every flop is a scan flop except the reset synchronizers' asynchronous stages.
There are eight chains. ``scan_in[6:0]`` and ``scan_out[6:0]`` are seven
``clk`` chains of equal length, and chain 7 is the ``reg_clk`` chain. ASAP7's
scan flop has only an inverted output, so a chain may invert its data, and the
test program must take each chain's polarity from the scan netlist. In shift
mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns, and the
reset synchronizers pass the reset pins through. Outside test mode every
``scan_out`` is held at 0 by a gate at its chain's end.

Demapper and receiver
---------------------

The interface description states the demapper's hold obligation, which is up
to 3,366 beats and 46,200 cycles per slot. The estimate receiver may stall at
any time, and each stalled cycle lengthens the slot by one cycle.
