// Pixel input against its mutant, compared at every output in every cycle
module rmsc_pix_in_miter (
  input logic         rst_n_next,
  input logic         pix_valid_next,
  input logic [31:0]  pix_data_next,
  input logic [95:0]  live_config_next,
  input logic         config_pending_next,
  input logic         write_stall_next,
  input logic [63:0]  readback_data_next,
  input logic         readback_stall_next,
  input logic [15:0]  read_column_next,
  input logic         band_info_ready_next,
  input logic         fetch_ready_next,
  input logic         mutant_band_info_ready_next,
  input logic         mutant_fetch_ready_next
);

  // Clock and inputs
  // The clock toggles at every solver step, and the free inputs are taken
  // at its rising edge, as from the flops that drive them in the block.
  // The first edge resets both copies, which start from zeros. Scan shift
  // is left out, since scan_en is held low in functional use.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic        started = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [31:0] pix_data = '0;
  logic [95:0] live_config = '0;
  logic        config_pending = 1'b0;
  logic        write_stall = 1'b0;
  logic [63:0] readback_data = '0;
  logic        readback_stall = 1'b0;
  logic [15:0] read_column = '0;
  logic        band_info_ready = 1'b0;
  logic        fetch_ready = 1'b0;
  logic        mutant_band_info_ready = 1'b0;
  logic        mutant_fetch_ready = 1'b0;

  always @(posedge clk) begin
    started         <= 1'b1;
    rst_n           <= started && rst_n_next;
    pix_valid       <= pix_valid_next;
    pix_data        <= pix_data_next;
    live_config     <= live_config_next;
    config_pending  <= config_pending_next;
    write_stall     <= write_stall_next;
    readback_data   <= readback_data_next;
    readback_stall  <= readback_stall_next;
    read_column     <= read_column_next;
    band_info_ready <= band_info_ready_next;
    fetch_ready     <= fetch_ready_next;

    mutant_band_info_ready <= mutant_band_info_ready_next;
    mutant_fetch_ready     <= mutant_fetch_ready_next;
  end

  // Outputs of both copies, in port order
  localparam int WIDTH = 1 + 1 + 1 + 1 + 1 + 8 + 64 + 1 + 1 + 8 + 16 + 1 + 30 + 1 + 56 + 1 + 1 + 11;

  logic [WIDTH-1:0] gold_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  // Readies of the mutant
  // With VALID_INFO, the window and the read master may answer the mutant
  // with another ready while band_info_valid or fetch_valid is low, since
  // the read master's fetch_ready follows the parity of an invalid fetch.
  logic mutant_band_info_ready_in;
  logic mutant_fetch_ready_in;

`ifdef VALID_INFO
  assign mutant_band_info_ready_in = gold_outputs[103] ? band_info_ready : mutant_band_info_ready;
  assign mutant_fetch_ready_in     = gold_outputs[134] ? fetch_ready : mutant_fetch_ready;
`else
  assign mutant_band_info_ready_in = band_info_ready;
  assign mutant_fetch_ready_in     = fetch_ready;
`endif

  rmsc_pix_in_gold gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_ready        (gold_outputs[0]),
    .live_config      (live_config),
    .config_pending   (config_pending),
    .config_hold      (gold_outputs[1]),
    .write_valid      (gold_outputs[2]),
    .write_short      (gold_outputs[3]),
    .write_parity     (gold_outputs[4]),
    .write_address    (gold_outputs[12:5]),
    .write_data       (gold_outputs[76:13]),
    .write_stall      (write_stall),
    .readback_valid   (gold_outputs[77]),
    .readback_parity  (gold_outputs[78]),
    .readback_address (gold_outputs[86:79]),
    .readback_data    (readback_data),
    .readback_stall   (readback_stall),
    .written_column   (gold_outputs[102:87]),
    .read_column      (read_column),
    .band_info_valid  (gold_outputs[103]),
    .band_info        (gold_outputs[133:104]),
    .band_info_ready  (band_info_ready),
    .fetch_valid      (gold_outputs[134]),
    .fetch            (gold_outputs[190:135]),
    .fetch_ready      (fetch_ready),
    .tag_error        (gold_outputs[191]),
    .frame_start      (gold_outputs[192]),
    .ratio            (gold_outputs[203:193])
  );

  rmsc_pix_in_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_ready        (mutant_outputs[0]),
    .live_config      (live_config),
    .config_pending   (config_pending),
    .config_hold      (mutant_outputs[1]),
    .write_valid      (mutant_outputs[2]),
    .write_short      (mutant_outputs[3]),
    .write_parity     (mutant_outputs[4]),
    .write_address    (mutant_outputs[12:5]),
    .write_data       (mutant_outputs[76:13]),
    .write_stall      (write_stall),
    .readback_valid   (mutant_outputs[77]),
    .readback_parity  (mutant_outputs[78]),
    .readback_address (mutant_outputs[86:79]),
    .readback_data    (readback_data),
    .readback_stall   (readback_stall),
    .written_column   (mutant_outputs[102:87]),
    .read_column      (read_column),
    .band_info_valid  (mutant_outputs[103]),
    .band_info        (mutant_outputs[133:104]),
    .band_info_ready  (mutant_band_info_ready_in),
    .fetch_valid      (mutant_outputs[134]),
    .fetch            (mutant_outputs[190:135]),
    .fetch_ready      (mutant_fetch_ready_in),
    .tag_error        (mutant_outputs[191]),
    .frame_start      (mutant_outputs[192]),
    .ratio            (mutant_outputs[203:193])
  );

  // Read column
  // With READ_BEHIND, the read column is at or behind the written column,
  // by less than half the counter's range, as the window keeps it.
`ifdef READ_BEHIND
  logic [15:0] read_lag;

  assign read_lag = gold_outputs[102:87] - read_column;

  always @* begin
    read_behind: assume (!read_lag[15]);
  end
`endif

  // With READ_STEPS, the read column grows by 0, 1 or 33 columns a cycle
  // and is cleared by a core reset, and in the cycle before it was at or
  // behind the written column of the copy that carries the check.
`ifdef READ_STEPS
  logic [15:0] read_step;
  logic [15:0] lag;
  logic        behind_before = 1'b1;

  assign read_step = read_column_next - read_column;
  assign lag       = mutant_outputs[102:87] - read_column;

  always @(posedge clk) begin
    behind_before <= !lag[15];
  end

  always @* begin
    read_grows: assume (rst_n ? (read_step <= 16'd1 || read_step == 16'd33) : read_column_next == 16'd0);
    read_behind_before: assume (behind_before);
  end
`endif

  // With VALID_INFO, band_info and fetch are compared only while their
  // valid is high, and with VALID_WRITE the write request only while
  // write_valid is high. Every other output is compared in every cycle.
  logic [WIDTH-1:0] compared;

  always @* begin
    compared = '1;
`ifdef VALID_INFO
    compared[133:104] = {30{gold_outputs[103]}};
    compared[190:135] = {56{gold_outputs[134]}};
`endif
`ifdef VALID_WRITE
    compared[76:3] = {74{gold_outputs[2]}};
`endif
  end

`ifndef SINGLE
  always @* begin
    outputs_equal: assert ((gold_outputs & compared) == (mutant_outputs & compared));
  end
`endif

endmodule
