=====================================
Clean-checkout sign-off, runs 6 and 7
=====================================

Run 6 is the first ``make signoff`` from a clean checkout (commit ed7e6cd,
the frozen RTL) into an empty build folder. It synthesized, placed, built
the clock trees, routed, ran the ECO stage, wrote the GDS and views, and
ran ``signoff run signoff/rmsc.toml`` with the project's own checks. Run 7
is the same checkout brought to commit 48af88c, whose ECO stage also mends
register clock-pin slew, and ``make signoff`` again, which reran the ECO
stage and everything after it.

Changes from route run 5
========================

Route run 5's sign-off called for four changes, and run 6 carried them all.

The rtl check had found two registers whose next states differ from the
RTL. The window's offset base had three constant low bits behind a clock
gate, which synthesis drops while the RTL keeps any start value, so the
window now carries the step count through its pipe and forms the base after
it. The tracker's registered difference had two sign bits that synthesis
merged, so it is now 14 bits wide and the loop extends its sign. Neither
change alters a result, and the bench, coverage and mutants gave the same
figures as before.

The two M4 spacing markers sat at the lowest read-data pin of each upper
stripe macro, which abutted the macro below it. The stacked stripe macros
now stand 1.08 um apart, and the floorplan check fails on any two macros
closer than that (seen on run 5's floorplan, "2 pairs of macros closer than
1.08 um").

Route run 5 lost 11.6 ps of setup and about 6 ps of hold between global
and detailed routing, against repair margins of 5 ps. Global-route repair
now takes 15 ps of setup margin and 10 ps of hold margin. The ECO stage
chooses its Vt swaps in a timing session and applies them to a fresh copy
of the routed database, which has no global router attached, so every wire
stays (route run 5's ECO had lost the wires of 20 nets).

Run 6
=====

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - setup WNS slow (ps)
     - hold WNS slow / fast (ps)
     - cells
   * - synthesis to detailed placement
     - 14 min
     - n/a
     - n/a
     - 81,837
   * - clock tree, before repair
     - n/a
     - -57.7
     - -102.8 / -73.7
     - 81,837
   * - clock tree
     - 10 min
     - +1.8
     - -27.9 / -37.4
     - 94,285
   * - global route, before repair
     - n/a
     - -61.6
     - -31.4 / -42.8
     - 94,285
   * - global route
     - 50 min
     - +13.6
     - +12.7 / +9.0
     - 100,350
   * - detailed route, extracted
     - 28 min
     - +26.0
     - +8.3 / -2.7
     - 100,350
   * - ECO (2 hold swaps), final
     - 3 min
     - +26.0
     - +8.3 / +0.1
     - 100,350

Global routing had no overflow, with M2 at 36% of its capacity and M7 at
0.00%. Its repair inserted 6,066 hold buffers on 5,826 endpoints under the
new 10 ps margin, which is most of its 50 minutes. Detailed routing ended
with 0 violations. Setup came out 12 ps better after detailed routing than
at global route, the opposite of run 5, where it came out 11.6 ps worse.

The sign-off run passed 23 checks and failed one on the design::

  FAIL  clocks       fail slew/func/TT: 60.603 ps (at most 60), u_window/matcher[0].update_short_log[35]$_DFF_P_/CLK; 1 of 21991 pins over
  PASS  slack        36 of 37 items passed (setup +26.0 ps at SS, hold +0.13 ps at FF)
  PASS  rtl          registers: all proved or matched over the random runs
  PASS  drc          0 violations; routing 0 router markers
  OPEN  record       runs/signoff.csv has no row for rmsc

rtl, routing, slack and electrical failed only on their pending rows,
which said they would fail and which we removed. The scan shift
simulation passed on all 16 chains, the four-state reset simulation passed,
the layout check read 11.1% SLVT cells and the frozen outline, and all 1,241
reserved M7 tracks were free of signal wires.

The clock slew miss is one leaf of the window's update-stage clock, a
BUFx12 in LVT driving 20 registers, four of them between 58 and 60.6 ps.
Its slew is mostly wire: a faster flavour of the same buffer takes 1.1 ps
off. The ECO stage now reads register clock-pin slew in a session with the
typical corner alone (a pin's slew property is the worst over the loaded
corners) and moves the driver of any leaf over 57 ps to the next faster
flavour. On run 6's routed database that gave 59.5 ps on the worst pin, a
margin of only 0.5 ps. A tree built with shorter leaf wires would give
more, and needs a new clock-tree run.

We then ran ``signoff run signoff/rmsc.toml --record`` on run 6's build to
write ``runs/signoff.csv``.

Run 7
=====

Run 7 pulled commit da4962b into run 6's checkout and ran ``make signoff``
again. Only the ECO stage's inputs had changed, so it reran the ECO stage
(3.6 minutes), the final database, timing, views and GDS, and the whole
sign-off (24 minutes on 15 cores). The ECO made three swaps::

  clock_slew worst_ps 60.6 drivers 1
  eco hold_vt_swaps 2
  eco after slow setup_wns_ps 26.0 setup_tns_ps 0.0 hold_wns_ps 8.3 hold_tns_ps 0.0
  eco after fast setup_wns_ps 211.6 setup_tns_ps 0.0 hold_wns_ps 0.1 hold_tns_ps 0.0
  eco swaps 3

The sign-off run passed every check that applies, and the project's own
checks passed after it::

  PASS  slack        36 of 36 items passed, 502 s
  PASS  clocks       16 of 16 items passed, 982 s
  PASS  rtl          6 of 6 items passed, 985 s
  PASS  routing      6 of 6 items passed, 1425 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rmsc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  scan_shift PASS
  XPROP PASS
  check_layout: all met
  check_reserved_tracks reserved 1241 m7_shapes 1309 on_reserved 0

The lock check does not apply in a checkout outside the project's own
folder, where it finds no locked copy to compare. CI runs it.

.. list-table::
   :header-rows: 1

   * - figure
     - route run 5
     - run 6
     - run 7
   * - setup WNS at SS (ps)
     - -5.8
     - +26.0
     - +26.0
   * - hold WNS at SS / FF (ps)
     - -0.5 / -0.85
     - +8.3 / +0.13
     - +8.3 / +0.13
   * - register clock-pin slew at TT (ps)
     - 37.5
     - 60.6
     - 59.5
   * - port-register skew at SS (ps)
     - 44
     - 35.7
     - 35.7
   * - router DRC markers
     - 2
     - 0
     - 0
   * - cell area (um2)
     - 14,671
     - 15,051
     - 15,051
   * - utilization after routing
     - 52.7%
     - 53.7%
     - 53.7%
   * - power on the workload (mW, estimate)
     - 72.9
     - 73.0
     - 73.0
   * - static IR drop (estimate)
     - 1.97%
     - 1.95%
     - 1.95%
   * - sign-off verdict
     - FAIL (5 checks)
     - FAIL (clocks), record open
     - PASS

What was not checked
====================

Power (73.0 mW on the workload) and IR drop (1.95%) are estimates, since
the fakeram macros have only typical views and no power model beyond their
Liberty. The DRC deck ran on 77 of the die's 384 windows, as the sign-off
command draws them. The clock slew fix rests on one flavour swap with
0.5 ps to spare. The architecture's port-register skew of 30 ps is missed
at SS (35.7 ps), though the sign-off limit of 44.45 ps is met. Run 7 reused
run 6's placement and routing, so the clean-checkout build of every stage
is run 6, and run 7 is its rerun from the ECO stage.
