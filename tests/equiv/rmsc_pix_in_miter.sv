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
  input logic         fetch_ready_next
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
  end

  // Outputs of both copies, in port order
  localparam int WIDTH = 1 + 1 + 1 + 1 + 1 + 8 + 64 + 1 + 1 + 8 + 16 + 1 + 30 + 1 + 56 + 1 + 1 + 11;

  logic [WIDTH-1:0] gold_outputs;
  logic [WIDTH-1:0] mutant_outputs;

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
    .band_info_ready  (band_info_ready),
    .fetch_valid      (mutant_outputs[134]),
    .fetch            (mutant_outputs[190:135]),
    .fetch_ready      (fetch_ready),
    .tag_error        (mutant_outputs[191]),
    .frame_start      (mutant_outputs[192]),
    .ratio            (mutant_outputs[203:193])
  );

`ifndef SINGLE
  always @* begin
    outputs_equal: assert (gold_outputs == mutant_outputs);
  end
`endif

endmodule
