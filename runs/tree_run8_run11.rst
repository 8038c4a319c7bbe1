===========================================
Clock trees with margin, tree runs 8 to 11
===========================================

Run 7 passed sign-off with two weak spots in its clock trees. The register
clock-pin slew was 59.5 ps at TT against 60, and only after the ECO stage
had moved one leaf driver to SLVT. The port-register skew was 35.7 ps at SS
against the specification's 30 ps. Run 7 also carried 17,186 hold buffers.
Tree runs 8 to 11 started from run 7's detailed placement (same netlist and
placement as run 12) and changed only the clock-tree stage, so that each
idea could be judged at the tree or at global route.

Causes
======

Slew. The worst pins of run 7 sat on leaves of 21 registers spread over
30 x 16 um. In the routed database those leaves ran mostly on M2 and M3,
with 20 um runs of M3, while the tree had been built and timed with M5's
wire values. The placement estimate gave 40 ps where extraction gave 60.

Hold. Of the 17,186 hold buffers, the sinks behind them were 9,292 scan-in
pins, 578 data pins and about 1,000 pins of other cells. The chains had
been stitched by location before the tree, so nearly every link of a chain
joined two registers on different leaves, and each scan-in pin then needed
buffers for the skew between them.

Skew. The register that set 35.7 ps, ``matcher[5].update_short_log[42]``,
is on a port path only as the last register of scan chain 9. All 30 of the
worst port registers of run 7 were scan-chain ends. The functional port
registers spread from -12.7 to +22.5 ps around the mean (run 7, SS, the
flow's extraction).

Fixes
=====

Tree run 8 builds leaves of at most 12 registers within 20 um, with M3's
wire values, and moves the builder's dummy loads and the clock gates to
LVT, so that every cell of the trees is LVT. After the tree, each scan chain
keeps its registers but is walked leaf by leaf, and its first and last
registers are chosen near its pins from those clocked closest to the mean.
The ECO stage no longer swaps clock leaves.

Tree run 8 met the slew with 9.5 ps to spare and cut the hold buffers by
three quarters, but a leaf at the west edge, far from its parent, left the
pixel input registers 40 ps late at SS. Runs 9 to 11 were three attempts at
that skew.

- Run 9 moved each port register more than 12 ps off the mean to the leaf
  within 30 um whose registers were closest to the mean. The estimate gave
  24.2 ps of skew at SS, but the moved registers lengthened their new
  leaves to 65.5 ps of clock-pin slew at TT, so the idea was dropped.
- Run 10 allowed moves within 15 um only, beyond 20 ps. The pixel input
  registers moved to the next leaf, which the added load made just as late
  (+54 ps after two rounds).
- Run 11 gives the late port registers of a leaf a buffer of their own at
  their centre and times it on the nets one, two and three levels above the
  leaf, keeping the level that brings them nearest the mean. Four buffers
  took the worst port register from +53.9 to +16.5 ps. This is the flow of
  run 12.

Figures
=======

Slew and skew at the tree are placement estimates with M3's wire values,
which read the pixel registers 14 ps later than extraction did in run 8.
The figures of run 8 after routing are from ``scripts/clock_report.tcl`` on
its final database with the flow's extraction, in the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - tree run 8
     - tree run 9
     - tree run 10
     - tree run 11
   * - hold buffers after the tree
     - 11,790
     - 3,467
     - n/a
     - n/a
     - 3,453
   * - hold buffers after global route
     - 17,186 (1,253 um2)
     - 4,539 (331 um2)
     - not routed
     - not routed
     - see run 12
   * - cells after global route
     - 100,350
     - 89,316
     - not routed
     - not routed
     - see run 12
   * - cell area after global route (um2)
     - 15,042
     - 14,364
     - not routed
     - not routed
     - see run 12
   * - worst port register at SS, estimate (ps)
     - +39.3
     - +53.9
     - +24.2
     - +54.1
     - +16.5
   * - clock-pin slew at TT, estimate (ps)
     - n/a
     - 39.7
     - 65.5
     - n/a
     - n/a
   * - clock-pin slew at TT, routed (ps)
     - 60.6 before the swap
     - 50.5
     - not routed
     - not routed
     - see run 12
   * - port-register skew, routed, SS / TT / FF (ps)
     - 38.7 / n/a / n/a
     - 40.1 / 30.8 / 25.5
     - not routed
     - not routed
     - see run 12

Tree run 8 was routed through the ECO stage: setup +23.3 ps at SS and hold
+2.6 ps at SS and -1.9 ps at FF before the ECO, +20.8 and +0.3 ps after its
three hold swaps, and no router markers.

What was not checked
====================

Tree runs 9 to 11 were judged at the tree only. The remaining scan-in hold
buffers of tree run 8 (1,923 sinks) sit at leaf changes inside a chain,
which a leaf order by arrival could reduce further; that was not tried.
