==========================================
Ionian-RMSC remosaic engine: specification
==========================================

Ionian-RMSC (block ``rmsc``) takes the row-interleaved long and short
exposures of an RGBW sensor, matches the two exposures block by block, merges
the white sites into 16-bit linear white, rebuilds the color sites from the
previous output frame and the current color sites, and sends RAW16 Bayer. It
is one flat ASAP7 block clocked at 1.125 GHz (``core_clk``, 0.889 ns) with a
400 MHz AHB-Lite control port (``hclk``). This document gives every bit-level
rule. The ports and registers as seen from outside are in the interface
document (*Ionian-RMSC interface*), and the review findings in *Ionian-RMSC
design review*.

.. contents::
   :local:
   :depth: 1

Image geometry
==============

A frame is cut into vertical stripes 256 sites wide. The sensor sends one
stripe at a time, top to bottom, and each stripe is a whole number of bands of
four rows. The frame geometry register gives the number of bands in a stripe
(``B``, 1 to 64) and the number of stripes in a frame (``S``, 1 to 64).

We name a site by its frame row ``y`` (0 to 4B-1), its stripe ``s`` and its
column ``x`` inside the stripe (0 to 255). Band ``b`` of a stripe holds rows
4b to 4b+3, and its row ``r`` is ``y mod 4``.

The color filter repeats every four rows and four columns. White sites sit on
the checkerboard where ``x + y`` is even. The 4x4 tile, with ``r = y mod 4``
down and ``x mod 4`` across, is:

====  ===  ===  ===  ===
r     0    1    2    3
====  ===  ===  ===  ===
0     W    B    W    G
1     B    W    G    W
2     W    G    W    R
3     G    W    R    W
====  ===  ===  ===  ===

Each row has 128 white sites. White column ``k`` (0 to 127) of row ``y`` is
the site at ``x = 2k + (y mod 2)``. Its partner is the other site of the same
input pair, at ``x = 2k + 1 - (y mod 2)``, which is always a color site.

A block is the 4x4 square of one band at columns 4j to 4j+3, for block number
``j`` from 0 to 63. It holds white columns 2j and 2j+1 of each of its four
rows, eight white sites in all, and the eight color sites of one tile (two B,
four G, two R).

Input stream
============

The camera front end sends 32-bit words on ``pix_valid``/``pix_ready``. A
word is taken on a ``core_clk`` edge where both are high.

==========  =============================================================
bits        content
==========  =============================================================
11:0        site at even column ``x = 2w`` (12-bit linear)
23:12       site at odd column ``x = 2w + 1``
24          exposure: 0 long, 1 short
25          first word of a row
26          first word of a band (row 0, long, word 0)
27          first word of a stripe
28          first word of a frame
31:29       zero
==========  =============================================================

The tag bits add up, so the first word of a frame carries bits 25 to 28
together, and bit 25 is set on word 0 of every row of either exposure.

Inside a band the order is row 0 long, row 0 short, row 1 long, row 1 short
and so on, each row 128 words with ``w`` from 0 to 127. Bands follow in order
down the stripe, stripes from left to right, frames one after another with no
gap required.

The engine keeps its own position counters and never takes its position from
the tags. It computes the expected tag byte of each word from its counters
and compares it with bits 31:24. A difference sets the status event
``TAG_ERROR`` for that word, and the word is still used where the counters
place it. The first word after a core reset is the first word of a frame.

At the first word of every frame the engine waits, with ``pix_ready`` low,
until ``CTRL.ENABLE`` is 1 in the core domain. When it takes that word it
captures the whole configuration (see *Configuration capture*) and raises the
status event ``FRAME_START``. ENABLE is judged two cycles before the word is
taken, so the engine keeps a new bundle of the registers out of the core
while a first word may pass the pins, and keeps ``pix_ready`` low while a new
bundle is on its way in. It may therefore hold ``pix_ready`` low for a cycle
or two at a frame's first word, and a frame always runs under the bundle
whose ENABLE let it start.

Log and exponent encoders
=========================

Both encoders use 64-segment piecewise-linear tables. Logs are unsigned Q4.8
numbers held in 12 bits.

log2
----

``log2(v)`` takes an unsigned value of up to 16 bits. For ``v = 0`` the
result is 0. Otherwise let ``e = floor(log2 v)`` (0 to 15), and let ``M`` be
the 11 bits below the leading one, left-aligned: ``M = (v << (11 - e)) &
0x7FF`` when ``e <= 11``, and ``M = (v >> (e - 11)) & 0x7FF`` when ``e > 11``
(the lower bits are dropped). With segment ``q = M >> 5`` and remainder ``t =
M & 31``::

    log2(v) = 256 e + T[q] + ((T[q+1] - T[q]) * t >> 5)

where ``T[q] = round(256 * log2(1 + q/64))`` for q from 0 to 64 (round half
away from zero; no value falls on a half). The result lies in 0 to 4095.

==  =======================================================================
q   T[q], q = 0 ..
==  =======================================================================
0   0 6 11 17 22 28 33 38 44 49 54 59 63 68 73 78
16  82 87 92 96 100 105 109 113 118 122 126 130 134 138 142 146
32  150 154 157 161 165 169 172 176 179 183 186 190 193 197 200 203
48  207 210 213 216 220 223 226 229 232 235 238 241 244 247 250 253
64  256
==  =======================================================================

For example ``log2(4095) = 256*11 + 253 + (3*31 >> 5) = 3071`` and
``log2(1) = 0``.

exp2
----

``exp2(u)`` takes a 12-bit log ``u`` and gives a 16-bit linear value. Let
``e = u >> 8``, ``q = (u >> 2) & 63`` and ``t = u & 3``::

    m = E[q] + ((E[q+1] - E[q]) * t >> 2)
    exp2(u) = ((65536 + m) << e) >> 16

where ``E[q] = round(65536 * (2^(q/64) - 1))`` for q from 0 to 64. For
example ``exp2(0) = 1``, ``exp2(3071) = 4084`` and ``exp2(4095) = 65359``.

==  =======================================================================
q   E[q], q = 0 ..
==  =======================================================================
0   0 714 1435 2164 2902 3647 4400 5162 5932 6710 7496 8292 9096 9908
14  10730 11560 12400 13249 14106 14974 15850 16737 17633 18538 19454
25  20379 21315 22260 23216 24183 25160 26148 27146 28155 29175 30207
36  31249 32303 33369 34446 35534 36635 37747 38872 40009 41158 42320
47  43495 44682 45882 47095 48322 49562 50815 52082 53363 54658 55966
58  57289 58627 59979 61346 62727 64124 65536
==  =======================================================================

Exposure-ratio tracker
======================

The tracker holds the exposure ratio ``R``, an unsigned Q2.8 log in 0 to 1024
(0 to 4.0, a factor of 1 to 16). It reads every short white site of the
stream once, in arrival order, across bands, stripes and frames.

For short white column ``k`` of row ``y`` let ``L = log2(long)`` of the long
site at the same place and ``Sh = log2(short)``. The short macro then stores
the normalized log ``N = min(4095, Sh + R)``, using ``R`` before this site's
update, and ``R`` is updated::

    d    = L - Sh                         (signed, 13 bits)
    diff = d - R                          (17-bit two's complement)
    R'   = clamp(R + (diff >>> 3), 0, 1024)

``>>>`` is an arithmetic shift, so ``diff >>> 3`` is ``floor(diff / 8)``.
Note that ``R + floor((d - R)/8)`` equals ``floor((d + 7R)/8)``, and the
hardware may use either form.

``R`` is 0 after a core reset. When a frame's captured ``CTRL.RATIO_LOAD`` is
1, ``R`` is set to ``min(1024, RATIO_INIT)`` before that frame's first short
site is normalized. Short color sites are stored as they arrive, linear.

The update closes in one ``core_clk`` cycle. It has no multicycle or false
path.

Stripe buffers and their occupancy
==================================

Each exposure has two 256x64 macros used as a ping-pong by band: band number
``n`` of the stream (counted from 0 after a core reset, over all stripes and
frames) goes to macro ``n mod 2``. A word holds four sites of one row::

    bits 11:0 site 4w, 23:12 site 4w+1, 35:24 site 4w+2, 47:36 site 4w+3,
    bits 63:48 zero; address = 64 r + w (w from 0 to 63)

The long macro holds the long sites as they arrive. The short macro holds the
normalized log ``N`` at each white site and the linear short value at each
color site. The pixel writer assembles two input words into one macro word
and writes it once the second word arrives.

While short row ``r`` arrives, the pixel writer reads back long word ``w`` of
row ``r`` for the tracker, ahead of short words 2w and 2w+1.

The window's leading edge reads each stored word exactly once (see next
section). Input word ``w`` of band ``n`` may be written into macro ``n mod
2`` only after the leading edge has read word ``w >> 1`` of all four rows of
band ``n - 2``. Until then ``pix_ready`` stays low. A macro takes one access a
cycle. When the leading edge and the pixel writer want one macro in the same
cycle, the leading edge goes first.

The table shows one macro pair over the 1024 cycles of a band at full rate,
in steady state, for band ``m`` being matched. Cycles count from the start of
block 0 of band ``m`` (the band before it was written into the other macro).

===============  ========================  ===========================
cycles           macro ``m mod 2``         macro ``(m+1) mod 2``
===============  ========================  ===========================
0 to 511         leading edge reads band   pixel writer writes band
                 ``m`` words 32 to 63, 4   ``m + 1`` rows 1 to 3 (8
                 reads per 16 cycles       writes or read-backs per 16)
512 to 1023      pixel writer writes band  leading edge reads band
                 ``m + 2`` rows 0 and 1    ``m + 1`` words 0 to 31
===============  ========================  ===========================

The input of band ``m + 1`` starts between 528 and 388 cycles before block 0
of band ``m``. The write rule holds it back to the early end, and its row 3
short word 0 then arrives about 140 cycles before the leading edge needs it.
Each macro sees at most 12 accesses in any 16 cycles. The leading edge in
fact reads one word ahead of the table (words 33 to 63 of band ``m``, then
words 0 to 32 of band ``m + 1``), which leaves about 124 cycles of margin.

Window register file and matching
=================================

The window views the stream of bands as one sequence of white columns:
position ``p = 128 n + k`` is white column ``k`` of band ``n``. For each
position the window keeps four rows. The short part has 130 slots holding
positions ``P - 64`` to ``P + 65``, and the long part 66 slots holding ``P``
to ``P + 65``, where ``P = 128 n + 2j`` is the first white column of the
block being matched. A short slot holds ``N`` (12 bits) for each row. A long
slot holds ``log2`` of the long white site (12 bits) and the linear long
partner color site (12 bits) for each row. The slots carry no band tag or
valid bit, since a candidate's validity follows from ``j`` alone: every
position of another band, or one not yet filled, lies outside the valid
range below.

Every block the window shifts by two positions and the leading edge inserts
positions ``P + 66`` and ``P + 67``, one long word and one short word of each
row. The read of a column of the next band must start by step 7 of the
block, because its data reaches the window eight cycles later. When the next
band's words are not yet written by then, the leading edge inserts invalid
positions instead, so the current band still finishes. The next band then
starts afresh: the leading edge refills positions up to ``P + 65`` of that
band's block 0 before matching resumes. After a core reset the first band
also starts this way.

The leading edge counts a column of the next band as read (``read_column``)
only when that band starts without a refill. A refill reads those columns
again, and counting them earlier would let the input overwrite them first.

Candidate offset ``o`` (0 to 127) compares the long white site of column ``c``
(2j or 2j+1) of row ``r`` with the short value of column ``c + o - 64`` of
the same row. A candidate is valid when every short column it uses lies in 0
to 127 of the same band, that is ``64 - 2j <= o <= 190 - 2j``::

    cost(o) = sum over r in 0..3, c in {2j, 2j+1} of |LL[r][c] - N[r][c+o-64]|
    cost(o) = 32767 for an invalid candidate

The cost of a valid candidate is at most 32760, and offset 64 is always
valid. The winner is the candidate of lowest cost, and the smaller offset on
a tie.

Eight matchers (parameter ``MATCHERS``) each score one candidate a cycle. In
step ``s`` (0 to 15) of a block matcher ``m`` scores offset ``o = 8s + m``,
so a block takes 16 cycles. Each matcher keeps the cost, offset and eight
short operands of its best candidate, and the best select then takes the
minimum over the matchers.

Merge
=====

The merge blends each of the block's eight white sites with its matched
short value. With ``Lv = LL[r][c]``, ``Sv = N[r][c + o - 64]``, the winner's
cost ``C`` and the frame's ``MERGE`` register::

    penalty = min(255, C >> COST_SHIFT)
    ws      = 255                                  if Lv >= SAT_LOG
              max(0, SHORT_WEIGHT - penalty)       otherwise
    wl      = 256 - ws
    W       = (wl * exp2(Lv) + ws * exp2(Sv) + 128) >> 8

``W`` is the 16-bit linear white of that site. The rounding is half up.

Block vectors
=============

Each block's result is written to the 256x32 vector macro at address ``64
(f mod 4) + j``, where ``f = B s + b`` is the band's index within its frame.
The word holds the offset in bits 6:0 and the cost in bits 22:8, and zero
elsewhere. A block's vector is in the memory before the block's first site
appears on the Bayer output. Software reads it over AHB.

Infill and remosaic
===================

The output is RAW16 Bayer with R at even row and even column, B at odd row
and odd column, and G elsewhere. Each output site ``(r, x)`` of a block is
built from the block's merged whites, its long color sites and, when used,
the previous frame. ``q`` is the 2x2 quad that holds the site.

=========  ==============================================================
term       value
=========  ==============================================================
Wq         ``(Wa + Wb + 1) >> 1`` of the two merged whites in quad q,
           which are rows 2qr and 2qr+1 at white column 2j+qc for the
           quad in quad row qr and quad column qc
Wblk       ``(sum of the eight merged whites + 4) >> 3``
Cc         mean of the block's long color sites of the site's Bayer
           color: R ``(R0+R1+1)>>1``, G ``(G0+G1+G2+G3+2)>>2``,
           B ``(B0+B1+1)>>1``
P          previous frame's site at the same place
Pq         ``(P0+P1+P2+P3+2) >> 2`` over the previous frame's quad q
=========  ==============================================================

With logs taken by ``log2`` and held as signed numbers::

    Ecur  = log2(Cc) + log2(Wq) - log2(Wblk)
    Eprev = log2(P) + log2(Wq) - log2(Pq)
    E     = (Ecur + Eprev) >>> 1      when the band uses the previous frame
    E     = Ecur                      otherwise
    out   = exp2(clamp(E, 0, 4095))

A band uses the previous frame when its frame's ``CTRL.PREV_ENABLE`` is 1 and
all of its tile's beats arrived with ``RRESP`` OKAY. Otherwise it is a
fallback band.

The previous frame is the last output frame written back by the ISP, RAW16 in
rows: the site at ``(y, s, x)`` is the little-endian 16-bit word at byte
address ``PREV_BASE + y * PREV_STRIDE + 512 s + 2 x``. One row of one stripe
is one 512-byte burst of 32 beats (``ARLEN`` 31, 16 bytes a beat). Base and
stride are multiples of 512, so no burst crosses a 4 KB boundary.

Byte addresses are taken modulo 2^32.

The remosaic sends each block's 16 sites in raster order inside the block,
blocks in band order, bands in stream order, on a 24-bit stream:

==========  =============================================================
bits        content
==========  =============================================================
15:0        site value
16          first site of a block
17          first site of a band
18          first site of a stripe
19          first site of a frame
20          last site of a frame
21          the band is a fallback band
23:22       zero
==========  =============================================================

The tag bits add up as on the input, so the first site of a frame carries
bits 16 to 19 together.

Previous-frame fetch
====================

When the pixel input takes the first word of band ``n`` of a frame whose
``CTRL.PREV_ENABLE`` is 1, it queues a fetch of that band's four rows. The
fetch writes tile macro ``n mod 2`` (same word layout as the stripe macros,
with 16-bit sites: bits 15:0 site 4w, 31:16 site 4w+1 and so on) and may
start once the infill has finished band ``n - 2``, or at once where band
``n - 2`` fetched nothing. It issues the four bursts
in row order and accepts beats at up to one every two cycles, since each beat
is two macro words. The infill of a band waits until its fetch is complete.

A beat whose ``RRESP`` is not OKAY marks the band as a fallback band and sets
the status event ``READ_ERROR``. The rest of its beats are still taken.

A band's fetch starts at the first edge at which three conditions hold
together: the fetch is queued, its tile macro has been released by band
``n - 2``, and the fetch of band ``n - 1`` has ended. When nothing stalls,
each of them lies a fixed number of ``core_clk`` cycles from an event at the
ports.

=================================  =============================================
condition                          at the ports
=================================  =============================================
the fetch is queued                5 cycles after the band's first word is
                                   taken, later while the pixel input holds
                                   that word in its buffer
the tile is released               3 cycles before the first site of band
                                   ``n - 2``'s last block is driven on
                                   ``bay_data``, more while ``bay_ready`` is
                                   low, and at once where band ``n - 2``
                                   fetched nothing (its frame has
                                   ``PREV_ENABLE`` 0, or ``n`` < 2 after a
                                   core reset)
band ``n - 1``'s fetch has ended   3 cycles after its last beat is taken
=================================  =============================================

Without a reset the fetch drives its first read address one cycle after it
starts, or later while the port still drops beats owed from before a core
reset. The fetch is under way from the edge at which it starts to the second
edge after its last beat is taken.

The AXI reset acts on the fetch from the third ``core_clk`` edge that sees
``aresetn`` low to the second edge after ``aresetn`` rises. Every band whose
fetch is under way at one of those edges, or would start at one of them, is
a fallback band and sets ``READ_ERROR``. A reset that cuts the fetch of band
``n - 1`` ends it, so band ``n`` can start and fail in the same reset, and a
reset of a few cycles makes at most two fallback bands. When no fetch is
under way or due, the reset sets nothing. A beat that the port drops during or
after a core reset (see *Clocks, resets and modes*) sets nothing either,
whatever its ``RRESP``.

Configuration capture
=====================

The AHB registers live in the ``hclk`` domain. Their values are sent
continuously to the core domain as one bundle under a four-phase handshake,
so the core holds a copy that is at most 16 ``hclk`` cycles old. At the first
word of each frame the pixel input captures that copy. A frame marker travels
with the frame's data, and each stage switches to the captured copy when the
marker reaches it, so frames in flight at the same time never mix settings.
A register write that ends at least 16 ``hclk`` cycles before a frame's first
word is taken applies to that frame, and one that ends later applies to that
frame or the next. The copy that a frame captures is the one whose ENABLE
let its first word in (see *Input stream*).

Status events (``TAG_ERROR``, ``READ_ERROR``, ``FRAME_DONE`` and
``FRAME_START``, see *Status events*), the current ratio and the frame count
are sent back the same way. A bundle is held in
transfer registers without reset, loaded only while request and synchronized
acknowledge are both low, so a reset on either side never tears it. That
rule alone leaves one case open: a side that is reset while its request is up
but not yet seen could load a new bundle while the other side still captures
the old one. So the hclk side loads nothing while its reset is asserted, and
the core side waits 15 cycles after its reset before it loads a bundle.

The receiving side of each crossing, the core for the configuration and
``hclk`` for the status, holds its acknowledge high during its own reset and
lowers it only once it sees the request low. A bundle whose request it still
sees when it leaves reset is therefore acknowledged and never captured.

A core reset sets ENABLE to 0 in the core's copy and leaves its other
fields. After the reset a frame waits at its first word, with ``pix_ready``
low, until a bundle with ENABLE 1 arrives that the ``hclk`` side loaded
during or after the reset. A bundle loaded before the reset is never
captured after it.
The interface document (*Resets*) gives how soon that bundle arrives.

After an AHB reset, RATIO and FRAME_COUNT therefore read 0 until the first
status bundle that the core loads after the reset has been captured
(interface, *Resets*). The bundle that waited through the reset is dropped
with its events, which *Status events* allows.

Status events
=============

``STATUS`` holds four events. Each is raised in the core domain, crosses
to ``hclk`` in the status bundle and is then set in ``STATUS``, where it
stays until software writes 1 to its bit. ``irq`` is high while any set
bit is enabled in ``IRQ_ENABLE``.

===  ===============  ======================================================
bit  event            raised when
===  ===============  ======================================================
0    ``TAG_ERROR``    a taken input word's tag byte differs from the
                      expected one (*Input stream*)
1    ``READ_ERROR``   a beat's ``RRESP`` is not OKAY, or an AXI reset makes
                      a band a fallback band (*Previous-frame fetch*)
2    ``FRAME_DONE``   the output takes the last site of a frame
3    ``FRAME_START``  the pixel input takes the first word of a frame
===  ===============  ======================================================

``FRAME_START`` marks the word at which a frame's configuration is captured
(*Configuration capture*). A first word that waits for ``CTRL.ENABLE``
raises nothing until it is taken. The event lets a driver write the next
frame's registers while a frame runs. For example, we clear ``FRAME_START``
and wait until it is set again by frame n. Frame n's configuration was
captured before the bit could be set, so the registers that we write from
then on cannot reach frame n. They apply to frame n + 1 when the write ends
at least 16 ``hclk`` cycles before its first word is taken, and otherwise to
frame n + 1 or n + 2.

The core side of the crossing ORs each event into a pending register until
the next bundle is loaded, and the bundle carries the pending events
together with those of the loading cycle. The ``hclk`` side sets the events
of a captured bundle in ``STATUS`` in the cycle after the capture. Events of
one kind that fall between two bundles are set as one. Frame starts are at
least one band (1,024 input words) apart, which is many bundle round trips,
so every frame start is set on its own. An event that arrives in the cycle
of a W1C write of its bit leaves the bit set, because the event is applied
after the clear.

The four events follow the same rules at a reset. A core reset clears the
pending events, so an event that has not yet been loaded into a bundle is
lost. The first word taken after a core reset is the first word of a frame
and raises ``FRAME_START``. An AHB reset clears ``STATUS`` and
``IRQ_ENABLE`` to 0. An event that reaches the ``hclk`` side during an AHB
reset, or just before it, may be set after the release or lost.

Clocks, resets and modes
========================

=========  =========  ==========================  ========================
clock      port       period                      domain
=========  =========  ==========================  ========================
core_clk   core_clk   0.889 ns func, 10 ns shift  datapath, AXI port
hclk       hclk       2.5 ns func, 10 ns shift    AHB slave, registers, irq
=========  =========  ==========================  ========================

In func each clock runs without stopping at the period in the table, with
any phase between the two. The cycle counts of this document and of the
interface document, such as the 16 ``hclk`` cycles of a configuration bundle
and the 15-cycle quiet times after a core reset, hold there.

The clocks are asynchronous. Each reset is active low and passes through a
two-flop synchronizer in its clock for both assertion and release, so every
flop resets synchronously at the same edge. The handshake outputs of the
streams and the AXI port are registered and cleared by the synchronized
reset of the logic behind them, at the edge that resets it. The core reset
clears ``pix_ready`` and ``bay_valid``, and the AXI reset clears
``axi_rready`` and the register behind ``axi_arvalid``. ``axi_arvalid`` also
passes one gate with the raw ``aresetn`` after its register, so it is low at
every ``core_clk`` edge while ``aresetn`` is low, including the two edges
before the synchronized reset clears the register. ``ahb_hreadyout`` is high
during an AHB reset (see below). A clock gate is forced on while its domain
is in reset.

============  ========  ==============================================  ==========
reset         clock     what it clears                                  minimum
============  ========  ==============================================  ==========
core_rst_n    core_clk  the datapath, tracker, stripe and tile state,   4 core_clk
                        the core side of both crossings
aresetn       core_clk  the AXI port: outstanding bursts and beats      4 core_clk
hresetn       hclk      the AHB slave and registers                     4 hclk
============  ========  ==============================================  ==========

The minimum is the two synchronizer stages, one edge for the synchronous
reset and one cycle of margin.

A core reset alone leaves the AXI port running, since only the AXI reset
clears ``axi_rready``. The port stops issuing bursts, and it keeps taking the
beats still owed, one every two cycles, and drops them, during the reset and
after it. An AXI reset alone returns the port to idle with nothing owed. The
bands whose fetch it cuts or prevents are fallback bands and set
``READ_ERROR`` (see *Previous-frame fetch*), and fetching resumes with the
next queued band after release.

An AHB reset alone clears the registers to their reset values, and the core
keeps its copy of the configuration until the next bundle arrives.
``ahb_hreadyout`` is high during the reset. The AHB address phase is
captured even while the synchronized reset is asserted, which it still is at
the first edges after ``hresetn`` rises. Such a transfer waits with
``ahb_hreadyout`` low and is served once the synchronized reset is released,
so a transfer in the first cycle after ``hresetn`` rises is served. A vector
read while the core is in reset ends with an ERROR response.

Modes are ``func`` and ``shift``. In shift, ``scan_mode`` and ``scan_en`` are
1, both clocks run at 100 MHz, clock gates pass the clock through their test
enable and the reset synchronizers are held released. Sixteen scan chains run
from ``scan_in[15:0]`` to ``scan_out[15:0]``; no chain mixes clocks, and the
``hclk`` flops have a chain of their own.

Throughput
==========

With the source always valid, the sink always ready and the AXI slave at full
rate, the engine sends one site a cycle: a band of 1024 output sites every
1024 cycles, with no lost cycle at band, stripe or frame changes.

This holds once the input leads the matching by about 1.5 bands. After a core
reset, or after the input has paused for more than a band, the input leads by
only one band, so the next band's first columns are not written in time and
each band is refilled. Such a band takes about 1,177 cycles, and the input
gains about 150 cycles on each, so from the fifth band on every band takes
1,024 cycles. The sustained part of the workload run therefore starts at the
first site of band 4. The bench
measures this as output sites per 1000 ``core_clk`` cycles over the sustained
part of the workload run, which must reach 990.

Budgets and sizes
=================

=====================  ===========  =====================================
item                   figure       derivation
=====================  ===========  =====================================
core_clk period        889 ps       1.125 GHz
setup uncertainty      27 ps        specification
pixel input budget     417 ps       889 - 445 - 27, to the pin register
Bayer output budget    507 ps       889 - 355 - 27, from the pin register
AXI budget             372 ps       889 - 490 - 27
AHB budget             1325 ps      2500 - 1100 - 75
window slot flops      12,576       (130 x 12 + 66 x 24) x 4 rows
macros                 4,560 um2    six 16.72 x 42 um and one 8.36 x 42 um
=====================  ===========  =====================================

Port budgets count from the mean clock arrival over all registers of the
port's clock, so the insertion delay cancels. What remains is the offset of
each register on a port path from that mean, the port-register skew, which
we hold to 30 ps at SS, TT and FF in both modes.

Floorplan
=========

The core is a 1.5:1 rectangle sized for 48% utilization by the standard
cells after synthesis with scan and the seven macros. The outline is frozen
with the RTL (see *RTL freeze*) at a core of 234.90 x 156.60 um (36,785 um2)
and a die of 238.14 x 158.76 um (37,807 um2). That is far above the plan's
28,000 um2, because the design has about 80,000 cells and 21,991 flops
instead of the planned 50,000 and 15,000. Most of the difference is in the
window, whose slot registers need an inverter each, since the scan flop has
only an inverted output. The matcher count stays at eight, as the design
review decided, and the planned size follows the count.

The macros follow the data flow. The four stripe macros stand in two columns
of two at the west edge, 1.08 um apart within a column, with their pins
facing east, the long column against the edge and the short column beside
it, with a channel between them for the pixel writer and the tracker's read-
back. The window starts just east of the short column and fills the middle,
with the matchers and best select east of it. The vector macro sits on the
south edge below best select. The two tile macros sit on the north edge
above the infill with their pins facing each other across a channel that
holds the AXI write path, and the merge, infill and remosaic lie towards the
east edge. The AHB registers and the crossings are in the south-west corner.
Pins follow the interface document's edges.

M7 runs vertically, and every third M7 track (1,241 of 3,721) is blocked in
the block for the top level's buses. The abstract leaves those tracks open.
Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2
rails, M5 and M6 straps (over the macros, whose supplies are on M4), via
stacks through M7 off the reserved tracks, and M8 and M9 straps with the
block's supply pins on M9.

ECO capacity
------------

The base layers carry groups of spare cells and decoupling capacitance, so
that a late functional fix in either clock domain can be made in metal alone.
The spares are not in the RTL. The flow adds them after global placement and
fixes them before scan stitching, repair and legalization, so that no later
step moves, resizes or removes them.

Every group has the same mix, chosen for the fixes that control and datapath
logic need. The kit has no 2:1 multiplexer, so a select is built from the
AO22 and one of the inverters.

==================  ========  ===========================================
cell                count     use
==================  ========  ===========================================
SDFHx1 (LVT)        2         a register, the same scan flop as the design's
ICGx1 (LVT)         1         a clock gate with test enable
NAND2x1 (LVT)       2         two-input NAND
NOR2x1 (LVT)        2         two-input NOR
INVx1 (LVT)         3         inverter, or the select's complement
BUFx2 (LVT)         2         buffer
AOI21x1 (LVT)       1         AND-OR-invert
AOI22x1 (LVT)       1         AND-OR-invert
OAI21x1 (LVT)       1         OR-AND-invert
OAI22x1 (LVT)       1         OR-AND-invert
XOR2x1 (LVT)        1         exclusive OR
AO22x1 (LVT)        1         2:1 select with an inverter
TIELOx1 (RVT)       6         ties for the group's 44 inputs, 8 at most each
==================  ========  ===========================================

A group is 24 cells and 2.712 um2 in three rows, 3.40 um wide. Every input is
tied low by a tie cell of its own group and every output is left open. The
logic cells have the design's Vt (LVT), so a fix runs at the speed of the
logic around it. The ties are RVT, a flavour that synthesis doesn't use for
ties, so the tree stage's one-tie-per-load repair never splits them. Instance
names are ``spare_G_KIND_K``, such as ``spare_041_nand2_1`` for the second
NAND of group 41, and the tie nets are ``spare_G_tie_K``.

The groups stand on a grid of 12 columns by 9 rows over the core, a pitch of
19.575 um by 17.400 um. Each grid point takes the nearest free place within
half a pitch, outside the macros and their halos, the hard blockages of the
narrow channels and a band of 4.0 um along the core edge, where the pins
enter. Six grid points lie inside macros and have no group. The two wide
channels (the stripe channel of 12.96 um and the tile channel of 16.2 um)
hold the pixel writer and the AXI write path, and their grid points keep
their groups, since the writer's cells would otherwise be about 25 um from
the nearest one. Two more groups stand at the centres of the 165 AHB
registers and of the 337 registers of the crossings, for fixes on the
hclk side. That makes 104 groups, 2,496 cells and 282.0 um2, 2.0% of release
1.1's standard-cell area of 13,987 um2.

Any point of a regular grid lies within half the pitch's diagonal, 13.1 um,
of a grid point. On the final layout of run 23, the release run of release
1.2, the largest distance from a functional cell to the nearest group is
11.82 um, from a cell at (59.89, 18.50) um. The flow's checks hold it to
20 um.

The spare flops' clock pins are tied low like their other inputs. They add
no load to the trees and no clock power, which a spare clock gate on the
tree would (its clock pin switches on every cycle), and so nothing has to be
taken away when a fix uses them. An ECO that uses a spare flop joins its
clock pin to the nearest leaf net of its clock. A leaf buffer (BUFx12 at TT)
slows by about 0.32 ps per fF, so one more clock pin and up to 20 um of wire,
about 4 to 5 fF, delay that leaf's registers by about 1.5 ps. The ECO has to
check port-register skew again when the leaf drives a port register. A flop
with its clock tied can't shift, so the spare flops are on no scan chain and
the chains keep their lengths. An ECO that needs a used spare flop in test
joins it to a chain in metal.

The fill after routing uses the kit's DECAP cells (DECAPx10 down to DECAPx1,
in all three flavours) wherever they fit and FILLER cells in the gaps of one
to three sites. The filler keeps each fill cell to the flavour of the cell on
its left, so with one flavour of decap only that flavour's gaps would take
decaps. In run 23 the fill held 75,508 decap cells of 15,352.0 um2 and
54,558 filler cells of 1,142.7 um2. The ECO stage of the flow may still
remove and place fill again, but a later metal-only ECO must leave every
base-layer cell where it is, fill and decap included.

RTL freeze
==========

The RTL is frozen at commit ed7e6cd. Its synthesis at the slow corner gives
79,912 cells with 21,991 flops and the areas below, which fill 48.1% of the
frozen core.

==========================  ===========
item                        area (um2)
==========================  ===========
standard cells              11,521.9
scan flops over plain ones  1,603.1
seven macros                4,564.6
total                       17,689.6
==========================  ===========

A later RTL change needs a reason from a report, a review finding or a
failing test, and the change and its reason are recorded in the run records.
The floorplan stage stops if the netlist no longer fills the frozen core to
within one point of 48%.

The RTL has changed twice since the freeze, and the outline has not.
Release 1.3 added ``FRAME_START`` (see *Release 1.3 ECO*). Release 1.5 holds
that function in the RTL itself and changes how four units behave around
their resets and at a frame's first word. Each section named below gives
that behaviour as the RTL has it now.

==========================  ==========================================  ===========================
unit                        behaviour                                   section
==========================  ==========================================  ===========================
configuration crossing      the core side's acknowledge through a       *Configuration capture*
                            core reset
status crossing             the ``hclk`` side's acknowledge through an  *Configuration capture*
                            AHB reset
pixel input                 ENABLE and the captured settings from one   *Input stream*
                            bundle
AXI port                    ``axi_rready`` and ``axi_arvalid`` in the   *Clocks, resets and modes*
                            resets
==========================  ==========================================  ===========================

The run record *Release 1.5, the mended RTL laid out anew* gives the faults
that these changes mend and the tests that found them.

Release 1.3 ECO
===============

Release 1.3 added the status event ``FRAME_START`` and its enable, bit 3 of
``STATUS`` and of ``IRQ_ENABLE`` (see *Status events*). A driver that writes
the next frame's registers while the current frame runs has to know when the
current frame's configuration has been captured, and release 1.2 gave no
sign of it. Nothing else changed. The ports, the pins, the timing budgets
and the function of every other register bit stayed those of release 1.2.

In the RTL the pixel input raises the event from the condition that already
enables its configuration capture, a taken word at the first position of a
frame. The status crossing collects it as a fourth pending event and carries
it as a fourth bit of the bundle. The register file adds bit 3 to
``STATUS`` and ``IRQ_ENABLE``, to their reads and to ``irq``. That makes five
new registers. The logic in front of two existing registers changes too,
the ``irq`` register and bit 3 of the read data register.

==================  ===================================  ==========================
register            clock                                unit
==================  ===================================  ==========================
pending event       ``core_clk``                         status crossing, core side
bundle bit          ``core_clk``, gated by the load      status crossing, core side
captured bit        ``hclk``, gated by the capture       status crossing, hclk side
``STATUS[3]``       ``hclk``                             register file
``IRQ_ENABLE[3]``   ``hclk``                             register file
==================  ===================================  ==========================

Metal-only implementation
-------------------------

Release 1.3 was built as a metal-only ECO on release 1.2's routed database,
as a chip in production would take it. Every cell of release 1.2 kept its
name, master, place and orientation, fill and decap included. Only wires and
vias changed, on M1 to M5 with V1 to V4, and M6 to M9 kept release 1.2's
masks. The frozen RTL and the base flow still built release 1.2, and the
RTL, model, bench and cases of release 1.3 were patches in ``eco/`` that the
ECO build applied to a copy.

The ECO stage checked release 1.2's layout against a committed digest and
mapped the new logic by hand onto five SDFHx1 and 23 gates of the four spare
groups nearest the logic that it joins (see *ECO capacity*). It joined each
used flop's clock pin to the nearest leaf net of its clock, behind the
register's own clock gate where the RTL has one, and its scan pins to a
chain of the same clock, and it routed only the nets that it touched. A hold
fix had to use spare buffers too, and the scan link of the pending-event
flop took two. A second digest held the final database to the released
layout. The used spares kept their instance names, so the ECO's sign-off
configuration named the new registers by them. That configuration had the
same limits as release 1.2, froze the base layers, the pins and their
order, the outline, the ports and the masks of M6 to M9, and allowed no cell
to be added, removed, moved or resized.

The ECO's patches, digests and scripts stay in the tree, outside the build:
``eco/``, ``flow/eco.mk`` with the stage scripts that it names, and
``signoff/rmsc-eco.toml``. They build and sign off release 1.3 at commit
bf3571b.

Results
-------

Run 25, the release run of release 1.3, gave these figures with the
sign-off command. Power rests on the fakerams' typical-only views and is an
estimate. The run record gives release 1.2's beside them.

=======================================  ==========================================  ==========================
item                                     held to                                     release 1.3, run 25
=======================================  ==========================================  ==========================
spares used, by kind                     the groups nearest the new logic            5 SDFHx1, 6 INVx1,
                                                                                     5 NAND2, 3 NOR2, 3 AOI21,
                                                                                     2 BUFx2, AOI22, OAI21,
                                                                                     OAI22, AO22
cells added, removed, moved or resized   none                                        none
nets rerouted                            only the nets that the change touches       77
masks changed                            M1 to M5 and V1 to V4 only                  V1 to M5, in 78 nets
setup at SS with OCV, both modes         +29 ps                                      +31.7 and +143.2 ps
hold at SS and FF, both modes            8 ps of margin, as in release 1.2           +12.89 and +8.44 ps
port-register skew                       30 ps (*Budgets and sizes*)                 23.9 ps core_clk at SS
clock-pin slew                           55 ps at TT                                 41.9 ps
power on the workload                    6.0 and 23.0 mW, the goals of 1.2           5.05 and 22.73 mW
equivalence                              final netlist equal to the patched RTL      21,996 registers proved
=======================================  ==========================================  ==========================

Release 1.4
===========

Release 1.4 changed no part of the design. It strengthened the bench and its
cases (verification plan, *Mutants*) and signed off release 1.3's ECO and
release 1.2's layout again, unchanged, at commit bf3571b.

Release 1.5
===========

Release 1.5 is one new layout, built from synthesis, of the RTL that holds
release 1.3's function together with the mends listed under *RTL freeze*.
The outline, floorplan, spare plan and flow are those of release 1.2, so the
spare groups of *ECO capacity* are placed again and every one of them is
free. The block's one sign-off configuration, ``signoff/rmsc.toml``, signs it
off, and release 1.3's ECO is not built for it. Run 31, its first release
run, gave SIGNOFF PASS with +32.5 ps of setup at SS, +8.5 ps of hold at FF,
29.7 ps of core_clk port-register skew at SS, 43.6 ps of clock-pin slew at
TT, 4.94 and 22.71 mW of clock and standard-cell power (estimates) and
1.95% of IR drop. Run 32 built the same layout byte for byte from one
``make signoff`` and passed sign-off against those figures. Other figures
in this document that name no release 1.5 run are release 1.2's or
earlier.
