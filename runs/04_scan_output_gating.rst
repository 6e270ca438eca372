Run 4: scan outputs after reset
===============================

The four-state reset simulation of the stitched netlist failed. Seven of the
eight ``scan_out`` bits stayed unknown after both resets had been released,
because their chains ended on registers without reset (for example
``u_phase_estimator.magnitude_i[23]``).

Each scan output is now gated by ``test_mode`` at the chain's end, so that in
functional mode it holds 0 and carries no toggling out of the block. The gate's
path from ``test_mode`` is cut in the flow's own SDC only. Both sign-off modes
hold ``test_mode`` by case analysis, so that path exists in neither.

The first version gated by ``scan_en`` instead, which the flow SDC times on
``clk``. Its path into the ``reg_clk`` chain's output then set the placed WNS to
-143.7 ps. With ``test_mode`` the placed WNS is +16.4 ps again.

=======================================  ==========  =========
check                                    before      after
=======================================  ==========  =========
reset simulation, stitched netlist       FAIL        PASS
scan shift simulation, eight chains      PASS        PASS
placed WNS at SS                         +14.3 ps    +16.4 ps
=======================================  ==========  =========
