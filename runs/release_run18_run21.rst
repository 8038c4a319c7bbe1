==========================================================
Hold margin, clock trials and release 1.1, runs 18 to 21
==========================================================

Release 1.1 as first built (commit 1590e58, run 17) met both power goals,
but one scan path inside the block kept 7.92 ps of hold at FF, 0.08 ps
short of the 8 ps margin that release 1.1 keeps for flat timing at the top
level. Run 18 closes it with a higher hold target in the ECO. Runs 19 and
20 try the two clock-tree ideas that release 1.1 had left untried, a
non-default rule on the trunk and clock gates at the centre of their
registers, and judge them at global route. Run 21 is the release run of
commit b44f79a, which now stands as release 1.1. All runs used 8 threads
except the two trials, which used 4 up to global route. The RTL and the
bench are unchanged.

Cause
=====

The ECO chooses its hold buffers with its own extraction of the routed
database, and sign-off extracts again. For the path into the scan input of
``u_pix_in/band_info_entry[91]`` the two differ by about 0.1 ps. The
ECO's fast functional session of run 17 read the path at 8.0 ps or more
and left it alone, and sign-off read it at +7.92 ps. The ECO's own check
after routing read 7.9 ps as well, but nothing in the flow fails on a hold
margin under 8 ps, so the miss surfaced only in the sign-off figures.

Fix
===

The ECO's hold target is now 8.5 ps (``flow/eco.tcl``), half a picosecond
above the margin, as its setup target already stands 2 ps above release
1.0's setup figure for the same reason. No other setting changed.

Run 18
======

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` in a copy of run 17's
build folder. Only the ECO's content stamp had changed, so the flow ran
from the ECO stage on run 17's routed database, then the final database,
GDS, views and sign-off. The four ECO sessions took 6.2 minutes and the
ECO route 19.4.

The sessions found 1 endpoint below 8.5 ps at SS in the functional mode,
209 at FF in the functional mode, 12 more at FF in shift and none at SS in
shift. They added 224 hold buffers on 222 endpoints, against 182 on 180 in
run 17, and changed no flavour, since routed setup was already above the
31 ps target. The fast functional session read the path into
``band_info_entry[91]`` at 8.0 ps and buffered it. The ECO route left no
router marker, and its check after routing read::

  eco after slow setup_wns_ps 32.6 setup_tns_ps 0.0 hold_wns_ps 13.5 hold_tns_ps 0.0
  eco after fast setup_wns_ps 216.4 setup_tns_ps 0.0 hold_wns_ps 8.5 hold_tns_ps 0.0

The sign-off command passed, and ``runs/signoff.csv`` was written from
it::

  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project script passed: the scan shift through all sixteen chains,
the four-state reset simulation, the layout check (SLVT 12.3% of cells),
the reserved M7 tracks and the six clock reports.

The sign-off figures of run 18 against run 17. Power is on the workload at
TT and rests on the fakerams' typical-only views, so it is an estimate.
The hold figures split the command's endpoints by whether the path starts
at a register or at an input port.

=======================================  ======================  ======================
figure                                   run 17 (1590e58)        run 18
=======================================  ======================  ======================
hold, block paths SS / TT / FF (ps)      +13.5 / +10.3 / +7.92   +13.5 / +10.8 / +8.48
hold, input ports SS / TT / FF (ps)      +34.8 / +18.7 / +11.1   +34.8 / +18.7 / +11.1
setup WNS at SS / TT / FF (ps)           +32.6 / +179.4 /        +32.6 / +179.7 /
                                         +216.4                  +216.4
setup WNS in shift at SS (ps)            +143.1                  +143.1
ECO hold buffers (endpoints)             182 (180)               224 (222)
hold buffers, count                      6,658                   6,700
hold buffers, area (um2)                 485.4                   488.4
hold buffers, power (mW)                 0.377                   0.379
clock network power (mW)                 5.02                    5.02
standard cells (mW)                      22.73                   22.74
total power (mW)                         70.86                   70.86
core_clk insertion SS / TT / FF (ps)     379.5 / 273.2 / 214.2   379.5 / 273.1 / 214.2
global clock skew at SS (ps)             152                     152
core_clk port skew at SS (ps)            27.4                    27.4
clock-pin slew at TT (ps)                45.2                    45.3
placed cells                             88,968                  89,010
cell area (um2)                          13,984                  13,987
SLVT share                               12.3%                   12.3%
wire length (um)                         445,134                 445,161
static IR drop                           1.95%                   1.95%
router markers                           0                       0
=======================================  ======================  ======================

The worst block hold path at FF is now a matcher's update register at
+8.48 ps, the same in both modes. The 42 more buffers cost 3 um2 and
0.002 mW.

Trials on the clock tree
========================

Both trials ran in build folders of their own, copied from run 17's, at 4
threads beside run 18. Their code came into the flow afterwards as two
switches, off in the release (``trunk_rule`` in ``flow/global_route.tcl``
and ``gate_clone_registers`` in ``flow/cts.tcl``), and no run has been
made with the switches themselves. Figures at the tree stage
are the flow's own, with placement estimates, and clock power comes from
``scripts/clock_power.tcl`` with ``TREE_ACTIVITY=root``, which gives every
tree cell its root's activity from run 17's workload, since a tree built
anew does not match the reference run's cell names.

Run 19, a rule on the trunk
---------------------------

The 622 tree nets that drive no register got twice the width and spacing on
M4 to M7 before global routing. At global route, before repair, setup at SS
fell from -52.7 to -60.7 ps and hold at SS from -13.1 to -27.9 ps, and
repair added 1,619 hold buffers against 1,509. After repair the two were
level (+15.7 against +15.1 ps of setup). The detailed route was killed by
the kernel for want of memory 14 minutes in, during its first pass and
beside run 18's sign-off. After run 21 we started it again at 8 threads,
beside a CI run. At 30% of its first pass it held 9,287 violations against
run 21's 4,662 at the same point and used 23.2 GB against 12.0 GB. It had
taken 5.3 minutes against 2.2, partly for the CI run beside it. We stopped
it there, to leave memory for the CI run, so the trial has no routed
figures. We take the extra violations to come from the wider trunk crowding
M4 to M7, which the signal routes share, but did not check it in the
router's reports. The trunk carries only a small part of the clock
network's power, and we did not pursue the rule for this release.

Run 20, clock gates at their registers
--------------------------------------

Before the tree is built, a clock gate whose registers spread over more
than 60 um is cloned, one clone for each 800 registers and at most four,
split by k-means on the register locations, and every gate moves to the
centre of its registers. Twelve clones were made, three for each of the
four row slot gates, which drive 3,144 registers each, spread over 101 to
136 um across and 78 to 143 um high. With the clones, 99 gates moved.

=====================================  ======================  ======================
figure, tree stage and global route    run 17                  run 20
=====================================  ======================  ======================
buffers ahead of the result gate       1                       0
setup into the winner registers        -20.0                   +19.7
before that buffer (ps)
tree, before repair, SS setup /        -36.6 / -90.8           -25.7 / -99.2
hold (ps)
hold buffers of the tree stage         4,967                   4,781
tree, after repair, SS setup (ps)      +1.2                    +7.8
core_clk insertion SS / TT / FF,       474.0 / 346.9 / 277.2   463.4 / 339.8 / 272.3
placement estimate (ps)
core_clk port skew at SS, placement    32.8                    28.4
estimate (ps)
clock network power, tree stage (mW)   5.28                    5.38
global route, before repair, SS        -52.7                   -29.6
setup (ps)
hold buffers of global route           1,509                   1,449
global route, after repair, SS         +15.1 / +13.6 / +9.4    +15.4 / +11.8 / +5.8
setup / SS hold / FF hold (ps)
cells after global route               88,591                  88,319
wire length at global route (um)       590,899                 588,421
=====================================  ======================  ======================

The gates at their registers take the skew out of the result gate's paths
without a buffer and save 272 cells, but the clock network's estimate
rises by 0.10 mW, since the clones and their subtrees add wire, and setup
after repair gains only 0.3 ps. The trial was not routed or signed off,
and the cloned netlist was not checked for equivalence. We keep the
release on the tree of run 17 and list the trial as a candidate for a
later release.

Run 21, release run of b44f79a
==============================

Run 21 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
b44f79a beside the project, into an empty build folder, with no other
large job on the machine. It took 120 minutes, of which the tree stage
took 9.5, global route 13.7, detailed route 25.6, the four ECO sessions 4.4
and the ECO route 14.0. Its flow gave run 18's layout again: the tree and
global-route stages printed run 17's lines, the ECO chose the same 224
buffers, and the final DEF and netlist equal run 18's once the date lines
are left out. Every sign-off figure equals run 18's, save the RTL
simulation's run time::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project script passed: the scan shift through all sixteen chains,
the four-state reset simulation, the layout check (SLVT 12.3% of cells),
the reserved M7 tracks (none of 1,327 M7 shapes on a reserved track) and
the six clock reports, which held the port-register skew to 30 ps and the
clock-pin slew at TT to 55 ps. ``make clock-power`` then gave the level
table in ``power_run21.txt``, and ``scripts/power_rank.py`` the ranking in
``power_rank_run21.txt``. The excerpts of its reports are
``clocks_run21.txt``, ``tracker_run21.txt`` and ``paths_run21.txt``, and
its pictures ``floorplan_run21.png`` and ``layout_run21.png``. Peak memory
was not measured. CI (``.ci/run``) passed on a fresh clone of 2ba9125,
which adds only the two switches to b44f79a, with an empty HOME in 16
minutes.

The worst hold paths at FF in the flow's own timing (``paths_run21.txt``)
now start at 8.5 ps, where run 17's list began with the path into
``band_info_entry[91]`` at 7.9 ps.

What failed or went unchecked
=============================

- Run 19's detailed route was killed for want of memory once, and stopped
  by us at 30% of its first pass the second time.
- Neither trial went through the ECO, extraction or sign-off, and run 20's
  cloned gates were not checked for equivalence.
- Nothing in the flow fails on a hold margin under 8 ps. The ECO prints
  its hold after routing, and only the sign-off figures are compared.
- A first ``make clock-power`` for run 18 failed (``invalid command name``)
  because ``scripts/clock_power.tcl`` was edited while it ran. It was run
  again unchanged. A second attempt through make started the tree stage
  again, since ``flow/cts.tcl`` had changed, and was stopped before it
  wrote anything. The level table of run 18 comes from the script run on
  its own.
