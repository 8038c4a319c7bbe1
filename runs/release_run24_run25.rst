====================================================
The FRAME_START ECO and release 1.3, runs 24 and 25
====================================================

Release 1.3 adds the status event FRAME_START (STATUS and IRQ_ENABLE bit 3)
as a metal-only ECO on release 1.2's routed database. The cells, their
places and the fill of release 1.2 stay as they are, and only wires and
vias on M1 to M5 change. Run 24 is the development of the ECO stage on a
copy of run 23's build folder, and run 25 is the release run of the
release commit. Both used 8 threads. The change and the way it is kept
apart from the frozen design are in the specification, *Release 1.3 ECO*.

What changed
============

The patched RTL (``eco/rtl.patch``) takes the event from the condition
that already enables the pixel input's configuration capture, a taken word
at the first position of a frame, and carries it like the other three
events. Synthesis of the patched RTL with the frozen settings gave five new
registers, ``u_cdc_status.pending_events_reg[3]``,
``transfer_reg[30]`` and ``status[30]``, and ``u_ahb_regs.status_reg[3]``
and ``irq_enable_reg[3]``. The logic in front of two existing registers
changes too, the ``irq`` register and bit 3 of the read data register.

``flow/eco_metal.tcl`` maps this by hand onto spares. We read the cones of
the old registers in release 1.2's netlist and took existing nets where
they already carry a needed term, for instance the frame start
(``u_pix_in/_0070_``), the load term of the status crossing, the write
selects of STATUS and IRQ_ENABLE, the inverted AHB reset, and the index
decodes of the read mux (``_0611_``, ``_0637_``, ``_0631_``, ``_0624_``,
found by simulating every net of the register file over the address
inputs). The script names each spare that it uses and each net that it
breaks or makes, and ``eco_spares.txt`` in the build folder lists them.

=================  ========================================  ==================
group              used                                      place
=================  ========================================  ==================
``spare_036``      2 SDFH, 2 NAND2, AOI21, 2 INV, 2 BUF      beside the pixel
                                                             input and the
                                                             status crossing
``spare_024``      2 SDFH, 2 NOR2, AOI21, AOI22, INV,        beside STATUS
                   NAND2, AO22
``spare_102``      SDFH, 2 NAND2, OAI21, OAI22, INV, NOR2    at the AHB
                                                             registers
``spare_000``      2 INV, AOI21                              beside read data
                                                             bit 3
=================  ========================================  ==================

That is 28 spares, 5 SDFHx1 and 23 gates. The SDFH has only an inverted
output, so six of the gates are inverters, and an AOI22 and an AO22 stand in
for a NOR2 and an OR2 with their pins paired. Each flop's clock pin joins
the nearest leaf of its clock, the gated transfer and status leaves for the
two bundle bits. Its scan pins join a chain of its own clock in front of the
nearest register on its leaf, in a chain that no other ECO flop has joined,
so chains 1 and 2 grow to 1,446 registers and the hclk chain to 317. The
pending-event flop found no free chain on its own leaf, and its next
register in chain 2 is clocked 35 ps later at FF, so its scan output passes
the group's two spare buffers.

The stage checks release 1.2's digest first, routes the touched nets again
from scratch with guides on M2 to M5 only, and stops if any touched net has
a wire above M5. Two tie nets lost every load to the ECO, and each took one
tied input of an unused spare from its group's fullest tie.

Run 24
======

Run 24 ran the stage by hand on a copy of run 23's build folder, and then
the final database, views and sign-off of ``signoff/rmsc-eco.toml`` with
``--record``. The stage failed four times before its first layout, each
time in the router.

- With the routing layers set to M2 to M5 for the detailed router too, it
  stopped on the other nets' guides above M5 (DRT-0155). The global router
  now takes M2 to M5 and the detailed router the flow's range.
- A tie net left with its driver alone had no guide (DRT-0222).
- The detailed router tore up ``register_config[84]``, an untouched net
  beside the new wires, and then found its pin on
  ``u_cdc_config/transfer_reg[84]`` without an access point (DRT-1231). A
  second global route in the same session crashed in ``removeWireUsage``,
  so the net is listed in ``eco/access_nets.txt`` and routed from the
  start, and a stage that finds another lists it and is run again by make.
- The 26 new nets came out without wires, since the incremental global
  route started after the edits and saw only the destroyed wires. It now
  starts before the first edit.

The first layout (0 router markers) passed the sign-off command's frozen,
equiv, rtl, crossings, structure, gatesim, drc, lvs, mutants and faults
checks, and failed two::

  FAIL  slack        34 of 36 items passed, 202 s
          fail hold/func/FF: -0.004812 ns (at least 0), spare_036_sdfh_0/QN to u_pix_in/stripe_unit[5]$_DFFE_PP_/SI
  FAIL  goals        8 of 9 items passed, 0 s
          fail cells_removed: 1 (at most 0)

The hold miss is the pending flop's scan link, fixed with the two spare
buffers. The removed cell was a tie whose net the stage had deleted, which
left the cell with no connection; the stage now moves a tied input to it
instead. The second layout passed slack at +8.44 ps and the scan shift
through all sixteen chains; its layout check missed on the two ties, and
its sign-off was killed for memory while a third stage ran beside it. The
third layout is run 24's result, at commit d3fd4bb. Its sign-off ran in
three parts with ``--only`` and ``--record``, which together cover
placement, structure, crossings, equiv, frozen, electrical, slack, routing,
design, bench, power, size, constrained, exceptions, sdc, clocks, corners,
parasitics and goals, and all passed::

  PASS  equiv        6 of 6 items passed, 123 s
  PASS  frozen       13 of 13 items passed, 148 s
  PASS  slack        36 of 36 items passed, 158 s
  figures: ... setup_slack_ns=0.031707 hold_slack_ns=0.00844

Run 25
======

Run 25 is the release run of commit fc082d5: one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone beside the project into an
empty build folder, at 8 threads with no other job beside it until both
verdicts were in. It took about 160 minutes. The base flow gave release
1.2's layout again, with the digest of run 23, and its sign-off passed
under the release bars as in run 23::

  SIGNOFF PASS rmsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO stage took 12.3 minutes, of which 8 went to the router's pin
access. It found the start digest and used the same 28 spares as run 24,
with 0 router markers::

  eco_metal start digest matches release 1.2: sha256 0daed8f5fdbda66fcf26b8fe788c37f565109822f8868c042aae96892b1197c0 cells 227184
  eco_metal drc_markers 0

The ECO's sign-off passed every check under the release bars, the frozen
check among them, and its figures lay within 2% of those recorded from run
24::

  PASS  equiv        6 of 6 items passed, 197 s
  PASS  frozen       13 of 13 items passed, 200 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmsc-eco: 31 passed; not applicable: antenna, rebuilt, levels

Equivalence proved all 21,996 registers' next states, clocks and resets
and all 103 outputs against the synthesis of the patched RTL, and the
crossings check found the new bundle bit under its own entry
(``runs/eco_reports_run25.txt``). The project's checks passed on the ECO
layout as well, the scan shift through sixteen chains of 317, 1,446 and
1,445 registers, the four-state simulation of the patched RTL, the layout
check with the 28 used spares held to their use, the reserved M7 tracks
and the six clock reports. The abstract LEF is identical to release 1.2's,
byte for byte. The picture of the ECO nets is ``eco_nets_run25.png`` and
the routed metals ``layout_run25.png``.

Results
=======

Sign-off figures are the command's, on run 23 for release 1.2 and on run
25 for release 1.3. Power rests on the fakerams' typical-only views and is
an estimate. The release 1.3 workload is the patched bench's, which writes
IRQ_ENABLE and clears STATUS differently, so its power is not the same
activity as release 1.2's.

==================================  ======================  ======================
figure                              release 1.2, run 23     release 1.3, run 25
==================================  ======================  ======================
spares used                         none                    5 SDFH, 6 INV, 5 NAND2,
                                                            3 NOR2, 3 AOI21, 2 BUF,
                                                            AOI22, OAI21, OAI22,
                                                            AO22
cells added, removed, moved,        n/a                     0, 0, 0, 0
resized
nets rerouted (sign-off)            n/a                     77
wires and vias that differ          n/a                     on V1 to M5 only, in 78
                                                            nets (below)
setup WNS at SS, func and shift     +31.7 and +143.2 ps     +31.7 and +143.2 ps
hold at SS, TT, FF, both modes      +12.89, +11.02, +8.50   +12.89, +11.02, +8.44
worst hold into or out of an ECO    n/a                     +13.4 ps at FF, the
flop                                                        buffered scan link
port-register skew, core_clk        24.0, 16.0, 10.2 ps     23.9, 15.9, 10.1 ps
SS, TT, FF
port-register skew, hclk            11.5, 8.3, 6.6 ps       11.5, 8.3, 6.5 ps
clock-pin slew at TT                41.9 ps                 41.9 ps
insertion core_clk SS, TT, FF       398.3, 285.8, 223.7 ps  398.4, 285.8, 223.7 ps
clock network power                 5.08 mW                 5.05 mW
standard-cell power                 22.88 mW                22.73 mW
total power                         71.01 mW                70.86 mW
placed cells                        92,362                  92,362
wire length                         450,005 um              450,345 um
router markers                      0                       0
static IR drop                      1.95%                   1.95%
equivalence                         with the frozen RTL     with the patched RTL
==================================  ======================  ======================

The masks by layer, from ``scripts/eco_masks.py`` on the two final DEFs of
run 25, counting route elements of the regular nets that are in one DEF
and not in the other, 78 nets in all::

  eco_masks nets_differing 78
  eco_masks M1  removed     0 added     0
  eco_masks V1  removed   187 added   213
  eco_masks M2  removed   582 added   613
  eco_masks V2  removed   730 added   828
  eco_masks M3  removed   579 added   729
  eco_masks V3  removed   132 added   303
  eco_masks M4  removed    78 added   189
  eco_masks V4  removed     1 added    17
  eco_masks M5  removed     1 added    10
  eco_masks V5  removed     0 added     0
  eco_masks M6  removed     0 added     0
  eco_masks V6  removed     0 added     0
  eco_masks M7  removed     0 added     0
  eco_masks V7  removed     0 added     0
  eco_masks M8  removed     0 added     0
  eco_masks V8  removed     0 added     0
  eco_masks M9  removed     0 added     0

Release 1.2's hold buffers and tree
===================================

The review of release 1.2 asked for the cause of its 846 more hold buffers
and its deeper core_clk tree, from the runs' own reports and without a new
base run. The trace is in ``review_hold_tree.rst``. In short, the tree stage
added most of the buffers on two paths of the infill unit whose capturing
clock gates came out 20 and 48 ps later than the launching one, and the
register tree hangs one level lower behind a longer delay chain, while the
spare cells are no clock sinks. A later base respin would place the grid
spare groups before global placement and balance each clock gate's branch
against the mean arrival in both directions. Release 1.3 keeps release
1.2's base layers, so neither can change here.

What failed or went unchecked
=============================

- The mutant draw on the patched RTL placed no mutant in the new logic.
  Eleven faults planted there in a scratch copy were each caught by the
  patched bench, but they are not kept as fault tests. Only ``frames``
  checks the order of FRAME_START against its W1C write, and events lost
  near a reset are not checked, since the interface allows either outcome
  (verification plan, *Release 1.3 bench*).
- With ``--seed 2`` the mutant draw misses the bars (23 of 30, 17 of 20),
  on the frozen design with the frozen bench as well, so this is an old
  weakness and not the new logic's.
- Run 24's last layout was signed off in three ``--only`` parts and not in
  one run, since the full sign-off of the layout before it was killed for
  memory. Run 25 is the one full sign-off of release 1.3.
- The ECO stage's path for a net that loses pin access and is found only
  in a later build (it lists the net and make runs the stage again) has not
  run. The one such net of run 24 is listed in ``eco/access_nets.txt``,
  and run 25 found no other.
- The pending-event flop's scan link leaves its own leaf for chain 2 and
  takes two spare buffers for hold, +13.4 ps at FF.
- The standard-cell power of 22.73 mW is measured on the patched bench's
  workload, which is not the activity of release 1.2's 22.88 mW, so the
  two do not compare the ECO's own cost.
- The layout check's new item, which holds the used spares to their use,
  was seen to fail on release 1.2's layout with the ECO's list of used
  spares (28 used spares with inputs still tied).
- ``flow/eco_metal.tcl`` reads the views as ``flow/open.tcl`` does and
  counts router markers and open nets as ``flow/eco_route.tcl`` does, in
  lines of its own.
- The trace of release 1.2's hold buffers rests on run 21's excerpts, since
  its database is gone, and some run 21 figures there are estimates.
