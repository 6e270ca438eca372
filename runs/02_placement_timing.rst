Run 2: placed timing at the slow corner
=======================================

The trial netlist was taken through floorplan, scan swap, global placement,
chain stitching and repair at 941 ps, with 28 ps setup uncertainty and 5% OCV.
Four placements decided the synthesis settings.

===================================  ===========  ==========================================
step                                 placed WNS   cause and fix
===================================  ===========  ==========================================
synthesis at medium effort           -304 ps      one long CORDIC path made synthesis relax
                                                  the whole clock, and adders came out as
                                                  ripple chains; high effort
high effort                          -130 ps      multiply and accumulate paths lost the scan
                                                  flops' longer setup; synthesis now aims 10%
                                                  early with 48 ps of setup uncertainty
newer RTL, same settings             -65 ps       repair traded period for area and left slow
                                                  buffers on the weight broadcast; repair
                                                  weighted toward period
synthesis reads the functional SDC   +14.3 ps     the flow SDC's test-mode bypass had shown as
                                                  a false worst path during synthesis
===================================  ===========  ==========================================

The accumulator loop (60 registers under ``u_phase_estimator.acc_*``) closed
with +70.5 ps of setup slack at placement, in LVT and RVT alone. The die is
319.68 x 159.84 um and the floorplan's utilization 54.1%. Hold was -8.2 ps
before the clock tree, which the tree's repair fixes.
