--- a/rtl/rmsc.sv
+++ b/rtl/rmsc.sv
@@ -102,6 +102,7 @@
   logic        tag_error;
   logic        read_error;
   logic        frame_done;
+  logic        frame_start;
   logic [10:0] ratio;
   logic [15:0] frame_count;
 
@@ -147,6 +148,7 @@
     .tag_error     (tag_error),
     .read_error    (read_error),
     .frame_done    (frame_done),
+    .frame_start   (frame_start),
     .ratio         (ratio),
     .frame_count   (frame_count),
     .hclk          (hclk),
@@ -226,6 +228,7 @@
     .fetch            (fetch),
     .fetch_ready      (fetch_ready),
     .tag_error        (tag_error),
+    .frame_start      (frame_start),
     .ratio            (ratio)
   );
 
--- a/rtl/rmsc_ahb_regs.sv
+++ b/rtl/rmsc_ahb_regs.sv
@@ -95,8 +95,8 @@
   logic [11:0] sat_log_reg;
   logic [22:0] prev_base_reg;
   logic [22:0] prev_stride_reg;
-  logic [2:0]  status_reg;
-  logic [2:0]  irq_enable_reg;
+  logic [3:0]  status_reg;
+  logic [3:0]  irq_enable_reg;
 
   logic [2:0]  ctrl_next;
   logic [5:0]  bands_m1_next;
@@ -107,10 +107,10 @@
   logic [11:0] sat_log_next;
   logic [22:0] prev_base_next;
   logic [22:0] prev_stride_next;
-  logic [2:0]  status_next;
-  logic [2:0]  irq_enable_next;
-  logic [2:0]  status_events;
-  logic [2:0]  status_clear;
+  logic [3:0]  status_next;
+  logic [3:0]  irq_enable_next;
+  logic [3:0]  status_events;
+  logic [3:0]  status_clear;
 
   logic        geometry_clock;
   logic        ratio_init_clock;
@@ -173,19 +173,19 @@
   assign sat_log_next      = write_select_reg[MERGE] ? ahb_hwdata[27:16] : sat_log_reg;
   assign prev_base_next    = write_select_reg[PREV_BASE] ? ahb_hwdata[31:9] : prev_base_reg;
   assign prev_stride_next  = write_select_reg[PREV_STRIDE] ? ahb_hwdata[31:9] : prev_stride_reg;
-  assign irq_enable_next   = write_select_reg[IRQ_ENABLE] ? ahb_hwdata[2:0] : irq_enable_reg;
+  assign irq_enable_next   = write_select_reg[IRQ_ENABLE] ? ahb_hwdata[3:0] : irq_enable_reg;
 
   // An event in the cycle of a W1C write of its bit wins.
-  assign status_events = status_update ? {status.frame_done, status.read_error, status.tag_error} : 3'b000;
-  assign status_clear  = write_select_reg[STATUS] ? ahb_hwdata[2:0] : 3'b000;
+  assign status_events = status_update ? {status.frame_start, status.frame_done, status.read_error, status.tag_error} : 4'b0000;
+  assign status_clear  = write_select_reg[STATUS] ? ahb_hwdata[3:0] : 4'b0000;
   assign status_next   = (status_reg & ~status_clear) | status_events;
 
   // small registers
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       ctrl_reg       <= 3'd0;
-      status_reg     <= 3'd0;
-      irq_enable_reg <= 3'd0;
+      status_reg     <= 4'd0;
+      irq_enable_reg <= 4'd0;
       irq_reg        <= 1'b0;
     end else begin
       ctrl_reg       <= ctrl_next;
@@ -293,8 +293,8 @@
       4'(MERGE):       read_value = {4'd0, sat_log_next, 4'd0, cost_shift_next, short_weight_next};
       4'(PREV_BASE):   read_value = {prev_base_next, 9'd0};
       4'(PREV_STRIDE): read_value = {prev_stride_next, 9'd0};
-      4'(STATUS):      read_value[2:0] = status_next;
-      4'(IRQ_ENABLE):  read_value[2:0] = irq_enable_next;
+      4'(STATUS):      read_value[3:0] = status_next;
+      4'(IRQ_ENABLE):  read_value[3:0] = irq_enable_next;
       4'(RATIO):       read_value[10:0] = status.ratio;
       4'(FRAME_COUNT): read_value[15:0] = status.frame_count;
       default:         read_value = 32'd0;
--- a/rtl/rmsc_cdc_status.sv
+++ b/rtl/rmsc_cdc_status.sv
@@ -11,6 +11,7 @@
   input  logic        tag_error,
   input  logic        read_error,
   input  logic        frame_done,
+  input  logic        frame_start,
   input  logic [10:0] ratio,
   input  logic [15:0] frame_count,
 
@@ -28,8 +29,8 @@
   logic       quiet;
   logic       load;
   logic       capture;
-  logic [2:0] new_events;
-  logic [2:0] pending_events_reg;
+  logic [3:0] new_events;
+  logic [3:0] pending_events_reg;
   logic       transfer_clock;
   logic       status_clock;
   status_t    transfer_reg;
@@ -69,13 +70,13 @@
   end
 
   // event collection
-  assign new_events = {tag_error, read_error, frame_done};
+  assign new_events = {frame_start, tag_error, read_error, frame_done};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pending_events_reg <= 3'b000;
+      pending_events_reg <= 4'b0000;
     end else if (load) begin
-      pending_events_reg <= 3'b000;
+      pending_events_reg <= 4'b0000;
     end else begin
       pending_events_reg <= pending_events_reg | new_events;
     end
@@ -91,6 +92,7 @@
   );
 
   always_ff @(posedge transfer_clock) begin
+    transfer_reg.frame_start <= pending_events_reg[3] | frame_start;
     transfer_reg.tag_error   <= pending_events_reg[2] | tag_error;
     transfer_reg.read_error  <= pending_events_reg[1] | read_error;
     transfer_reg.frame_done  <= pending_events_reg[0] | frame_done;
@@ -137,6 +139,7 @@
   end
 
   always_ff @(posedge status_clock) begin
+    status_reg.frame_start <= transfer_reg.frame_start;
     status_reg.tag_error  <= transfer_reg.tag_error;
     status_reg.read_error <= transfer_reg.read_error;
     status_reg.frame_done <= transfer_reg.frame_done;
--- a/rtl/rmsc_pix_in.sv
+++ b/rtl/rmsc_pix_in.sv
@@ -49,6 +49,7 @@
   input  logic                 fetch_ready,
 
   output logic                 tag_error,
+  output logic                 frame_start,
   output logic [10:0]          ratio
 );
 
@@ -200,6 +201,8 @@
   end
 
   // Configuration capture at the frame's first word
+  assign frame_start = take_valid && take_at_first;
+
   rmsc_icg u_pending_gate (
     .clk_in      (clk),
     .enable      (take_valid && take_at_first),
--- a/rtl/rmsc_pkg.sv
+++ b/rtl/rmsc_pkg.sv
@@ -24,6 +24,7 @@
 
   // Status crossing from core_clk to hclk
   typedef struct packed {
+    logic        frame_start;
     logic        tag_error;
     logic        read_error;
     logic        frame_done;
