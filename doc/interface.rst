=============================
Ionian-RMSC interface
=============================

This is what the block shows at its ports and registers. The bit-level rules
behind the data are in *Ionian-RMSC remosaic engine: specification*.

Ports
=====

Every input and output is registered next to its pin. The ready inputs
``bay_ready`` and ``axi_arready`` and the AHB address phase pass through the
handshake logic on their way, so each of them reaches a few registers, all
within the port budgets below. Port budgets count from the mean clock
arrival over all registers of the port's clock, and every register on a port
path stays within 30 ps of it.

=================  =====  =====  =========  ======  =====================================
port               dir    width  clock      edge    use
=================  =====  =====  =========  ======  =====================================
core_clk           in     1      --         north   core clock, 1.125 GHz
core_rst_n         in     1      async      west    datapath reset, active low
aresetn            in     1      async      west    AXI port reset (fabric ARESETn)
hclk               in     1      --         west    AHB clock, 400 MHz
hresetn            in     1      async      west    AHB reset, active low
pix_valid          in     1      core_clk   west    input word valid
pix_ready          out    1      core_clk   west    input word taken
pix_data           in     32     core_clk   west    two sites and a tag byte
bay_valid          out    1      core_clk   east    output site valid
bay_ready          in     1      core_clk   east    output site taken
bay_data           out    24     core_clk   east    site and tag byte
axi_arvalid        out    1      core_clk   north   read address valid
axi_arready        in     1      core_clk   north   read address ready
axi_araddr         out    32     core_clk   north   byte address, 512-aligned
axi_arlen          out    8      core_clk   north   always 31
axi_rvalid         in     1      core_clk   north   read data valid
axi_rready         out    1      core_clk   north   read data ready
axi_rdata          in     128    core_clk   north   eight sites
axi_rresp          in     2      core_clk   north   0 OKAY, others an error
axi_rlast          in     1      core_clk   north   last beat (not used inside)
ahb_hsel           in     1      hclk       west    slave select
ahb_haddr          in     12     hclk       west    byte address
ahb_htrans         in     2      hclk       west    NONSEQ or SEQ start a transfer
ahb_hwrite         in     1      hclk       west    write
ahb_hsize          in     3      hclk       west    must be 2 (word)
ahb_hwdata         in     32     hclk       west    write data
ahb_hready         in     1      hclk       west    bus ready
ahb_hreadyout      out    1      hclk       west    slave ready
ahb_hresp          out    1      hclk       west    0 OKAY, 1 ERROR
ahb_hrdata         out    32     hclk       west    read data
irq                out    1      hclk       west    interrupt, level, active high
scan_en            in     1      both       south   scan shift enable
scan_mode          in     1      both       south   test mode
scan_in            in     16     both       south   chain inputs
scan_out           out    16     both       south   chain outputs
=================  =====  =====  =========  ======  =====================================

ARSIZE (16 bytes), ARBURST (INCR), ARID (0), ARLOCK, ARCACHE, ARPROT and
ARQOS take their defaults at the top level. Beats return in order.

Streams
=======

Both streams transfer on a ``core_clk`` edge where valid and ready are high.
Valid never depends on ready, and once valid is high the word is held until
it is taken. The engine may hold ``pix_ready`` low at any time: at a frame
start until ``CTRL.ENABLE`` is 1, while a stripe macro word is still needed
by the window, and during a core reset. ``bay_valid`` is low during a core
reset, and output already in the block is dropped by the reset.

Registers
=========

All registers are 32 bits wide at word addresses. Reserved bits read as zero
and ignore writes.

=========  ============  =====  ===========  ==================================================
address    name          type   reset        fields
=========  ============  =====  ===========  ==================================================
0x000      ID            RO     0x524D5343   ASCII "RMSC"
0x004      CTRL          RW     0x0          [0] ENABLE, [1] PREV_ENABLE, [2] RATIO_LOAD
0x008      GEOMETRY      RW     0x0          [5:0] BANDS_M1, [13:8] STRIPES_M1
0x00C      RATIO_INIT    RW     0x100        [10:0] ratio loaded at a frame start
0x010      MERGE         RW     0x0BC00480   [7:0] SHORT_WEIGHT, [11:8] COST_SHIFT,
                                             [27:16] SAT_LOG
0x014      PREV_BASE     RW     0x0          [31:9] base address, [8:0] read zero
0x018      PREV_STRIDE   RW     0x0          [31:9] row stride, [8:0] read zero
0x01C      STATUS        W1C    0x0          [0] TAG_ERROR, [1] READ_ERROR, [2] FRAME_DONE,
                                             [3] FRAME_START
0x020      IRQ_ENABLE    RW     0x0          [3:0] same bits as STATUS
0x024      RATIO         RO     0x0          [10:0] current ratio of the tracker
0x028      FRAME_COUNT   RO     0x0          [15:0] frames sent since the core reset
0x400      VECTOR[0]     RO     --           [6:0] offset, [22:8] cost of vector 0
...        ...
0x7FC      VECTOR[255]   RO     --           vector 255
=========  ============  =====  ===========  ==================================================

``BANDS_M1`` and ``STRIPES_M1`` give the bands in a stripe and the stripes in
a frame, less one. ``MERGE`` resets to a short weight of 128, a cost shift of
4 and a saturation log of 0xBC0 (about 3,600 linear). ``irq`` is high while
``STATUS & IRQ_ENABLE`` is not zero.

``FRAME_START`` is set when the pixel input takes the first word of a frame,
which is the word at which that frame's configuration is captured. A driver
that writes the next frame's registers while a frame runs can wait for it,
since no write that ends after the bit is seen reaches the frame that set it
(see *Requests that meet*). ``FRAME_START`` and bit 3 of ``IRQ_ENABLE`` are
new in release 1.3, and release 1.2 reads both bits as zero.

Transfers
---------

Register reads and writes take no wait state. A vector read waits, with
``ahb_hreadyout`` low, while the read crosses to the core domain and back;
it takes about 10 ``hclk`` cycles.

These accesses end with a two-cycle ERROR response and change nothing:

- an address that no register uses;
- ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not zero;
- a write to ID, RATIO, FRAME_COUNT or a VECTOR;
- a VECTOR read while the core domain is in reset, including a reset that
  arrives while the read waits, and one that starts within 8 ``hclk``
  cycles after ``core_rst_n`` rises, while the core side of the crossing
  waits out its quiet time.

Requests that meet
==================

============================================  ===========================================
case                                          outcome
============================================  ===========================================
register write against a frame start          a write ending 16 or more ``hclk`` cycles
                                              before the frame's first word is taken
                                              applies to that frame; a later one applies
                                              to that frame or the next (order free)
STATUS event against a W1C write of its bit   the event is kept, so the bit stays set
FRAME_START against a W1C write of bit 3      the event is kept, so bit 3 stays set
register write after FRAME_START is read      a write that ends after a STATUS read has
                                              returned FRAME_START never applies to the
                                              frame whose first word set it. It applies
                                              to the next frame when it ends 16 or more
                                              ``hclk`` cycles before that frame's first
                                              word is taken, and otherwise to that frame
                                              or the one after (order free)
FRAME_START against the previous FRAME_DONE   either may be set first, or both in one
                                              status update (order free)
vector read against the write of that vector  either the old or the new word (order free)
AXI error beat                                the band is a fallback band, READ_ERROR is
                                              set, the other beats are still taken
aresetn while a band is fetched               that band is a fallback band; a band whose
                                              fetch would start while the port is in reset
                                              is a fallback band too
core_rst_n with bursts outstanding            the port takes and drops the beats owed,
                                              and issues nothing new until the core is out
                                              of reset
hresetn during a vector read                  the read is dropped; the core finishes its
                                              side of the handshake alone
core_rst_n near a frame start                 an event that has not reached STATUS when
                                              the reset falls may be lost, like any
                                              STATUS event. The first word taken after
                                              the reset sets FRAME_START
hresetn near a frame start                    STATUS and IRQ_ENABLE return to 0. An event
                                              that reaches the ``hclk`` side during the
                                              reset or just before it may be set after
                                              the release or lost, like any STATUS event
============================================  ===========================================

Resets
======

Each reset must stay low for at least four cycles of its clock. After
``core_rst_n`` rises, the first input word taken is the first word of a
frame, the ratio is 0 and the band count starts again at 0. A transfer in the
first cycle after any reset ends is served normally, apart from the VECTOR
read just after a core reset named above.

The AHB address phase is captured without a reset (design review R4), so
``ahb_hready`` must be high in at least one ``hclk`` cycle while ``hresetn``
is low, as any AHB-Lite master leaves it. Until then ``ahb_hreadyout`` may be
unknown in simulation.
