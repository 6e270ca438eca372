Run 30: release 1.3 read at 833 ps, and synthesis at the new period
=====================================================================

Before any change for the 1.2 GHz grade, release 1.3's routed netlist (run
28) was timed at 833 ps with sign-off's SS parasitics, the grade's SDC and
propagated clocks (``make grade-reading GRADE_SPEF=...``), and every failing
register endpoint was classed by unit and cause::

    failing register endpoints: 898, worst -83.2 ps
    unit                  ends   worst  SRAM  skew  hold buffers  Vt  logic depth
    u_phase_estimator      355   -49.6     0   233             0  15          107
    u_rotation             173   -55.9     0    38             0  22          113
    u_wiener               150   -66.3     0    39             0   8          103
    u_derotator            109   -51.0     0    41             0  47           21
    u_time_interp           94   -51.0     0    52             0  14           28
    u_descrambler           11   -83.2     0     4             5   0            2
    by cause: SRAM access 0, skew 409, hold buffers 5, Vt 110, logic depth 374

Total negative slack was -20.9 ns. With the router's own extraction in place
of sign-off's, the same netlist read 980 endpoints and -87.9 ps. The failing
paths are the datapath's single-cycle steps, 20 to 23 cells and about 800 ps
of cell delay each, mostly LVT already, with 1 to 5% of wire delay. The worst
is the Gold generator's ``product[4]`` to ``x2[10]``, which carries two hold
buffers (81 ps) and a launch clock 44 ps later than its capture clock.

Synthesis of the same RTL at 833 ps, with the usual aim (late derate 1.10,
48 ps setup uncertainty), gave:

==============================  ===============  ===================
figure                          LVT and RVT      LVT, RVT and SLVT
==============================  ===============  ===================
cells                           53,154           48,992
SLVT cells                      0                12,172 (24.8%)
estimated miss of the aim       102 ps           31 ps
==============================  ===============  ===================

The aim holds about 60 ps more than sign-off's margins, so the LVT and RVT
synthesis was judged close enough for layout, and SLVT offered to synthesis
would have taken the whole 25% allowance before any wire existed. The plan
(specification, Speed grade) keeps synthesis on LVT and RVT and gives SLVT to
a stage of its own after the tree.
