--- a/tb/rmsc_tb.sv
+++ b/tb/rmsc_tb.sv
@@ -42,9 +42,19 @@
     32'h524D5343, 32'h0, 32'h0, 32'h100, 32'h0BC00480, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
   };
   localparam logic [31:0] WRITE_MASK [REGISTERS] = '{
-    32'h0, 32'h7, 32'h3F3F, 32'h7FF, 32'h0FFF0FFF, 32'hFFFFFE00, 32'hFFFFFE00, 32'h0, 32'h7, 32'h0, 32'h0
+    32'h0, 32'h7, 32'h3F3F, 32'h7FF, 32'h0FFF0FFF, 32'hFFFFFE00, 32'hFFFFFE00, 32'h0, 32'hF, 32'h0, 32'h0
   };
 
+  // STATUS bits. An event reaches STATUS within 16 hclk cycles, the age of
+  // the status bundle (specification, Configuration capture), and the
+  // bench sees irq two cycles later, through the irq register and its
+  // sampling at the next edge.
+  localparam logic [31:0] STATUS_BITS = 32'hF;
+  localparam logic [31:0] FRAME_START = 32'h8;
+  localparam int STATUS_DELAY = 16;
+  localparam int IRQ_DELAY = STATUS_DELAY + 2;
+  localparam int FRAME_START_LEAD = 64;
+
   // clocks and resets
   logic core_clk = 1'b0;
   logic hclk = 1'b0;
@@ -154,6 +164,7 @@
   logic [31:0] vector_words [256];
   logic [31:0] final_words [3];
   string case_name = "";
+  string case_root = "tests/cases";
   int word_count = 0;
   int site_count = 0;
   int frame_count = 0;
@@ -210,6 +221,14 @@
   logic   bay_ready_before = 1'b0;
   logic [23:0] bay_data_before = 24'h0;
 
+  // FRAME_START checks
+  int frame_start_races = 0;
+  int clear_stop = -1;
+  int clear_trials = 0;
+  int clear_met = 0;
+  int clear_last_cycle = 0;
+  bit frame_start_cleared = 1'b0;
+
   // AXI slave
   logic [31:0] burst_address [MAX_BURSTS];
   longint      burst_start [MAX_BURSTS];
@@ -249,6 +268,7 @@
   logic        ahb_seen_resp = 1'b0;
   logic [31:0] ahb_seen_rdata = 32'h0;
   logic        ahb_seen_reset_n = 1'b0;
+  logic        ahb_seen_irq = 1'b0;
   event        ahb_edge;
 
   // utilities
@@ -677,6 +697,7 @@
     ahb_seen_resp = other_phase ? 1'b0 : ahb_hresp;
     ahb_seen_rdata = other_phase ? 32'h0 : ahb_hrdata;
     ahb_seen_reset_n = hresetn;
+    ahb_seen_irq = irq;
 
     // other slave, OKAY after its wait states, and at once for IDLE
     if (ahb_hready) begin
@@ -857,13 +878,13 @@
     ahb_sequence(2, complete);
     if (!complete || sequence_error[0] || sequence_error[1]) begin
       fail($sformatf("AHB write and read in the first hclk cycle after %s not served", after));
-    end else if (sequence_rdata[1] != (value & 32'h7)) begin
-      fail($sformatf("AHB read in the first cycles after %s returned %08h, expected %08h", after, sequence_rdata[1], value & 32'h7));
+    end else if (sequence_rdata[1] != (value & STATUS_BITS)) begin
+      fail($sformatf("AHB read in the first cycles after %s returned %08h, expected %08h", after, sequence_rdata[1], value & STATUS_BITS));
     end else if (report) begin
       note($sformatf("AHB write and read from the first hclk cycle after %s served (%0d and %0d wait states)",
                      after, sequence_waits[0], sequence_waits[1]));
     end
-    register_image[REG_IRQ_ENABLE / 4] = value & 32'h7;
+    register_image[REG_IRQ_ENABLE / 4] = value & STATUS_BITS;
   endtask
 
   // resets
@@ -903,7 +924,7 @@
   task automatic load_case(input string name);
     string folder;
     int geometry_words;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
     case_name = name;
     foreach (pix_words[i]) pix_words[i] = END_MARK;
     foreach (bay_words[i]) bay_words[i] = END_MARK;
@@ -977,7 +998,225 @@
     end
   endtask
 
-  task automatic start_case(input int late_percent, input bit restarted);
+  task automatic lock_in_phase(input int my_phase, output bit locked);
+    locked = 1'b0;
+    if (phase != my_phase) return;
+    ahb_lock();
+    if (phase != my_phase) begin
+      ahb_unlock();
+      return;
+    end
+    locked = 1'b1;
+  endtask
+
+  // Writes one to FRAME_START in every hclk cycle, from before the first
+  // word of frame f until stop cycles after the bench sees it taken, and
+  // watches irq with IRQ_ENABLE = FRAME_START until the event must have
+  // crossed. The event is applied after the clear, so it is never lost. An
+  // event that arrives before the last write shows as one irq pulse of one
+  // cycle, and the next write clears it. One that arrives in the cycle of
+  // the last write or later leaves bit 3 set and irq high. Sweeping stop
+  // moves the last write across the event's arrival. Answers clear_wins and
+  // event_without_update.
+  task automatic clear_stream(input int f, input int stop, output bit kept);
+    int edges;
+    int after_take;
+    int last_write;
+    int first_high;
+    int high_cycles;
+    int pulses;
+    int latency;
+    bit irq_before;
+    bit served;
+    bit writing;
+    logic [31:0] value;
+    if (pix_taken > frame_first[f]) begin
+      fail($sformatf("bench: W1C writes of FRAME_START for frame %0d started after its first word", f));
+    end
+    ahb_write(REG_IRQ_ENABLE, FRAME_START);
+    edges = 0;
+    after_take = -1;
+    last_write = -1;
+    first_high = -1;
+    high_cycles = 0;
+    pulses = 0;
+    latency = -1;
+    irq_before = 1'b0;
+    served = 1'b1;
+    writing = 1'b1;
+    ahb_hsel <= 1'b1;
+    ahb_haddr <= REG_STATUS;
+    ahb_htrans <= 2'b10;
+    ahb_hwrite <= 1'b1;
+    ahb_hsize <= 3'd2;
+    forever begin
+      @(ahb_edge);
+      if (!ahb_seen_ready || ahb_seen_resp) served = 1'b0;
+      ahb_hwdata <= writing ? FRAME_START : 32'h0;
+      progress_cycle = cycle;
+      edges++;
+      if (after_take >= 0) begin
+        after_take++;
+      end else if (pix_taken > frame_first[f]) begin
+        after_take = 0;
+      end
+
+      // From the third edge on, irq shows STATUS bit 3 of the cycle before
+      // last, since every cycle since the first has cleared the bit.
+      if (edges >= 3) begin
+        if (ahb_seen_irq && after_take < 0) begin
+          fail($sformatf("irq from FRAME_START before the first word of frame %0d", f));
+        end
+        if (ahb_seen_irq && !irq_before) begin
+          pulses++;
+          if (latency < 0) begin
+            latency = after_take;
+            first_high = edges;
+          end
+        end
+        if (ahb_seen_irq) high_cycles++;
+      end
+      irq_before = ahb_seen_irq;
+
+      // the data phase that starts here is the last write
+      if (writing && (after_take >= stop || edges > 20000)) begin
+        ahb_drive_idle();
+        writing = 1'b0;
+        last_write = edges;
+      end
+
+      // eight cycles of margin after the crossing's delay
+      if (!writing && (after_take < 0 || (after_take >= STATUS_DELAY + 8 && after_take >= stop + 4))) break;
+    end
+    ahb_read(REG_STATUS, value);
+    ahb_write(REG_IRQ_ENABLE, register_image[REG_IRQ_ENABLE / 4]);
+    kept = value[3];
+    clear_trials++;
+
+    if (!served) fail("W1C writes of FRAME_START not served back to back with OKAY");
+    if (after_take < 0) begin
+      fail($sformatf("first word of frame %0d not taken in %0d hclk cycles of W1C writes", f, edges));
+    end else if (latency < 0) begin
+      fail($sformatf("frame %0d: FRAME_START lost against W1C writes that ended %0d hclk cycles after the first word",
+                     f, stop));
+    end else if (latency > IRQ_DELAY) begin
+      fail($sformatf("frame %0d: irq from FRAME_START %0d hclk cycles after the first word, above %0d", f, latency, IRQ_DELAY));
+    end else if (first_high <= last_write + 1) begin
+      if (pulses != 1 || high_cycles != 1) begin
+        fail($sformatf("frame %0d: %0d irq pulses over %0d cycles against W1C writes of FRAME_START in every cycle, expected one of one cycle",
+                       f, pulses, high_cycles));
+      end else if (value[3] && pix_taken <= frame_first[f + 1]) begin
+        fail($sformatf("FRAME_START set after the W1C writes that followed frame %0d's event", f));
+      end else begin
+        frame_start_races++;
+        clear_met++;
+        note($sformatf("FRAME_START of frame %0d kept against a W1C write of its cycle, irq %0d hclk cycles after the first word",
+                       f, latency));
+      end
+    end else begin
+      if (pulses != 1 || high_cycles != edges - first_high + 1) begin
+        fail($sformatf("frame %0d: irq high for %0d of the %0d cycles after FRAME_START arrived behind the W1C writes",
+                       f, high_cycles, edges - first_high + 1));
+      end else if (!value[3]) begin
+        fail($sformatf("frame %0d: FRAME_START lost, arriving %0d cycles after the last W1C write",
+                       f, first_high - last_write - 2));
+      end else if (first_high == last_write + 2) begin
+        frame_start_races++;
+        clear_met++;
+        clear_last_cycle++;
+        note($sformatf("FRAME_START of frame %0d arrived in the cycle of the last W1C write, %0d hclk cycles after the first word, and stayed set",
+                       f, stop));
+      end else begin
+        note($sformatf("FRAME_START of frame %0d arrived %0d cycles after the last W1C write and stayed set",
+                       f, first_high - last_write - 2));
+      end
+    end
+  endtask
+
+  // A run that sweeps the W1C writes must put at least one event against one
+  task automatic check_clear_sweeps();
+    if (clear_met == 0) begin
+      fail($sformatf("bench: none of %0d FRAME_START events met a W1C write of its bit", clear_trials));
+    end else begin
+      note($sformatf("%0d of %0d FRAME_START events met W1C writes of their bit, %0d in the cycle of the last write",
+                     clear_met, clear_trials, clear_last_cycle));
+    end
+  endtask
+
+  // FRAME_START at every frame start
+  // Nothing may set STATUS bit 3 before a frame's first word, and the word
+  // must set it within the crossing's delay. The bit is cleared after every
+  // frame but the last, whose bit final.hex holds. With clear_race, every
+  // frame but the last gets clear_stream instead, and with clear_stop set,
+  // every frame. A last frame whose bit the bench cleared after its event
+  // must end with bit 3 clear.
+  task automatic frame_start_watcher(input int my_phase, input bit clear_race);
+    logic [31:0] value;
+    bit locked;
+    bit kept;
+    int failures_before;
+    failures_before = failures;
+    for (int f = 0; f < frame_count; f++) begin
+      wait (pix_taken + FRAME_START_LEAD >= frame_first[f] || phase != my_phase);
+      lock_in_phase(my_phase, locked);
+      if (!locked) return;
+      ahb_read(REG_STATUS, value);
+      ahb_unlock();
+      if (value[3] && pix_taken <= frame_first[f]) begin
+        fail($sformatf("FRAME_START set before the first word of frame %0d was taken", f));
+      end
+
+      if (clear_race && f + 1 < frame_count) begin
+        wait (frame_written[f] || phase != my_phase);
+        lock_in_phase(my_phase, locked);
+        if (!locked) return;
+        clear_stream(f, STATUS_DELAY + 8, kept);
+        ahb_unlock();
+        continue;
+      end
+
+      // W1C writes that end clear_stop + f cycles after the first word
+      if (clear_stop >= 0) begin
+        wait (frame_written[f] || phase != my_phase);
+        lock_in_phase(my_phase, locked);
+        if (!locked) return;
+        clear_stream(f, clear_stop + f, kept);
+        if (kept && f + 1 < frame_count) begin
+          ahb_write(REG_STATUS, FRAME_START);
+          ahb_read(REG_STATUS, value);
+          if (value[3] && pix_taken <= frame_first[f + 1]) begin
+            fail($sformatf("FRAME_START of frame %0d still set after writing one to it", f));
+          end
+        end
+        if (!kept && f + 1 == frame_count) frame_start_cleared = 1'b1;
+        ahb_unlock();
+        continue;
+      end
+
+      wait (pix_taken > frame_first[f] || phase != my_phase);
+      repeat (STATUS_DELAY) @(ahb_edge);
+      lock_in_phase(my_phase, locked);
+      if (!locked) return;
+      ahb_read(REG_STATUS, value);
+      if (!value[3]) begin
+        fail($sformatf("FRAME_START clear %0d hclk cycles after the first word of frame %0d", STATUS_DELAY, f));
+      end
+      if (f + 1 < frame_count) begin
+        ahb_write(REG_STATUS, FRAME_START);
+        ahb_read(REG_STATUS, value);
+        if (value[3] && pix_taken <= frame_first[f + 1]) begin
+          fail($sformatf("FRAME_START of frame %0d still set after writing one to it", f));
+        end
+      end
+      ahb_unlock();
+    end
+    if (failures == failures_before) begin
+      note($sformatf("FRAME_START set by the first word of every frame of case %s (%0d), and by nothing else",
+                     case_name, frame_count));
+    end
+  endtask
+
+  task automatic start_case(input int late_percent, input bit restarted, input bit clear_race = 1'b0);
     int writer_phase;
     if (!restarted) begin
       pix_taken = 0;
@@ -989,6 +1228,7 @@
     end
     mismatches = 0;
     fallback_sites = 0;
+    frame_start_cleared = 1'b0;
     idle_cycles = 0;
     idle_reports = 0;
     held_cycles = 0;
@@ -997,7 +1237,7 @@
     pix_random = 1'b0;
     phase++;
     ahb_lock();
-    write_register(REG_STATUS, 32'h7);
+    write_register(REG_STATUS, STATUS_BITS);
     register_image[REG_STATUS / 4] = 32'h0;
     write_frame_registers(0);
     frame_written[0] = 1'b1;
@@ -1006,6 +1246,7 @@
     writer_phase = phase;
     fork
       frame_writer(writer_phase, late_percent);
+      frame_start_watcher(writer_phase, clear_race);
     join_none
   endtask
 
@@ -1034,11 +1275,13 @@
   localparam int STATUS_EXACT = 0;
   localparam int STATUS_READ_ERROR = 1;
   localparam int STATUS_UNCHECKED = 2;
+  localparam int STATUS_NO_FRAME_START = 3;
 
   // Final ratio, status and frame count against final.hex
   task automatic check_final(input int status_mode);
     logic [31:0] value;
     logic [31:0] status;
+    logic [31:0] enable;
     repeat (64) @(ahb_edge);
     ahb_lock();
     ahb_read(REG_RATIO, value);
@@ -1046,17 +1289,38 @@
     ahb_read(REG_FRAME_COUNT, value);
     if (value != (final_words[2] & 32'hFFFF)) fail($sformatf("FRAME_COUNT %0d, expected %0d", value, final_words[2]));
     ahb_read(REG_STATUS, value);
+
+    // irq from each STATUS bit alone, then from all four
+    for (int k = 0; k <= 4; k++) begin
+      enable = k < 4 ? 32'(1 << k) : STATUS_BITS;
+      ahb_write(REG_IRQ_ENABLE, enable);
+      repeat (4) @(ahb_edge);
+      if (irq !== ((value & enable) != 32'h0)) begin
+        fail($sformatf("irq %0d with STATUS %0h and IRQ_ENABLE %0h", irq, value, enable));
+      end
+    end
+    ahb_write(REG_IRQ_ENABLE, register_image[REG_IRQ_ENABLE / 4]);
     ahb_unlock();
-    status = (final_words[1] & 32'h3) | 32'h4;
+    status = (final_words[1] & 32'hB) | 32'h4;
+    if (frame_start_cleared) status[3] = 1'b0;
+    if ((value & ~STATUS_BITS) != 32'h0) begin
+      fail($sformatf("STATUS %08h has bits above FRAME_START", value));
+    end
     if (status_mode == STATUS_EXACT && value != status) begin
       fail($sformatf("STATUS %0h, expected %0h", value, status));
     end else if (status_mode == STATUS_READ_ERROR && !value[1]) begin
       fail($sformatf("STATUS %0h without READ_ERROR", value));
+    end else if (status_mode == STATUS_READ_ERROR && !value[3] && !frame_start_cleared) begin
+      fail($sformatf("STATUS %0h without FRAME_START", value));
+    end else if (status_mode == STATUS_NO_FRAME_START && value[3]) begin
+      fail($sformatf("STATUS %0h with FRAME_START, and no frame started since the AHB reset", value));
     end
     if (status_mode == STATUS_EXACT) begin
       note($sformatf("final RATIO %0d, FRAME_COUNT %0d and STATUS %0h", final_words[0], final_words[2], status));
     end else if (status_mode == STATUS_READ_ERROR) begin
-      note($sformatf("final RATIO %0d, FRAME_COUNT %0d and READ_ERROR", final_words[0], final_words[2]));
+      note($sformatf("final RATIO %0d, FRAME_COUNT %0d, READ_ERROR and FRAME_START", final_words[0], final_words[2]));
+    end else if (status_mode == STATUS_NO_FRAME_START) begin
+      note($sformatf("final RATIO %0d and FRAME_COUNT %0d, FRAME_START clear since the AHB reset", final_words[0], final_words[2]));
     end else begin
       note($sformatf("final RATIO %0d and FRAME_COUNT %0d", final_words[0], final_words[2]));
     end
@@ -1190,9 +1454,11 @@
     int whole_case;
     load_case("workload");
     set_full_rate();
+    clear_stop = 4;
     start_case(0, 1'b0);
     finish_case("workload");
     check_final(STATUS_EXACT);
+    check_clear_sweeps();
     if (site_count <= SUSTAINED_SITE) begin
       fail($sformatf("case workload has %0d sites, none after band 4", site_count));
       return;
@@ -1230,20 +1496,28 @@
     load_case("stalls");
     set_stalls();
     hold_input_in_first_band();
+    clear_stop = 5;
     start_case(30, 1'b0);
     hold_output_until_input_waits();
     finish_case("stalls");
     check_final(STATUS_EXACT);
+    check_clear_sweeps();
     replay_with_slow_fabric();
   endtask
 
   task automatic run_frames();
     load_case("frames");
     set_full_rate();
-    start_case(ALTERNATE, 1'b0);
+    ahb_lock();
+    write_register(REG_IRQ_ENABLE, FRAME_START);
+    ahb_unlock();
+    start_case(ALTERNATE, 1'b0, 1'b1);
     fork offer_frame_after_last(); join_none
     finish_case("frames");
     check_final(STATUS_EXACT);
+    if (frame_start_races != frame_count - 1) begin
+      fail($sformatf("%0d of %0d frame starts met W1C writes of FRAME_START", frame_start_races, frame_count - 1));
+    end
   endtask
 
   // Disables frame starts, resets the core alone, then plays the case afresh.
@@ -1282,6 +1556,7 @@
     int target;
     int tries;
     int failures_before;
+    logic [31:0] value;
     load_case("resets");
     set_full_rate();
 
@@ -1304,6 +1579,8 @@
     ahb_lock();
     write_register(REG_CTRL, register_image[REG_CTRL / 4] & ~32'h1);
     repeat (20) @(ahb_edge);
+    ahb_read(REG_STATUS, value);
+    if (!value[3]) fail("FRAME_START clear before the core reset, after the case's first word");
     wait (out_count > 0 || pix_taken >= word_count - 64);
 
     // reset with bursts outstanding and a pixel word in transfer
@@ -1331,6 +1608,18 @@
     if (failures == failures_before) begin
       note("pix_ready, bay_valid low and no new read address from the synchronized core reset to its release");
     end
+
+    // FRAME_START and irq across the core reset
+    ahb_read(REG_STATUS, value);
+    if (!value[3]) fail("FRAME_START lost in the core reset");
+    write_register(REG_IRQ_ENABLE, FRAME_START);
+    repeat (4) @(ahb_edge);
+    if (irq !== 1'b1) fail("irq low with FRAME_START kept across the core reset and enabled");
+    ahb_write(REG_STATUS, FRAME_START);
+    repeat (4) @(ahb_edge);
+    if (irq !== 1'b0) fail("irq high after FRAME_START was cleared");
+    expect_register(REG_STATUS, 32'h0, "after clearing FRAME_START");
+    write_register(REG_IRQ_ENABLE, 32'h5);
     ahb_unlock();
 
     // fresh case, its first word offered from the first cycle after the reset
@@ -1340,11 +1629,21 @@
     end else begin
       note("first word offered from the core reset on and not taken until CTRL.ENABLE is written 1");
     end
+    ahb_lock();
+    ahb_read(REG_STATUS, value);
+    ahb_unlock();
+    if (value[3]) begin
+      fail("FRAME_START set after the core reset with no word taken");
+    end else begin
+      note("FRAME_START kept across the core reset, cleared by writing one, and not set again before a word is taken");
+    end
     start_case(0, 1'b1);
     finish_case("after core reset");
     check_final(STATUS_EXACT);
     if (burst_count != 0) fail($sformatf("%0d bursts never drained", burst_count));
     check_start_phases();
+    check_clear_sweeps();
+    core_reset_near_frame_start();
   endtask
 
   // Band-start latency
@@ -1378,8 +1677,10 @@
       pulse_resets(1'b1, 1'b0, 1'b0);
       pix_start_cycle = cycle + longint'(START_DELAY + k);
       ahb_unlock();
+      clear_stop = k;
       start_case(0, 1'b0);
       finish_case($sformatf("start phase %0d", k));
+      clear_stop = -1;
 
       // The phase is the bench's only if the first word was offered on time.
       if (first_in_cycle != pix_start_cycle + 1) begin
@@ -1413,6 +1714,166 @@
     end
   endtask
 
+  // Frame starts near a reset
+
+  // Resets the core with the pixel source stopped, then offers frame 0 of
+  // the loaded case from start_delay cycles after the reset, with STATUS
+  // cleared and the case's registers written.
+  task automatic restart_frame(input int start_delay);
+    phase++;
+    ahb_lock();
+    ahb_write(REG_CTRL, register_image[REG_CTRL / 4] & ~32'h1);
+    repeat (20) @(ahb_edge);
+    out_check = 1'b0;
+    pix_enabled = 1'b0;
+    pix_restart = 1'b1;
+    out_restart = 1'b1;
+    wait_after_core_edge();
+    pulse_resets(1'b1, 1'b0, 1'b0);
+    pix_start_cycle = cycle + longint'(start_delay);
+    write_register(REG_STATUS, STATUS_BITS);
+    register_image[REG_STATUS / 4] = 32'h0;
+    write_frame_registers(0);
+    frame_written[0] = 1'b1;
+    ahb_unlock();
+    pix_enabled = 1'b1;
+  endtask
+
+  task automatic wait_core_cycle(input longint target);
+    while (cycle < target) @(posedge core_clk);
+    #0.2;
+    wait_quiet();
+  endtask
+
+  // Bit 3 set within the crossing's delay of the first word, and irq from it
+  task automatic expect_frame_start(input string what);
+    logic [31:0] value;
+    wait (pix_taken > 0);
+    repeat (STATUS_DELAY) @(ahb_edge);
+    ahb_lock();
+    ahb_read(REG_STATUS, value);
+    repeat (4) @(ahb_edge);
+    if (!value[3]) begin
+      fail($sformatf("FRAME_START clear %0d hclk cycles after the first word %s", STATUS_DELAY, what));
+    end else if (irq !== 1'b1) begin
+      fail($sformatf("irq low with FRAME_START set and enabled, first word %s", what));
+    end
+    ahb_write(REG_STATUS, FRAME_START);
+    repeat (4) @(ahb_edge);
+    if (irq !== 1'b0) fail($sformatf("irq high after FRAME_START was cleared, first word %s", what));
+    ahb_unlock();
+  endtask
+
+  // An event that has not reached STATUS when core_rst_n falls may be set
+  // or lost, so bit 3 is cleared 16 hclk cycles after the release, when
+  // nothing from before the reset can still arrive. The reset falls from 4
+  // cycles before to 18 after the first word is taken, and the first word
+  // taken after it must set bit 3. Answers pending_lost.
+  task automatic core_reset_near_frame_start();
+    logic [31:0] value;
+    int failures_before;
+    int taken_first;
+    load_case("resets");
+    set_full_rate();
+    failures_before = failures;
+    taken_first = 0;
+    for (int k = 0; k < 12; k++) begin
+      restart_frame(400);
+      wait_core_cycle(pix_start_cycle + longint'(2 * k - 3));
+      if (pix_taken > 0) taken_first++;
+      pix_enabled = 1'b0;
+      pix_restart = 1'b1;
+      out_restart = 1'b1;
+      ahb_lock();
+      pulse_resets(1'b1, 1'b0, 1'b0);
+      repeat (STATUS_DELAY) @(ahb_edge);
+      write_register(REG_IRQ_ENABLE, FRAME_START);
+      ahb_write(REG_STATUS, FRAME_START);
+      ahb_read(REG_STATUS, value);
+      if (value[3]) fail($sformatf("FRAME_START set again %0d hclk cycles after core reset %0d with no word taken", STATUS_DELAY, k));
+      frame_written[0] = 1'b1;
+      pix_start_cycle = cycle;
+      pix_enabled = 1'b1;
+      ahb_unlock();
+      expect_frame_start($sformatf("after core reset %0d", k));
+    end
+    pix_start_cycle = 0;
+    if (failures == failures_before) begin
+      note($sformatf("FRAME_START set by the first word after each of 12 core resets from 4 cycles before to 18 after a frame's first word (%0d of them after it was taken)",
+                     taken_first));
+    end
+  endtask
+
+  // hresetn falls from 3 hclk cycles before to 40 after a frame's first
+  // word. IRQ_ENABLE must then read 0, and STATUS too when the event
+  // reached it 32 or more hclk cycles before the reset, twice the
+  // crossing's delay, since a later one may be set after the release or
+  // lost. An event from before the reset can arrive only while the last
+  // bundle is captured, within 16 hclk cycles, so after 32 cycles bit 3 is
+  // cleared and must stay clear until the next frame start, which must set
+  // it. Answers enable_bit3_kept_in_reset, status_bit3_kept_in_reset,
+  // pending_kept_at_load and pending_lost.
+  task automatic ahb_reset_near_frame_start();
+    logic [31:0] value;
+    longint offset;
+    int failures_before;
+    load_case("resets");
+    set_full_rate();
+    failures_before = failures;
+    for (int k = 0; k < 16; k++) begin
+      restart_frame(400);
+      offset = longint'(8 * k - 8);
+      wait_core_cycle(pix_start_cycle + 1 + offset);
+      ahb_lock();
+      pulse_resets(1'b0, 1'b0, 1'b1);
+      ahb_read(REG_IRQ_ENABLE, value);
+      if (value != 32'h0) fail($sformatf("IRQ_ENABLE %08h after AHB reset %0d near a frame start", value, k));
+      ahb_read(REG_STATUS, value);
+      if (real'(offset) * core_period >= 2.0 * STATUS_DELAY * HCLK_PERIOD && value != 32'h0) begin
+        fail($sformatf("STATUS %08h after AHB reset %0d, %0d core cycles after the first word", value, k, offset));
+      end
+      repeat (2 * STATUS_DELAY) @(ahb_edge);
+      ahb_write(REG_STATUS, FRAME_START);
+      register_image[REG_IRQ_ENABLE / 4] = FRAME_START;
+      restore_registers();
+      repeat (2 * STATUS_DELAY) @(ahb_edge);
+      ahb_read(REG_STATUS, value);
+      if (value[3]) fail($sformatf("FRAME_START set again after AHB reset %0d with no frame start", k));
+      ahb_unlock();
+
+      restart_frame(400);
+      expect_frame_start($sformatf("after AHB reset %0d", k));
+    end
+    pix_start_cycle = 0;
+    if (failures == failures_before) begin
+      note("IRQ_ENABLE and STATUS zero after 16 AHB resets near a frame start, and FRAME_START set by the next frame start");
+    end
+  endtask
+
+  // aresetn does not stop the pixel input, so a frame start taken while the
+  // AXI port is in reset still sets bit 3. The reset falls from 9 cycles
+  // before the cycle that takes the first word to that cycle. Answers
+  // pending_lost.
+  task automatic axi_reset_across_frame_start();
+    int failures_before;
+    load_case("resets");
+    set_full_rate();
+    failures_before = failures;
+    for (int k = 0; k < 10; k++) begin
+      restart_frame(400);
+      ahb_lock();
+      write_register(REG_IRQ_ENABLE, FRAME_START);
+      ahb_unlock();
+      wait_core_cycle(pix_start_cycle - 8 + longint'(k));
+      pulse_resets(1'b0, 1'b1, 1'b0);
+      expect_frame_start($sformatf("across AXI reset %0d", k));
+    end
+    pix_start_cycle = 0;
+    if (failures == failures_before) begin
+      note("FRAME_START set and irq high after 10 AXI resets across a frame's first word");
+    end
+  endtask
+
   task automatic run_axi_reset();
     int target;
     int tries;
@@ -1461,12 +1922,14 @@
     end
     check_final(STATUS_READ_ERROR);
     fallback_allowed = 1'b0;
+    axi_reset_across_frame_start();
     replay_after_core_reset("after AXI reset and core reset");
   endtask
 
   task automatic run_ahb_reset();
     int target;
     bit complete;
+    bit irq_at_release;
     logic [31:0] value;
     load_case("resets");
     set_full_rate();
@@ -1476,6 +1939,13 @@
     wait (pix_taken >= target);
     ahb_lock();
 
+    // FRAME_START of the case's frame, enabled into irq
+    ahb_read(REG_STATUS, value);
+    if (!value[3]) fail("FRAME_START clear before the AHB reset, after the case's first word");
+    write_register(REG_IRQ_ENABLE, FRAME_START);
+    repeat (4) @(ahb_edge);
+    if (irq !== 1'b1) fail("irq low with FRAME_START set and enabled before the AHB reset");
+
     // reset during register reads, with HREADYOUT high
     for (int i = 0; i < MAX_SEQUENCE; i++) ahb_set(i, 1'b0, 12'(4 * (i % REGISTERS)), 32'h0);
     fork
@@ -1487,10 +1957,12 @@
         if (!ahb_hreadyout) fail("HREADYOUT low when the AHB reset was asserted");
         $display("AHB reset at cycle %0d: %0d sites out", cycle, out_count);
         pulse_resets(1'b0, 1'b0, 1'b1);
+        irq_at_release = irq;
         first_cycle_access("hresetn rises", 32'h6);
       end
     join
     if (complete) fail("register reads ran through the AHB reset");
+    if (irq_at_release !== 1'b0) fail("irq high as hresetn rises");
 
     // registers back to their reset values, then restored
     expect_register(REG_CTRL, RESET_VALUE[1], "after the AHB reset");
@@ -1498,13 +1970,16 @@
     expect_register(REG_RATIO_INIT, RESET_VALUE[3], "after the AHB reset");
     ahb_read(REG_ID, value);
     if (value != RESET_VALUE[0]) fail($sformatf("ID reads %08h after the AHB reset", value));
+    ahb_read(REG_STATUS, value);
+    if (value[3]) fail("FRAME_START set after the AHB reset");
     register_image[REG_IRQ_ENABLE / 4] = 32'h0;
     restore_registers();
     note("CTRL, MERGE and RATIO_INIT at their reset values after the AHB reset");
     ahb_unlock();
 
     finish_case("across the AHB reset");
-    check_final(STATUS_UNCHECKED);
+    check_final(STATUS_NO_FRAME_START);
+    ahb_reset_near_frame_start();
     replay_after_core_reset("after AHB reset and core reset");
   endtask
 
@@ -2112,9 +2587,9 @@
     note("unaligned PREV_BASE and PREV_STRIDE read back with bits 8:0 zero");
 
     // STATUS cannot be set by software, irq follows STATUS & IRQ_ENABLE
-    ahb_write(REG_STATUS, 32'h7);
+    ahb_write(REG_STATUS, 32'hFFFFFFFF);
     expect_register(REG_STATUS, 32'h0, "STATUS after writing ones with no event");
-    ahb_write(REG_IRQ_ENABLE, 32'h7);
+    ahb_write(REG_IRQ_ENABLE, STATUS_BITS);
     repeat (4) @(ahb_edge);
     if (irq !== 1'b0) fail("irq high with STATUS zero");
     ahb_write(REG_IRQ_ENABLE, 32'h0);
@@ -2162,28 +2637,42 @@
     ahb_write(REG_IRQ_ENABLE, 32'h0);
     repeat (4) @(ahb_edge);
     if (irq !== 1'b0) fail("irq high with IRQ_ENABLE zero");
-    for (int bit_index = 0; bit_index < 3; bit_index++) begin
-      if (status[bit_index]) begin
-        ahb_write(REG_IRQ_ENABLE, 32'(1 << bit_index));
-        repeat (4) @(ahb_edge);
-        if (irq !== 1'b1) fail($sformatf("irq low with STATUS bit %0d and its enable set", bit_index));
-      end
+    if (!status[3]) fail($sformatf("STATUS %0h without FRAME_START after the case", status));
+    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+      ahb_write(REG_IRQ_ENABLE, 32'(1 << bit_index));
+      repeat (4) @(ahb_edge);
+      if (irq !== status[bit_index]) fail($sformatf("irq %0d with STATUS %0h and IRQ_ENABLE bit %0d alone", irq, status, bit_index));
     end
-    ahb_write(REG_IRQ_ENABLE, 32'h7);
+    ahb_write(REG_IRQ_ENABLE, STATUS_BITS);
     ahb_write(REG_STATUS, 32'h0);
     expect_register(REG_STATUS, status, "STATUS after writing zero");
-    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
+    ahb_write(REG_STATUS, ~STATUS_BITS);
+    expect_register(REG_STATUS, status, "STATUS after writing ones above FRAME_START");
+    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
       status[bit_index] = 1'b0;
       ahb_write(REG_STATUS, 32'(1 << bit_index));
       expect_register(REG_STATUS, status, $sformatf("STATUS after clearing bit %0d", bit_index));
       repeat (4) @(ahb_edge);
-      if (irq !== (status != 32'h0)) fail($sformatf("irq %0d with STATUS %0h and IRQ_ENABLE 7", irq, status));
+      if (irq !== (status != 32'h0)) fail($sformatf("irq %0d with STATUS %0h and IRQ_ENABLE F", irq, status));
     end
     ahb_write(REG_IRQ_ENABLE, 32'h0);
     note("STATUS bits clear one at a time by writing one, irq follows STATUS and IRQ_ENABLE");
 
     access_in_scan_mode();
     access_at_ahb_release();
+
+    // IRQ_ENABLE with FRAME_START across an AHB reset
+    write_register(REG_IRQ_ENABLE, STATUS_BITS);
+    expect_register(REG_IRQ_ENABLE, STATUS_BITS, "before an AHB reset");
+    @(ahb_edge);
+    #0.3;
+    wait_quiet();
+    pulse_resets(1'b0, 1'b0, 1'b1);
+    repeat (4) @(ahb_edge);
+    expect_register(REG_IRQ_ENABLE, 32'h0, "after an AHB reset");
+    expect_register(REG_STATUS, 32'h0, "after an AHB reset");
+    register_image[REG_IRQ_ENABLE / 4] = 32'h0;
+    note("IRQ_ENABLE with FRAME_START enabled reads zero after an AHB reset");
     access_after_waited_idle();
     vectors_read_twice();
     sequential_burst();
@@ -2196,9 +2685,11 @@
   task automatic run_limits();
     load_case("limits");
     set_full_rate();
+    clear_stop = 6;
     start_case(0, 1'b0);
     finish_case("limits");
     check_final(STATUS_EXACT);
+    check_clear_sweeps();
     check_vectors();
   endtask
 
@@ -2206,9 +2697,11 @@
     load_case("errors");
     set_full_rate();
     axi_latency_max = 20;
+    clear_stop = 8;
     start_case(0, 1'b0);
     finish_case("errors");
     check_final(STATUS_EXACT);
+    check_clear_sweeps();
     note($sformatf("%0d bursts served, %0d of them with SLVERR on their first beat", bursts_accepted, error_bursts));
   endtask
 
@@ -2219,6 +2712,7 @@
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_root));
     random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
     if (random_state == 32'h0) random_state = 32'h1;
     foreach (frame_written[f]) frame_written[f] = 1'b0;
