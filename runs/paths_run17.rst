==========================
Worst paths of run 17
==========================

``flow/final_timing.tcl`` writes the ten worst setup paths of each clock at
SS and the ten worst hold paths of each clock at FF, in each mode, from the
final database with the flow's extraction. These are run 17's, the release
run of release 1.1. The one-line summaries are in ``paths_run17.txt``. The
sign-off command's own figures for the same database are in
``release_run16_run17.rst``.

Setup, core_clk, functional mode
================================

The worst path now runs from the window's operand register into a
matcher's difference register (+32.6 ps). Five of the next ten run from the
matchers' best-cost registers into best select's winner registers (+33.2 to
+38.9 ps), the paths that set release 1.0 at +29.3 ps. One buffer ahead of
the result gate clocks the winner registers about 27 ps later than the
builder's tree did, which gave most of those paths back. The other paths
are the merge's lane to linear registers (+35.9 ps) and the window's edge
stage into a row's insert registers (+37.8 ps), where the launching tree
is clocked later than the capturing one by about 75 ps.

Setup, hclk and shift mode
==========================

hclk has over 800 ps of setup slack in the functional mode, set by the AHB
address decode into the read-data registers, and both clocks have more than
7 ns in shift mode at its 10 ns clock. Nothing limits there.

Hold
====

In both modes the worst core_clk hold paths sit at +7.9 to +8.1 ps at FF,
scan paths and the short paths into best select's winner registers. The
worst, into ``u_pix_in/band_info_entry[91]``, reads +7.9 ps here and
+7.92 ps in the sign-off command's timing, 0.08 ps short of the block's
8 ps margin. The ECO, which times FF alone, read it at 8 ps or more.

The shift reports now time every register behind a clock gate, since the
flow reads the clock gates' views without their test-mode arc condition,
as sign-off does, and ``flow/final_timing.tcl`` checks the shift
constraints with ``check_setup`` like the functional ones.
