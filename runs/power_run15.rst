=====================================
Where the power of release 1.0 goes
=====================================

This is a reading of run 15, the release run of 1.0, before any change for
power. The sign-off command gave 74.01 mW on the workload at TT. Its
per-instance table (``power/instances.tsv``) is ranked in
``power_rank_run15.txt`` by ``scripts/power_rank.py``, and the trees are
read level by level in ``power_run15.txt`` by ``scripts/clock_power.tcl``,
which times the final database with the same activity. All power figures
rest on the fakerams' typical-only views and are estimates.

By cell group
=============

``scripts/clock_power.tcl`` sorts cells into the command's groups and gives
the same figures to within 0.03 mW, except for the macros, where the
command reads its own copy of the fakeram views (48.12 mW against our
22.11 mW). The macros charge 1.345 pJ on every clock edge whatever the
enable, so they are no target here.

==============  ========  =========  ==========
group           internal  switching  total (mW)
==============  ========  =========  ==========
clock network      4.518      3.630       8.164
sequential         8.743      0.933       9.740
combinational      3.688      4.165       7.980
standard cells                           25.883
==============  ========  =========  ==========

The clock network is the 2,589 BUFx12 of the register trees (8.01 mW), 87
clock gates (0.08 mW) and 592 dummy loads that the tree builder adds to
balance its leaves. The 6,588 hold buffers take 0.39 mW, 1.5% of the
standard cells' power.

By clock tree
=============

The trees below carry 6.7 of the 8.0 mW. The ungated registers' tree
leads, because it toggles every cycle and reaches about 1,600 registers
through 178 BUFx12. The matchers' difference trees are gated but enabled on most cycles
of the workload. The 96 row slot trees have 1,249 buffers, the most of any
clock, but their gates are open on few cycles.

=============================================  =======  ==========
clock of the tree                              buffers  power (mW)
=============================================  =======  ==========
core_clk, ungated registers                        178       2.181
matcher difference clocks (8)                      100       0.982
row slot clocks (96)                             1,249       0.963
core_clk above the gates, with delay buffers        67       0.703
window bus, delay and update clocks                141       1.483
matcher best-cost clocks (8)                       180       0.374
=============================================  =======  ==========

By level
========

Every tree buffer is a BUFx12 LVT, whatever it drives. A leaf drives 9 to
11 registers on a net of 12 to 14 um, which needs about a third of a BUFx12.
Levels 9 to 11, where the registers hang, hold 2,132 of the 2,589
buffers. The
ungated registers sit at level 11, behind a chain of delay buffers that
matches them to the gated registers. The mean arrival at the core_clk
registers is 302.1 ps at TT with the flow's extraction.

A trial on the routed database of run 15, which swapped each tree buffer for
the smallest size that kept its loads within 45 ps of slew (20 ps above the
leaves) and removed the dummy loads, read 4.60 mW for the clock network with
the mean arrival 8 ps lower. The tree stage of release 1.1 does this sizing
while it builds the tree.
