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

Results
=======

To be filled from run 16 and run 17.

What was not done
=================

The plan for this release also named a non-default rule for the trunk on the upper
layers, clock gates moved to the centre of their registers and cloned
gates for spread groups, and larger clusters. None was tried in these runs.
