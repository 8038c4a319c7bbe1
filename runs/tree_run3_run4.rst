=========================================
Reset tap and stray clock sinks, runs 3-4
=========================================

Both runs started from the same placement copy as runs 1 and 2, with run 2's
clock tree stage.

Run 3: reset stages clocked early (dropped)
===========================================

We took the worst setup path of run 1, from the core reset synchronizer
through the ``force_on`` fanout to a window slot gate, as the general case
and clocked the last stage of the ``core_clk`` reset synchronizers from two
levels above their leaf, about 110 ps early. Before repair it changed
nothing at the worst setup endpoint, which in this placement is a matcher's
best-cost gate fed by the SAD compare, and it opened new hold misses on the
short reset paths::

  cts before repair slow setup_wns_ps -92.5 setup_tns_ps -774.0 hold_wns_ps -91.9 hold_tns_ps -52957.1
  Startpoint: u_core_reset/stage_reg[1]$_DFF_P_
  Endpoint: u_pix_in/stage_a_partner[0]$_DFF_P_
          -91.9   slack (VIOLATED)

The step was removed and the run stopped before repair.

Run 4: stray clock sinks
========================

Run 2 left 28 register clock pins over 50 ps of slew at the slow corner,
the worst at 135 ps, against the 60 ps that sign-off allows at the typical
corner. They hang on long wires, some straight from a high level of their
tree. After the tree, every clock pin over 45 ps at the slow corner is now
mended net by net: up to three pins move to a leaf of their own tree
within 15 um, and a larger or more distant group gets a BUFx12 at its
centre. In run 4 no group qualified for a move, and five groups got a
buffer.

.. list-table::
   :header-rows: 1

   * - clock pin slew, slow corner
     - run 2
     - run 4
   * - worst (ps)
     - 135.0
     - 50.9
   * - pins over 50 ps
     - 28
     - 5
   * - setup / hold after the tree (ps)
     - -26.3 / -28.1
     - -26.3 / -28.1
   * - hold buffers at the tree
     - 12,231
     - 12,189

Run 4 was stopped during global routing once the placement was rebuilt
from newer RTL, and the next run starts from that placement. The slew at
the typical corner was not measured here.
