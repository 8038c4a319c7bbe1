==========================
Worst paths of run 15
==========================

``flow/final_timing.tcl`` writes the ten worst setup paths of each clock at
SS and the ten worst hold paths of each clock at FF, in each mode, from the
final database with the flow's extraction. These are run 15's, the release
run. The one-line summaries are in ``paths_run15.txt``. The sign-off
command's own figures for the same database are in
``release_run13_run15.rst``.

Setup, core_clk, functional mode
================================

Nine of the ten worst paths start at ``matcher[2].best_cost[7]`` and end in
best select's winner registers (+29.3 to +36.2 ps). The logic is the cost
compare of best select, about 750 ps at SS from the clock pin through 16
cells, 5 of them SLVT. The launching register sits behind the matcher's best-cost
clock gate and is clocked at 430 ps, while the winner registers behind the
result gate are clocked at 357 ps, so the path loses 74 ps to skew between
two gated trees. In run 12 the worst path started at ``matcher[1]``, whose
launching register the ECO stage had moved to a slower flavour for hold.
The next step would be to build the gated trees of best select earlier
against the matchers' (a delay buffer ahead of the result gate's leaves, as
the port balance does for port registers), which would return most of that
skew without touching the frozen RTL. The other path is the enable of a
matcher's best-cost clock gate (+29.5 ps).

Setup, hclk and shift mode
==========================

hclk has over 800 ps of setup slack in the functional mode, set by the AHB
address decode into the read-data registers, and both clocks have more than
8 ns in shift mode at its 10 ns clock. Nothing limits there.

Hold
====

In the functional mode the ECO stage gave every endpoint below 8 ps a
buffer, so the worst core_clk hold paths now sit at +8.0 to +8.1 ps. They
are a mix of data pins, scan-in pins and the vector macro's inputs, with no
class standing out. The worst hclk hold paths (+8.5 ps) run from the AHB
registers into the configuration transfer registers, as in run 12. In shift
mode the worst paths are the AXI input ports (+7.6 ps from
``axi_arready``) and scan-in pins of the read tiles and stripe buffers. The
ECO times the functional mode only, so these kept their run 12 figures.

The scan-in ports do not appear here, since the flow reads them with both
corners loaded at +14.7 ps. The sign-off command, timing FF alone, reads
them at +1.5 ps. ``release_run13_run15.rst`` explains the difference, and
one ECO timing session for each corner would close it.

What these reports leave out
============================

In shift mode OpenSTA passes no clock through a clock gate whose test enable
is held at 1, so the shift reports of ``final_timing.tcl`` do not time the
gated registers. The sign-off command times them (its ``slack`` check, both
modes), and ``scripts/clock_report.tcl`` frees ``scan_en`` to read their
clock arrival.
