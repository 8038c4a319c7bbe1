// The remosaic adds the tag byte to each site and sends it on the Bayer
// output. A site enters the pin register when that register is empty or
// being taken, and otherwise waits in the skid register. The ready towards
// the infill is the skid register's empty flag, so it is registered, and the
// stream still runs at one site a cycle while the sink is ready.
module rmsc_remosaic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sites from the infill
  input  logic        site_valid,
  input  logic [15:0] site_value,
  input  logic        site_block_first,
  input  logic        site_band_first,
  input  logic        site_stripe_first,
  input  logic        site_frame_first,
  input  logic        site_frame_last,
  input  logic        site_fallback,
  output logic        site_ready,

  // Bayer output pins
  output logic        bay_valid,
  input  logic        bay_ready,
  output logic [23:0] bay_data,

  output logic        frame_done,
  output logic [15:0] frame_count
);

  localparam int FRAME_LAST_BIT = 20;

  logic [21:0] incoming;
  logic        push;
  logic        output_load;
  logic        skid_valid;
  logic        skid_clock;
  logic [21:0] skid_data;
  logic [21:0] output_data;

  // Tag byte
  assign incoming = {site_fallback, site_frame_last, site_frame_first,
                     site_stripe_first, site_band_first, site_block_first,
                     site_value};

  // Skid and pin registers
  // bay_ready is used in the same cycle to reload the pin register, since a
  // held site must change at the very edge that takes it to keep one site a
  // cycle. It reaches only the load select of these registers and the
  // frame-end flag.
  assign site_ready  = !skid_valid;
  assign push        = site_valid && !skid_valid;
  assign output_load = !bay_valid || bay_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bay_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      bay_valid  <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  rmsc_icg u_skid_gate (
    .clk_in      (clk),
    .enable      (push),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= incoming;
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_data <= skid_valid ? skid_data : incoming;
    end
  end

  assign bay_data = {2'b00, output_data};

  // Frame end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= bay_valid && bay_ready && bay_data[FRAME_LAST_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule
