Run 5: first whole sign-off run
===============================

``signoff run`` on the routed layout of run 3 (both modes, SS, TT and FF, every
group) took 35 minutes. It ended in SIGNOFF FAIL with 26 checks passed and three
failed.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         est_ready, reg_req, reg_rst_n, rst_n
   FAIL  drc          3 of 4 items passed
         fail rule/M7.W.2: 484 of 'Max. horizontal width of M7 : 640nm' at
         (208.71, 90.62) in chest, (208.71, 91.39) in chest ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for chest

Both layout faults have a plain cause. The four inputs fed flops or
synchronizers directly, and synthesis adds input buffers only where logic
follows the pin, so the placement stage now gives every bare input a buffer
beside its pin. The M7 markers are 1.51 x 0.05 um landings of the rails' via
stacks under the 1.6 um M9 straps. Their columns lie 2.7 um apart, one under
each strap, and M7 allows 640 nm across. M9 now runs as 0.6 um straps at half
the pitch, which keeps the metal share close and the landings under the limit.
The record row is written by the next whole run.

==========================  ===========================
figure                      run 5
==========================  ===========================
setup slack, SS             +47.0 ps
hold slack, FF              +7.7 ps
clock skew                  33 ps
clock latency, SS           305 ps
port skew                   15.7 ps
power (workload, TT)        70.8 mW, of it 45.5 mW SRAMs
IR drop                     0.95% (VDD), 0.81% (VSS)
die                         319.68 x 159.84 um, 51,098 um2
utilization after routing   58.0%
line and branch coverage    99.5%, 99.2%
mutants caught              93% (control logic 90%)
==========================  ===========================

The SRAM timing views are typical only, so the slacks of paths through the
SRAMs are estimates with 10% derate. The drc deck ran on 103 of the 512
windows that sign-off draws for a die of this size.
