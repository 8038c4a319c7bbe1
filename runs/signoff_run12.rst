======================================
Closure with margin, sign-off run 12
======================================

Run 12 is one ``make signoff`` from a clean clone of commit d998022, placed
beside the project so that the lock check applies, into an empty build
folder, at 8 threads. It carries the clock-tree work of tree runs 8 to 11
(``tree_run8_run11.rst``): leaves of at most 12 registers within 20 um, every
tree cell in LVT, no clock-leaf Vt swap in the ECO stage, scan chains
restitched in leaf order after the tree, and late port registers given a
buffer from a higher level of the tree. It also builds the new hand-off
views with their check, the tracker report, the clock reports by mode and
corner and the pictures. The RTL is the frozen RTL of ed7e6cd, and the bench
has the new band-start check.

Result
======

The sign-off command passed 29 checks and failed one, ``record``, whose cell
area was 14,363 um2 against 15,051 recorded from run 6 (the 2% band is
301 um2). The area fell because the hold buffers fell. Every project script
passed: the scan shift through all 16 chains, the four-state simulation,
the layout check, the reserved M7 tracks, the views check and the clock
reports at 30 ps. We then ran ``signoff run signoff/rmsc.toml --record`` on
the same build, which renewed ``runs/signoff.csv``, and a release run of the
command on the same build with that file (see *Record and release* below).

::

  PASS  clocks       16 of 16 items passed, 1097 s
  PASS  slack        36 of 36 items passed, 655 s
  PASS  mutants      2 of 2 items passed, 743 s
  FAIL  record       16 of 17 items passed, 0 s
  SIGNOFF FAIL rmsc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

  port_skew/func/SS/core_clk 0.02226 ns (at most 0.04445), u_axi_rd/u_port/beat_data[9]$_DFFE_PP_/CLK at 0.4098, mean 0.3876
  slew/func/TT 48.967 ps (at most 60), u_window/matcher[0].u_matcher/difference[2]$_DFF_P_/CLK; 0 of 21991 pins over

  func slow core_clk insertion_ps 415.0 registers 21684 port_registers 248 port_skew_ps 21.9 limit_ps 30.0 ok
  check_views size 238.14 x 158.76 um ports 35 bits 361 supplies VDD VSS models 4 errors 0
  tracker setup slow worst_slack_ps 240.5 ratio_slack_ps 310.9 endpoints 127 constant 64 exceptions 10 failures 0
  scan_shift PASS
  check_layout: all met

Checks seen to fail
===================

Each new check of the project was run once on a bad input. The clock report
fails on run 7's database (``port_skew_ps 38.7 limit_ps 30.0 MISS`` at SS,
flow extraction). The views check failed with three errors on views with a
wrong LEF height, a Liberty without the hold arc of ``pix_data[5]`` and an
FF model replaced by the SS one. ``make tracker-exception-test`` runs the
tracker report on ``tests/tracker/multicycle.sdc``, a multicycle on the ratio
loop, and requires it to fail on that exception alone. ``tests/equiv/run.sh
engine_empty`` ends in ``EQUIV FAIL`` on a mutant that changes the ports.

Before and after
================

Sign-off figures are the command's, from its own extraction. The project's
clock report reads the same database with the flow's extraction and gives
a little more (core_clk insertion 415.0 ps against 387.6 ps at SS, port skew
21.9 against 22.3 ps). Power and IR drop are estimates on the typical-only
SRAM views.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 12
   * - setup WNS, SS (ps)
     - +26.0
     - +24.0
   * - hold WNS, SS / FF, both modes (ps)
     - +8.3 / +0.13
     - +3.0 / +1.05
   * - register clock-pin slew at TT (ps)
     - 59.5, after a Vt swap of one leaf
     - 49.0, no swap
   * - tree cells
     - LVT buffers, one SLVT leaf, RVT gates, mixed dummy loads
     - all LVT (2,589 buffers, 87 gates, 487 dummy loads)
   * - port-register skew core_clk, SS / TT / FF (ps)
     - 35.7 / 27.7 / 25.3
     - 22.3 / 17.0 / 13.3
   * - port-register skew hclk, SS / TT / FF (ps)
     - 8.3 / 7.5 / 7.3
     - 14.2 / 11.2 / 9.4
   * - core_clk insertion, SS / TT / FF (ps)
     - 396.4 / 286.8 / 226.9
     - 387.6 / 282.5 / 224.5
   * - hclk insertion, SS / TT / FF (ps)
     - 168.4 / 121.2 / 95.1
     - 162.7 / 117.8 / 93.1
   * - clock skew, all registers (ps)
     - 114.4
     - 156.4
   * - hold buffers
     - 17,186 (1,253 um2)
     - 4,408 (321 um2)
   * - placed cells
     - 100,545
     - 89,379
   * - cell area (um2)
     - 15,051
     - 14,363
   * - utilization
     - 53.7%
     - 51.8%
   * - SLVT share of cells
     - 11.1%
     - 12.2%
   * - tracker, worst endpoint / ratio register (ps)
     - +233.4 / +321.7
     - +240.5 / +310.9
   * - tracker hold at FF (ps)
     - +10.3
     - +8.2
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - IR drop, VDD
     - 1.95%
     - 1.96%
   * - power on the workload (mW)
     - 73.0
     - 74.0
   * - DRC markers, router markers
     - 0, 0
     - 0, 0

Run 7's tracker figures are from the new tracker report run on its database;
run 7's own record gave only the ratio paths (+316.4 ps).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time, 8 threads
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - cells
   * - synthesis to detailed placement
     - 11.5 min
     - n/a
     - n/a
     - 81,837
   * - clock tree, before repair
     - n/a
     - -33.5
     - -90.4 / -60.8
     - 82,707
   * - clock tree
     - 8.7 min
     - +7.3
     - -1.9 / -6.0
     - 87,463
   * - global route, before repair
     - n/a
     - -28.1
     - -25.6 / -17.3
     - 87,463
   * - global route
     - 18.9 min
     - +15.5
     - +11.8 / +9.2
     - 89,184
   * - detailed route, extracted
     - 28.2 min
     - +29.1
     - +3.0 / -2.2
     - 89,184
   * - ECO (four Vt swaps for hold)
     - 2.9 min
     - +24.0
     - +3.0 / +1.9
     - 89,184
   * - whole make signoff
     - 119 min
     - n/a
     - n/a
     - n/a

The tree and global route took 28 minutes against 60 in run 6, since hold
repair had a quarter of the work.

Hold buffers by sink
====================

At global route, the sinks behind the hold buffers were these. Run 7's are
counted on its final database, run 12's on its global-route database, by
following each chain of hold buffers to the pins it drives.

.. list-table::
   :header-rows: 1

   * - sink
     - run 7
     - run 12
   * - scan-in pins of SDFHx1
     - 9,292
     - 1,929
   * - data pins of SDFHx1
     - 578
     - 745
   * - BUFx2 inputs (repair buffers)
     - 286
     - 220
   * - INVx1 inputs
     - 684
     - 190
   * - other cells and pins
     - 55
     - 14

Record and release
==================

``signoff run signoff/rmsc.toml --record`` on run 12's build passed all 29
checks, with ``record`` not applicable while it wrote 15 figures to
``runs/signoff.csv``::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

We committed the renewed file as 0e52187, checked it out in run 12's clone
beside the project and ran ``signoff run signoff/rmsc.toml --release`` on the
same build, which took 26 minutes::

  SIGNOFF PASS rmsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

This applied the release bars to run 12's layout. It is not the release run
of the procedure, a single ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone started early in a session, which has not been made.

What failed or went unchecked
=============================

- Clock skew over all registers rose from 114 to 156 ps. The port registers
  are within 23 ps of the mean, and setup and hold are met, but the gated
  trees of best select and the matchers still differ by 68 ps on the worst
  setup path (``paths_run12.rst``).
- FF hold is met by 1.05 ps at sign-off. The remaining scan-in hold paths
  sit at leaf changes inside the chains, which a leaf order by arrival would
  remove. That was not tried.
- The shift-mode reports of ``flow/final_timing.tcl`` leave the gated
  registers unclocked, as OpenSTA reads the clock gates with their test
  enable at 1. The sign-off command times them.
- Power and IR drop rest on the fakerams' typical-only views and are
  estimates.
