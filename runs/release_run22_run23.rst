=========================================================
Spare cells, decap and release 1.2, runs 22 and 23
=========================================================

Release 1.2 puts ECO capacity into the base layers of release 1.1: groups
of spare cells, so that a late functional fix can be made in metal alone,
and decoupling capacitance in the fill. The RTL, function, frequency,
outline and targets are release 1.1's. Run 22 is the development run of
the spare plan, ``make signoff SIGNOFF_FLAGS=--record`` at commit 0c59fb8
from an empty build folder, and it failed the sign-off clocks check. Commit
1adf753 fixes the cause, and run 23 is its release run. Both used 8
threads. The plan and its numbers are in the specification, *Floorplan*,
*ECO capacity*.

What changed
============

A new stage after global placement (``flow/spares.tcl``) adds groups of 24
cells on a grid of 12 by 9 points over the core, a pitch of 19.575 by
17.400 um, and two more groups at the centres of the AHB registers and of
the crossings. Six grid points lie inside macros and get none, so there are
104 groups, 2,496 cells and 282.0 um2. A group has
two scan flops, a clock gate, two NAND2, two NOR2, three inverters, two
buffers, an AOI21, an AOI22, an OAI21, an OAI22, an XOR2 and an AO22, all
LVT, with six RVT tie cells for its 44 inputs. Every input is tied low,
the flops' clock pins too, every output is open, and the cells are fixed
(FIRM) and, apart from the flops, don't-touch. The stage writes the place
of every spare, and the layout check compares the final layout with it.

We placed the groups after global placement rather than before it, since
the two hclk groups need the registers' positions and the grid groups take
only 2% of the cell area, which the legalizer absorbs. At the tree stage
of run 22 the slow-corner setup before repair was -43.6 ps against run
21's -36.6, and at global route before repair -52.4 against -52.7, so the
spares cost no timing that the repairs did not recover.

Spare flops with a clock pin tied low add no load to the trees and no
clock power. They are on no scan chain, since a flop whose clock is tied
can't shift. The tree stage splits tie nets into one tie per load, so the
spares use an RVT tie, a flavour that synthesis never uses, and the stage
skips every ``spare_`` cell when it collects tie masters. The flow's
timing set-up check now leaves the 208 spare flop clock pins out of its
list of unclocked registers and prints their count.

The fill after routing (``flow/fill.tcl``) now takes the kit's DECAP cells
of all three flavours wherever a gap is four sites or wider, and FILLER
cells in the rest. The placer keeps each fill cell to the flavour of the
cell on its left, so with RVT decaps alone only the RVT gaps took decaps.

Three findings of the release 1.1 review were taken up. The ECO route
stage now fails, and deletes its database, when its own hold after routing
is under 8 ps at either corner (seen to fail on run 21's database with
the margin raised to 20 ps). ``scripts/clock_power.tcl`` counts only cells
with a Liberty view and prints what it left out. On run 21 that was
592,911 fill and 4,749 tap cells, and its combinational count fell from
662,023 to 64,363 with every power figure unchanged. The two trial
switches, which no run had used as committed, are gone from the flow, and
their record stays in ``release_run18_run21.rst``.

Checks of the spare plan
========================

``scripts/check_spares.tcl`` runs in the floorplan check of CI on the
stitched placement and in the layout check on the final layout. It holds
the names and numbering, the mix of every group, the ties (every input on
its own group's tie net, at most eight loads), the open outputs, the
supplies, the FIRM status, the places that the spare stage wrote, the
area, the group rows, the keep-outs (macro halos, hard blockages, the
4 um edge band), the grid and the reach. ``tests/spares/run.sh`` plants one
fault at a time and requires a miss for each.

==============================  =====================================
fault                           checks that missed
==============================  =====================================
none                            none
an input disconnected           spare_ties
an output driving another       spare_ties, spare_open_outputs
spare
a cell PLACED, not FIXED        spare_fixed
a cell deleted                  spare_mix, spare_places
a group moved into a halo       spare_places, spare_keepouts,
                                spare_grid
==============================  =====================================

Before the flow ran, a copy of run 21's final database with the spare
groups added (overlapping the placed cells, which those checks don't read)
passed the sign-off command's structure, equiv, rtl, electrical,
constrained and clocks checks, and a copy with the new fill passed its
routing check. The spares raised no fault in any of them.

Run 22
======

A first start of run 22 was cut off in its detailed route when the machine
stopped. The run was started again from an empty build folder, and every
figure up to global route came out the same as in the first start. The
stages took 10.0 minutes for the tree, 16.2 for global route, 23.9 for
detailed route and 13.9 for the ECO route.

At the tree stage, before repair, setup at SS was -43.6 ps and hold
-101.2 ps, against -36.6 and -90.8 ps in run 21, and best select's result
gate took two buffers where run 21 took one. After global route and
repair, setup was +15.4 ps at SS and hold +11.3 and +9.6 ps at SS and FF
(run 21 +15.1, +13.6 and +9.4). The first pass of the detailed route left
27,025 violations (run 21 26,495) and the route ended clean. The routed
setup at SS was 25.5 ps, under the ECO's 31 ps target, so the ECO swapped
16 cells to faster flavours and added 206 hold buffers. Its check after
routing read::

  eco after slow setup_wns_ps 32.6 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0
  eco after fast setup_wns_ps 216.8 setup_tns_ps 0.0 hold_wns_ps 8.5 hold_tns_ps 0.0

The fill put 75,271 decap cells of 15,315.3 um2 and 54,567 filler cells of
1,143.3 um2 into the final layout. The layout check found the whole spare
plan in place, and the largest distance from a functional cell to the
nearest group was 11.82 um::

  ok   spare_places             2496 spares, 2496 listed in build/rmsc/spare_places.txt, 0 moved or changed:
  ok   spare_grid               102 of 108 grid points with a group, 6 in macros, 2 extra groups, empty:
  ok   spare_reach              11.82 um from u_window/_37075_ at 59.89, 18.50 to the nearest group, over 90361 cells, limit 20 um

The sign-off command failed one item, and the project's clock report
missed its 30 ps at every corner in both modes::

  FAIL  clocks       15 of 16 items passed, 807 s
          fail port_skew/func/SS/core_clk: 0.0486 ns (at most 0.04445), u_window/u_best/winner_short[9]$_DFF_P_/CLK at 0.4479, mean 0.3993; 4 of 246 port registers over
  SIGNOFF FAIL rmsc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

  func slow core_clk insertion_ps 427.5 registers 21684 port_registers 248 port_skew_ps 49.7 limit_ps 30.0 MISS register u_window/u_best/winner_short[9]$_DFF_P_ port scan_out[6]

Every other check passed, the scan shift through all sixteen chains and the
four-state simulation among them. The worst hold path at FF, in both
modes, started at an input port::

  pass hold/func/FF : 0.007428 ns (at least 0), pix_data[29] to u_pix_in/pin_data[29]$_DFF_P_/D

That is under the 8 ps margin, though the command's own bar is 0 ps.

Cause
=====

The tree stage restitches each scan chain in leaf order and chooses its
first and last registers by their clock arrival, the one nearest the mean.
It then buffered the result gate, which delays every winner register of
best select. In run 22 the chains 4, 6, 7, 8, 9 and 12 began or ended on a
winner register, chosen at -4.1 to +2.8 ps from the mean, and the two
result-gate buffers then put them up to 48.6 ps after it at SS. A chain
end is a port register, since it drives ``scan_out`` or is driven by
``scan_in``. In run 21 one buffer had left the worst of them,
``winner_offset[3]``, at 27.4 ps.

For the input port, the ECO's fast functional session had read the path
from ``pix_data[29]`` at 9.5 ps and left it, and sign-off read 7.43 ps. The
ECO route reroutes the nets around its new buffers, and the two
extractions differ, so a path that the ECO leaves just above its 8.5 ps
target can end below 8 ps. In run 21 the input ports had kept 11.1 ps at
FF, so the gap did not show.

Fix
===

Commit 1adf753 makes two changes and records run 22's figures in
``runs/signoff.csv``.

- The result gate is buffered before the scan chains are restitched and
  the port registers balanced (``flow/cts.tcl``), so that both choose
  registers by their final arrival. A trial of the tree stage alone on run
  22's placement took one buffer, and no chain began or ended on a winner
  register.
- Hold paths from an input port aim at 11 ps in the ECO (``flow/eco.tcl``),
  and the rest at 8.5 ps as before. The 2.5 ps above 8.5 cover the 2.1 ps
  that sign-off read below the ECO on ``pix_data[29]``. A trial of the
  ECO's two functional sessions on run 22's routed database, made with a
  port target of 10 ps before we settled on 11, buffered that path, and 225
  endpoints at FF in all against run 22's 203.

Run 23
======

Run 23 is the release run of commit 1adf753: one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone beside the project into an
empty build folder, at 8 threads with no other job beside it. It took
107 minutes, of which 8.5 went to the tree, 15.3 to global route,
23.4 to detailed route and 13.7 to the ECO route.

The tree stage buffered the result gate once, as in run 21, and no chain
began or ended on a winner register. With the chains restitched after the
buffer, hold before repair at SS was -75.8 ps against run 22's -101.2 ps,
and the tree stage's hold repair left 696 fewer cells. After global route
and repair, setup at SS was +15.4 ps and hold +11.4 and +9.6 ps at SS and
FF. The first pass of the detailed route left 26,874 violations, and the
route ended clean. The ECO swapped 13 cells to faster flavours and added
255 hold buffers, and its check after routing read::

  eco after slow setup_wns_ps 31.7 setup_tns_ps 0.0 hold_wns_ps 12.9 hold_tns_ps 0.0
  eco after fast setup_wns_ps 216.6 setup_tns_ps 0.0 hold_wns_ps 8.5 hold_tns_ps 0.0

The fill put 75,508 decap cells of 15,352.0 um2 and 54,558 filler cells of
1,142.7 um2 into the final layout. The layout check counted the spares by
master, which is the mix of the specification times 104::

  info spare_masters            AO22x1_ASAP7_75t_L 104 AOI21x1_ASAP7_75t_L 104 AOI22x1_ASAP7_75t_L 104 BUFx2_ASAP7_75t_L 208 ICGx1_ASAP7_75t_L 104 INVx1_ASAP7_75t_L 312 NAND2x1_ASAP7_75t_L 208 NOR2x1_ASAP7_75t_L 208 OAI21x1_ASAP7_75t_L 104 OAI22x1_ASAP7_75t_L 104 SDFHx1_ASAP7_75t_L 208 TIELOx1_ASAP7_75t_R 624 XOR2x1_ASAP7_75t_L 104

The sign-off command passed under its release bars, and its figures lay
within 2% of those recorded from run 22::

  PASS  clocks       16 of 16 items passed, 661 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project script passed: the scan shift through all sixteen chains,
the four-state reset simulation, the layout check with the whole spare
plan (the same lines as in run 22, with the reach again 11.82 um), the
reserved M7 tracks, the views check and the six clock reports::

  func slow core_clk insertion_ps 426.5 registers 21684 port_registers 248 port_skew_ps 23.4 limit_ps 30.0 ok register u_pix_in/pix_ready$_SDFF_PN0_ port pix_ready

The equivalence, RTL and structure checks passed with the spares in the
netlist and raised no fault on them, so no ``tool:`` row was needed.

Figures
=======

The sign-off figures of release 1.1's run 21 against runs 22 and 23.
Power is on the workload at TT and rests on the fakerams' typical-only
views, so it is an estimate. The hold figures split the command's
endpoints by whether the path starts at a register or at an input port,
and the shift mode gave the same hold figures as the functional one.

=======================================  ====================  ====================  ====================
figure                                   run 21 (b44f79a)      run 22 (0c59fb8)      run 23 (1adf753)
=======================================  ====================  ====================  ====================
spare groups, cells                      none                  104, 2,496            104, 2,496
spare area (um2), share of release 1.1   none                  282.0, 2.0%           282.0, 2.0%
spare pitch (um)                         none                  19.575 x 17.400       19.575 x 17.400
largest distance to a group (um)         none                  11.82                 11.82
decap cells, area (um2)                  none                  75,271, 15,315.3      75,508, 15,352.0
filler cells, area (um2)                 592,911, not          54,567, 1,143.3       54,558, 1,142.7
                                         measured
setup WNS at SS / TT / FF (ps)           +32.6 / +179.7 /      +32.6 / +191.3 /      +31.7 / +191.1 /
                                         +216.4                +216.8                +216.6
setup WNS in shift at SS (ps)            +143.1                +143.5                +143.2
hold, block paths SS / TT / FF (ps)      +13.5 / +10.8 /       +15.1 / +12.8 /       +12.9 / +11.0 /
                                         +8.48                 +8.53                 +8.50
hold, input ports SS / TT / FF (ps)      +34.8 / +18.7 /       +23.1 / +15.7 /       +22.1 / +15.5 /
                                         +11.1                 +7.43                 +9.38
ECO vt swaps, hold buffers               0, 224                16, 206               13, 255
hold buffers, count                      6,700                 8,040                 7,546
hold buffers, area (um2)                 488.4                 586.1                 550.1
hold buffers, power (mW)                 0.379                 0.484                 0.468
clock network power (mW)                 5.02                  5.08                  5.08
sequential (mW)                          9.77                  9.76                  9.77
combinational (mW)                       7.94                  8.05                  8.04
standard cells (mW)                      22.74                 22.90                 22.88
total power (mW)                         70.86                 71.02                 71.01
tree buffers, clock gates                2,569, 87             2,580, 87             2,578, 87
core_clk insertion SS / TT / FF (ps)     379.5 / 273.1 /       399.3 / 286.5 /       398.3 / 285.8 /
                                         214.2                 224.3                 223.7
hclk insertion SS / TT / FF (ps)         160.0 / 113.9 / 87.7  159.6 / 113.7 / 87.6  159.4 / 113.6 / 87.5
core_clk port skew SS / TT / FF (ps)     27.4 / 24.7 / 22.9    48.6 / 41.4 / 36.7    24.0 / 16.0 / 10.2
hclk port skew SS / TT / FF (ps)         10.5 / 7.7 / 6.1      10.9 / 7.9 / 6.3      11.5 / 8.3 / 6.6
global clock skew at SS (ps)             152                   120                   122
clock-pin slew at TT (ps)                45.3                  46.5                  41.9
placed cells                             89,010                92,857                92,362
cell area (um2)                          13,987                14,368                14,332
SLVT share                               12.3%                 12.1%                 12.2%
wire length (um)                         445,161               449,173               450,005
static IR drop                           1.95%                 1.95%                 1.95%
router markers                           0                     0                     0
=======================================  ====================  ====================  ====================

The cell area grew by 345 um2 against run 21, 282 um2 of it in spares and
the rest mostly in hold buffers. The tree is one level deeper than in run
21 (12 levels to the ungated registers against 11), which makes the
insertion about 19 ps longer at SS and took 0.06 mW more clock power. We
did not trace why the tree builder chose the extra level on the placement
with spares. The hold buffers rose by 846 against run 21 and cost 0.09 mW.
Of run 23's 7,546, the tree stage added 7,300, although its hold before
repair at SS was -75.8 ps against run 21's -90.8 ps, and we did not trace
where the extra ones went. Every bar of release 1.2 holds:
setup at SS +31.7 ps against +29, hold +8.50 ps on the block's paths and
+9.38 ps on the input ports at FF against +8, port skew 24.0 ps against
30, slew 41.9 ps against 55, clock network 5.08 against 6.0 mW, standard
cells 22.88 against 23.0 mW, SLVT 12.2% against 35%, IR 1.95% against 3%.

The floorplan picture ``floorplan_run23.png`` shows the final placement with
the spare groups in white, and ``layout_run23.png`` the routed layout.

What failed or went unchecked
=============================

- Run 22 failed the sign-off clocks check and the project's clock report,
  as described above. It stays in the run table.
- ``runs/signoff.csv`` holds run 22's figures, recorded before the fix.
  Run 23's figures lie within the command's 2% of them, and we did not
  record again, so that the file is the one that the release run compared
  against.
- The standard-cell power of 22.88 mW keeps only 0.12 mW below its goal.
- The spare flops are on no scan chain, since their clock pins are tied, so
  the shift simulation does not run through them. An ECO that uses one and
  needs it in test joins it to a chain in metal.
- The kit's Liberty has no view of the DECAP cells, so their leakage is
  not in the power figures.
- The reach measured by CI is on the stitched placement (18.69 um, a cell
  that global placement left over a macro), not on the final layout.
- The spare flops are fixed but not don't-touch, since the tree builder
  stops on a don't-touch flop. The layout check holds their places and
  masters.
- The extra tree level and the 846 more hold buffers were not traced to a
  cause.
- The filler count of run 21 comes from ``scripts/clock_power.tcl`` on run
  21's final database, and its area was not measured.
