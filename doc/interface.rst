=============================
Ionian-RMSC interface
=============================

This is what the block shows at its ports and registers. The bit-level rules
behind the data are in *Ionian-RMSC remosaic engine: specification*.

Ports
=====

Every input and output is registered next to its pin, and ``axi_arvalid``
passes one more gate, with the raw ``aresetn``, after its register (see
*Resets*). The ready inputs ``bay_ready`` and ``axi_arready`` and the AHB
address phase pass through the handshake logic on their way, so each of them
reaches a few registers, all within the port budgets below. Port budgets
count from the mean clock arrival over all registers of the port's clock,
and every register on a port path stays within 30 ps of it.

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
start until ``CTRL.ENABLE`` is 1 in the core, at a frame start for a cycle or
two while a new bundle of the registers reaches the core, while a stripe
macro word is still needed by the window, and during a core reset. A frame
always runs under the settings of the bundle whose ENABLE let its first word
in. ``bay_valid`` is low during a core reset, and output already in the block
is dropped by the reset.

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

RATIO follows the short sites that the pixel input has passed on to the
tracker. While ``pix_ready`` is low, the input may hold up to four words
that it has already taken, and RATIO does not include their short sites
until it passes them on.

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
  arrives while the read waits, and one that starts within 7 ``hclk``
  cycles after ``core_rst_n`` rises, while the core side of the crossing
  waits out its quiet time.

A VECTOR read that starts 9 or more ``hclk`` cycles after ``core_rst_n``
rises is served. One that starts between 7 and 9 cycles after it may end
either way, so software leaves 9 ``hclk`` cycles after the rise before its
first VECTOR read.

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
aresetn while a band is fetched               every band whose fetch is under way or would
                                              start while the reset acts is a fallback
                                              band and sets READ_ERROR (specification,
                                              *Previous-frame fetch*). A reset while no
                                              fetch runs or is due sets nothing
core_rst_n with bursts outstanding            the port keeps taking the beats owed, one
                                              every two cycles, during the reset and after
                                              it, and drops them. Their responses set
                                              nothing. It issues nothing new until the
                                              core is out of reset
core_rst_n against register writes            a frame after the reset starts only under a
                                              bundle that the ``hclk`` side loaded during
                                              or after the reset (see *Resets*). A bundle
                                              loaded before it is never used
hresetn during a vector read                  the read is dropped; the core finishes its
                                              side of the handshake alone
core_rst_n near a frame start                 an event that has not reached STATUS when
                                              the reset falls may be lost, like any
                                              STATUS event. The first word taken after
                                              the reset sets FRAME_START
hresetn near a frame start                    STATUS and IRQ_ENABLE return to 0. An event
                                              that reaches the ``hclk`` side during the
                                              reset or just before it may be set after
                                              the release or lost, like any STATUS event.
                                              A status bundle that waits through the
                                              reset is dropped with its events
============================================  ===========================================

Resets
======

Each reset must stay low for at least four cycles of its clock. After
``core_rst_n`` rises, the first input word taken is the first word of a
frame, the ratio is 0 and the band count starts again at 0. A transfer in the
first cycle after any reset ends is served normally, apart from the VECTOR
read just after a core reset named above.

A core reset sets ENABLE to 0 in the core's copy of the registers. After
``core_rst_n`` rises, the first frame's first word therefore waits with
``pix_ready`` low until a bundle arrives that the ``hclk`` side loaded
during or after the reset. When ``CTRL.ENABLE`` is 1 in the registers, the
frame then starts without a new write. At the rated clocks a waiting first
word was taken 4.4 to 5.2 ``hclk`` cycles after ``core_rst_n`` rose, over
the eight release phases of the bench's ``config_reset`` test.

RATIO and FRAME_COUNT keep the values of the last status bundle sent before
a core reset until the first bundle after it, which the core loads 15 core
cycles after its reset ends. That bundle carries a FRAME_COUNT of 0 and the
ratio of its cycle, which is 0 unless the first frame after the reset has
already loaded RATIO_INIT. After an AHB reset, RATIO and FRAME_COUNT read 0
until the first status bundle that the core loads after the reset has
crossed, and from then on they are at most 16 ``hclk`` cycles old.

``axi_rready`` is cleared by the AXI reset only. ``axi_arvalid`` is low at
every ``core_clk`` edge while ``aresetn`` is low, since the raw ``aresetn``
gates it at the pin and the synchronized reset clears its register two edges
later. The AXI rule that ARVALID, once high, stays high until ARREADY applies
outside reset.

The AHB address phase is captured without a reset (design review R4), so
``ahb_hready`` must be high in at least one ``hclk`` cycle while ``hresetn``
is low, as any AHB-Lite master leaves it. Until then ``ahb_hreadyout`` may be
unknown in simulation, and from then on it is high for the rest of the
reset while the master issues IDLE. A transfer whose address phase is
captured while the synchronized reset is still asserted waits with
``ahb_hreadyout`` low and is served once that reset is released
(specification, *Clocks, resets and modes*).
