// AXI read master against its mutant, compared at every output as the infill
// takes it
module rmsc_axi_rd_miter (
  input logic         rst_n_next,
  input logic         aresetn_next,
  input logic         axi_rst_n_next,
  input logic         fetch_valid_next,
  input logic [55:0]  fetch_next,
  input logic         tile_read_valid_next,
  input logic         tile_read_parity_next,
  input logic [7:0]   tile_read_address_next,
  input logic         tile_release_valid_next,
  input logic         tile_release_parity_next,
  input logic         axi_arready_next,
  input logic         axi_rvalid_next,
  input logic [127:0] axi_rdata_next,
  input logic [1:0]   axi_rresp_next
);

  // Clock and inputs
  // As for the pixel input: the clock toggles at every solver step, the free
  // inputs are taken at its rising edge, the first edge resets both copies
  // and scan shift is left out.
  // The raw aresetn is left free of the synchronized axi_rst_n, which covers
  // every order of the two that the reset synchronizer can give.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic         started = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         fetch_valid = 1'b0;
  logic [55:0]  fetch = '0;
  logic         tile_read_request = 1'b0;
  logic         tile_read_parity = 1'b0;
  logic [7:0]   tile_read_address = '0;
  logic         tile_release_valid = 1'b0;
  logic         tile_release_parity = 1'b0;
  logic         axi_arready = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;

  always @(posedge clk) begin
    started             <= 1'b1;
    rst_n               <= started && rst_n_next;
    aresetn             <= aresetn_next;
    axi_rst_n           <= started && axi_rst_n_next;
    fetch_valid         <= fetch_valid_next;
    fetch               <= fetch_next;
    tile_read_request   <= tile_read_valid_next;
    tile_read_parity    <= tile_read_parity_next;
    tile_read_address   <= tile_read_address_next;
    tile_release_valid  <= tile_release_valid_next;
    tile_release_parity <= tile_release_parity_next;
    axi_arready         <= axi_arready_next;
    axi_rvalid          <= axi_rvalid_next;
    axi_rdata           <= axi_rdata_next;
    axi_rresp           <= axi_rresp_next;
  end

  // Outputs of both copies, in port order
  localparam int WIDTH = 1 + 2 + 2 + 64 + 1 + 1 + 32 + 8 + 1;

  logic [WIDTH-1:0] gold_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  // The infill registers each read that it issues from a ready tile, so a
  // read reaches the port only if its tile was ready in the cycle before.
  logic [1:0] tile_ready_before = 2'b00;
  logic       tile_read_valid;

  always @(posedge clk) begin
    tile_ready_before <= gold_outputs[2:1];
  end

  assign tile_read_valid = tile_read_request && tile_ready_before[tile_read_parity];

  rmsc_axi_rd_gold gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .aresetn             (aresetn),
    .axi_rst_n           (axi_rst_n),
    .scan_en             (1'b0),
    .fetch_valid         (fetch_valid),
    .fetch               (fetch),
    .fetch_ready         (gold_outputs[0]),
    .tile_ready          (gold_outputs[2:1]),
    .tile_error          (gold_outputs[4:3]),
    .tile_read_valid     (tile_read_valid),
    .tile_read_parity    (tile_read_parity),
    .tile_read_address   (tile_read_address),
    .tile_read_data      (gold_outputs[68:5]),
    .tile_release_valid  (tile_release_valid),
    .tile_release_parity (tile_release_parity),
    .read_error          (gold_outputs[69]),
    .axi_arvalid         (gold_outputs[70]),
    .axi_arready         (axi_arready),
    .axi_araddr          (gold_outputs[102:71]),
    .axi_arlen           (gold_outputs[110:103]),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (gold_outputs[111]),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp)
  );

  rmsc_axi_rd_mutant mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .aresetn             (aresetn),
    .axi_rst_n           (axi_rst_n),
    .scan_en             (1'b0),
    .fetch_valid         (fetch_valid),
    .fetch               (fetch),
    .fetch_ready         (mutant_outputs[0]),
    .tile_ready          (mutant_outputs[2:1]),
    .tile_error          (mutant_outputs[4:3]),
    .tile_read_valid     (tile_read_valid),
    .tile_read_parity    (tile_read_parity),
    .tile_read_address   (tile_read_address),
    .tile_read_data      (mutant_outputs[68:5]),
    .tile_release_valid  (tile_release_valid),
    .tile_release_parity (tile_release_parity),
    .read_error          (mutant_outputs[69]),
    .axi_arvalid         (mutant_outputs[70]),
    .axi_arready         (axi_arready),
    .axi_araddr          (mutant_outputs[102:71]),
    .axi_arlen           (mutant_outputs[110:103]),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (mutant_outputs[111]),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp)
  );

  // The infill takes the read data at the end of the second cycle after the
  // read and at no other time, so the data is compared only then. With
  // VALID_FETCH, fetch_ready is compared only while fetch_valid is high,
  // which is when the pixel input takes it.
  logic [1:0]       read_delay = 2'b00;
  logic [WIDTH-1:0] compared;

  always @(posedge clk) begin
    read_delay <= {read_delay[0], tile_read_valid};
  end

  always @* begin
    compared = read_delay[1] ? '1 : ~(WIDTH'({64{1'b1}}) << 5);
`ifdef VALID_FETCH
    compared[0] = fetch_valid;
`endif
  end

`ifndef SINGLE
  always @* begin
    outputs_equal: assert (((gold_outputs ^ mutant_outputs) & compared) == '0);
  end
`endif

endmodule
