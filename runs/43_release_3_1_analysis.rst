Run 43: what release 3.1's power is made of
============================================

Before release 3.2's first layout, release 3.0 was rebuilt from c009890
(``make release30``, run 38's DEF and routed netlist by hash) and release 3.1
from 89e35cc (``make release31``, run 42's by hash: 580f3c68dc7d1e83 and
0112526d3cd7b7d4), and sign-off's power group ran on each (``signoff run
--only power``: 38.45 and 36.989 mW, as in runs 38 and 42).

Datapath rise
-------------

``make power-compare`` on the two sign-off runs, by kind (mW, release 3.0
against 3.1)::

    kind              cells          internal        switching       total           toggles/cycle
    clock              932   1208    1.324  1.081    2.475  1.784    3.803  2.870     570    544
    combinational    62068  62699    3.840  3.912    6.169  6.445   10.051 10.399    8992   9051
    registers        11907  11917    5.394  4.612    0.911  0.865    6.314  5.486     699    676

and for the three datapath units' logic between registers::

    u_wiener          17814  17829   combinational 5.299 5.471   toggles 4688 4717
    u_derotator       11448  11960   combinational 2.281 2.391   toggles 2062 2140
    u_time_interp      8861   9063   combinational 1.798 1.913   toggles 1713 1768

The units' 3,418 registers are the same in both with the same output
toggles; their power moved by under 0.02 mW. The synthesized netlists
already differ: release 3.1's has 906 more AO222, 870 fewer OA222, 690 more
AO32 and 360 more XOR2 cells. The rise comes from synthesis drawing the same
RTL anew after the edits elsewhere.

The draw's spread was measured on release 3.2's first RTL (tap enable back,
nothing else changed) with ``make power-stage`` at placement, output window
of 4,752 cycles, logic power (mW)::

    release 3.0 (run 38's placement)              22.06
    release 3.1 (run 42's placement)              21.84
    release 3.2 RTL, seed 0                       21.13
    release 3.2 RTL, seed 1                       21.82
    release 3.2 RTL, seed 2                       21.30
    release 3.2 RTL, datapath kept whole          21.53   (+236 um2 design area)

On release 3.1 the placement's weighted estimate was 20.31 mW of logic
against sign-off's 18.78 mW, 8% high, as on release 3.0 (7%).

Unit gates
----------

``make gate-value`` on release 3.1 (sign-off's workload table, the idle
window of ``make power-idle`` at 0.79 mW, and the RTL workload, 106,522
edges). Dropping a gate would change the workload logic power and the
average over the slot period by (mW)::

    gate                              open %   drop: workload   average
    u_saturation.u_gate_unit           83.3       +0.011        +0.048
    u_sram_*.u_gate_request (10)    0.2-16.5   +0.043..+0.114  +0.043..+0.117
    u_output.u_gate_unit               83.3       +0.056        +0.236
    u_sequencer.u_gate_sequencer       86.7       +0.079        +0.408
    u_gate_time_interp                 86.5       +0.108        +0.546
    u_gate_derotator                   86.5       +0.195        +0.986
    u_gate_wiener                      83.5       +0.387        +1.612
    (the other nine)                  0.2-7.7     +0.06..+0.34  +0.06..+0.36

No gate pays to drop. The sequencer's gate pays to split: six register
groups change on 83% of edges and 36 on 4.6%, and a gate of their own for
the six with a narrower enable for the rest is worth -0.36 mW of workload
and -0.14 mW of the average. The output unit's best split is worth 0.02 mW
of the average, within the estimate's margin.

Not run here: the derotator's, time interpolator's and Wiener filter's
registers were left out of the trace, so their gates have no split figure.
