==============================
Ionian-RMSC integration notes
==============================

Ionian-RMSC is one flat ASAP7 block, ``rmsc``, with seven fakeram macros
inside, a 1.125 GHz ``core_clk`` and a 400 MHz ``hclk``. These notes are for
the owner of the level above. The ports and registers are described in
*Ionian-RMSC interface*, and the design in *Ionian-RMSC remosaic engine:
specification*.

Every measured figure here names the run that gave it. The figures come
from run 23, the release run of release 1.2: one ``make signoff`` of commit
1adf753 with the release bars, from a clean checkout into an empty build
folder, recorded in *Spare cells, decap and release 1.2, runs 22 and 23*.
Every stage from synthesis to the views was built in that run, and every
check of the sign-off command and of the project passed on it. The die is 238.14 x
158.76 um, with the origin at its lower-left corner. Release 1.5 is a new
layout with the same outline and floorplan, and no figure here comes from it
(see *Release 1.5*).

Hand-off views
==============

``make views`` writes the hand-off set into ``build/rmsc/views``. The
corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
(0.77 V, 0 C).

======================  ==============================================  ========  ======
file                    content                                         corner    mode
======================  ==============================================  ========  ======
``rmsc.gds``            layout of the block                             all       all
``rmsc.lef``            abstract with pins, obstructions and the        all       all
                        open M7 tracks
``rmsc.v``              final netlist with the scan chains              all       all
``rmsc_ss.spef``        parasitics of the final layout                  SS        all
``rmsc_tt.spef``                                                        TT        all
``rmsc_ff.spef``                                                        FF        all
``rmsc_func.sdc``       constraints of the mode                         all       func
``rmsc_shift.sdc``                                                      all       shift
``rmsc_func_ss.lib``    timing model                                    SS        func
``rmsc_func_tt.lib``                                                    TT        func
``rmsc_func_ff.lib``                                                    FF        func
``rmsc_shift_ss.lib``   timing model                                    SS        shift
======================  ==============================================  ========  ======

The GDS holds the standard cells and wiring, and the seven macros only as
empty cells named ``fakeram_256x64`` and ``fakeram7_256x32``, since the kit
has no layout for them.

ASAP7 has one extraction rule set, so the three SPEF files are one
extraction under three names. In run 23 the wire capacitance was 71.39 pF
at every corner.

The committed constraints take their port budgets from the mean clock
arrival through a procedure of the sign-off command. In the SDC views each
such call is replaced by the register that it picks on the final layout, so
they read without that procedure. Each timing model is written in a
session with its corner alone, because with several corners loaded the fast
model takes the slow clock-to-output and hides hold misses at the top level.
It is written from its mode's constraints without ``set_driving_cell``, since the clock
port's driving cell would otherwise be counted into every arc.

Run 23 wrote all twelve views. ``scripts/check_views.py`` then compared
the abstract, the netlist and the four timing models with each other and
with the port table of the interface, and found no error. The mean
clock-to-output of the func models was 507.5 ps at SS, 356.1 ps at TT and
270.0 ps at FF, against 487.5, 343.3 and 261.2 ps in release 1.1 (run 17),
since the clock tree of release 1.2 is about 19 ps longer at SS. The shift
model now times every register behind a clock gate, since the flow reads
the clock gates' views as sign-off does. Run 7 had written only the func models at SS and FF and
plain copies of the committed constraints.

Pins
====

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, on whole tracks. Positions below are read from run 23's final
DEF, with y for the west and east edges and x for the north and south edges.
Run 23's final DEF has every pin listed here at the same place.

======  ============================================  =====  =====================
edge    ports                                         layer  position, run 23 (um)
======  ============================================  =====  =====================
west    ``ahb_*`` and ``irq`` (87 pins)               M4     y 5.100 to 25.740
west    ``hclk``, ``hresetn``                         M4     y 27.084, 28.044
west    ``aresetn``, ``core_rst_n``                   M4     y 68.604, 69.564
west    ``pix_data[31:0]``, ``pix_ready``,            M4     y 78.588 to 91.260
        ``pix_valid``
east    ``bay_data[23:0]``, ``bay_ready``,            M4     y 74.364 to 84.012
        ``bay_valid``
north   ``core_clk``                                  M5     x 54.012
north   ``axi_*`` (175 pins)                          M5     x 153.468 to 178.524
south   ``scan_en``, ``scan_mode``                    M5     x 2.604, 3.564
south   ``scan_in[15:0]``, ``scan_out[15:0]``         M5     x 8.460 to 229.644
======  ============================================  =====  =====================

The external delays that the block is signed off with count from the mean
clock arrival at its registers (see *Clocks* below):

=============  ===========  ====================
interface      clock        outside the block
=============  ===========  ====================
pixel input    core_clk     445 ps
Bayer output   core_clk     355 ps
AXI4 read      core_clk     490 ps
AHB-Lite       hclk         1.1 ns
=============  ===========  ====================

Every input and output is registered next to its pin, with three exceptions
that the signed-off budgets already include and a fourth that release 1.5
adds. ``bay_ready`` and ``axi_arready`` each pass one or two gates that
choose whether the held output register reloads, so that a stream with
registered valid and ready can still move one word a cycle. The AHB address
phase is decoded straight from the pins into the response registers.
``axi_arvalid`` passes one gate with the raw ``aresetn`` after its register,
so that ARVALID falls as soon as ARESETn does. The constraints time the path
from the ``aresetn`` pin to the ``axi_arvalid`` pin to 300 ps inside the
block, and the top level sees it as a path between the two pins.
``axi_araddr[8:0]`` are always 0, ``axi_arlen`` is always 31 and
``bay_data[23:22]`` are always 0. ARSIZE, ARBURST, ARID, ARLOCK, ARCACHE,
ARPROT and ARQOS are not ports, so the top level drives their defaults.

Clocks
======

The port budgets count from the mean clock arrival at the block's
registers, which is the block's insertion delay. The top level balances its
clock tree to that figure. In other words, it treats each clock pin of the
block as a sink whose insertion delay is the mean arrival below, so that
its own registers on the block's interfaces are clocked at the block's mean.
Whatever the top level leaves between the two at a corner counts against
the external delays above, like skew. The timing models count from the
clock pins, so their arcs already contain the block's own tree.

The table gives the mean arrival and the worst distance of a port register
from that mean, at each corner, from the sign-off clocks check of run 31,
release 1.5's first release run. Run 32, its release run from one make
command, built the same layout byte for byte. The shift mode gave the same
figures.

=========  ======  ====================  ========================  ===============
clock      corner  mean arrival, run 31  port-register skew,       sign-off limit
                   (balance target)      run 31
=========  ======  ====================  ========================  ===============
core_clk   SS      387.0 ps              29.7 ps                   44.45 ps
core_clk   TT      278.4 ps              22.0 ps                   44.45 ps
core_clk   FF      218.3 ps              16.6 ps                   44.45 ps
hclk       SS      159.9 ps              16.9 ps                   125 ps
hclk       TT      113.4 ps              12.3 ps                   125 ps
hclk       FF      87.2 ps               9.8 ps                    125 ps
=========  ======  ====================  ========================  ===============

The sign-off limit is 5% of the functional period, and 500 ps in shift. The
specification holds the port-register skew to 30 ps at every corner in both
modes (*Budgets and sizes*), and run 31 meets that everywhere, with 0.3 ps
to spare at SS. The worst port register is the pixel input's
``pin_data[21]`` register, clocked 29.7 ps after the mean at SS. The setup
and hold checks were made with each port register's real arrival.

The project's own clock report of run 31, made with the flow's extraction,
reads the mean arrival about 7% higher at every corner, for example
414.5 ps against 387.0 ps for ``core_clk`` at SS. Its port-register skew is
within 1 ps of the sign-off figures. We take the sign-off figures as the
balance target, since the port budgets were signed off against them.

Both trees are built of LVT cells only. Since release 1.1 each tree buffer
is sized to its load: of run 23's 2,578 tree buffers, 1,413 are BUFx3, 293
BUFx4, 287 BUFx2, 186 BUFx5, 202 BUFx12 and the rest BUFx6f to BUFx10,
where release 1.0 had 2,589 BUFx12. The worst clock-pin slew at a register
was 41.9 ps at TT, against the sign-off limit of 60 ps and the project's
55 ps. The sign-off command read a global skew of 122 ps at SS, against
152 ps in release 1.1 and 156 ps in release 1.0.

The two clocks are asynchronous to each other. In the functional mode
``core_clk`` has a period of 889 ps and ``hclk`` 2.5 ns, and in shift both
run at 10 ns.

Hold margin
===========

Flat timing at the top level reads a block's own hold paths a few ps worse
than the block alone does. The block therefore keeps 8 ps of hold slack on
its own paths at SS and FF with the flow's extraction. The ECO stage times
each corner and mode in a session of its own and gives every endpoint below
that a buffer. In run 23 it put 255 buffers on 250 endpoints. The sign-off
command then read the hold paths as follows, the same in both modes.

=======  ==========================  =====================================
corner   worst hold, block paths     worst hold, input ports
=======  ==========================  =====================================
SS       +12.9 ps                    +22.1 ps, ``scan_in[14]``
TT       +11.0 ps                    +15.5 ps, ``scan_in[10]``
FF       +8.5 ps                     +9.4 ps, ``axi_rdata[70]``
=======  ==========================  =====================================

The input ports are held to their budgets, an earliest arrival at the
clock's mean arrival, and keep the same 8 ps as the block's own paths.
The ECO aims at 8.5 ps on the block's paths, since in run 17 sign-off's
extraction read one scan path 0.08 ps lower than the flow's did and left it
at 7.92 ps at FF. On paths from an input port it aims at 11 ps, since in
run 22 sign-off read the path from ``pix_data[29]`` 2.1 ps below the ECO's
own figure, at 7.43 ps. In release 1.0 the ECO timed both corners in one
session, the fast corner's clock latency through the clock gates took slow
delays there, and the ``scan_in`` ports kept only 1.5 ps at FF.

Resets
======

Each reset is an active-low input that passes through a two-flop
synchronizer in its clock for both assertion and release. The synchronizer
has no asynchronous reset of its own, so the reset's clock must run while
the reset is low. The logic resets at the third rising edge that sees the
input low, and leaves reset at the third edge after the input rises.

============  ========  ==================================  ==============================
reset         clock     minimum low time                    connect to
============  ========  ==================================  ==============================
core_rst_n    core_clk  4 cycles (3.56 ns in func)          the engine's reset
aresetn       core_clk  4 cycles (3.56 ns in func)          the fabric's ARESETn, the same
                                                            reset as the AXI slave's
hresetn       hclk      4 cycles (10 ns in func)            the AHB bus reset
============  ========  ==================================  ==============================

The minimum covers the two synchronizer stages, one edge for the
synchronous reset and one cycle of margin (specification, *Clocks, resets
and modes*). At power-up, holding all three low together for four ``hclk``
cycles covers all of them.

The resets may be asserted and released in any order and at any time
relative to each other. A reset of one domain alone has the effect that the
specification gives, and the testbench runs all seven combinations of the
three. Two cases need care at the top level:

- ``ahb_hready`` must be high in at least one ``hclk`` cycle while
  ``hresetn`` is low, because the address phase is captured without reset.
- A VECTOR read that starts within 7 ``hclk`` cycles after ``core_rst_n``
  rises ends with an ERROR response, and one that starts 9 or more cycles
  after the rise is served (interface, *Transfers*). Software leaves those
  9 cycles before its first VECTOR read.

After a core reset the first frame waits until the core holds a bundle of
the registers that the ``hclk`` side loaded during or after the reset
(interface, *Resets*). The registers keep their values through a core
reset, so software need not write them again.

Inside the block only the wire from each reset pin to its first
synchronizer stage is timed, to 300 ps, together with the path from
``aresetn`` to ``axi_arvalid`` (see *Pins*), so the reset inputs need no
timing relation to the clocks at the top level. With ``scan_mode`` at 1 the
synchronizers are held released and the resets have no effect, apart from
``aresetn``, which still holds ``axi_arvalid`` low.

Supplies and IR drop
====================

The supplies are VDD and VSS. Their pins are the block's M9 straps, 1.6 um
wide and running the full height of the die (in run 23 from y = 1.071 to
157.689 um). Each net has 11 straps at a pitch of 21.696 um, VDD from
x = 4.080 um and VSS from x = 2.352 um, so each VSS strap sits 1.728 um
west of its VDD strap. Inside the block, M8 straps at a pitch of 21.6 um
tie the M9 straps together, and via stacks lead from M9 down to M6 and M5
straps at a pitch of 5.4 um, which reach the M1 and M2 rails and the
macros' M4 supplies. The M9 straps are placed on the M7 track grid so that every via stack lands on a
free M7 track.

The specification limits the block's static drop to 3% per rail (21 mV at
TT), measured from the block's M9 pins as ideal sources. That is the
block's share. In the chip the top level's drop to those pins adds to it,
so the top level feeds every strap along its whole length and keeps its own
drop within what the chip's budget leaves after the block's 3%.

=======  ==========================  ============
rail     static drop, run 23         limit
=======  ==========================  ============
VDD      1.95% (13.6 mV), estimate   3% (21 mV)
VSS      1.89% (13.2 mV), estimate   3% (21 mV)
=======  ==========================  ============

The drop was computed at the workload's power at TT (see *Power on the
workload*), so it is an estimate for the same reasons.

Reserved M7 tracks
==================

M7 runs vertically, and the top level runs its sensor and DMA buses over
the block on one M7 track in three. The block's M7 track grid (run 23's
final DEF) starts at x = 0.016 um with a pitch of 0.064 um, 3,721 tracks in
all. Every third track from the first is reserved, so the reserved tracks
lie at x = 0.016 + 0.192 k um for k = 0 to 1,240, that is 1,241 tracks from
0.016 to 238.096 um. They are kept free of the block's own wires and via
stacks over the full height of the die.

In the abstract, M1 to M6, M8 and M9 are obstructed over the whole block.
On M7 the obstruction is cut into strips that leave a slot 0.096 um wide
centred on every reserved track, which is room for one minimum-width M7
wire (0.032 um) with its spacing on each side. The top level can therefore
route one wire of minimum width on each reserved track straight across the
block from the south edge to the north edge. It cannot drop a via inside
the outline, since M6 and M8 are obstructed there. To line the reserved
tracks up with its own M7 tracks, the top level places the block at an x
that is a whole number of M7 pitches from its own track origin.

On run 23's views ``scripts/check_abstract.py`` found all 1,241 reserved
tracks open in the abstract and all 2,480 other tracks obstructed, and
``scripts/check_reserved_tracks.py`` found none of the 1,366 M7 shapes of
the GDS on a reserved track. The block's own signal wiring on M7 was
150.7 um in run 23, against 36.1 um in run 21.

Power on the workload
=====================

Run 23 gave 71.01 mW on the testbench's workload run, an estimate. The
figure comes from the final netlist with extracted parasitics at TT in the
functional mode, with ``core_clk`` at 889 ps and ``hclk`` at 2.5 ns and the
activity of every pin from the workload simulation (9,475.7 ns). That
simulation has no cell delays, so glitch power is left out.

=======================  ================  ================  ======================
group                    run 23 (mW)       release 1.1,      release 1.0, run 15
                                           run 21
=======================  ================  ================  ======================
macros                   48.12             48.12             48.12
sequential               9.77              9.77              9.74
combinational            8.04              7.94              7.96
clock network            5.08              5.02              8.19
standard cells           22.88             22.74             25.89
total                    71.01             70.86             74.01
=======================  ================  ================  ======================

Since release 1.1 the clock network is held to 6.0 mW and the standard cells
to 23.0 mW, as goals that the sign-off command judges. The standard cells
include the spare cells, whose leakage is 0.002 mW. The clock network is
the tree buffers and the 87 clock gates. The registers' own clock pins
count as sequential.

The fakeram macros have typical views only, with no power model beyond
their Liberty. Their 48.12 mW is about 22.1 mW from that Liberty plus the
specification's allowance of 4 mW for each 256x64 macro and 2 mW for the
256x32, which is 26 mW for the seven. Leakage was 1.10 mW at TT in
run 23. No run gave the power or the leakage at SS or FF.

Scan
====

The block has sixteen scan chains, each on one clock. The flow stitches
them by location after placement, which sets the length of each chain.
After the clock tree it restitches every chain leaf by leaf in the tree's
order, so that most neighbours in a chain share a clock leaf. The first and
last registers of a chain are chosen near its pins from the registers
clocked closest to the mean arrival. In run 23 the scan shift simulation
shifted through all sixteen chains of the final netlist with no error.

=======  ========  ======================  ===============================
chain    clock     registers, run 23       pins
=======  ========  ======================  ===============================
0        hclk      314                     ``scan_in[0]``, ``scan_out[0]``
1 to 15  core_clk  1,445 each, but 1,446   ``scan_in[i]``, ``scan_out[i]``
                   in chains 4 and 12
=======  ========  ======================  ===============================

All 21,991 registers of the design are on a chain in run 23, and the 208
spare flops are on none (see *ECO capacity*). Chain ``i`` enters and leaves
in the ``i``-th sixteenth of the south edge, with ``scan_out[i]`` 0.96 um
east of ``scan_in[i]``. Chain 0 is nearest the AHB corner.

In shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. The clock gates then pass the clock through their test enable and
the reset synchronizers are held released. The tester's budget is 2.0 ns
outside the block on every scan pin, against the clock of the pin's chain.
Capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is not a signed-off
mode.

In the functional mode the top level ties ``scan_mode`` and ``scan_en`` to
0, which the functional SDC sets as case analysis. The chains carry nothing
then, and the SDC gives each ``scan_in`` and ``scan_out`` pin only 100 ps
outside the block against its chain's clock. The top level therefore ties
the ``scan_in`` pins, or places its test multiplexers, next to the block,
and loads the ``scan_out`` pins there too.

ECO capacity
============

Since release 1.2 the base layers carry spare cells and decoupling
capacitance, so that a late functional fix, in either clock domain and
anywhere in the block, can be made by changing the metal layers alone. The
plan and its derivation are in the specification, *Floorplan*, *ECO
capacity*. The figures below are release 1.2's. Release 1.5 places the same
groups again on its new layout, and every spare is free there.

Spare groups
------------

The block has 104 groups of 24 spare cells, 2,496 cells and
282.0 um2 in all. Every group holds the same mix.

==================  ========
cell                per group
==================  ========
SDFHx1 (LVT)        2
ICGx1 (LVT)         1
NAND2x1 (LVT)       2
NOR2x1 (LVT)        2
INVx1 (LVT)         3
BUFx2 (LVT)         2
AOI21x1 (LVT)       1
AOI22x1 (LVT)       1
OAI21x1 (LVT)       1
OAI22x1 (LVT)       1
XOR2x1 (LVT)        1
AO22x1 (LVT)        1
TIELOx1 (RVT)       6
==================  ========

Their instances are named ``spare_G_KIND_K``, for example
``spare_041_nand2_1`` for the second NAND of group 41, and they are in the
final netlist ``rmsc.v`` and the GDS like every other cell. The groups 0 to
101 stand on a grid of 12 columns by 9 rows, a pitch of 19.575 um by
17.400 um, and groups 102 and 103 stand at the centres of the AHB registers
and of the clock-domain crossings, for fixes on the hclk side. The flow
writes every spare's master, place and group to
``build/rmsc/spare_places.txt``, and the layout check compares the final
layout with that file. In run 23 the largest distance from a functional
cell to the nearest group was 11.82 um.

Every input of a spare is tied low through one of its group's six tie
cells, on nets named ``spare_G_tie_K`` with at most eight loads each, and
every output is open. The spare flops' clock pins are tied low too, so the
spares add no load and no power to either clock tree. The spares' leakage
is counted in the standard-cell power below.

A metal-only ECO
----------------

An ECO in metal alone uses the spares as follows.

1. Choose spares from the group nearest the fix, and leave the tie cells in
   place.
2. Cut the spare's inputs from their tie net and join them to the fix's
   nets. An input that the fix doesn't use stays tied.
3. For a spare flop, join its clock pin to the nearest leaf net of its
   clock. One more clock pin and up to 20 um of wire, about 4 to 5 fF, slow
   that leaf by about 1.5 ps, so port-register skew is checked again when
   the leaf also drives a port register. Its scan enable and scan input
   stay tied low unless the flop has to shift, and then they join a chain
   in metal.
4. Route, extract and time the block again at SS and FF in both modes, with
   the same 8 ps hold margin.

The spare flops are on no scan chain, since a flop with its clock tied
can't shift. The chains therefore keep the lengths given under *Scan*.

Every base-layer cell stays where it is in such an ECO, the spares that it
doesn't use, the fill, the decap cells and the taps included. The flow's
own ECO stage removes and places the fill again, which is only allowed
before the base layers are frozen.

Decap and fill
--------------

The fill after routing takes the kit's DECAP cells wherever a gap of four
sites or more is free, and FILLER cells in the rest. In run 23 the block
held 75,508 decap cells in 15,352.0 um2 and 54,558 filler cells in
1,142.7 um2. The kit's Liberty has
no view of the DECAP cells, so their leakage is not in the power figures.

Release 1.3
===========

Release 1.3 added one status event, ``FRAME_START``, as a metal-only ECO on
the base layers of release 1.2 (specification, *Status events* and
*Release 1.3 ECO*). Every figure in the sections above is release 1.2's,
from run 23. Release 1.3's come from its release run, run 25. The ECO's
scripts and patches stay in ``eco/`` and build release 1.3 at commit
bf3571b.

Software sees two new bits, ``STATUS`` bit 3 ``FRAME_START`` (W1C) and
``IRQ_ENABLE`` bit 3 (RW, reset 0), which release 1.2 reads as zero
(interface, *Registers*). A driver that has written ones to the reserved
bits of ``IRQ_ENABLE`` enables the interrupt at every frame start on
release 1.3, so a driver meant for both releases sets bit 3 only where it
wants that interrupt. The ports, their budgets and every other register bit
are those of release 1.2.

In release 1.3's layout, every cell of release 1.2 kept its name, master,
place and orientation, fill and decap included. The ECO changed wires and
vias on M1 to M5 and V1 to V4 only. The base layers and M6 to M9 kept
release 1.2's masks, which the ECO's sign-off checked together with the
pins, their order, the outline and the ports. A chip that already holds
release 1.2's base layers therefore takes release 1.3 with new masks for M1
to M5 and V1 to V4.

==========================  ============================================  ==================================
view or figure              release 1.3 against release 1.2               run 25
==========================  ============================================  ==================================
``rmsc.gds``                differs on M1 to M5 and V1 to V4 only         the DEF's routes differ on V1 to
                                                                          M5 in 78 nets, and the frozen
                                                                          check found no change on V5 to M9
``rmsc.lef`` and pins       identical                                     identical to release 1.2's, byte
                                                                          for byte
``rmsc.v``                  the same instances and names, with the used   92,362 placed cells, 28 spares
                            spares connected                              connected
scan chains                 the ``hclk`` chain and two ``core_clk``       317 in chain 0, 1,446 in chains 1
                            chains longer by the used spare flops         and 2
SPEF, SDC and Liberty       written again from the ECO's layout           written and checked by the views
                                                                          check
clock insertion and skew    each used leaf a little slower                core_clk 398.4, 285.8 and 223.7 ps,
                                                                          hclk 159.6, 113.7 and 87.6 ps at
                                                                          SS, TT and FF
==========================  ============================================  ==================================

In release 1.3's ``rmsc.v`` the new registers kept their spare names
(``spare_G_sdfh_K``), so a top-level check that finds the status registers
by their RTL names has to be told the spare names: ``spare_036_sdfh_0`` is
the pending event, ``spare_036_sdfh_1`` the bundle bit, ``spare_024_sdfh_0``
the captured bit, ``spare_024_sdfh_1`` ``STATUS[3]`` and
``spare_102_sdfh_0`` ``IRQ_ENABLE[3]``. The insertion delays moved by 0.2 ps
at most, so the balance targets under *Clocks* stand for release 1.3 as
well.

The ECO used five spare flops and 23 spare gates from the groups
``spare_000``, ``spare_024``, ``spare_036`` and ``spare_102``, nearest the
status crossing, the register file and the pixel input. What it left in
release 1.3's layout for a later fix is in the table below. The 624 tie
cells all stayed in place, and only the inputs that the new logic uses left
their tie nets. In the register file's own group ``spare_102`` one flop, an
AOI21, an AOI22, an AO22, two inverters, a NOR2, two buffers, an XOR2 and
the clock gate stayed free, and the crossings' group ``spare_103`` was
untouched.

==================  ==============  ====================  ============
cell                release 1.2     used in release 1.3   left
==================  ==============  ====================  ============
SDFHx1 (LVT)        208             5                     203
ICGx1 (LVT)         104             0                     104
NAND2x1 (LVT)       208             5                     203
NOR2x1 (LVT)        208             3                     205
INVx1 (LVT)         312             6                     306
BUFx2 (LVT)         208             2                     206
AOI21x1 (LVT)       104             3                     101
AOI22x1 (LVT)       104             1                     103
OAI21x1 (LVT)       104             1                     103
OAI22x1 (LVT)       104             1                     103
XOR2x1 (LVT)        104             0                     104
AO22x1 (LVT)        104             1                     103
==================  ==============  ====================  ============

Release 1.4
===========

Release 1.4 changed only the regression bench and its cases. Its layouts
were release 1.3's ECO and release 1.2's base, each checked against a
committed digest before it was signed off, and the hand-off views that it
built were release 1.3's. The abstract LEF, the netlist, the register map and
every figure above stayed as they were.

Release 1.5
===========

Release 1.5 is one new layout, built from synthesis, of the RTL that holds
``FRAME_START`` directly and mends five faults at the ports (specification,
*RTL freeze* and *Release 1.5*). The outline, floorplan, spare plan and flow
are those of release 1.2, and ``signoff/rmsc.toml`` alone signs it off.
Since every base layer is new, a chip takes release 1.5 with a full mask
set, and not as metal changes on release 1.2 or 1.3.

The register map is release 1.3's. At the ports, release 1.5 differs from
release 1.3 only around the resets and at a frame's first word: the first
frame after a core reset waits for a bundle of the registers loaded during
or after the reset, RATIO and FRAME_COUNT read 0 after an AHB reset until a
new status bundle arrives, ``pix_ready`` may stay low for a cycle or two at
a frame's first word, ``axi_rready`` keeps taking the beats owed through a
core reset, and ``axi_arvalid`` falls with ``aresetn`` (interface, *Streams*
and *Resets*). The status registers carry their RTL names in the netlist.
The balance targets under *Clocks* are run 31's.
