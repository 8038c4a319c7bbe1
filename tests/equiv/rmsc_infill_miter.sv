// Infill against its mutant, compared at every output in every cycle
module rmsc_infill_miter (
  input logic          rst_n_next,
  input logic          block_valid_next,
  input logic [255:0]  block_next,
  input logic [1:0]    tile_ready_next,
  input logic [1:0]    tile_error_next,
  input logic [63:0]   tile_read_data_next,
  input logic          site_ready_next
);

  // Clock and inputs
  // As for the pixel input: the clock toggles at every solver step, the free
  // inputs are taken at its rising edge, the first edge resets both copies
  // and scan shift is left out.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic         started = 1'b0;
  logic         rst_n = 1'b0;
  logic         block_valid = 1'b0;
  logic [255:0] block = '0;
  logic [1:0]   tile_ready = '0;
  logic [1:0]   tile_error = '0;
  logic [63:0]  tile_read_data = '0;
  logic         site_ready = 1'b0;

  always @(posedge clk) begin
    started        <= 1'b1;
    rst_n          <= started && rst_n_next;
    block_valid    <= block_valid_next;
    block          <= block_next;
    tile_ready     <= tile_ready_next;
    tile_error     <= tile_error_next;
    tile_read_data <= tile_read_data_next;
    site_ready     <= site_ready_next;
  end

  // Outputs of both copies, in port order
  localparam int WIDTH = 1 + 1 + 1 + 8 + 1 + 1 + 1 + 16 + 6;

  logic [WIDTH-1:0] gold_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  rmsc_infill_gold gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .block_valid         (block_valid),
    .block               (block),
    .block_ready         (gold_outputs[0]),
    .tile_ready          (tile_ready),
    .tile_error          (tile_error),
    .tile_read_valid     (gold_outputs[1]),
    .tile_read_parity    (gold_outputs[2]),
    .tile_read_address   (gold_outputs[10:3]),
    .tile_read_data      (tile_read_data),
    .tile_release_valid  (gold_outputs[11]),
    .tile_release_parity (gold_outputs[12]),
    .site_valid          (gold_outputs[13]),
    .site_value          (gold_outputs[29:14]),
    .site_block_first    (gold_outputs[30]),
    .site_band_first     (gold_outputs[31]),
    .site_stripe_first   (gold_outputs[32]),
    .site_frame_first    (gold_outputs[33]),
    .site_frame_last     (gold_outputs[34]),
    .site_fallback       (gold_outputs[35]),
    .site_ready          (site_ready)
  );

  rmsc_infill_mutant mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .block_valid         (block_valid),
    .block               (block),
    .block_ready         (mutant_outputs[0]),
    .tile_ready          (tile_ready),
    .tile_error          (tile_error),
    .tile_read_valid     (mutant_outputs[1]),
    .tile_read_parity    (mutant_outputs[2]),
    .tile_read_address   (mutant_outputs[10:3]),
    .tile_read_data      (tile_read_data),
    .tile_release_valid  (mutant_outputs[11]),
    .tile_release_parity (mutant_outputs[12]),
    .site_valid          (mutant_outputs[13]),
    .site_value          (mutant_outputs[29:14]),
    .site_block_first    (mutant_outputs[30]),
    .site_band_first     (mutant_outputs[31]),
    .site_stripe_first   (mutant_outputs[32]),
    .site_frame_first    (mutant_outputs[33]),
    .site_frame_last     (mutant_outputs[34]),
    .site_fallback       (mutant_outputs[35]),
    .site_ready          (site_ready)
  );

  // Tile flags
  // With TILE_FLAGS, a ready tile keeps its flags until the infill releases
  // it or a core reset clears it, as the AXI read master's tile states do.
`ifdef TILE_FLAGS
  logic [1:0] released;

  assign released[0] = gold_outputs[11] && !gold_outputs[12];
  assign released[1] = gold_outputs[11] && gold_outputs[12];

  always @* begin
    if (rst_n && tile_ready[0] && !released[0]) begin
      tile_0_kept: assume (tile_ready_next[0] && tile_error_next[0] == tile_error[0]);
    end
    if (rst_n && tile_ready[1] && !released[1]) begin
      tile_1_kept: assume (tile_ready_next[1] && tile_error_next[1] == tile_error[1]);
    end
  end
`endif

  // With VALID_SITE, the site value is compared only while site_valid is
  // high, and every other output in every cycle.
  logic [WIDTH-1:0] compared;

`ifdef VALID_SITE
  assign compared = {6'h3f, {16{gold_outputs[13]}}, 14'h3fff};
`else
  assign compared = '1;
`endif

`ifndef SINGLE
  always @* begin
    outputs_equal: assert ((gold_outputs & compared) == (mutant_outputs & compared));
  end
`endif

endmodule
