Run 8: release run from a clean checkout
========================================

``make signoff`` ran on a fresh clone of commit 1f447fd with an empty build
folder. It synthesized, laid out and routed the block, wrote the hand-off views,
ran the project's own checks on the routed netlist and then the whole
``signoff run``, in 37 minutes.

.. code-block:: text

   turnaround-netlist: FIGURE turnaround_cycles 13 (limit 16) on build/flow/6_final.v
   vt mix: 87690 cells, SLVT 0, LVT 45233, RVT 42457, SLVT share 0.0% (limit 25%)
   accumulator loop: 60 registers, worst setup slack 176.6 ps at SS
   PASS  record       17 of 17 items passed
   SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The synthesized netlist and the floorplan were byte for byte those of run 7,
and every recorded figure came out equal. The ``lock`` check had nothing to
compare in a lone clone, and it passed in run 7. The reset and scan simulations and the bad-input cases of every own
check behaved as in run 7.
