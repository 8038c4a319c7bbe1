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
transfer may complete:

=================  ===========================================================
reset              outputs that must be low in that window
=================  ===========================================================
``core_rst_n``     ``pix_ready`` and ``bay_valid``; ``axi_arvalid`` may only
                   continue a request already waiting for ARREADY
``aresetn``        ``axi_rready`` and ``axi_arvalid``
=================  ===========================================================

The AXI slave is reset with ``aresetn``, as the fabric would be. After each
reset ends, the AHB master puts a write of IRQ_ENABLE on the bus for the
first ``hclk`` edge and a read of it for the next, and the read must return
the written value (design review R4).

Runs
====

Each run is one plusargs entry. The times are wall-clock seconds for one run
of our Verilator build (two threads) on the RTL, measured when the runs were
last made. All runs together take about 6 s, of which ``core_reset`` takes 1 s.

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
                               random outstanding limit, and ``bay_ready`` held
                               low from the start until the engine has held the
                               input off for 300 cycles; bit-exact; then a core
                               reset and the case again at full rate on a slow
                               fabric (latency 700 to 720 cycles, one burst at a
                               time), bit-exact
                               random outstanding limit, and a hold of 300 cycles
                               after column 32 of band 0, which block 0 must wait
                               out; bit-exact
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
                               start phases (see below)
``+test=axi_reset``            ``aresetn`` alone in the middle of a burst with         R3, R4, R7,
                               ``axi_rready`` high; the case continues and the bands   second
                               flagged by bit 21 must match ``bay_fallback.hex``       review 3, 4
                               (one or two bands), READ_ERROR must be set; then a
                               core reset and the case afresh, bit-exact
``+test=ahb_reset``            ``hresetn`` alone during back-to-back register reads    R4
                               with HREADYOUT high; registers must read their reset
                               values, the case continues bit-exact after the bench
                               rewrites them; then a core reset and the case afresh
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
                               block the next one; then all resets together and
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
                               each cycle around the release
``+test=limits``               case ``limits`` bit-exact and its vectors read back     R5, second
                               (offsets 0 and 127 at the stripe edges, ties, ratio     review 1
                               at 0 and 1024, saturated sites, first frame, long
                               white sites below 256 in a dark frame); the
                               flat band's output is the same for any offset, so
                               only its vectors show which tied offset won
``+test=errors``               case ``errors`` (wrong tags, one SLVERR) bit-exact,     second
                               STATUS with TAG_ERROR and READ_ERROR                    review 1
=============================  ======================================================  ==========

We run ``stalls`` and ``resets`` with seeds 1 and 2, which makes twelve runs.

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
each start phase. Every phase must show the same latency from the first input
word to the first output site and the same length for each band, and the run
fails on any difference. On the RTL every phase gives a first site 1,133
cycles after the first word and a second band of 1,177 cycles (``core_reset``
run, which prints both figures).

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

The sign-off command's mutant draw on the frozen RTL (commit ed7e6cd) was
caught by the bench at 28 of 30 in the draw over all modules and 19 of 20 in
the control draw, with three survivors. Each now has a test or a proof:

=============================================  ======================================  ==============================
mutant                                         covered by                              result
=============================================  ======================================  ==============================
``rmsc_pix_in``: ``band_info_count`` counts    the band-start latency at eight start   caught, ``core_reset`` fails
up every cycle (the push term stuck at 1)      phases in ``core_reset``
``rmsc_pix_in``: ``!engine_margin[9]`` stuck   equivalence proof,                      proved equivalent,
at 1 in ``engine_issue``                       ``bash tests/equiv/run.sh               ``EQUIV PASS engine_margin``
                                               engine_margin`` (``make ci-equiv``)
``rmsc_axi_port``: ``!stale_pending`` stuck    a report line in ``core_reset``         survives, the interface
at 0 in ``request_ready``                                                              allows what it changes
=============================================  ======================================  ==============================

With the band-start check in place, the same draw is caught at 29 of 30 over
all modules and 19 of 20 in control logic (``signoff run signoff/rmsc.toml
--only mutants``). The descriptor count is now caught by ``core_reset``, and
the other two still survive the draw. The sign-off command's own proof gives
up on the read-back margin within its time limit on the whole design, so the
draw counts it as a survivor although our proof below shows it equivalent.

Descriptor count
----------------

The wrong count runs freely and wraps every eight cycles, so the first word
of a band is held for it half of the time, for one to four cycles. With a full pipeline
the three block credits hide that, which is why the draw's runs never saw it.
After a core reset the first band waits for its own input, so the delay
reaches the output, and it depends on the cycle in which the input starts.
We applied the mutant by hand to a copy of the RTL and ran ``core_reset``.
Start phases 0 to 3 gave the first site 1,133 cycles after the first word,
and phases 4 to 7 gave 1,137, 1,136, 1,135 and 1,134 cycles, so the run ends
in ``BENCH FAIL``. The RTL passes with 1,133 cycles at every phase.

Read-back margin
----------------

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
-----------

This mutant does change the ports. After a core reset that found a burst
waiting for ARREADY, the RTL issues no new burst until that burst's 32
beats have been taken and dropped, and the mutant issues the next one as
soon as the held burst is accepted. The ``core_reset`` run prints the first
read address after the reset: in cycle 1,745 with no beats of earlier bursts
owed on the RTL, and in cycle 1,517 with 32 owed on the mutant. The beats
return in order and the stale count still drops exactly those 32, so the
output is bit-exact and even a little earlier. The interface document
(*Requests that meet*, a core reset with bursts outstanding) only requires
that nothing new is issued while the core is in reset, so both orders are
correct and the bench has no rule to fail the mutant. It stays a survivor
until the interface fixes the order, for example no new burst until the
beats owed at the release have been taken, and the bench then checks it.
A proof cannot stand in, since the ports differ.

Pixel input at other seeds
--------------------------

The draws at seeds 2 to 6 left eleven survivors in the pixel input and
the modules inside it. Seven now fail a run, and four change no output.
Datapath survivors of seeds 3 to 6
----------------------------------

The draws with ``--seed`` 3 to 6 left seven survivors in the window, the
matchers, best select and the infill. Three now fail a run, one is proved
equivalent, two change no output and one changes only a vector written
inside a core reset:

=============================================  ======================================  =======================mutant                                         covered by                              result
=============================================  ======================================  ==============================
``rmsc_pix_in``: bit 1 of the sum              the slow-fabric pass of ``stalls``      caught, watchdog
``fetch_count + {1'b0, fetch_push}`` stuck
at 0
``rmsc_log2`` in ``u_long_log2``: the          the dark frame of case ``limits``       caught, ``limits`` mismatches
nibble shift of values below 256 loses bit 1                                           from site 6144
``rmsc_pix_in``: ``gate_margin != 16'd0``      the output stall of ``stalls``          caught, ``stalls`` mismatches
stuck at 1 in ``gate_open``                                                            from site 624
``rmsc_pix_in``: the ``frame_hold`` term       the frame end without ENABLE in         caught, the next frame's word
``(take_valid || pix_ready) && take_at_last``  ``frames``                              is taken
stuck at 0
``rmsc_pix_in``: ``take_valid || pix_ready``   the same                                caught, the last word is never
stuck at 1 in ``frame_hold``                                                           taken
``rmsc_pix_in``: bit 1 of the next             the same                                caught, the next frame's word
``take_row`` inverted                                                                  is taken
``rmsc_pix_in``: the ``take_last_band_now``    the dark frame of case ``limits``       caught, FRAME_COUNT 2 and no
term ``live_config.bands_m1 == 6'd0`` stuck                                            frame end at site 7167
at 0
``rmsc_icg`` in ``u_stage_a_gate``: SE stuck   none                                    no output changes
at 1
``rmsc_pix_in``: ``gate_margin[10]`` stuck     none                                    no output changes
at 0 in ``gate_open``
``rmsc_ratio_trk``: bit 5 of ``12'hfff``       none                                    no output changes
inverted in ``normalized``
``rmsc_ratio_trk``: ``load`` inverted as the   none                                    no output changes
condition of ``load_stage_value``
=============================================  ======================================  =======================
We applied each mutant by hand to a copy of the RTL and ran all twelve
runs. The bench passed each of them before these checks were added, and
after them the runs named above fail, with the RTL's assertions switched
off as in the draw.

The fetch queue mutant loses both queued fetches when a third band starts
while two are waiting, so the infill waits for a tile that is never
fetched. With one burst at a time and a latency of 700 cycles, a band's
fetch takes about 3,000 cycles and two bands queue behind it.

The encoder mutant shifts values below 256 by zero or one nibble instead of
two or three. Until now no case had a long white site below 256, so the
``limits`` case gained a third frame of one band whose long white sites lie
between 43 and 198, and ``generate.py`` checks that claim. That frame is
also the first with one band and one stripe, whose first word already
belongs to the last band, so it catches the mutant that misses that case.

With the output held, the input runs two bands ahead of the leading edge
and waits at the write gate, with the margin at 0. The gate mutant then
takes one more column and overwrites a column that the leading edge has not
read yet, and the output of block 39 of band 0 differs.

The three frame-end mutants show only while ``CTRL.ENABLE`` is 0 at a frame
end, which no run had. The take-row mutant flips bit 1 of the row count on
every word, so the last band ends two rows early and the frame end is not
found. The four-cycle pause before the last word makes the hold that is
stuck at 1 refuse the last word as well.

The stage A clock gate, always on, loads the stage A registers in cycles
without a pop. Each reader of those registers is enabled by
``stage_a_valid`` or one cycle after it (stage B, the descriptor slots, the
address sums and ``fetch_parity``), and it then sees the value of the last
pop, which both designs hold. The outputs are the same in every cycle. A
miter of ``rmsc_pix_in`` with that invariant would prove it, like the
read-back margin proof, but it was not written.

The margin bit mutant differs from the RTL only when the write gate margin
is exactly 1,024 columns, which needs the leading edge 14 bands ahead of the
band being popped. The window reads only written columns, so the leading
edge is about two bands ahead of the gate band at most, and the margin
stays far below 1,024. A proof needs the window and the pixel input
together, and was not written.

The tracker's saturation of the normalized log is dead logic. The short
log of a 12-bit site is at most 3,071 (0xBFF) and the ratio at most 1,024,
so their sum never reaches 4,096 and the inverted constant is never
selected. A bounded proof of ``rmsc_ratio_trk`` with its short log below
3,072 would show it, and was not written.

The inverted load condition loads ``load_stage_value`` in every cycle but
the load, so the ratio takes the initial ratio of the cycle before the
load. That is the same value, since the active settings switch at the
frame's first pop, two cycles before the load, and cannot switch again
for at least a band. A proof would tie the load to that pop through the
site pipeline.
=======
``rmsc_window``: ``match_block[5]`` stuck at   the input held after column 32 of       caught, both ``stalls`` runs
1 in ``lookahead_insert`` (seed 6)             band 0 in ``stalls``                    mismatch
``rmsc_window``: ``!shift`` stuck at 0 in      the same hold                           caught, both ``stalls`` runs
``waiting`` (seed 6)                                                                   end in the watchdog
``rmsc_best``: offset bit 6 of the last        the tie band of case ``registers``      caught, eight vectors differ
matcher stuck at 1 in the compare (seed 6)                                             in ``registers``
``rmsc_window``: ``read_counted`` inverted     equivalence proof, ``bash               proved equivalent,
after its load select (seed 4)                 tests/equiv/run.sh read_counted``       ``EQUIV PASS read_counted``
``rmsc_infill``: ``u_quad_gate`` not forced    no output changes (below)               survives, no proof yet
on in reset (seed 3)
``rmsc_matcher``: ``u_best_gate`` of matcher   no output changes (below)               survives, no proof yet
6 not forced on in reset (seed 6)
``rmsc_best``: ``vector_valid`` without        a vector write inside a core reset,     survives, no port can show
reset (seed 4)                                 which the interface leaves free         it
=============================================  ======================================  ==============================

Input held inside a band. Within a band the input fills columns much
faster than the window uses them, so the window had only ever waited for a
column of the next band, where it inserts an invalid column instead. The
``stalls`` runs now hold the input for 300 cycles after column 32 of band
0. The window has then refilled columns 0 to 32 and block 0 reaches its
last step without column 33. The RTL waits and stays bit-exact. The first
mutant inserts an invalid column and the output differs, and the second
never shifts again, so the run ends in the watchdog.

Tie won by the last matcher. The compare mutant makes the last matcher's
offset look 64 higher, which matters only when that matcher holds the
lowest cost with an offset below 64 and another matcher ties it. Case
``registers`` gains an eighteenth band of two flat levels with a short
exposure of exactly a quarter, so the tracker settles and every candidate
whose short columns are 63 and above costs the same. Offset ``127 - 2j``
wins, and at blocks 32, 36, ..., 60 it is the last matcher's. The mutant
picks a wrong winner there, and eight vector reads fail. The band's vectors
replace those of band 13, and the first 17 bands keep their data.

Count flag. The mutant inverts ``read_counted`` after its load select, so
the flag toggles in every cycle without a read start. A read takes rows 0
to 3 in the four cycles after its start, and the read position uses the
flag only in row 3, where it is back to the RTL's value. The check in
``tests/equiv/read_counted.sv`` keeps the mutant's register beside the
RTL's and proves by induction that the two agree in rows 1 and 3 and
differ in rows 0 and 2, and the ``ports`` job finds no difference at the
window's outputs in 24 steps. ``tests/equiv/run.sh`` now maps register
arrays to flops, so that both copies of the window start from zeros. The
proof takes about 2 minutes.

Clock gates without their reset force. Both gates load registers without
reset that are always loaded again before they are used, so the lost force
changes only what they hold between a reset and that load. The quad sums
are loaded twice after each block is accepted before ``quad_valid`` lets
step 8 pass, and their logs reach the output only in a band that uses the
previous frame. A band whose tile failed passes step 8 without them, but it
is then a fallback band, because a ready tile keeps its error flag until
the infill releases it. A matcher's best is loaded at the first step of
every block, before the best select reads it. A proof needs two copies
with invariants that relate their differing state (the quad sums and the
logs made from them in fallback blocks) and, for the infill, the tile flags
held as ``rmsc_axi_rd`` holds them. We have not written it.

Vector inside a core reset. Without its reset, ``vector_valid`` still
falls in the second cycle of a core reset, since ``result_valid`` is reset.
When the first reset edge finds a block's result ready, the mutant writes
that block's vector, with the correct word, in the first cycle of the
reset, where the RTL drops it. The interface (*Resets*) and the
specification (*Clocks, resets and modes*, *Block vectors*) fix neither the
cycle in which a vector is written nor the last block whose vector a core
reset lets through, and the mutant acts like an engine that writes its
vectors one cycle sooner. The bench cannot see from the ports which block
was in flight, so no test can fail it, and it stays a survivor.
=======
Crossings and register file
---------------------------

The draws at seeds 2 to 6 left survivors in the clock crossings, the
register file and the macro wrappers. Most of them change the ports only in
a situation that no run reached, so we added a check for each in
``resets`` or ``registers``:

==========================================  ============================================  ==============================
mutant                                      check                                         result
==========================================  ============================================  ==============================
``rmsc_cdc_vector``: ``quiet`` stuck at 1,  VECTOR reads at each of the first seven       caught, ``resets`` fails
or the quiet count stepping from 0 to 5     ``hclk`` edges after ``core_rst_n`` rises
                                            end in ERROR, one at the twelfth is served
``rmsc_cdc_status``: ``quiet`` inverted,    FRAME_COUNT keeps its value in reads at the   caught, ``registers`` fails
or the quiet time cut to 7 cycles           first eight ``hclk`` edges after
                                            ``core_rst_n`` rises, then reads 0
``rmsc_ahb_regs``: HREADY inverted in the   a write held in the AHB reset after a         caught, ``registers`` fails
size capture of the address phase           waited transfer to the other slave, in
                                            whose wait state the master shows an IDLE
                                            of byte size
``rmsc_ahb_regs``: SEQ not decoded          an incrementing burst, NONSEQ then SEQ, of    caught, ``registers`` fails
                                            four writes and four reads
``rmsc_sram_256x32``: write enable stuck    16 vectors read a second time                 caught, ``registers`` fails
at 1 in the vector memory
``rmsc_cdc_config``: BANDS_M1 bit 3 stuck   the first nine bands of case ``registers``    caught, ``registers`` fails
at 0 in the transfer register               as a frame of nine bands: one frame,
                                            FRAME_DONE and no TAG_ERROR
``rmsc_cdc_status``: bit 2 of the frame     band 0 of case ``registers`` as three         caught, ``registers`` fails
count stuck at 0                            frames of one band, FRAME_COUNT 5
==========================================  ============================================  ==============================

The quiet times are the specification's. The core side of the vector
crossing shows itself in reset for 15 cycles after the release, which
``hclk`` sees two edges later, so a read at the seventh edge ends in ERROR
at every clock phase. A read at the eighth edge ends in ERROR only at some
phases and is not checked. The status crossing loads no bundle for 15
core cycles after the reset, and the bundle then needs two ``hclk`` edges
in the synchronizer and one to be captured, so FRAME_COUNT cannot change
before the ninth edge. The cut quiet times change it at the sixth to
eighth edge.

Three kinds of survivor stand:

- The retry in ``rmsc_cdc_vector`` (``core_state_reg[0]`` inverted in the
  hold of CORE_REQUEST) sends a vector read that meets a vector write back
  to CORE_IDLE, and it is issued again two cycles later. The word is the
  same and the read only takes two core cycles longer, which the interface
  allows (*Transfers*, a vector read takes about 10 ``hclk`` cycles).
- The reset state of ``rmsc_cdc_vector``'s core side as CORE_REQUEST
  (bit 0 inverted) reads the vector memory during a core reset and, if a
  request is still up after the release, completes it before the quiet
  time ends. By then ``hclk`` has already ended that read in ERROR, so the
  late acknowledge only delays the next read until it falls, which the
  interface allows (*Transfers*).
- ``rmsc_ahb_regs``: ``~ahb_hready`` stuck at 1 in ``deferred_next``
  differs only while HREADY is high in the data phase of a transfer that
  the engine holds in reset. A compliant bus drives HREADY from the
  engine's own HREADYOUT then, which is low, so it needs a transfer issued
  while ``hresetn`` is low, where an AHB-Lite master issues IDLE (see
  *What is not checked*).

Macro output registers
----------------------

Three survivors of the draws are in ``rmsc_sram_256x64``, in the read
flag (``read_pending``) of the wrapper's output register. In
``u_stripe_buf.u_short_1`` the flag is stuck at 1 (``ce & ~we`` stuck
at 1), and in ``u_axi_rd.g_tile[0].u_tile`` and ``g_tile[1].u_tile`` it
is set by writes too (``~we`` stuck at 1). Both mutants load the output
register in cycles in which the RTL holds it, but only in cycles that no
reader samples. A read in cycle t loads the register at the end of cycle
t+1, and the window's edge stage, the pixel input's read-back slots and the
infill take the word at the end of cycle t+2. The mutated register also
copies the macro's output after t+1, but that output still holds the read
word until the next access, and the next access reaches the register one
edge after the word was taken.

So the wrapper's own ports do differ, and the proofs run on the module that
holds the wrappers, with the data compared only in the cycles in which the
readers take it. ``tests/equiv/run.sh`` proves a check on the module that
the check is bound into, and reads ``tests/equiv/fakeram_256x64.sv``, the
proofs' own model of the kit macro (written here, not a copy of a kit
file). A write replaces the word and the model's output gives the old word,
and the output holds while ``ce_in`` is low. The patch changes the
wrapper's file, so every instance of the wrapper in the module is mutated
at once, and each check shows the mutated register equal to the RTL's for
every instance. The single mutated instance of a survivor is one case of
that.

=====================  ===================================  ===================  ==================================
proof                  mutant                               module               what the check and miter show
=====================  ===================================  ===================  ==================================
``short_read_any``     ``read_pending <= 1'b1``             ``rmsc_stripe_buf``  the four macros' mutated registers
                       (survivor in ``u_short_1``)                               equal the RTL's at the end of
                                                                                 cycle t+2 after an edge read or a
                                                                                 read-back in t
``tile_read_write``    ``read_pending <= ce & 1'b1``        ``rmsc_axi_rd``      the two tile macros' mutated
                       (survivors in ``g_tile[0]`` and                           registers equal the RTL's at the
                       ``g_tile[1]``)                                            end of cycle t+2 after a read in t
=====================  ===================================  ===================  ==================================

The miters ``rmsc_stripe_buf_miter.sv`` and ``rmsc_axi_rd_miter.sv``
compare the stalls, the tile flags and the AXI pins in every cycle, and
the read data only in the cycle two after a read. The tile miter also
models the infill's side of the tiles. The infill registers a read that it
issues from a ready tile (``issue_read`` needs ``tile_usable``), so a read
reaches ``rmsc_axi_rd`` only if its tile was ready in the cycle before. The
tile proof needs one invariant, in ``rmsc_axi_rd_invariants.sv``: while a
fetch is busy, its tile is not ready. A read therefore never meets a write
on one tile macro, and the write flag of a read cycle is always 0. With
the infill's side left out, the induction fails.

The ``ports`` jobs of all four proofs run on ABC's bounded model check
(``abc bmc3``). With Yices the stripe buffer's job took several minutes a
step once the macro arrays were read, and we stopped it at step 11. The ``proof`` jobs still run on Yices, and no proof has a sum
wider than 23 bits.

===================  ================================  ===============  ===================================
run                  ``ports``                         ``proof``        result
===================  ================================  ===============  ===================================
``short_read_any``   pass at 24 steps, 162 s           pass, 2 s        ``EQUIV PASS short_read_any``
``tile_read_write``  pass at 24 steps, 37 s            pass, under 1 s  ``EQUIV PASS tile_read_write``
``short_read_bad``   fails at step 7                   not run          ``EQUIV FAIL short_read_bad``
``tile_read_bad``    pass at 24 steps                  fails            ``EQUIV FAIL tile_read_bad``
``tile_read_bad``    fails at step 25 with 32 steps    not run          ``EQUIV FAIL tile_read_bad``
``engine_margin``    pass at 24 steps, 4 s             pass             ``EQUIV PASS engine_margin``
``read_counted``     pass at 24 steps, 94 s            pass             ``EQUIV PASS read_counted``
``engine_empty``     fails at step 5                   not run          ``EQUIV FAIL engine_empty``
===================  ================================  ===============  ===================================

Both bad inputs load the register only after a write (``ce & we``), so a
read word never reaches its reader. ``short_read_bad`` differs at the edge
data in the first read that the ``ports`` job can reach. The tiles are
ready only after a fetch or a failed start, so ``tile_read_bad``'s first
difference comes at step 25, and ``EQUIV_PORT_STEPS=32 bash
tests/equiv/run.sh tile_read_bad`` shows it. At the default 24 steps its
``proof`` job fails the induction instead.

The proofs assume how the readers sample the data, and we have checked that
in the RTL but not proved it. The window loads its edge stage only through
the gate that ``return_valid[1]`` opens, the pixel input loads a read-back
slot only when ``readback_return_2`` is set, and the infill loads its tile
words only when ``read_arriving`` is set, each two cycles after the read.
Each of these gates is also forced on during a core reset, so the readers
then load whatever the wrapper holds, which is stale data in the RTL as
well. That matters only if a register loaded during a reset reaches an
output before it is loaded again, the question left open above for the
clock gates without their reset force.

Release 1.3 bench
=================

Release 1.3 adds the FRAME_START bit (specification, *Status events*). The
frozen bench and cases stay as they are, and the ECO build applies
``eco/bench.patch``, ``eco/model.patch`` and ``eco/cases.patch`` to a copy
under ``build/rmsc-eco/src``. The patched bench only adds checks, in the
twelve runs that already exist. Each run reads its cases from the patched
copy through ``+cases``, and only the seven ``final.hex`` files change,
since the patched model now sets bit 3 at every frame's first word.

=====================  ======================================================
run                    checks added for FRAME_START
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

On the frozen RTL the patched bench fails all twelve runs, for example
with ``STATUS 4, expected c`` and ``FRAME_START lost in the core reset``.
The mutant draw on the patched RTL placed no mutant in the new logic, so
eleven faults were planted there in a scratch copy, from the event losing
to its W1C write to bit 3 left out of the AHB reset, and the patched bench
caught each of them. They are not kept as fault tests of the sign-off
configuration. The order between FRAME_START and its W1C write is checked, in
``frames`` alone. Events lost near a reset are not checked, since the
interface allows either outcome.

What is not checked
===================

- Nothing inside the design. The write gate of the stripe buffers (R1) is an
  assertion in the RTL, and the bench sees only its effect on the output.
- The order between a STATUS event and a W1C write of its bit, and between a
  vector read and the write of that vector. The interface document leaves
  the second order free, and the frozen bench has no way to time the first.
  The release 1.3 bench checks it for FRAME_START alone.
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
- The cycle of the first read address after a core reset. The interface lets
  it come while beats of the bursts from before the reset are still owed, so
  ``core_reset`` reports it and does not check it.
