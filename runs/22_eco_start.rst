Run 22: release 1.1's routed database as the ECO's start
========================================================

Release 1.2 is an ECO on release 1.1's routed database, which must be run 20's
and must be rebuilt from committed files. A clean clone of commit 51c1712 (the
last commit of release 1.1, whose layout scripts build the same layout as
3b4b40f) with an empty HOME and no build folder ran ``make final``. Its
outputs were compared by SHA-256 with the inputs that run 20's sign-off
report records.

==============================  =================  =================
file                            run 20             clean rebuild
==============================  =================  =================
``build/flow/synth/chest.v``    3a0d79e6...c43797  3a0d79e6...c43797
``build/flow/6_final.def``      c35c66cd...9d5577  c35c66cd...9d5577
``build/flow/6_final.v``        f908cd49...549a1a  f908cd49...549a1a
``build/flow/6_final.gds``      5089a964...82a44e  5597d668...d47b01
==============================  =================  =================

The netlist and the DEF are the same byte for byte. The two GDS files differ
in the dates of the library and structure headers, and KLayout's layout
comparison finds the same cells and geometry in both. The netlist's hash was not in run 20's
report and was taken from run 20's build folder. The two hashes now stand in
``eco/start.sha256``, and the ECO's patch stage checks them before it reads
the start, so an ECO on any other layout stops. A later ``make eco-final`` in
the working copy rebuilt the start from the clock tree on, because
``flow/cts.tcl`` had changed since run 20's build folder was made (the tap's
setup guard of review row P1a, and comments). The hash check passed again, so
that change leaves the layout as it was.
