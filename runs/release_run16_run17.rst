==================================================
Clock power and release 1.1, runs 16 and 17
==================================================

Release 1.1 takes power out of the clock network of release 1.0 at the
same frequency, outline and function. Run 16 is the development run of the
new tree stage and ECO, into the build folder of run 15's synthesis, and
run 17 is the release run of the commit that carries run 16's recorded
figures. Both ran at 8 threads. The RTL and the bench are unchanged.

Cause
=====

``power_run15.rst`` reads run 15. The clock network took 8.16 of the
standard cells' 25.89 mW on the workload at TT, almost all of it in 2,589
BUFx12 LVT. The tree builder has one buffer in its list, so a leaf of ten
registers on 13 um of wire had the same BUFx12 as the root. Its 592 dummy
loads only balanced those leaves.

Changes
=======

Tree sizing
-----------

The tree stage removes the dummy loads and sizes every tree buffer to the
smallest of BUFx2 to BUFx12 whose load pins stay within 42 ps of slew at SS
for a leaf and 25 ps above the leaves, from the deepest level up
(``flow/clock_sizing.tcl``). The stray-sink bound stays at 45 ps, and the
buffers are sized again after the stray sinks move. Port-balance buffers
are BUFx4. A BUFx12 there slowed the sized level that it hangs on.

The first trial of the sizing read slews without wire, since a swap drops
the placement parasitics of the buffer's nets once the resizer has run in
the session. It chose BUFx2 up to the root, with 150 ps of slew on upper
nets and -213 ps of hold before repair. The sizing now estimates both nets
again after each swap (``est::estimate_parasitic_net``).

Best select's result gate
-------------------------

A buffer goes ahead of the result gate while the paths into the winner
registers miss setup by more than half its delay. A trial that added
buffers until the two sides of the gate were even took four. Hold repair
then needed 7,135 buffers against run 15's 4,756, several of them on the
matchers' short paths into the winner registers, and those took the setup
of the same paths (-3.5 ps after the tree against +7.3 ps). Run 16 added
one buffer, which took the paths into the winner registers from -20.0 to
+6.6 ps before repair.

ECO, one corner and mode a session
----------------------------------

The ECO now chooses in four sessions, SS and FF alone in the functional
and shift modes, and routes once. With both corners loaded, the fast
corner's latency through the clock gates took slow delays, which hid the
scan-in ports' hold at FF. Its first session puts faster flavours on every
path below 31 ps of setup at SS, where release 1.0 swapped only on failing
paths.

Shift mode in the flow
----------------------

The kit's clock gates make their CLK to GCLK arc conditional on
``ENA + !ENA SE``, and OpenSTA passes no clock edge once either pin is held
at 1 by case analysis. Every gated register was therefore unclocked in the
flow's shift timing, while sign-off, which reads the sequential views
without that condition, timed them. The flow now reads the same copy of the
views (``flow/open.tcl``), so its shift reports, clock report, ECO and
views clock every register, and the final timing checks its shift
constraints like its functional ones.

Run 16
======

Run 16 is ``make signoff SIGNOFF_FLAGS=--record`` in a build folder that
held only run 15's synthesis, so every stage from the floorplan on ran
again. The stages up to detailed placement gave run 15's figures, so the
flow's new sequential views change nothing in the functional mode. The
tree stage took 10 minutes, global route 16, detailed route 24, the four
ECO sessions 4.5 and the ECO route 14. The sign-off command gave SIGNOFF PASS with both power
goals::

  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Stage by stage, with the flow's own timing (SS setup, then hold at SS and
FF):

====================================  ===================  ===================
stage                                 run 15              run 16
====================================  ===================  ===================
tree, before repair                   -33.5 / -90.4        -36.6 / -90.8
tree, after repair                    +7.3 / -1.9 / -6.0   +1.2 / +2.6 / +1.5
hold buffers of the tree stage        4,756                4,967
global route, after repair            +15.5                +15.1
routed, before the ECO                +29.1                +32.7
ECO hold buffers (endpoints)          111 (109)            182 (180)
====================================  ===================  ===================

The ECO's sessions found 1 endpoint below 8 ps at SS in the functional
mode, 167 at FF in the functional mode, 12 more at FF in shift and none at
SS in shift. Routed setup was already above the 31 ps target, so no
flavour changed. The setup target came in after run 16's routing had
started, and so did the project's clock-pin slew check. Both touched
``flow/settings.tcl``, which every stage's content stamp reads, so the
clock reports at the end of ``make signoff`` started the flow again from the
floorplan. We stopped that and ran the six clock reports on their own. A
release run starts from a clean clone and does not meet this.

Results
=======

The sign-off figures of run 16 against run 15. Power is on the workload at
TT and rests on the fakerams' typical-only views, so it is an estimate.

=======================================  ==================  ==================
figure                                   run 15 (1.0)        run 16
=======================================  ==================  ==================
clock network power (mW)                 8.19                5.02
sequential power (mW)                    9.74                9.77
combinational power (mW)                 7.96                7.94
standard cells (mW)                      25.89               22.73
macros (mW)                              48.12               48.12
total power (mW)                         74.01               70.86
tree buffers                             2,589 BUFx12        1,412 BUFx3, 295
                                                             BUFx4, 283 BUFx2,
                                                             203 BUFx12, 183
                                                             BUFx5, 193 others
dummy loads                              592                 0
core_clk insertion SS / TT / FF (ps)     387.6 / 282.5 /     379.5 / 273.2 /
                                         224.5               214.2
hclk insertion SS / TT / FF (ps)         162.7 / 117.8 /     160.0 / 113.9 /
                                         93.1                87.7
global clock skew at SS (ps)             156                 152
core_clk port skew SS / TT / FF (ps)     22.3 / 17.0 / 13.3  27.4 / 24.7 / 22.9
hclk port skew SS / TT / FF (ps)         14.2 / 11.2 / 9.4   10.5 / 7.7 / 6.1
clock-pin slew at TT (ps)                49.0                45.2
setup WNS at SS / TT / FF (ps)           +29.3 / +176.9 /    +32.6 / +179.4 /
                                         +217.2              +216.4
setup WNS in shift at SS (ps)            +144.8              +143.1
hold, block paths SS / TT / FF (ps)      +18.7 / +12.6 /     +13.5 / +10.3 /
                                         +8.0                +7.9
hold, input ports at FF (ps)             +1.5                +11.1
hold buffers, count                      6,588               6,658
hold buffers, area (um2)                 480.3               485.4
hold buffers, power (mW)                 0.389               0.377
placed cells                             89,490              88,968
cell area (um2)                          14,371              13,984
SLVT share                               12.2%               12.3%
wire length (um)                         445,897             445,134
static IR drop                           1.96%               1.95%
router markers                           0                   0
=======================================  ==================  ==================

Hold figures are the same in both modes. The hold buffers are counted by
``scripts/clock_power.tcl``, which follows each chain of them to the pin it
protects. In run 16 the repairs of the tree and global-route stages left
6,478, which protect 2,844 scan inputs, 634 other register data pins,
2,998 logic inputs and 2 macro pins. The ECO added 182 on 180 endpoints,
52 scan inputs and 128 other data pins. The levels of
the new tree, with their sizes, loads and power, are in
``power_run17.txt``, and the ranking by unit and tree in
``power_rank_run17.txt``.

The clock network lost 3.17 mW. The leaves' internal power fell with their
size, and the upper levels drive smaller input capacitance. What remains
is mostly the switching of the leaf nets, the registers' clock pins and
their wire, which sizing does not touch. Registers took 0.03 mW more, since
their clock pins see slower edges.

Hold at FF
----------

The scan-in ports now keep +11.1 ps at FF, where release 1.0 kept +1.5 ps.
One path inside the block, a scan path into
``u_pix_in/band_info_entry[91]``, keeps +7.92 ps at FF in the command's
timing, 0.08 ps short of the 8 ps margin. The ECO read it above 8 ps with
the flow's extraction. We list it as a weakness. A hold target of 8.5 ps in
the ECO would give it a buffer, but that changes the recorded figures and
needs another development run before a release run, which did not fit in
this release. A trial of the four ECO sessions alone with an 8.5 ps target
on run 16's routed database read that path at +8.0 ps at FF and buffered
it, with 224 buffers in all against 182. The trial was not routed or
signed off.

Setup
-----

The worst setup path at SS is now a matcher's difference register
(+32.6 ps), and the paths from the matchers' best cost into best select's
winner registers follow at +33.2 ps (``paths_run17.txt``). Run 16 put one
buffer ahead of the result gate, which took the paths into the winner
registers from -20.0 to +6.6 ps before repair. It also made a winner
register, the first register of scan chain 12, the latest core_clk port
register at +27.4 ps at SS.

Run 17, release run of 1590e58
==============================

Run 17 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
1590e58 beside the project, into an empty build folder, with no other large
job on the machine. It took 131 minutes. Its flow gave run 16's layout
again: the tree stage printed the same lines, the ECO chose the same 182
buffers, and the final DEF and netlist equal run 16's once the date lines
are left out. Every sign-off figure equals run 16's::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project script passed: the scan shift through all sixteen chains,
the four-state reset simulation, the layout check (SLVT 12.3% of cells),
the reserved M7 tracks (none of 1,327 M7 shapes on a reserved track) and
the six clock reports, which held the port-register skew to 30 ps and
the clock-pin slew at TT to 55 ps. ``make clock-power`` then gave the
level table in ``power_run17.txt``. The excerpts of its reports are
``clocks_run17.txt``, ``tracker_run17.txt``, ``paths_run17.txt`` and
``paths_run17.rst``, and its pictures ``floorplan_run17.png`` and
``layout_run17.png``. CI (``.ci/run``) passed on a fresh clone of 1590e58
with an empty HOME in 12 minutes. Peak memory was not measured.

What was not done
=================

The plan for this release also named a non-default rule for the trunk on the upper
layers, clock gates moved to the centre of their registers and cloned
gates for spread groups, and larger clusters. None was tried in these runs.
