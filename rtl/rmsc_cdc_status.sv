// Status crossing from core_clk to hclk. Events are collected on the core
// side until the next bundle leaves, and the bundle crosses under the same
// four-phase handshake as the configuration. The hclk side keeps the last
// ratio and frame count and passes the events on for one cycle.
module rmsc_cdc_status
  import rmsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tag_error,
  input  logic        read_error,
  input  logic        frame_done,
  input  logic        frame_start,
  input  logic [10:0] ratio,
  input  logic [15:0] frame_count,

  input  logic        hclk,
  input  logic        hclk_rst_n,
  output status_t     status,
  output logic        status_update
);

  logic       request_reg;
  logic       acknowledge_reg;
  logic       request_sync;
  logic       acknowledge_sync;
  logic [3:0] quiet_count_reg;
  logic       quiet;
  logic       load;
  logic       capture;
  logic [3:0] new_events;
  logic [3:0] pending_events_reg;
  logic       transfer_clock;
  logic       status_clock;
  status_t    transfer_reg;
  status_t    status_reg;
  logic       update_reg;

  // core side
  rmsc_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge_reg),
    .data_out (acknowledge_sync)
  );

  // A core reset can drop the request before hclk has seen it, and hclk may
  // then still capture for three of its cycles. We hold the transfer
  // register for 15 core cycles after the reset, which covers that at both
  // clock rates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count_reg <= 4'd0;
    end else if (!quiet) begin
      quiet_count_reg <= quiet_count_reg + 4'd1;
    end
  end

  assign quiet = &quiet_count_reg;
  assign load  = rst_n & quiet & ~request_reg & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_reg <= 1'b0;
    end else if (load) begin
      request_reg <= 1'b1;
    end else if (acknowledge_sync) begin
      request_reg <= 1'b0;
    end
  end

  // event collection
  assign new_events = {frame_start, tag_error, read_error, frame_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_events_reg <= 4'b0000;
    end else if (load) begin
      pending_events_reg <= 4'b0000;
    end else begin
      pending_events_reg <= pending_events_reg | new_events;
    end
  end

  // No flop behind this gate has a reset, so it is not forced on in reset.
  rmsc_icg u_transfer_gate (
    .clk_in      (clk),
    .enable      (load),
    .force_on    (1'b0),
    .test_enable (scan_en),
    .clk_out     (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    transfer_reg.frame_start <= pending_events_reg[3] | frame_start;
    transfer_reg.tag_error   <= pending_events_reg[2] | tag_error;
    transfer_reg.read_error  <= pending_events_reg[1] | read_error;
    transfer_reg.frame_done  <= pending_events_reg[0] | frame_done;
    transfer_reg.ratio       <= ratio;
    transfer_reg.frame_count <= frame_count;
  end

  // hclk side
  rmsc_sync u_request_sync (
    .clk      (hclk),
    .data_in  (request_reg),
    .data_out (request_sync)
  );

  assign capture = request_sync & ~acknowledge_reg;

  // The acknowledge is high in reset, so a bundle that waited through an
  // AHB reset is acknowledged without a capture.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      acknowledge_reg <= 1'b1;
      update_reg      <= 1'b0;
    end else begin
      acknowledge_reg <= request_sync;
      update_reg      <= capture;
    end
  end

  rmsc_icg u_status_gate (
    .clk_in      (hclk),
    .enable      (capture),
    .force_on    (~hclk_rst_n),
    .test_enable (scan_en),
    .clk_out     (status_clock)
  );

  // RATIO and FRAME_COUNT read zero after an AHB reset until the next bundle
  always_ff @(posedge status_clock) begin
    if (!hclk_rst_n) begin
      status_reg.ratio       <= 11'd0;
      status_reg.frame_count <= 16'd0;
    end else begin
      status_reg.ratio       <= transfer_reg.ratio;
      status_reg.frame_count <= transfer_reg.frame_count;
    end
  end

  always_ff @(posedge status_clock) begin
    status_reg.frame_start <= transfer_reg.frame_start;
    status_reg.tag_error  <= transfer_reg.tag_error;
    status_reg.read_error <= transfer_reg.read_error;
    status_reg.frame_done <= transfer_reg.frame_done;
  end

  assign status        = status_reg;
  assign status_update = update_reg;

endmodule
