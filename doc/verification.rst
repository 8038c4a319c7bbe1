=============================
Ionian-RMSC verification plan
=============================

The engine is verified at its ports by one self-checking testbench,
``tb/rmsc_tb.sv`` (top ``rmsc_tb``, one instance ``dut`` of ``rmsc`` with
eight matchers). It was written from the specification (*Ionian-RMSC
remosaic engine: specification*) and the interface document (*Ionian-RMSC
interface*), not from the RTL. Expected data comes from the reference model,
which writes one folder per case (see *Test cases*). The bench never looks
inside the design, so every check below is a statement about the ports.

How the bench works
===================

The bench drives ``core_clk`` at the period given by ``+period_ns`` and
``hclk`` at 2.5 ns, starting 0.707 ns later so that the two clocks slide
through every relative phase. It plays five parts around the design:

===============  ==============================================================
part             behaviour
===============  ==============================================================
pixel source     sends ``pix.hex`` in order; holds a frame's first word until
                 that frame's registers were written at least 16 ``hclk``
                 cycles before; adds gaps and pauses in the stall runs
Bayer sink       compares every site with ``bay.hex`` as it is taken, and
                 checks that a valid site is held until taken
AXI slave        returns the previous frame from the address formula of the
                 case folders, with latency, ``rvalid`` gaps, up to 8 bursts
                 outstanding, and SLVERR on the first beat of each burst
                 listed in ``errors.hex``
AHB master       writes each frame's registers (CTRL last), reads results,
                 and runs transfers back to back with pipelined address and
                 data phases
other AHB slave  is selected whenever the engine is not, and answers each
                 transfer with OKAY after a set number of wait states (none
                 unless a run asks for them) and IDLE at once
===============  ==============================================================

HREADY comes from the slave of the current data phase. For the engine's
data phases it is the engine's HREADYOUT, held high while ``hresetn`` is low
as an AHB-Lite interconnect leaves it (not in scan mode, where the AHB side
is not in reset). The AXI slave
checks every read address: ARLEN is 31, the address is a
multiple of 512, no burst crosses 4 KB, and ARVALID with its address is held
until ARREADY. The AHB master checks that a register access takes no wait
state and that every ERROR response has exactly two cycles (HREADYOUT low
then high, HRESP high in both).

Registers for frame f+1 are written after the first word of frame f has been
taken. Whatever the run, the bench clears STATUS before a case and compares
RATIO, FRAME_COUNT and STATUS with ``final.hex`` after it. STATUS must then
hold the case's TAG_ERROR and READ_ERROR bits and FRAME_DONE.

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. Each check
that passes prints a ``CHECKED`` line, each that fails a ``FAIL`` or
``MISMATCH`` line with the core cycle, the expected and the received value. A
watchdog fails the run when no input word, output site or AHB transfer
completes for 40,000 cycles.

Resets
======

Every reset pulse lasts the specification's minimum of four cycles of its
clock, and is asserted and released at least 30 ps away from any clock edge.
We count the rising edges of the reset's clock that see it low. The two
synchronizer stages take the first two, and the logic resets on the third.
From the fourth edge, and until the third edge after the reset rises, no
transfer may complete. ``axi_arvalid`` must be low at every edge that sees
``aresetn`` low, from the first on:

=================  ===========================================================
reset              outputs that must be low in that window
=================  ===========================================================
``core_rst_n``     ``pix_ready`` and ``bay_valid``; ``axi_arvalid`` may only
                   continue a request already waiting for ARREADY
``aresetn``        ``axi_rready``, and ``axi_arvalid`` from the first edge
=================  ===========================================================

The AXI slave is reset with ``aresetn``, as the fabric would be. After each
reset ends, the AHB master puts a write of IRQ_ENABLE on the bus for the
first ``hclk`` edge and a read of it for the next, and the read must return
the written value (design review R4).

Runs
====

Each run is one plusargs entry. At commit 15039fc the twelve runs of
release 1.4 took 3.7 s of simulation on the frozen RTL and 5.3 s with
release 1.3's bench, which the tree now holds, on the patched RTL (figure
``rtl_simulation_s`` of ``signoff run --only design,bench``). The limit is
40 s.

=============================  ======================================================  ==========
plusargs                       what it checks                                          findings
=============================  ======================================================  ==========
``+test=workload``             case ``workload`` at full rate (source always valid,    R1
                               sink always ready, slave latency 6 cycles, no gaps),
                               bit-exact; prints ``FIGURE sites_per_kcycle`` and
                               fails below 990, and gives the activity for power
``+test=stalls +seed=N``       case ``stalls`` with random ``pix_valid`` gaps, long    R1
                               pauses at band, stripe and frame starts, random
                               ``bay_ready``, AXI latency, ``rvalid`` gaps and a
                               random outstanding limit, an input hold of 300
                               cycles after column 32 of band 0, which block 0
                               must wait out, and ``bay_ready`` held low from the
                               start until the engine has held the input off for
                               300 cycles; bit-exact; then a core reset and the
                               case again at full rate on a slow fabric (latency
                               700 to 720 cycles, one burst at a time), bit-exact
``+test=frames``               case ``frames``: registers for odd frames written       R2, second
                               just after the first word of the frame before, for      review 1
                               even frames after its last word and 16 ``hclk``
                               cycles before their own; bit-exact; CTRL.ENABLE
                               written 0 during the last frame, a pause of four
                               cycles before the last word, which must be taken,
                               and the first word of a next frame offered right
                               after it, which must not be
``+test=core_reset``           ``core_rst_n`` alone while output runs, a pixel word    R3, R4, R7,
                               is offered with ``pix_ready`` high, and a burst is      second
                               outstanding on a slow fabric (one burst at a time,      review 4
                               latency 150 to 200 cycles); the fresh case's first
                               word is offered from the fourth reset edge on and
                               must not be taken before CTRL.ENABLE is written 1;
                               bit-exact; then the band-start latency at eight
                               start phases (see below); then ``config_reset``,
                               every register written again in a core reset
                               that ends 16 ``hclk`` cycles after the last
                               write, at twelve release phases, where the first
                               frame must fetch from the new PREV_BASE and
                               PREV_STRIDE or, with ENABLE written 0, wait; then
                               ``rready_reset``, two core resets of 1,200 cycles
                               with all 128 beats of a band owed on a slow
                               fabric, which must all be taken before each
                               reset ends
``+test=axi_reset``            ``aresetn`` alone in the middle of a burst with         R3, R4, R7,
                               ``axi_rready`` high; the case continues and the bands   second
                               flagged by bit 21 must match ``bay_fallback.hex``       review 3, 4
                               (one or two bands), READ_ERROR must be set; then a
                               core reset and the case afresh, bit-exact; then
                               ``arvalid_reset``, five AXI resets falling 0.10
                               to 0.70 ns after a ``core_clk`` edge while a read
                               address waits for ARREADY
``+test=ahb_reset``            ``hresetn`` alone during back-to-back register reads    R4
                               with HREADYOUT high; registers must read their reset
                               values, the case continues bit-exact after the bench
                               rewrites them; then a core reset and the case
                               afresh; then ``status_reset``, three AHB resets of
                               2 us with frames running and the ratio changed in
                               each, where RATIO and FRAME_COUNT read every
                               ``hclk`` cycle from the release must be 0 or at most
                               16 cycles old and never 0 again; then
                               ``enable_capture``, a first word offered at each of
                               six core cycles around a bundle with ENABLE 0,
                               from a four-cycle AHB reset and from a write of
                               CTRL, where every frame taken must fetch its band
``+test=resets +seed=N``       210 reset pulses from random traffic, cycling through   R3, R4,
                               the seven combinations of the three resets, asserted    second
                               0 to 52 ns after a MERGE write in steps of 0.25 ns      review 4,
                               (more than a whole configuration handshake), each       5, 6
                               core reset alone once output runs; every step with
                               a core reset writes CTRL.ENABLE 0 first, and no
                               input word may be taken after it until ENABLE is
                               written 1 again; MERGE must read
                               its reset value after an AHB reset and the
                               written value otherwise, and input must resume;
                               VECTOR reads with the core held in reset and with a
                               core reset arriving as the read starts must end in
                               ERROR, and a VECTOR read cut by ``hresetn`` must not
                               block the next one; VECTOR reads at each of the
                               first seven ``hclk`` edges after ``core_rst_n``
                               rises must end in ERROR, and one at the twelfth
                               must be served; then all resets together and
                               case ``resets`` bit-exact
``+test=registers``            reset values, write and read-back with reserved bits,   R4, R8
                               PREV_BASE and PREV_STRIDE low bits, two-cycle ERROR
                               for unused addresses, bad sizes, misalignment and
                               writes to ID, RATIO, FRAME_COUNT and VECTOR, with no
                               change; an unselected transfer ignored; case
                               ``registers`` (a stripe of 18 bands) bit-exact, all
                               256 vectors read back, then W1C of each STATUS bit
                               and ``irq``; then writes and reads with ``hresetn``
                               low in scan mode (``scan_en`` low), which must keep
                               the registers; then 16 AHB resets, each followed
                               from its rising edge by 0 to 7 transfers to the
                               other slave (with 0 or 1 wait states) and a write
                               and read of IRQ_ENABLE, which puts the write in
                               each cycle around the release; then a write held
                               in the AHB reset after a waited transfer to the
                               other slave with a byte-sized IDLE in its wait
                               state, 16 vectors read a second time, a NONSEQ
                               and SEQ burst of four writes and four reads, the
                               first nine bands as one frame, band 0 as three
                               frames of one band, and FRAME_COUNT held for
                               eight ``hclk`` edges after a core reset
``+test=limits``               case ``limits`` bit-exact and its vectors read back     R5, second
                               (offsets 0 and 127 at the stripe edges, ties, ratio     review 1
                               at 0 and 1024, saturated sites, first frame, long
                               white sites below 256 in a dark frame); the
                               flat band's output is the same for any offset, so
                               only its vectors show which tied offset won
``+test=errors``               case ``errors`` (wrong tags, one SLVERR) bit-exact,     second
                               STATUS with TAG_ERROR and READ_ERROR                    review 1
=============================  ======================================================  ==========

We run ``stalls`` and ``resets`` with seeds 1 and 2, which makes twelve runs,
the sign-off command's limit. The five tests of the reset and frame-start
mends therefore follow the main test of the run for their reset, each
starting from all three resets with the registers at their reset values,
and each also runs alone under its own name (``+test=config_reset`` and so
on). On the RTL before the mends, ``core_reset`` fails with 16
``config_reset`` and 2 ``rready_reset`` failures, ``ahb_reset`` with 18
``status_reset`` and 4 ``enable_capture`` failures and ``axi_reset`` with
10 ``arvalid_reset`` failures, and nothing else in those runs fails.

Throughput is measured in ``workload`` from the first site of band 4, where
the specification's sustained part starts, to the last site of the case, as
sites times 1000 over the cycles between them. The bench also prints the
figure from the first site, which includes the refills of bands 1 to 4 after
reset. When output stops after its first site, the bench prints each gap
longer than two cycles with the site where it ended, and each stretch longer
than 16 cycles in which the engine held the input off, so that a low figure
can be traced from the ports.

Band-start latency
------------------

The specification gives the cost of a band start in cycles of the stream
alone. After a core reset every band is refilled and takes about 1,177
cycles, and once the input leads by 1.5 bands a band start costs no cycle.
The engine holds no traffic after a core reset, so nothing but the input may
move its timing at the ports. The end of ``core_reset`` tests this. It plays
case ``resets`` eight times at full rate, each time after a core reset, with
the first word offered 400 to 407 cycles after the reset, one cycle later at
each start phase. The first word must be taken within four cycles of being
offered, since the engine may hold ``pix_ready`` low for two cycles while a
bundle of the registers arrives. Every phase must show the same latency from
the first input word taken to the first output site and the same length for
each band, and the run fails on any difference. On release 1.4's RTL every phase gave a
first site 1,133 cycles after the first word and a second band of 1,177
cycles (``core_reset`` run, which prints both figures).

Case files
==========

The bench reads seven files from ``tests/cases/NAME/`` with ``$readmemh``:

=====================  ======================================================
file                   use in the bench
=====================  ======================================================
``pix.hex``            input words in stream order
``frames.hex``         six register values per frame, CTRL to PREV_STRIDE,
                       ended by ``ffffffff``
``errors.hex``         byte addresses of bursts that get SLVERR on their first
                       beat every time they are read, ended by ``ffffffff``
``bay.hex``            expected output words
``bay_fallback.hex``   expected output words if every band were a fallback
                       band (used only for the bands cut by ``aresetn``)
``vectors.hex``        the 256 vector words, ``ffffffff`` where none is
                       written
``final.hex``          final ratio, STATUS bits TAG_ERROR and READ_ERROR, and
                       frame count
=====================  ======================================================

The bench fails a case whose files disagree on the number of words or that
has no frame.

Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The draw depends
on a seed. For release 1.4 we ran the default draw and seeds 2 to 6 on both
of its configurations, ``signoff/rmsc.toml`` on the frozen RTL and bench and
``signoff/rmsc-eco.toml`` on the patched ones, each with ``signoff run
CONFIG --only mutants --seed N``. The two configurations drew the same
mutants, since the patches leave the text of the old expressions alone, and
none of the draws fell in the FRAME_START logic. Release 1.3's bench met the
bars at the default seed only by margin, and missed them at seeds 2, 4 and 6.
Release 1.4's bench answers every survivor of those draws. The tables below
are those draws, on the RTL before the mends of release 1.5.

On release 1.5's RTL and bench (commit c4370e6) we ran the same six draws on
its one configuration. Each gave the score of release 1.4's bench at its
seed, as the last column of the table shows, and none of the 16 survivors
lies in the logic that the mends changed. The survivors are the engine
margin bit and the stale-burst flag of the AXI port (default), the stage A
clock gate's test enable, the short stripe macro's read flag and bit 10 of
the write gate's margin (seed 2), the infill's quad gate force and a vector
crossing state (seed 3), best select's reset, a saturation constant of the
tracker, the stripe macro's write enable, a window read-start value and
the AHB ready term (seed 4), the tracker's load stage (seed 5), and a
vector crossing reset constant, a matcher's best gate force and the stripe
macro's write enable (seed 6). Each draw's ``mutants.csv`` is in the build
folder of run 30, not in the repository.

Draws by seed
-------------

Each cell gives the mutants caught over all modules and in control logic.
"Before" is release 1.3's bench (commit 744f9f9) and "after" is release
1.4's (commit 15039fc, whose bench and cases the release keeps), and the
default draw after the change is that of run 29, the release run of commit
bf3571b. The scores are the same on both configurations.

=======  ==========================  =============================  ==========================
seed     before (all, control)       after (all, control)           release 1.5
=======  ==========================  =============================  ==========================
default  29 of 30, 19 of 20          29 of 30, 19 of 20 (run 29)    29 of 30, 19 of 20
2        23 of 30, 17 of 20          27 of 30, 20 of 20             27 of 30, 20 of 20
3        27 of 30, 19 of 20          28 of 30, 20 of 20             28 of 30, 20 of 20
4        24 of 30, 15 of 20          27 of 30, 18 of 20             27 of 30, 18 of 20
5        28 of 30, 19 of 20          30 of 30, 19 of 20             30 of 30, 19 of 20
6        24 of 30, 19 of 20          27 of 30, 20 of 20             27 of 30, 20 of 20
=======  ==========================  =============================  ==========================

Survivors and their answers
---------------------------

The table lists every survivor of the draws before the change, by module.
A survivor drawn at several seeds is listed once, with each seed and its
number in that draw. We applied each mutant by hand to a copy of the RTL,
saw all twelve runs pass on it with release 1.3's bench, and saw the run
named below fail on it with release 1.4's bench. The draws after the change
confirm each catch.

.. list-table::
   :header-rows: 1
   :widths: 10 42 30 18

   * - seed, number
     - mutant
     - answer
     - result
   * - **Pixel input**
     -
     -
     -
   * - 2: 4
     - ``rmsc_pix_in``: bit 1 of ``fetch_count + {1'b0, fetch_push}`` stuck at 0
     - slow-fabric replay at the end of ``stalls``, which queues two fetches
     - caught, ``stalls`` ends in the watchdog
   * - 2: 13
     - ``rmsc_log2`` in ``u_long_log2``: bit 1 of the constant in ``nibble_shift = 2'd1`` inverted
     - dark frame of case ``limits``, long white sites of 43 to 198
     - caught, ``limits`` mismatches from site 6144
   * - 2: 96 (control)
     - ``rmsc_pix_in``: ``gate_margin != 16'd0`` stuck at 1 in ``gate_open``
     - output held at the start of ``stalls`` until the input waits at the write gate
     - caught, ``stalls`` mismatches from site 624
   * - 3: 98 (control)
     - ``rmsc_pix_in``: ``(take_valid || pix_ready) && take_at_last`` stuck at 0 in ``frame_hold``
     - frame end with CTRL.ENABLE 0 in ``frames``, a next frame's first word offered
     - caught, that word is taken
   * - 4: 29
     - ``rmsc_pix_in``: bit 1 of the next ``take_row`` inverted
     - the same
     - caught, that word is taken
   * - 4: 98 (control)
     - ``rmsc_pix_in``: ``take_valid || pix_ready`` stuck at 1 in ``frame_hold``
     - the same, with a pause of four cycles before the last word
     - caught, the last word is never taken
   * - 6: 26
     - ``rmsc_pix_in``: ``live_config.bands_m1 == 6'd0`` stuck at 0 in ``take_last_band_now``
     - dark frame of case ``limits``, the first frame of one band and one stripe
     - caught, FRAME_COUNT 2 where 3 is expected
   * - 2: 15
     - ``rmsc_icg`` in ``u_pix_in.u_stage_a_gate``: SE stuck at 1
     - proof ``stage_a_gate`` of every valid write, descriptor and fetch, with checks of their readers (*Stage A gate*)
     - proved equivalent on ``rmsc_pix_in`` while valid, readers checked, ``EQUIV PASS stage_a_gate``
   * - 2: 24
     - ``rmsc_pix_in``: ``gate_margin[10]`` stuck at 0 in ``gate_open``
     - proof ``gate_margin``, with the read column bound from ``read_behind`` and ``write_lead`` (*Margin bit*)
     - proved equivalent, ``EQUIV PASS gate_margin``
   * - 4: 8
     - ``rmsc_ratio_trk``: bit 5 of ``12'hfff`` inverted in ``normalized``
     - proof ``ratio_saturation``, the sum never reaches 4,096
     - proved equivalent, ``EQUIV PASS ratio_saturation``
   * - 5: 98 (control)
     - ``rmsc_ratio_trk``: ``load`` inverted as the condition of ``load_stage_value``
     - proof ``load_stage``
     - proved equivalent, ``EQUIV PASS load_stage``
   * - **Window, matchers, best select and infill**
     -
     -
     -
   * - 6: 31
     - ``rmsc_window``: ``match_block[5]`` stuck at 1 in ``lookahead_insert``
     - input held for 300 cycles after column 32 of band 0 in ``stalls``
     - caught, both ``stalls`` runs mismatch
   * - 6: 102 (control)
     - ``rmsc_window``: ``!shift`` stuck at 0 in ``waiting``
     - the same hold
     - caught, both ``stalls`` runs end in the watchdog
   * - 6: 30
     - ``rmsc_best``: offset bit 6 of the last matcher stuck at 1 in the compare
     - tie band of case ``registers``, which the last matcher wins below offset 64
     - caught, eight vector reads fail in ``registers``
   * - 4: 93 (control)
     - ``rmsc_window``: ``read_counted`` inverted after its load select
     - proof ``read_counted``
     - proved equivalent, ``EQUIV PASS read_counted``
   * - 3: 26
     - ``rmsc_infill``: ``u_quad_gate`` not forced on in reset
     - proof ``quad_reset`` of every valid site; other cycles allowed (interface, *Streams*)
     - stands, valid sites proved equal, ``EQUIV PASS quad_reset``
   * - 6: 9
     - ``rmsc_matcher``: ``u_best_gate`` of matcher 6 not forced on in reset
     - proof ``best_reset`` of every valid winner and vector; other cycles allowed (interface, *Streams*)
     - stands, valid data proved equal, ``EQUIV PASS best_reset``
   * - 4: 3
     - ``rmsc_best``: ``vector_valid`` without its reset
     - none, the interface (*Resets*) and the specification (*Block vectors*) do not fix the last vector that a core reset lets through
     - stands, allowed
   * - **Crossings, register file and memories**
     -
     -
     -
   * - 2: 23, 4: 9
     - ``rmsc_cdc_vector``: ``quiet`` stuck at 1
     - VECTOR reads at each of the first seven ``hclk`` edges after ``core_rst_n`` rises end in ERROR, in ``resets``
     - caught, ``resets`` fails
   * - 5: 14
     - ``rmsc_cdc_vector``: bit 2 of the next quiet count stuck at 1
     - the same
     - caught, ``resets`` fails
   * - 2: 99, 4: 96 (control)
     - ``rmsc_cdc_status``: ``quiet`` inverted
     - FRAME_COUNT held for eight ``hclk`` edges after a core reset, then 0, in ``registers``
     - caught, ``registers`` fails
   * - 2: 18
     - ``rmsc_cdc_status``: ``quiet_count_reg[3]`` inverted in ``&quiet_count_reg``
     - the same
     - caught, ``registers`` fails
   * - 2: 106 (control)
     - ``rmsc_ahb_regs``: HREADY inverted as the condition of the size capture
     - a write held in the AHB reset after a waited transfer to the other slave, with a byte-sized IDLE in its wait state
     - caught, ``registers`` fails
   * - 4: 103 (control)
     - ``rmsc_ahb_regs``: ``ahb_htrans == SEQ`` stuck at 0
     - a NONSEQ and SEQ burst of four writes and four reads
     - caught, ``registers`` fails
   * - 4: 22
     - ``rmsc_sram_256x32``: the vector memory's write enable stuck at 1
     - 16 vectors read a second time
     - caught, ``registers`` fails
   * - 3: 19
     - ``rmsc_cdc_config``: BANDS_M1 bit 3 stuck at 0 in the transfer register
     - the first nine bands of case ``registers`` as one frame
     - caught, ``registers`` fails
   * - 5: 3
     - ``rmsc_cdc_status``: bit 2 of the frame count stuck at 0
     - band 0 of case ``registers`` as three frames of one band, FRAME_COUNT 5
     - caught, ``registers`` fails
   * - 2: 17, 4: 13, 6: 18
     - ``rmsc_sram_256x64``: the read flag of the output register stuck at 1 or set by writes (stripe buffer ``u_short_1``, tiles 0 and 1)
     - proofs ``short_read_any`` (stripe buffer) and ``tile_read_write`` (tiles) of the words that the readers take
     - proved equivalent where the readers sample, ``EQUIV PASS`` for both
   * - 3: 28
     - ``rmsc_cdc_vector``: ``core_state_reg[0]`` inverted in the hold of CORE_REQUEST
     - none, a vector read that meets a vector write is issued again two cycles later with the same word (interface, *Transfers*)
     - stands, allowed
   * - 6: 1
     - ``rmsc_cdc_vector``: the core side resets to CORE_REQUEST
     - none, ``hclk`` has already ended the read in ERROR and only the next read waits (interface, *Transfers*)
     - stands, allowed
   * - 4: 104 (control)
     - ``rmsc_ahb_regs``: ``~ahb_hready`` stuck at 1 in ``deferred_next``
     - none, it needs an address phase while ``hresetn`` is low, where an AHB-Lite master drives IDLE (interface, *Resets*)
     - stands, no legal transfer reaches it
   * - **Earlier survivors**
     -
     -
     -
   * - default: 28
     - ``rmsc_pix_in``: ``!engine_margin[9]`` stuck at 1 in ``engine_issue``
     - proof ``engine_margin``
     - proved equivalent, ``EQUIV PASS engine_margin``
   * - default: 99 (control)
     - ``rmsc_axi_port``: ``!stale_pending`` stuck at 0 in ``request_ready``
     - none (*Stale beats*, interface *Requests that meet*)
     - stands, allowed


Checks added
------------

Most survivors change the ports only in a situation that no run reached, so
each answer is a stimulus or a check in an existing run. The bench keeps all
of its earlier checks, and every new one names the mutant that it answers.

The fetch queue mutant loses both queued fetches when a third band starts
while two are waiting, so the infill waits for a tile that is never
fetched. ``stalls`` now ends with a core reset and the case again on a slow
fabric, with one burst at a time and a latency of 700 cycles, so that a
band's fetch takes about 3,000 cycles and two bands queue behind it.

The encoder mutant shifts values below 256 by zero or one nibble instead of
two or three. No case had a long white site below 256, so case ``limits``
gained a third frame of one band whose long white sites lie between 43 and
198, and ``generate.py`` checks that claim. That frame is also the first
with one band and one stripe, whose first word already belongs to the last
band, which catches the mutant that misses that case.

With the output held at the start of ``stalls``, the input runs two bands
ahead of the leading edge and waits at the write gate with a margin of 0.
The gate mutant then takes one more column and overwrites a column that the
leading edge has not read yet. Within a band the input fills columns much
faster than the window uses them, so the window had only ever waited for a
column of the next band. ``stalls`` now also holds the input for 300 cycles
after column 32 of band 0, so that block 0 reaches its last step without
column 33. The RTL waits, one window mutant inserts an invalid column and
the other never shifts again.

The three frame-end mutants show only while CTRL.ENABLE is 0 at a frame
end, which no run had. ``frames`` now writes ENABLE 0 during the last
frame, pauses four cycles before its last word and then offers the first
word of a next frame, which must wait.

The compare mutant of the best select makes the last matcher's offset look
64 higher, which matters only when that matcher ties the lowest cost with
an offset below 64. Case ``registers`` gained an eighteenth band of two
flat levels with a short exposure of exactly a quarter of the long one, so
that every candidate whose short columns are 63 and above costs the same
and offset ``127 - 2j`` wins, which at blocks 32, 36, ..., 60 is the last
matcher's.

The crossing mutants change the quiet times after a core reset, which are
the specification's. The core side of the vector crossing shows itself in
reset for 15 cycles after the release, which ``hclk`` sees two edges later,
so a VECTOR read at the seventh edge ends in ERROR at every clock phase. A
read at the eighth edge ends in ERROR only at some phases and is not
checked. The status crossing loads no bundle for 15 core cycles after the
reset, and the bundle then needs three ``hclk`` edges to be captured, so
FRAME_COUNT cannot change before the ninth edge. The mutants change it at
the sixth to eighth edge.

The register-file mutants need bus traffic that no run made. An AHB-Lite
master may change an IDLE address phase during another slave's wait state,
so ``registers`` now shows a byte-sized IDLE there before the engine's
write, which tells a register that samples the address phase while HREADY
is low. It also makes a NONSEQ and SEQ burst, reads 16 vectors a second
time, plays the first nine bands of its case as one frame (BANDS_M1 bit 3)
and band 0 as three frames of one band (FRAME_COUNT bit 2).

In two cases a new band's vectors take the place of earlier ones in the
read-back, since the vector memory holds the last four bands of a frame.
The read-back of ``registers`` now shows bands 14 to 17 where it showed
bands 13 to 16, and that of ``limits`` shows the dark frame's band in
vectors 0 to 63 where it showed band 0 of frame 1. Both runs still read all
256 vectors and compare every output site of those bands.

Proofs
------

A survivor that changes no output gets our own proof in ``tests/equiv``,
which ``make ci-equiv`` runs. ``bash tests/equiv/run.sh NAME`` patches a
copy of the RTL with ``NAME.patch``, binds the check ``NAME.sv`` into the
module of its ``bind`` line, which is the patched module or one that holds
it, and runs two SymbiYosys jobs on a miter of the RTL and the mutant with
the reset free in every cycle. The ``ports`` job searches 12 to 24 cycles
for a difference at the module's outputs, and the ``proof`` job shows by
k-induction that the mutated logic never changes what the outputs depend
on. A job that is undecided or runs past its time limit fails, and each
proof was seen to fail on a bad input committed beside it. The read-back
margin proof (*Read-back margin* below) was the first of them. A property
check of a module's own behaviour, on which another proof relies, runs the
same way (*Stage A gate and margin bit*).

Every other input of the module is free in every cycle and shared by both
copies, unless an assumption below says otherwise. That includes the pixel
input's ``config_pending`` and the read master's raw ``aresetn``, which is
not tied to the synchronized ``axi_rst_n``. Both new outputs of the pixel
input (``config_hold`` and ``frame_start``) are compared like the others.
A patch must apply to the RTL with no offset or fuzz, or the proof fails,
since an offset means that the RTL has moved under the mutant.

================================  ===========================================  =======  ===============================
proof                             what it shows                                time     bad input, result
================================  ===========================================  =======  ===============================
``engine_margin``                 the read-back lead never reaches 512 words   80 s     ``engine_empty``, ``ports``
                                                                                        fails at step 5
``read_counted``                  the inverted count flag agrees with the      120 s    none, the framework's
                                  RTL's in row 3, the only row that uses it                 ``engine_empty``
``ratio_saturation``              the tracker's sum of the short log and the   70 s     ``ratio_saturation_bad``,
                                  ratio never reaches 4,096                                 the induction fails
``load_stage``                    the mutant's load register holds the         75 s     ``load_stage_bad``, ``ports``
                                  clamped load value when the ratio reads it                fails at step 17
``best_reset``                    no valid winner or vector differs when       180 s    ``best_enable``, the
                                  matcher 6's best gate is not forced on in                 induction fails
                                  reset
``quad_reset``                    no valid site differs when the infill's      5 s      ``quad_always``, the
                                  quad gate is not forced on in reset                       induction fails
``short_read_any``                the stripe buffer's output registers equal   160 s    ``short_read_bad``, ``ports``
                                  the RTL's two cycles after each read, when                fails at step 7
                                  the window and the pixel input take them
``tile_read_write``               the tile macros' output registers equal the  40 s     ``tile_read_bad``, the
                                  RTL's two cycles after each read, when the                induction fails
                                  infill takes them
``stage_a_gate``                  no valid write, descriptor or fetch differs  13 s     ``stage_a_gate_bad``, ``ports``
                                  when stage A's gate is always open                        fails at step 15
``band_info_reader``              the window takes ``band_info`` only while    275 s    ``band_info_reader_bad``, the
                                  it is valid                                               induction fails
``fetch_reader``                  the read master takes ``fetch`` only while   125 s    ``fetch_reader_bad``, ``ports``
                                  it is valid                                               fails at step 5
``write_reader``                  the stripe buffer takes the write request    70 s     ``write_reader_bad``, the
                                  only while it is valid                                    base case fails at step 0
``gate_margin``                   the write gate margin never reaches 1,024    160 s    ``gate_margin_bad``, ``ports``
                                  columns                                                   fails at step 13
``read_behind``                   the window's read column stays at or behind  310 s    ``read_behind_bad``, the
                                  the written column                                        induction fails
``write_lead``                    the written column leads the read column by  135 s    ``write_lead_bad``, the
                                  at most 256 columns                                       base case fails at step 1
================================  ===========================================  =======  ===============================

The times of the first eight proofs are those of their first runs. The last
seven were timed in one run of the fifteen in a row with at most four jobs
on the machine, which took 33 minutes. ``make ci-equiv`` runs two proofs at
a time and took 15 minutes beside a layout run of 8 threads.

The saturation of the tracker's normalized log is dead logic. The short
log of a 12-bit site is at most 3,071 (0xBFF) and the ratio at most 1,024,
so their sum never reaches 4,096. The bound on the short log comes from
the encoder in the pixel input, so ``ratio_saturation`` is bound into
``rmsc_pix_in`` and reaches the tracker through ``u_tracker``. Four ranges
close the induction: the short log in stage B and in the tracker is at most
0xBFF, and the ratio and its load value are at most 1,024.

The inverted load condition loads ``load_stage_value`` in every cycle but
the load. The active settings switch with the pop of a frame's first word,
two cycles before the load, so the value is already the clamped load value
when the ratio reads it. For that the induction needs to know that the pop
after a frame's first word is not another one, and
``rmsc_pix_in_invariants.sv`` gained six invariants, on the skid count and
pointers, the take position against the pop position, and the band-first
and frame-first flags of the skid, stage A and stage B.

The two clock gates without their reset force are not equivalent at their
modules' ports, since the RTL loads the gated registers at every edge of a
core reset, where the mutant keeps what they held. The difference stays in
data whose valid is low. With every output compared, the ``ports`` job of
``best_reset_strict`` finds ``winner_cost`` and ``vector_data`` apart at
step 5 inside the first reset, with both valids low, and a directed run of
the infill miter gives ``site_value`` 0x02a6 on the RTL and 0x8059 on the
mutant in cycle 35 of a second, long reset, with ``site_valid`` low. So the
proofs compare the winner, the vector data and the site value only while
their valid is high, and every other output in every cycle
(``NAME.defines`` sets ``VALID_DATA`` or ``VALID_SITE`` in the miter).
Their invariants follow each register that the two copies may hold
differently, and show that none reaches a valid output. The infill proof
assumes (``TILE_FLAGS``) that a ready tile keeps its flags until the infill
releases it or a core reset clears it, which is how ``rmsc_axi_rd`` holds
them, read from the RTL and not proved there. Without the assumption
(``quad_reset_untiled``) the induction fails. The remosaic loads its pin
register from ``site_value`` while ``bay_valid`` is low, so ``bay_data`` may
differ in cycles without a transfer, which the interface allows (*Streams*,
a word transfers where valid and ready are high). We did not simulate that
last step.

The three read-flag mutants of the macro wrapper load its output register
in cycles where the RTL holds it. A read in cycle t loads the register at
the end of cycle t+1, and the window's edge stage, the pixel input's
read-back slots and the infill take the word at the end of cycle t+2. The
macro's output still holds the read word then, and the next access
reaches the register one edge after the word was taken. The wrapper's own
ports do differ, so the proofs run on the modules that hold the wrappers,
with the read data compared only two cycles after a read and every other
output in every cycle. ``run.sh`` reads ``tests/equiv/fakeram_256x64.sv``,
the proofs' own model of the kit macro, written here, whose words stay an
array for the induction. The tile proof models the infill's side (a read
comes only from a tile that was ready in the cycle before) and needs one
invariant, that a busy fetch's tile is not ready. That the readers take
the word only at t+2 was read from the RTL (``return_valid[1]``,
``readback_return_2`` and ``read_arriving``) and not proved. The readers'
gates are forced on in a core reset, so they also load what the wrapper
holds then, which is stale in the RTL too. The ``ports`` job of every
proof runs on ABC's bounded model check, since Yices took minutes a step
on the stripe buffer's macro arrays.

Stage A gate and margin bit
---------------------------

The two survivors of the pixel input have proofs on ``rmsc_pix_in`` that
compare fewer outputs or assume more of its inputs than the other proofs,
so each comes with checks of the modules around it that show the ports of
``rmsc`` unchanged. A property check (bound as ``u_property_check``) is
carried by the patched copy alone, which is the RTL itself when the check
has no patch, and the ``proof`` job proves it there.

Stage A gate
~~~~~~~~~~~~

The stage A clock gate, always open, loads the stage A registers in cycles
without a pop. The readers on their own enables take them only with
``stage_a_valid`` or one cycle after it, but a core reset forces every gate
open. Stage B, the tracker's site stage, stages C and D, the pair register,
the write queue, the descriptor slots, the address sums and the fetch
slots then load from whatever stage A holds. With every output compared,
the ``ports`` job finds ``band_info`` apart at step 7 with
``band_info_valid`` low. With ``band_info`` and ``fetch`` compared only
while valid, it finds ``write_data`` apart at step 15 with ``write_valid``
low, in a reset that has carried the stale stage A through stages B to D
into a write queue slot.

``stage_a_gate`` therefore sets ``VALID_INFO`` and ``VALID_WRITE`` in the
pixel input's miter. The descriptor and the fetch are compared only while
their valid is high, the write request only while ``write_valid`` is high,
and every other output in every cycle. The mutant's copy gets its own
``band_info_ready`` and ``fetch_ready`` while the matching valid is low,
because the read master's ``fetch_ready`` follows the parity of whatever
fetch is at its input. As in ``quad_reset``, the check follows each
register that may differ with a flag. Stage A differs after a cycle without
a pop or a reset, and each reader takes the flag of what it loads. The
invariants show that no occupied entry of the write, descriptor or fetch
queue is flagged. The address sums may differ after a reset, but until the
first descriptor after it the take side stays in the frame's first band,
so that descriptor is a frame's first and loads both sums from PREV_BASE.
The list of registers that load from stage A was read from the RTL, and the
``ports`` job of 24 steps agrees with it.

Three reader checks show that the readers never use what the weaker
comparison leaves out. Each is carried by a copy of the reader that gets
the inverse of its input while the valid is low, which the ``ports`` job
compares with the RTL.

=====================  ==============  ================================================
check                  reader          what it shows
=====================  ==============  ================================================
``band_info_reader``   window          ``band_info_current`` equals a copy that loads
                                       only while ``band_info_valid`` is high
``fetch_reader``       read master     the tile parity, row address, stride and tile
                                       states equal copies that load from ``fetch``
                                       only while ``fetch_valid`` is high
``write_reader``       stripe buffer   the macros take the write address only on an
                                       enable of the write and the write data only
                                       with a write enable, both only while
                                       ``write_valid`` is high
=====================  ==============  ================================================

The pixel input takes ``band_info_ready`` and ``fetch_ready`` only with
their valids, which the miter covers. That ``band_info`` reaches nothing in
the window but ``band_info_current``, and ``fetch`` nothing in the read
master but the registers of the check and ``fetch_ready``, was read from
the RTL. The stripe buffer's check relies on the kit macro ignoring its
address and data pins without its enable and write enable, as the proofs'
model of it does. Its copy inverts only ``write_short`` and
``write_parity``, and its ``ports`` job stops at 6 steps
(``write_reader.steps``), since ABC did not pass step 7 in 10 minutes on
two stripe buffers whose write enables differ in form. The property itself
is combinational, and the ``proof`` job shows it in every state.

Margin bit
~~~~~~~~~~

The margin bit mutant differs from the RTL only when the write gate margin
is exactly 1,024 columns. ``gate_margin`` sets ``READ_BEHIND``, which
assumes in the pixel input's miter that the read column is at or behind the
written column, by less than half the counter's range. An invariant ties
the written column to the pop position (the columns completed by the odd
words already committed), and with the gate band two bands behind the pop
band the margin is then at most 128. Without the assumption the ``ports``
job finds the outputs apart at step 13.

The assumption holds only with the window and the pixel input together,
since the window keeps the read column behind the written column and the
pixel input keeps the written column near the read column. Two property
checks of the RTL show it, each assuming of the other only what the other
shows:

===============  ==================  ========================================  ========================================
proof            module              shows                                     assumes (miter define)
===============  ==================  ========================================  ========================================
``read_behind``  ``rmsc_window``     the read column is at or behind the       the written column is cleared by a core
                                     written column, grows by 0, 1 or 33       reset and grows by at most 1 a cycle,
                                     columns a cycle and is cleared by a       and in the cycle before it led the read
                                     core reset                                column by -64 to 256 (``WRITTEN_STEPS``)
``write_lead``   ``rmsc_pix_in``     the written column leads the read         the read column is cleared by a core
                                     column by -64 to 256 columns, grows by    reset and grows by 0, 1 or 33 a cycle,
                                     at most 1 a cycle and is cleared by a     and in the cycle before it was at or
                                     core reset                                behind the written column
                                                                               (``READ_STEPS``)
===============  ==================  ========================================  ========================================

The lead and the lag are assumed only for the cycle before, and each step
size is a fact of the other side's own registers, which an input that holds
its value always meets. If either claim failed, its first failure would
come while every assumption of both proofs still held, which the proofs
exclude, so both hold in every cycle and ``READ_BEHIND`` with them.
``read_behind`` ties the leading edge to the block and the refill (while
matching it is the band's first column plus the block, 33 and the pending
reads), the read column to the leading edge (the columns read in the band,
and the 33 read ahead only at a band start without a refill), and the read
pipeline to the step count, since a column of the next band must be
decided by step 7, or the block shifts in an invalid column with no read
pending. ``write_lead`` adds that the pop column is never more than 129
columns past the read column, from the gate's registered margin.

The assumptions of both proofs can be met together for many cycles. Cover
runs on each proof's own miter and copies, which are not kept in the suite
and were run once, reached a
read column of 3 at step 35 under ``WRITTEN_STEPS`` and a write request
at step 21 under ``READ_STEPS``, and each bad input fails under the same
assumptions.

Survivors that the interface allows
-----------------------------------

Four survivors change the ports only in ways that the interface leaves
free, so no test can fail them and no proof can stand in.

Without its reset, the best select's ``vector_valid`` still falls in the
second cycle of a core reset, since ``result_valid`` is reset. When the
first reset edge finds a block's result ready, the mutant writes that
block's vector, with the correct word, in the first cycle of the reset,
where the RTL drops it. The specification (*Block vectors*) requires only
that a block's vector is in the memory before the block's first output site
appears, and neither it nor the interface (*Resets*) fixes the last block
whose vector a core reset lets through. The block in question never sends
an output site.

The retry mutant of the vector crossing sends a VECTOR read that meets a
vector write back to its idle state, and the read is issued again two core
cycles later. The word is the same and the read takes two core cycles
longer, which the interface allows (*Transfers*, a vector read takes about
10 ``hclk`` cycles). The reset-state mutant of the same crossing starts its
core side in CORE_REQUEST, reads the vector memory during a core reset and,
if a request is still up after the release, completes it before the quiet
time ends. By then ``hclk`` has already ended that read in ERROR, so the
late acknowledge only delays the next read.

The register file's ``~ahb_hready`` stuck at 1 in ``deferred_next``
differs only while HREADY is high in the data phase of a transfer that the
engine holds in reset. It needs an address phase while ``hresetn`` is low,
where an AHB-Lite master drives IDLE (interface, *Resets*), and the bench
leaves such transfers out (*What is not checked*).

The stale-burst count is the fourth, described below.

Earlier survivors
-----------------

The first draw on the frozen RTL (commit ed7e6cd) caught 28 of 30 and 19
of 20, with three survivors. The descriptor count is now caught by
``core_reset``, the read-back margin has its proof, and the stale-burst
count stands, as the next three sections describe.

Descriptor count
~~~~~~~~~~~~~~~~

The wrong count runs freely and wraps every eight cycles, so the first word
of a band is held for it half of the time, for one to four cycles. With a full pipeline
the three block credits hide that, which is why the draw's runs never saw it.
After a core reset the first band waits for its own input, so the delay
reaches the output, and it depends on the cycle in which the input starts.
We applied the mutant by hand to a copy of the RTL and ran ``core_reset``.
Start phases 0 to 3 gave the first site 1,133 cycles after the first word,
and phases 4 to 7 gave 1,137, 1,136, 1,135 and 1,134 cycles, so the run ends
in ``BENCH FAIL``. The RTL passed with 1,133 cycles at every phase.

Read-back margin
~~~~~~~~~~~~~~~~

This mutant changes nothing at any port, so it gets a proof instead of a
test. It removes the sign check from the read-back issue of the pixel input,
which matters only once the long words written lead the read-back by 512 or
more. The proof runs on ``rmsc_pix_in`` alone, with every input but
``scan_en`` free after a reset, and shows that the lead never reaches 512
words. ``tests/equiv/run.sh`` patches a copy of the RTL with
``tests/equiv/engine_margin.patch`` and runs two SymbiYosys jobs:

=========  =====================================================================
job        what it shows
=========  =====================================================================
``ports``  a miter of the RTL and the mutant, started from zeros and reset at
           the first edge, has the same value on every output for 12 cycles
           (bounded, ABC), which finds a mutant that changes the ports
           early
``proof``  by k-induction (8 solver steps, 4 cycles), nine invariants of the
           RTL hold in every reachable state, and with them the mutated issue
           expression equals the RTL's (``tests/equiv/engine_margin.sv``)
=========  =====================================================================

The invariants are in ``tests/equiv/rmsc_pix_in_invariants.sv``. They tie the
write count, the read-back count, the write queue and the site pipeline to
the pop position. Since the mutated expression equals the RTL's in every
reachable state, the mutant takes the RTL's next state in every cycle and its
outputs are the RTL's. The rest of the engine then sees the same inputs, so
the ports of ``rmsc`` are the same as well. The proof models the clock gate
cell as a flop on the falling edge, which loads the same enable as its latch
because the proof's inputs change only at a rising edge, as they do behind
the block's input registers. ``scan_en`` is held low, as in functional use.
The pixel input has no sum wider than 16 bits, so Yices is safe here. The
script takes about 90 s and ends with ``EQUIV PASS engine_margin`` or
``EQUIV FAIL engine_margin``, and a job that is undecided or runs past its
time limit is a failure. It fails on a mutant that changes the ports:
``bash tests/equiv/run.sh engine_empty`` drops the empty-margin test instead,
and the ``ports`` job finds the outputs apart at solver step 5, where the
mutant issues a read-back right after the reset with nothing written.

Stale beats
~~~~~~~~~~~

This mutant does change the ports. After a core reset that found a burst
waiting for ARREADY, the RTL issues no new burst until that burst's 32 beats
have been taken and dropped, and the mutant issues the next one as soon as
the held burst is accepted. On release 1.4's RTL the ``core_reset`` run
printed the first read address after the reset in cycle 1,745 with no beats
of earlier bursts owed on the RTL, and in cycle 1,517 with 32 owed on the
mutant. The beats return in order and the stale count still drops exactly
those 32, so the output is bit-exact and even a little earlier. The
interface document (*Requests that meet*, a core reset with bursts
outstanding) only requires that nothing new is issued while the core is in
reset, so both orders are correct and the bench has no rule to fail the
mutant. It stays a survivor until the interface fixes the order, for example
no new burst until the beats owed at the release have been taken, and the
bench then checks it. A proof cannot stand in, since the ports differ.

Release 1.3 bench
=================

Release 1.3 added the FRAME_START bit (specification, *Status events*).
Through release 1.4 its bench, model and cases were patches in ``eco/``
(``bench.patch``, ``model.patch`` and ``cases.patch``), which the ECO build
applied to a copy, and they apply at commit bf3571b. The tree now holds them
directly. The bench runs every check of the frozen bench and adds its own,
in the twelve runs that already existed, and of the cases only the
``final.hex`` files changed, since the model sets bit 3 at every frame's
first word.

=====================  ======================================================
run                    checks added for FRAME_START in release 1.3
=====================  ======================================================
every run              bit 3 clear before each frame's first word and set
                       16 ``hclk`` cycles after it, cleared after each frame
                       but the last; the final STATUS with bit 3 and no bit
                       above it; ``irq`` from each enable bit alone and from
                       0xF
``frames``             W1C of bit 3 in every ``hclk`` cycle around frames 0
                       and 1, after which ``irq`` must pulse once, for one
                       cycle, within 18 cycles (the event wins)
``core_reset``         bit 3 kept across ``core_rst_n``, driving ``irq``,
                       then cleared and clear while the first word waits
``ahb_reset``          ``irq`` low as ``hresetn`` rises, bit 3 zero after it
                       to the end of the case
``registers``          ``irq`` from each bit, W1C of all four bits, ones
                       written above bit 3 change nothing, IRQ_ENABLE of 0xF
                       reads 0 after an AHB reset
=====================  ======================================================

Release 1.4 adds checks of the event against W1C writes of its bit in six
more runs and checks near each reset:

=====================  ======================================================
run                    checks added for FRAME_START in release 1.4
=====================  ======================================================
``workload``,          W1C writes of bit 3 in every ``hclk`` cycle from
``stalls``,            before each frame's first word until 4 to 9 cycles
``limits``,            after the bench sees it taken (0 to 7 in the start
``errors``,            phases), with IRQ_ENABLE = FRAME_START. An event that
``core_reset``         arrives before the last write must give one ``irq``
(start phases)         pulse of one cycle and leave bit 3 clear, and one that
                       arrives in the cycle of the last write or later must
                       leave bit 3 set and ``irq`` high. Each run must put at
                       least one event against a write
``core_reset``         12 core resets from 4 cycles before to 18 after a
                       frame's first word. Bit 3 is cleared 16 ``hclk``
                       cycles after the release and must stay clear, and the
                       first word taken after the reset must set it and
                       raise ``irq``
``ahb_reset``          16 AHB resets from 3 ``hclk`` cycles before to 40
                       after a frame's first word. IRQ_ENABLE must read 0
                       after each, and STATUS too when the event reached it
                       32 or more cycles before the reset. Bit 3 is cleared
                       32 cycles after the release and must stay clear until
                       the next frame start, which must set it
``axi_reset``          10 AXI resets placed so that the first word is taken
                       from before the synchronized reset to after it. Bit 3
                       must be set within 16 cycles and ``irq`` must follow
=====================  ======================================================

The margins come from the crossing. An event reaches STATUS within 16
``hclk`` cycles, the age of the status bundle, so an event from before a
reset can still be set only while the last bundle is captured. We wait 16
cycles after a core reset and 32 after an AHB reset, twice that age, before
clearing bit 3 and requiring it to stay clear. After an AHB reset, the frame
start that must set bit 3 comes well after the release: we reset the core
and offer the first word 400 core cycles later, about 140 ``hclk`` cycles.
When the bench's own W1C write has cleared the last frame's bit after its
event, the final STATUS is compared with ``final.hex`` less bit 3. This
happens in ``stalls``, ``limits`` and ``errors``. On release 1.4's RTL, 12
of the 15 swept events met a W1C write, and 3 arrived in the cycle of the
last write and stayed set.

Planted faults
--------------

The mutant draws of release 1.4 put no mutant in the FRAME_START logic, so we keep eleven
faults planted there as patches of the RTL in ``tests/frame_start/``, and
``make ci-frame-start`` (part of ``make ci``) runs them.
``tests/frame_start/run.sh`` copies the RTL, bench, cases and
``design.json`` of the tree, builds the bench from that copy and checks
that the clean bench passes every run of ``design.json``. It then builds
the bench once for each fault and requires ``BENCH FAIL`` or a hang in each
run that the patch names. A patch that does not apply with no offset or
fuzz or changes no RTL, a build that fails or a run without a verdict
counts as a miss, and the script ends with ``frame-start: PASS`` only when
every fault is caught. A patch that changes only a comment gives
``comment_only: MISSED`` and ``frame-start: FAIL``.

==============================  ==========================================  ==============================
fault                           what it changes                             runs that must fail
==============================  ==========================================  ==============================
``band_start``                  bit 3 raised at every band start            ``frames``, ``limits``
``clear_ignores_bit3``          W1C leaves bit 3 alone                      ``registers``, ``ahb_reset``
``clear_wins``                  W1C of bit 3 beats its event                ``frames``, ``workload``,
                                                                            ``stalls`` (both), ``limits``,
                                                                            ``errors``, ``core_reset``
``enable_bit3_kept_in_reset``   IRQ_ENABLE[3] kept by an AHB reset          ``registers``, ``ahb_reset``
``enable_write_bit3_lost``      IRQ_ENABLE writes leave bit 3 alone         ``errors``
``event_without_update``        bit 3 set outside its update cycle          ``frames``, ``stalls`` (both),
                                                                            ``limits``, ``errors``,
                                                                            ``core_reset``
``every_word``                  every word taken raises the event           ``frames``, ``ahb_reset``
``irq_without_bit3``            ``irq`` ignores bit 3                       ``errors``
``pending_kept_at_load``        a loaded bundle leaves the pending event    ``frames``, ``ahb_reset``
``pending_lost``                a bundle carries only its own cycle's       ``errors``, ``core_reset``,
                                event                                       ``axi_reset``, ``ahb_reset``
``status_bit3_kept_in_reset``   STATUS[3] kept by an AHB reset              ``ahb_reset``
==============================  ==========================================  ==============================

Where the interface leaves the outcome free, the bench does not check it.
An event that has not reached STATUS when ``core_rst_n`` falls, or that
reaches the ``hclk`` side during an AHB reset or just before it, may be set
after the release or lost. So bit 3 is not read right after a core reset
near a frame start, nor right after an AHB reset within 32 cycles of the
event. The cycle in which the first word is taken during an AXI reset is not
checked either. ``registers`` gets no W1C sweep, since its case has one
frame and its later checks need bit 3 set.

What is not checked
===================

- Parts of the five tests of the reset and frame-start mends.
  ``enable_capture`` finds the cycle in which a bundle reaches the core by
  repeating a trial from the same phase of both clocks, which recurs every
  2,222.5 ns at the rated periods, so at other periods it may not find it.
  ``status_reset`` checks RATIO only while the ratio is steady and allows
  FRAME_COUNT four core cycles to follow the output port. ``config_reset``
  checks the fetch addresses of the first frame and not its output data,
  so a RATIO_LOAD, MERGE or GEOMETRY taken from an old bundle would not
  show. ``rready_reset`` checks that every owed beat is taken before the
  core reset ends, not when each is taken.
- Nothing inside the design. The write gate of the stripe buffers (R1) is an
  assertion in the RTL, and the bench sees only its effect on the output.
- The order between a STATUS event and a W1C write of its bit, and between a
  vector read and the write of that vector. The interface document leaves
  the second order free, and the bench times the first only for
  FRAME_START, in seven runs (*Release 1.3 bench*).
- STATUS across an AHB reset in ``ahb_reset``. Events before the reset are
  lost with the register, so only RATIO and FRAME_COUNT are compared there.
- The read addresses against the rows of the previous frame. A wrong address
  shows as wrong output data, since every address gives different data.
- Metastability. Simulation resolves every crossing cleanly, so the reset
  sweep shows ordering faults and not synchronizer faults.
- Scan shift, ``scan_out`` and any matcher count other than eight. Scan mode
  is run only with ``scan_en`` low, in ``registers``.
- AHB transfers whose address phase falls while ``hresetn`` is low. A master
  in reset issues IDLE, and the bench forces HREADY high then, which would
  let a transfer held for the release be replaced by the next address phase.
- VECTOR reads that start at the eighth to eleventh ``hclk`` edges after
  ``core_rst_n`` rises. The interface ends a read in ERROR when it starts
  within 7 cycles of the rise, serves it when it starts 9 or more cycles
  after, and allows either outcome in between, which covers the eighth and
  ninth edges. ``resets`` checks the first seven edges and the twelfth, and
  the tenth and eleventh, which must be served, are not read.
- The cycle in which a band's fetch starts. The specification
  (*Previous-frame fetch*) places it from the ports, but ``axi_reset``
  accepts one or two fallback bands after its AXI reset and does not
  predict which.
- ``bay_data`` in cycles without a transfer. The interface (*Streams*)
  fixes the word only where valid and ready are high, so the bench compares
  sites as they are taken.
- The cycle of the first read address after a core reset. The interface lets
  it come while beats of the bursts from before the reset are still owed, so
  ``core_reset`` reports it and does not check it.
