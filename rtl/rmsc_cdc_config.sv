// Configuration crossing from hclk to core_clk. The hclk side loads the
// register view into a transfer register and raises a request, and the core
// side copies the bundle into its live copy and acknowledges. The four-phase
// handshake repeats without pause, so a register write reaches the live copy
// within about eight hclk cycles. The pixel input can hold a capture back
// for the cycle in which it hands over a frame's first word.
module rmsc_cdc_config
  import rmsc_pkg::*;
(
  input  logic    hclk,
  input  logic    hclk_rst_n,
  input  config_t register_config,

  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,
  input  logic    capture_hold,
  output logic    capture_pending,
  output config_t live_config
);

  logic    request_reg;
  logic    acknowledge_reg;
  logic    request_sync;
  logic    acknowledge_sync;
  logic    load;
  logic    capture;
  logic    transfer_clock;
  logic    live_clock;
  config_t transfer_reg;
  config_t live_reg;
  logic    live_enable_reg;

  // hclk side
  rmsc_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge_reg),
    .data_out (acknowledge_sync)
  );

  // The transfer register loads only at the edge where the request rises,
  // never during reset, so a bundle the core may still be capturing stays
  // put for the whole reset.
  assign load = hclk_rst_n & ~request_reg & ~acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request_reg <= 1'b0;
    end else if (load) begin
      request_reg <= 1'b1;
    end else if (acknowledge_sync) begin
      request_reg <= 1'b0;
    end
  end

  // No flop behind this gate has a reset, so it is not forced on in reset.
  rmsc_icg u_transfer_gate (
    .clk_in      (hclk),
    .enable      (load),
    .force_on    (1'b0),
    .test_enable (scan_en),
    .clk_out     (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    transfer_reg <= register_config;
  end

  // core side
  rmsc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_reg),
    .data_out (request_sync)
  );

  // The acknowledge rises only with a capture. It is high in reset, so a
  // request that waited through a core reset is acknowledged without a
  // capture, and the first bundle taken after the reset is loaded after it.
  assign capture_pending = request_sync & ~acknowledge_reg;
  assign capture         = capture_pending & ~capture_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_reg <= 1'b1;
    end else begin
      acknowledge_reg <= request_sync & (acknowledge_reg | ~capture_hold);
    end
  end

  // ENABLE stays low after a core reset until a bundle arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_enable_reg <= 1'b0;
    end else if (capture) begin
      live_enable_reg <= transfer_reg.enable;
    end
  end

  rmsc_icg u_live_gate (
    .clk_in      (clk),
    .enable      (capture),
    .force_on    (1'b0),
    .test_enable (scan_en),
    .clk_out     (live_clock)
  );

  always_ff @(posedge live_clock) begin
    live_reg <= transfer_reg;
  end

  always_comb begin
    live_config        = live_reg;
    live_config.enable = live_enable_reg;
  end

endmodule
