=====================================
Clock tree and first routes, runs 1-2
=====================================

Both runs started from a copy of the first placement (RTL 029cc45,
80,560 cells before the tree), with the macro clock pins taken off
``core_clk`` before the tree and hung on the register tree after it.

Run 1: macros on a leaf
=======================

Each macro got a BUFx12 of its own on the nearest leaf net of the ungated
tree. That put the macro clocks at the end of the longest branch. The
ungated registers also sat behind a chain of five delay buffers that the
tree builder adds to balance them against the clock gates, so the macros
were clocked up to 170 ps after the gated registers that feed them, and the
fakerams' 50 ps of hold came on top::

   559.2 ^ u_vec_mem/u_vectors/u_macro/clk (fakeram7_256x32)
  -118.6   slack (VIOLATED)     (hold, slow corner, from u_window/u_best/winner_offset[0])

Hold repair then added 10,108 buffers and still left -81 ps on the vector
macro's write data. Global routing stalled in its overflow iterations on
one net of 22,078 pins: ``scan_en``, which the placement repair had left
unbuffered because case analysis held it constant. We stopped the run
there.

Run 2: macros two levels up
===========================

Three changes went in together. Each macro's buffer now hangs two levels
above its nearest leaf, so its clock arrives about 29 ps ahead of the
register mean. The delay chain ahead of the ungated registers loses buffers
while their mean arrival is more than half a buffer late (one came off,
leaving them 11 ps late). The ``scan_en`` net was freed from case analysis
for one ``repair_design`` before the tree, which built it from 548 buffers.
That last step later moved into the placement repair, and the clock tree
stage no longer does it.

Global routing then converged with no overflow, and the repair at global
route closed both corners::

  global_route slow setup_wns_ps 5.0 setup_tns_ps 0.0 hold_wns_ps 5.0 hold_tns_ps 0.0
  global_route fast setup_wns_ps 211.5 setup_tns_ps 0.0 hold_wns_ps 4.7 hold_tns_ps 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - hold before repair, slow / fast (ps)
     - -118.6 / -104.8
     - -79.6 / -62.5
   * - hold TNS before repair, fast (ns)
     - -77.4
     - -69.8
   * - hold buffers at the tree
     - 10,108
     - 12,231
   * - setup / hold after the tree (ps)
     - +2.4 / -84.7
     - -26.3 / -28.1
   * - global route overflow
     - stopped
     - 0
   * - setup / hold after global route (ps)
     - n/a
     - +5.0 / +4.7
   * - cells after global route
     - n/a
     - 95,823

Remaining causes
================

Most hold buffers sit on scan paths (5,230 of the 6,722 fast-corner
violations in run 1 ended on an SI pin). The chains cross between clock
gate subtrees whose mean arrivals differ by up to 100 ps at the slow corner
(415 ps under ``u_long_gate`` against 513 ps under a pixel prefetch gate).
The worst setup paths end on the matchers' best-cost clock gates: the
enable comes from a compare of the SAD sums, launched from ungated
registers at about 495 ps, while the gate's clock pin sits at about 310 ps
because a subtree of four levels hangs below it.

The clock pin slew was not checked at the typical corner in these runs. At
the slow corner 28 pins were over 50 ps, the worst 135 ps on a register
wired straight to a high level of the ``u_best`` result tree.

Detailed route of run 2
=======================

Detailed routing of run 2 took 39 minutes on 8 threads. It went from 28,278
violations after the first pass to 2,677, 1,496 and 35, and then held two
markers through the last 30 iterations::

  violation type: Metal Spacing
    srcs: inst:u_stripe_buf/u_short_1/u_macro net:u_stripe_buf/u_short_0/macro_rdata\[0\]
    bbox = (48.0160, 116.2080) - (48.0400, 116.2560) on Layer M4

The second marker is the same case at the long column (x 18.32). In both,
``rd_out[0]`` sits 48 nm above the bottom edge of the upper macro of a
column, and the macro below abuts it, so the router finds no legal access
to that pin next to the lower macro's M4 obstruction. The cure is a gap
between the stacked macros in the floorplan.

The stage then stopped at fill (``DPL-0050 No fillers found for LVTN``),
because only the RVT fill cells were named, and the routed database was
lost. Fill now names the cells of all three Vt flavours, which was checked
on run 2's global-route database (577,142 fill cells, no unconnected supply
pin after ``global_connect``).
