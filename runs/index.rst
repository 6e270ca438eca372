Runs
====

One row for each run that decided something. Slacks are at SS in ps, from the
flow's own reports unless the row says sign-off. Hold is the worst hold slack
over SS and FF. Overflow counts the global router's congested gcells, and DRC
counts the detailed router's violations. Area is the standard-cell area
reported by the flow, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - synthesis
     - -206 (estimate, before repair)
     - -94,574
     - not run
     - not run
     - not run
     - 10,470
     - `first synthesis <01_first_synthesis.rst>`_
   * - 2
     - global placement
     - +14
     - 0
     - -8 (before the tree)
     - not run
     - not run
     - 12,170
     - `placement timing <02_placement_timing.rst>`_
   * - 3
     - detailed routing, GDS
     - +95 (flow), +47 (sign-off)
     - 0
     - -38 (flow), +7.7 (sign-off)
     - 227
     - 0
     - 13,710
     - `first route <03_first_route.rst>`_
   * - 4
     - global placement
     - +16
     - 0
     - -8 (before the tree)
     - not run
     - not run
     - 12,170
     - `scan output gating <04_scan_output_gating.rst>`_
