=======================
First full route, run 5
=======================

Run 5 is the first run from placement to GDS and views. It started from a
copy of placement run 2 (80,560 cells before the tree, ``scan_en`` already
buffered at placement) with the clock tree stage of tree run 4.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time (threads)
     - setup WNS slow (ps)
     - hold WNS slow / fast (ps)
     - cells
   * - clock tree, before repair
     - n/a
     - -78.7
     - -70.3 / -56.0
     - 82,115
   * - clock tree
     - 11 min (6)
     - +5.7
     - -15.9 / -20.2
     - 94,229
   * - global route
     - 21 min (4)
     - +5.8
     - +9.4 / +4.8
     - 95,035
   * - detailed route, extracted
     - 33 min (8)
     - -5.8
     - -0.5 / -1.3
     - 95,035
   * - final, GDS, timing, views
     - 7 min (8)
     - -5.8
     - -0.5 / -1.3
     - 95,035

The tree took 12,114 hold buffers and global route 795 more. Global route
had no overflow (M2 at 36% of its capacity, M7 at 0.01%). Detailed routing
went from 27,373 violations to 2,521, 1,383, 42 and 5, and then kept the
same two markers as tree run 2 for the remaining iterations::

  violation type: Metal Spacing
    srcs: inst:u_stripe_buf/u_short_1/u_macro net:u_stripe_buf/u_short_0/macro_rdata\[0\]
    bbox = (48.0160, 115.6800) - (48.0400, 115.7280) on Layer M4

Extracted timing after detailed route::

  final func slow setup_wns_ps -5.8 setup_tns_ps -9.6 hold_wns_ps -0.5 hold_tns_ps -0.5
  final func fast setup_wns_ps 214.5 setup_tns_ps 0.0 hold_wns_ps -1.3 hold_tns_ps -3.2
  final shift fast setup_wns_ps 214.5 setup_tns_ps 0.0 hold_wns_ps -1.6 hold_tns_ps -2.0

The abstract kept all 1,241 reserved M7 tracks open and the other 2,480
covered. The 216 registers on core_clk port paths were within 19.2 ps of
the register mean at both corners (placement estimate after the tree), and
the worst register clock pin slew at the typical corner was 41 ps.

Sign-off of the routed database
===============================

We ran ``signoff`` on run 5's final database and GDS before the ECO, with
the layout and timing checks only (``--only placement,macros,grid,routing,
antenna,drc,lvs,corners,parasitics,slack,clocks,electrical``, about 15
minutes). Placement, macros, grid, DRC, LVS, parasitics, corners and clocks
passed. Three checks failed::

  FAIL  routing      fail rules/Metal_Spacing/M4: 2 ... u_stripe_buf/u_long_0/macro_rdata[0] at 18.328 115.704 um
  FAIL  slack        fail setup/func/SS: -0.005848 ns ... 2 of 44457 endpoints miss
                     fail hold/func/FF: -0.000846 ns ... to u_vec_mem/u_vectors/u_macro/wd_in[2]; 4 of 44349 endpoints miss
  FAIL  electrical   fail slew/func/SS: 70 pins over; worst u_window/long_log[1].u_log2/_450_/A 1.018 ns (at most 0.32)

The routing markers are the two macro pins above. The worst slew misses
sit on one net of a tie cell, ``u_window/_41434_`` (TIELOx1), which drives
100 pins, since ``repair_design`` leaves constant nets alone. We did not
trace the other nets among the 70 pins. The clock tree stage now runs
``repair_tie_fanout`` before the tree (checked on this placement: 9 TIELO
cells became 190, one TIEHI became 5), which takes effect in the next full
run. The scan shift simulation of run 5's final netlist passed on all 16
chains.

ECO
===

The first ECO round inserted 44 hold buffers and resized 12 cells, then
rerouted the 888 nets on them. Its detailed route stopped with a
segmentation fault after ``checkConnectivity break, net axi_araddr[3]``.

The ECO was then cut down to Vt swaps, which need no new wires. In a plain
session the first swap crashed in ``grt::GlobalRouter::addDirtyNet``,
called from ``dbInst::swapMaster``. Inside an incremental global route the
swaps ran and closed setup (6 cells to faster flavours) and all but one
hold endpoint (5 swaps to slower ones)::

  eco after slow setup_wns_ps 2.0 setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0
  eco after fast setup_wns_ps 214.5 setup_tns_ps 0.0 hold_wns_ps -1.3 hold_tns_ps -1.3

That database, however, had lost the wires of 43 nets with
``global_route -end_incremental`` and of 20 nets without it (the routed
database had none without wires), and its re-extracted fast hold read
-14.8 ps. The stage now stops when any net has lost its wires, and the
final stage reads ``5_route.odb``, so run 5's final database, GDS and views
are the ones from before the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (final)
     - ECO, Vt swaps
   * - setup WNS slow (ps)
     - -5.8
     - +2.0
   * - hold WNS slow / fast (ps)
     - -0.5 / -1.3
     - 0.0 / -1.3
   * - nets without wires
     - 0
     - 20
   * - DRC markers
     - 2
     - not rerun

What was not checked
====================

The sign-off run covered the layout and timing checks only, not the
function, logic, power, IR drop or SDC checks. The four-state simulation
was not run on this netlist. The clock pin slew at the typical corner and
the port register skew above come from placement parasitics after the tree,
not from extraction, though sign-off's clocks check passed on the extracted
layout.
