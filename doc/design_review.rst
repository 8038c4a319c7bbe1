=========================
Ionian-RMSC design review
=========================

The plan was read against the requirements by reviewers who had no part in
it. Each worked concrete cases through the plan, and each finding below has
its failing case. The specification (*Ionian-RMSC remosaic engine:
specification*) is the plan as fixed. The last column names the bench run
(see *Ionian-RMSC verification plan*) or flow run that covers the finding.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The merge re-read the stripe macros, and band b+1 was loaded column
       by column from block 32 of band b. Band b+1 then overwrote band b-1
       while the merge still read it, three bands lived in two macros, and a
       band took about 1,280 cycles (about 800 sites per 1000 cycles).
     - Each stripe site is read once, at the window's leading edge. The
       window also carries the long values, the matchers keep their best
       operands and the merge works from registers. The tracker runs at the
       pixel writer, and a write waits until the leading edge has read the
       column it replaces.
     - ``workload`` (sites per 1000 cycles at least 990), ``stalls`` with
       input pauses, and the write-gate assertion in the pixel input
   * - R2
     - serious
     - One configuration capture at frame start. Near a frame boundary
       several stages hold two frames, so a change for frame 1 also
       changed the last band of frame 0.
     - Capture at the pixel input's frame start. Each band carries its
       frame's settings and each stage switches when the band reaches it.
     - ``frames``
   * - R3
     - serious
     - A core reset alone with four bursts outstanding. The fabric is not
       reset, so the stale beats answer the next request and every later
       band gets earlier data.
     - A separate AXI reset (``aresetn``). A core reset alone leaves the
       port running, which issues nothing new and drops the beats owed.
     - ``core_reset``, ``axi_reset``, ``resets``
   * - R4
     - serious
     - A NONSEQ write in the first cycle after ``hresetn`` rises is dropped
       by logic still in reset while HREADYOUT completes it with OKAY.
     - The address phase is captured regardless of the synchronized reset,
       and a transfer captured while that reset is asserted is held with
       HREADYOUT low until the release.
     - ``ahb_reset``, ``resets``
   * - R5
     - serious
     - Six or seven matchers need 22 or 19 cycles a block and generate
       offsets up to 132. Nine or ten only idle, since the input gives one
       pair a cycle.
     - Keep eight. Offsets above 127 are masked. The first synthesis count
       corrects the planned size instead.
     - ``limits`` (offsets 0 and 127 at the stripe edges) and the first
       synthesis count in the run records
   * - R6
     - minor
     - A clock gate that is off during reset keeps synchronous resets from
       its flops, so control outputs stay unknown.
     - Every clock gate is forced on during its domain's reset.
     - The four-state simulation in ``tests/xprop``
   * - R7
     - minor
     - A ready output high when the reset falls lets the sender complete a
       transfer into logic being reset.
     - Ready outputs are registered and cleared by the synchronized reset
       at the same edge as the logic behind them (changed by case 4 of the
       second review).
     - ``core_reset``, ``axi_reset``
   * - R8
     - minor
     - An unaligned base or stride makes a 512-byte burst cross a 4 KB
       boundary.
     - Base and stride are multiples of 512 bytes, and their low bits read
       as zero.
     - ``registers``, and the bench's AXI slave checks every burst
   * - R9
     - none
     - Clock insertion of 300 to 380 ps seemed to exceed the port budgets.
       The budgets count from the mean arrival at the port registers, so
       only skew remains.
     - ``core_clk`` enters at the north-west. The integration notes give
       the insertion delay.
     - Sign-off clocks check (port register skew)
   * - R10
     - note
     - The tracker loop was estimated at about 810 ps at the slow corner.
     - Carry-save form of ``floor((d + 7R)/8)`` and faster cells on the
       loop where needed.
     - The tracker path report at the slow corner with OCV

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - No color sample entered the datapath, so output color came only from
       the previous output frame. The first frame had none, so by induction
       every later frame was gray, and a band with a read error stayed gray.
     - The window carries each long white site's partner color site. The
       infill takes the block's color means as its current estimate, and
       averages it in the log domain with the previous frame's estimate, so
       color is seeded in the first frame and refreshed in every frame.
     - ``limits`` (first frame), ``frames``, ``errors``
   * - 2
     - serious
     - The abstract blocked the reserved M7 tracks, so the top level could
       not route its buses over the block.
     - The reserved tracks are blocked only in the block's own routing. The
       abstract obstructs the other M7 tracks and leaves the reserved ones
       open.
     - The abstract check of the hand-off views (open)
   * - 3
     - serious
     - An AXI reset alone during a band's fetch left the infill waiting for
       a band that would never complete, and the engine hung.
     - The fetch state lives in the core reset domain. The band under fetch,
       and any band whose fetch would start while the port is in reset, is
       a fallback band.
     - ``axi_reset``
   * - 4
     - serious
     - Asynchronously asserted resets reached synchronous logic over a
       skewed tree, so flops cleared on different edges, and ``pix_ready``
       fell inside the sender's setup window.
     - Assertion is synchronized too. Resets, clock-gate overrides and the
       registered ready outputs act at one edge.
     - ``core_reset``, ``axi_reset``, ``resets``
   * - 5
     - serious
     - A reset on the sending side cleared a crossing bundle while the other
       clock captured it, so the core could store a mix of old and cleared
       bits.
     - Bundles sit in transfer registers without reset, loaded only while
       request and synchronized acknowledge are both low.
     - ``resets`` (assertion swept over a handshake)
   * - 6
     - serious
     - A vector read while the core was held in reset waited for an
       acknowledge that never came, stalling the control bus.
     - The core's reset state is synchronized into ``hclk``. A vector read
       during a core reset ends with an ERROR response.
     - ``resets``
