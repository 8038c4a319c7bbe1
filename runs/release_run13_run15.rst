=================================================
Hold margin and release 1.0, runs 13 to 15
=================================================

Run 13 was the first release run, of commit 0e52187. Run 14 gave the
block's own hold paths 8 ps of margin by buffers in the ECO stage, on a copy
of run 12's build. Run 15 is the release run of the commit that carries
that change and run 14's recorded figures, 3b7dbef. All three ran at 8
threads.

Run 13, release run of 0e52187
==============================

Run 13 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
0e52187 beside the project, into an empty build folder. Its flow stages gave
run 12's layout again. The final DEF and netlist equal run 12's once the
date and source-path comments are left out, and the final timing lines are
the same to 0.1 ps::

  final func slow setup_wns_ps 24.0 setup_tns_ps 0.0 hold_wns_ps 3.0 hold_tns_ps 0.0
  final func fast setup_wns_ps 216.6 setup_tns_ps 0.0 hold_wns_ps 1.9 hold_tns_ps 0.0
  tracker setup slow worst_slack_ps 240.5 ratio_slack_ps 310.9 endpoints 127 constant 64 exceptions 10 failures 0

The detailed placement database differed from run 12's in the orientation
of one cell, and the difference was gone by the final database.

Run 13 has no verdict. Its sign-off started while run 14's was running in
another checkout, and the two together needed more than the machine's 47 GB.
The kernel killed run 14's sign-off (23.7 GB resident), and we stopped run
13, whose commit the hold change below had already superseded. Two sign-off
runs must not overlap on this machine.

Run 14, hold margin by ECO
==========================

Cause
-----

Flat timing at the top level reads a block's own hold paths a few ps worse
than the block alone does. Run 12 met hold at FF by 1.05 ps, and its block
paths by 1.91 ps, with 106 block endpoints below 8 ps at FF in the sign-off
command's timing. The ECO stage had reached that by four slower flavours on
hold paths, which cost the worst setup path 5 ps (+29.1 to +24.0 ps).

Fix
---

The ECO stage now gives each endpoint below 8 ps of hold at SS or FF a
BUFx2 in front of its pin, and a second one if the first leaves it short,
as long as the endpoint has 60 ps of setup slack at SS. Hold no longer takes
slower flavours.

The first version chose, placed and routed the buffers in one session. Its
detailed route reported thousands of broken nets and stopped 13 minutes in
with signal 11::

  Error: checkConnectivity break, net u_window/net2860
  Command terminated by signal 11

The session had extracted the routed database for timing, and the
extraction drops the router's patches from the wires in memory, so the
router read nets that no longer connected. The stage now has two sessions.
``flow/eco.tcl`` extracts, times and writes its choice to
``eco_changes.txt``, and ``flow/eco_route.tcl`` applies it to a fresh copy of
``5_route.odb``, legalizes the new cells alone and routes the nets on them
incrementally::

  eco hold_endpoints_below_target 109
  eco hold_buffers 111
  eco_route drc_markers 0
  eco after slow setup_wns_ps 29.3 setup_tns_ps 0.0 hold_wns_ps 18.7 hold_tns_ps 0.0
  eco after fast setup_wns_ps 216.6 setup_tns_ps 0.0 hold_wns_ps 8.0 hold_tns_ps 0.0

Run 14 reran ``make signoff`` from the ECO stage in a copy of run 12's build,
with ``SIGNOFF_FLAGS=--record``. The sign-off in it was the one killed
above, and every project script in it passed. ``signoff run
signoff/rmsc.toml --record`` then ran alone on the same build::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Before and after
----------------

The sign-off figures are the command's. The block and port rows split its
hold endpoints by whether the path starts at a register or at an input
port, read from the slack tables that the command writes for each mode and
corner. Both modes gave the same hold figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 14
   * - setup WNS, SS (ps)
     - +24.0
     - +29.3
   * - hold, block paths, SS / TT / FF (ps)
     - +3.03 / +4.32 / +1.91
     - +18.69 / +12.63 / +7.98
   * - hold, input-port paths at FF (ps)
     - +1.05
     - +1.54
   * - block endpoints below 8 ps at FF
     - 106
     - 2
   * - hold buffers
     - 4,408
     - 4,519
   * - placed cells
     - 89,379
     - 89,490
   * - cell area (um2)
     - 14,363
     - 14,371
   * - wire length (um)
     - 445,329
     - 445,897
   * - SLVT share of cells
     - 12.2%
     - 12.2%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - ECO stage (min)
     - 2.9
     - 21.3

The clock trees, insertion delays, port-register skew, clock-pin slew and
tracker figures did not change, since the ECO touched no clock net and no
tracker register.

What stays
----------

The worst hold path at FF is now from the scan-in ports, +1.54 ps against
their budget (an earliest arrival at the clock's mean arrival). Five scan-in
pins are below 5 ps. Each reaches a chain's first register, which sits on a
late leaf of the gated tree of the matchers' operand update, 21 ps after the
clock's mean at FF, while the budget's reference register is 15 ps before
it. The ECO times SS and FF in one session, where
the budget's reference register is chosen over both corners, and there it
read these paths at +14.7 ps. Timed with FF alone, as the sign-off command
does, the flow reads -4.0 ps on the same path with another reference
register, and the command +1.5 ps with its own extraction. The next step is
one ECO timing session for each corner, as the views are written, which
would give these pins a buffer each.

Run 15, release run
===================

Run 15 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
3b7dbef beside the project, so that the lock check applies, into an empty
build folder. It took 130 minutes at 8 threads, 25.4 GB at its peak, and it
was the only large job on the machine during its sign-off. The command
passed every check under its release bars, and ``record`` compared the run
with the figures recorded from run 14::

  PASS  slack        36 of 36 items passed, 693 s
  PASS  clocks       16 of 16 items passed, 1215 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rmsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project script passed: the scan shift through all 16 chains, the
four-state simulation, the layout check, the reserved M7 tracks, the views
check and the clock reports at 30 ps::

  scan_shift PASS
  XPROP PASS
  check_layout: all met
  check_reserved_tracks reserved 1241 m7_shapes 1306 on_reserved 0
  check_views size 238.14 x 158.76 um ports 35 bits 361 supplies VDD VSS models 4 errors 0

Run 15 gave run 14's layout again. Its final DEF equals run 14's once the
date comments are left out, its ECO stage chose and routed the same 111
buffers with 0 markers, and of the command's 94 figures only the RTL
simulation time differed. The figures of run 14 above are therefore also
run 15's, and the README, the integration notes and the excerpts
``paths_run15``, ``clocks_run15``, ``tracker_run15`` and the pictures
``floorplan_run15.png`` and ``layout_run15.png`` come from run 15.

.. list-table::
   :header-rows: 1

   * - stage, run 15
     - time, 8 threads (min)
   * - clock tree
     - 7.6
   * - global route
     - 17.3
   * - detailed route
     - 27.4
   * - ECO, choice and incremental route
     - 2.5 and 15.7
   * - whole make signoff with the release bars
     - 130

What failed or went unchecked
=============================

- Run 13 has no sign-off verdict (memory, above).
- The scan-in ports keep +1.54 ps of hold at FF against their budget, below
  the 8 ps that the block's own paths now keep.
- The ECO's setup guard and its second buffer were not exercised in run
  14. Every endpoint had over 60 ps of setup slack, and two endpoints took
  a second buffer.
- Power and IR drop rest on the fakerams' typical-only views and are
  estimates.
