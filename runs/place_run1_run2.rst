=======================================
First synthesis and placement, runs 1-2
=======================================

Run 1 took the first complete RTL through synthesis, floorplan, power grid,
scan insertion and placement. It showed the size of the design and two flow
faults. The 22,000-pin ``scan_en`` net was never buffered, because case
analysis held it constant while repair ran, and about 1,700 buffers that
placement added had no supply connection. Run 2 buffered ``scan_en`` with
the case analysis lifted during repair and connected supplies after every
stage that adds cells. Its results are the figures below.

First synthesis count
=====================

The first synthesis gave 80,127 cells and 21,991 flops, against the 50,000
cells and 15,000 flops that the plan estimated. The window holds most of it.
Its slot registers are plain shift registers, and since the ASAP7 scan flop
has only an inverted output, about 12,500 of the 20,800 inverters sit between
slots. Following the design review (finding R5), the matcher count stays at
eight and the planned size follows the count.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
   * - window, matchers, best select
     - 55,908
     - 9,557
     - 17,027
   * - pixel input and tracker
     - 6,373
     - 1,041
     - 1,656
   * - infill
     - 5,858
     - 936
     - 1,287
   * - merge
     - 4,338
     - 635
     - 777
   * - AXI read master
     - 2,193
     - 292
     - 372
   * - stripe buffers
     - 1,681
     - 216
     - 266
   * - AHB registers and crossings
     - 1,812
     - 288
     - 502
   * - remosaic, vector memory, top
     - 1,642
     - 273
     - 98

Floorplan
=========

The core is 234.90 x 156.60 um (36,785 um2), sized for 48% utilization of
the synthesized cells, the scan growth (1,603 um2) and the macros (4,565
um2). The die is 238.14 x 158.76 um. After repair the placement used 49%.
1,241 of the 3,721 M7 tracks are reserved for the top level.

Placed timing (run 2)
=====================

::

  setup_wns_ps core_clk     -0.1  u_window/matcher[7].u_matcher/best_cost[4] -> u_window/u_best/winner_short[67]
  setup_wns_ps hclk        862.3  ahb_haddr[2] -> u_ahb_regs/ahb_hrdata[17]
  hold_wns_ps  all          15.8  (ideal clocks)
  tracker_wns_ps    319.1  u_pix_in/u_tracker/ratio[9] -> u_pix_in/u_tracker/ratio[0]  Vt of its cells: L 2 SL 10

The worst path is in the best select, which compares the eight matchers'
costs and selects the winner's operands in the same cycle. The select fans
out about 40 ways through two buffers. It is within the 5% target for this
stage and is left for the RTL, where registering the select ahead of the
operand mux removes it. Global routing of the placed design showed no
overflow, with M2 at 26% usage. The cell mix is 32.2% LVT, 54.2% RVT and
13.6% SLVT.

Not checked here: hold on the scan paths and in shift mode (repaired after
the clock tree), IR drop, and the five clock nets of over 500 pins, which
the congestion estimate leaves out before the tree is built.

.. image:: placement_run2.png
   :width: 600
