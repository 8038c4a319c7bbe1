==========================
Worst paths of run 12
==========================

``flow/final_timing.tcl`` writes the ten worst setup paths of each clock at
SS and the ten worst hold paths of each clock at FF, in each mode, from the
final database of run 12 with the flow's extraction. The one-line summaries
are in ``paths_run12.txt``. The sign-off command's own figures for the same
database are in ``signoff_run12.rst``.

Setup, core_clk, functional mode
================================

All ten worst paths but one start at ``matcher[1].best_cost[9]`` and end in
best select's winner registers (+24.0 to +31.9 ps). The logic is the cost
compare of best select, about 640 ps at SS with an SLVT majority. The
launching register sits behind the matcher's best-cost clock gate and is
clocked at 425 ps, while the winner registers behind the result gate are
clocked at 357 ps, so the path loses 68 ps to skew between two gated trees.
The next step would be to build the gated trees of best select earlier
against the matchers' (a delay buffer ahead of the result gate's leaves, as
the port balance does for port registers), which would return most of that
skew without touching the frozen RTL. The tenth path is the enable of a
matcher's best-cost clock gate (+29.5 ps).

Setup, hclk and shift mode
==========================

hclk has over 800 ps of setup slack in the functional mode, set by the AHB
address decode into the read-data registers, and both clocks have more than
8 ns in shift mode at its 10 ns clock. Nothing limits there.

Hold
====

In the functional mode the worst core_clk hold paths (+1.9 to +3.5 ps) are
scan-in pins at leaf changes inside a chain, where the launching leaf is
clocked earlier than the capturing one. The ECO stage moved four cells to a
slower flavour to bring FF hold from -2.2 to +1.9 ps. The worst hclk hold
paths (+8.5 ps) run from the AHB registers into the configuration transfer
registers. In shift mode the worst paths are the AXI and pixel input ports
(+7.6 ps from ``axi_arready``) and scan-in pins of the stripe buffers.

Ordering each chain's leaves by clock arrival, so that a chain steps only
from a later leaf to an earlier one, would turn most remaining scan-in hold
paths positive and remove most of the 1,929 scan-in sinks that still needed
buffers. That was not tried.

What these reports leave out
============================

In shift mode OpenSTA passes no clock through a clock gate whose test enable
is held at 1, so the shift reports of ``final_timing.tcl`` do not time the
gated registers. The sign-off command times them (its ``slack`` check, both
modes), and ``scripts/clock_report.tcl`` frees ``scan_en`` to read their
clock arrival.
