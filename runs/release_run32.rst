=====================================================
Release 1.5, one make run from end to end, run 32
=====================================================

Run 31, the first release run of release 1.5, was not one ``make signoff``
from end to end. The sign-off command refuses ``--release`` together with
``--record``, so run 31 recorded its figures in a run of its own on the
same build and then compared itself with them. Run 32 closes that gap. It
is one ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit aa1dbc9 into an empty build folder, at 8 threads, and its release
sign-off compares it with the figures that run 31 recorded.

Commit aa1dbc9 differs from f5b54cb, run 31's commit, only in the
documents, the run records and ``runs/signoff.csv``. No file that the
build reads changed.

Result
======

The run took 165 minutes and ended with status 0. Every project script
passed (scan shift through 16 chains, four-state simulation, layout check
with the spare plan, reserved M7 tracks, six clock reports at 30 ps of skew
and 55 ps of slew), and the sign-off command gave::

  PASS  mutants      2 of 2 items passed, 975 s
  PASS  ir           2 of 2 items passed, 1057 s
  PASS  rtl          6 of 6 items passed, 1299 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 13 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The layout is run 31's. We compared the two build folders file by file:

==================================  =============================================
output                              run 32 against run 31
==================================  =============================================
databases after the tree, global    equal byte for byte
route, detailed route, ECO and
final stage
final DEF and netlist               equal byte for byte
hold ECO changes, both passes       equal byte for byte
GDS                                 equal in content (KLayout's layout compare);
                                    the files differ only in their time stamps
SPEF at SS, TT and FF               equal apart from the ``*DATE`` line
Liberty views, SDC views, abstract  equal byte for byte
clock reports, six                  equal byte for byte
==================================  =============================================

So every figure of run 31 holds for run 32, and the sign-off figures line
repeats them (setup +32.5 ps at SS, hold +8.5 ps, 70.837 mW and
14,262 um2). The pictures of run 31 in this folder show run 32's
layout too.

Repeatability
=============

The record of runs 30 and 31 says that the detailed route is not
repeatable between builds, since run 30's first pass left 27,188
violations and run 31's 27,150 from the same global route. Runs 31 and 32
were both clean clones built alone at 8 threads, and they agree to the
byte. Run 30 was built in the working tree, and we did not find why its
detailed route differs.

What failed or went unchecked
=============================

- The record check of run 32 compares it with run 31, which is the same
  layout, so it shows that the build repeats and not how much the figures
  may move.
- Nothing in the layout changed, so the open items of release 1.5 stand,
  among them the 29.7 ps core_clk port-register skew at SS against the
  specification's 30 ps.
- Run 30's different detailed route is not explained.
