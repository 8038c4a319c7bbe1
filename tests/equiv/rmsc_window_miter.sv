// Window against its mutant, compared at every output in every cycle
module rmsc_window_miter (
  input logic         rst_n_next,
  input logic [63:0]  edge_long_next,
  input logic [63:0]  edge_short_next,
  input logic [15:0]  written_column_next,
  input logic         band_info_valid_next,
  input logic [29:0]  band_info_next,
  input logic         winner_ready_next,
  input logic         block_taken_next
);

  // Clock and inputs
  // As for the pixel input: the clock toggles at every solver step, the free
  // inputs are taken at its rising edge, the first edge resets both copies
  // and scan shift is left out.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic        started = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] edge_long = '0;
  logic [63:0] edge_short = '0;
  logic [15:0] written_column = '0;
  logic        band_info_valid = 1'b0;
  logic [29:0] band_info = '0;
  logic        winner_ready = 1'b0;
  logic        block_taken = 1'b0;

  always @(posedge clk) begin
    started         <= 1'b1;
    rst_n           <= started && rst_n_next;
    edge_long       <= edge_long_next;
    edge_short      <= edge_short_next;
    written_column  <= written_column_next;
    band_info_valid <= band_info_valid_next;
    band_info       <= band_info_next;
    winner_ready    <= winner_ready_next;
    block_taken     <= block_taken_next;
  end

  // Outputs of both copies, in port order
  localparam int WIDTH = 1 + 1 + 8 + 16 + 1 + 1 + 8 + 32 + 1 + 96 + 96 + 96 + 15 + 1 + 1 + 30;

  logic [WIDTH-1:0] gold_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  rmsc_window_gold gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .edge_valid        (gold_outputs[0]),
    .edge_parity       (gold_outputs[1]),
    .edge_address      (gold_outputs[9:2]),
    .edge_long         (edge_long),
    .edge_short        (edge_short),
    .written_column    (written_column),
    .read_column       (gold_outputs[25:10]),
    .band_info_valid   (band_info_valid),
    .band_info         (band_info),
    .band_info_ready   (gold_outputs[26]),
    .vector_valid      (gold_outputs[27]),
    .vector_address    (gold_outputs[35:28]),
    .vector_data       (gold_outputs[67:36]),
    .winner_valid      (gold_outputs[68]),
    .winner_ready      (winner_ready),
    .winner_long       (gold_outputs[164:69]),
    .winner_short      (gold_outputs[260:165]),
    .winner_color      (gold_outputs[356:261]),
    .winner_cost       (gold_outputs[371:357]),
    .winner_band_first (gold_outputs[372]),
    .winner_band_last  (gold_outputs[373]),
    .winner_info       (gold_outputs[403:374]),
    .block_taken       (block_taken)
  );

  rmsc_window_mutant mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .edge_valid        (mutant_outputs[0]),
    .edge_parity       (mutant_outputs[1]),
    .edge_address      (mutant_outputs[9:2]),
    .edge_long         (edge_long),
    .edge_short        (edge_short),
    .written_column    (written_column),
    .read_column       (mutant_outputs[25:10]),
    .band_info_valid   (band_info_valid),
    .band_info         (band_info),
    .band_info_ready   (mutant_outputs[26]),
    .vector_valid      (mutant_outputs[27]),
    .vector_address    (mutant_outputs[35:28]),
    .vector_data       (mutant_outputs[67:36]),
    .winner_valid      (mutant_outputs[68]),
    .winner_ready      (winner_ready),
    .winner_long       (mutant_outputs[164:69]),
    .winner_short      (mutant_outputs[260:165]),
    .winner_color      (mutant_outputs[356:261]),
    .winner_cost       (mutant_outputs[371:357]),
    .winner_band_first (mutant_outputs[372]),
    .winner_band_last  (mutant_outputs[373]),
    .winner_info       (mutant_outputs[403:374]),
    .block_taken       (block_taken)
  );

  // Written column
  // With WRITTEN_STEPS, the written column is cleared by a core reset like
  // the window and grows by at most one column a cycle, and in the cycle
  // before it led the read column of the copy that carries the check by
  // -64 to 256 columns.
`ifdef WRITTEN_STEPS
  logic [15:0] written_step;
  logic [15:0] lead_offset;
  logic        lead_before = 1'b1;

  assign written_step = written_column_next - written_column;
  assign lead_offset  = written_column - mutant_outputs[25:10] + 16'd64;

  always @(posedge clk) begin
    lead_before <= lead_offset <= 16'd320;
  end

  always @* begin
    written_grows: assume (rst_n ? written_step <= 16'd1 : written_column_next == 16'd0);
    lead_bounded: assume (lead_before);
  end
`endif

  // With VALID_DATA, the winner and vector data are compared only while
  // their valid is high, and every other output in every cycle.
`ifdef VALID_DATA
  localparam logic [WIDTH-1:0] ALWAYS = {{335{1'b0}}, 1'b1, {40{1'b0}}, {28{1'b1}}};

  logic [WIDTH-1:0] compared;

  assign compared = ALWAYS
                  | {{335{gold_outputs[68]}}, 1'b0, {40{gold_outputs[27]}}, 28'd0};
`else
  logic [WIDTH-1:0] compared;

  assign compared = '1;
`endif

`ifndef SINGLE
  always @* begin
    outputs_equal: assert ((gold_outputs & compared) == (mutant_outputs & compared));
  end
`endif

endmodule
