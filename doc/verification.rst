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
last made. All runs together take under 5 s.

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
                               random outstanding limit; bit-exact
``+test=frames``               case ``frames``: registers for odd frames written       R2, second
                               just after the first word of the frame before, for      review 1
                               even frames after its last word and 16 ``hclk``
                               cycles before their own; bit-exact
``+test=core_reset``           ``core_rst_n`` alone while output runs, a pixel word    R3, R4, R7,
                               is offered with ``pix_ready`` high, and a burst is      second
                               outstanding on a slow fabric (one burst at a time,      review 4
                               latency 150 to 200 cycles); the fresh case's first
                               word is offered from the fourth reset edge on and
                               must not be taken before CTRL.ENABLE is written 1;
                               bit-exact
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
                               ``registers`` (a stripe of 17 bands) bit-exact, all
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
                               at 0 and 1024, saturated sites, first frame); the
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

The sign-off command's mutant draw on the frozen RTL (commit ed7e6cd) is
caught by these runs at 28 of 30 in the draw over all modules and 19 of 20
in the control draw. Three mutants survive, and we found no input that shows
them at the ports:

=============================================  =============================================
mutant                                         why no run catches it
=============================================  =============================================
``rmsc_pix_in``: ``band_info_count`` counts    The count only holds back the window's
up every cycle (the push term stuck at 1)      block 0 start and the input at a band start.
                                               A band's descriptor is pushed before its
                                               first word is written, and at most three
                                               are pending, so the wrong count costs a
                                               cycle or a few at a band start, which the
                                               three block credits hide. The workload
                                               keeps 1000 sites per 1000 cycles with it.
``rmsc_pix_in``: ``!engine_margin[9]`` stuck   The read-back issues only while the write
at 1 in ``engine_issue``                       count is ahead, so the margin never goes
                                               negative, and the writes cannot lead by 512
                                               words, because long row r+1 waits for short
                                               row r, which needs all of row r read back.
``rmsc_axi_port``: ``!stale_pending`` stuck    After a burst left waiting at a core reset
at 0 in ``request_ready``                      is accepted, the next burst may be issued
                                               one cycle before its stale beats are
                                               counted. Beats return in order and the
                                               stale count still drops exactly that
                                               burst's 32, so only the next ARVALID moves
                                               earlier, which the specification allows.
=============================================  =============================================

What is not checked
===================

- Nothing inside the design. The write gate of the stripe buffers (R1) is an
  assertion in the RTL, and the bench sees only its effect on the output.
- The order between a STATUS event and a W1C write of its bit, and between a
  vector read and the write of that vector. The interface document leaves
  the second order free, and the bench has no way to time the first.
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
