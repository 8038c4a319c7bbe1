// Stripe buffer against its mutant, compared at every output as its readers
// take it
module rmsc_stripe_buf_miter (
  input logic        write_valid_next,
  input logic        write_short_next,
  input logic        write_parity_next,
  input logic [7:0]  write_address_next,
  input logic [63:0] write_data_next,
  input logic        readback_valid_next,
  input logic        readback_parity_next,
  input logic [7:0]  readback_address_next,
  input logic        edge_valid_next,
  input logic        edge_parity_next,
  input logic [7:0]  edge_address_next
);

  // Clock and inputs
  // As for the pixel input, the clock toggles at every solver step and the
  // free inputs are taken at its rising edge. The buffer has no reset, and
  // both copies start from zeros.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic        write_valid = 1'b0;
  logic        write_short = 1'b0;
  logic        write_parity = 1'b0;
  logic [7:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        readback_valid = 1'b0;
  logic        readback_parity = 1'b0;
  logic [7:0]  readback_address = '0;
  logic        edge_valid = 1'b0;
  logic        edge_parity = 1'b0;
  logic [7:0]  edge_address = '0;

  always @(posedge clk) begin
    write_valid      <= write_valid_next;
    write_short      <= write_short_next;
    write_parity     <= write_parity_next;
    write_address    <= write_address_next;
    write_data       <= write_data_next;
    readback_valid   <= readback_valid_next;
    readback_parity  <= readback_parity_next;
    readback_address <= readback_address_next;
    edge_valid       <= edge_valid_next;
    edge_parity      <= edge_parity_next;
    edge_address     <= edge_address_next;
  end

  logic        gold_write_stall;
  logic        gold_readback_stall;
  logic [63:0] gold_readback_data;
  logic [63:0] gold_edge_long;
  logic [63:0] gold_edge_short;
  logic        mutant_write_stall;
  logic        mutant_readback_stall;
  logic [63:0] mutant_readback_data;
  logic [63:0] mutant_edge_long;
  logic [63:0] mutant_edge_short;

  rmsc_stripe_buf_gold gold (
    .clk              (clk),
    .write_valid      (write_valid),
    .write_short      (write_short),
    .write_parity     (write_parity),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_stall      (gold_write_stall),
    .readback_valid   (readback_valid),
    .readback_parity  (readback_parity),
    .readback_address (readback_address),
    .readback_data    (gold_readback_data),
    .readback_stall   (gold_readback_stall),
    .edge_valid       (edge_valid),
    .edge_parity      (edge_parity),
    .edge_address     (edge_address),
    .edge_long        (gold_edge_long),
    .edge_short       (gold_edge_short)
  );

  rmsc_stripe_buf_mutant mutant (
    .clk              (clk),
    .write_valid      (write_valid),
    .write_short      (write_short),
    .write_parity     (write_parity),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_stall      (mutant_write_stall),
    .readback_valid   (readback_valid),
    .readback_parity  (readback_parity),
    .readback_address (readback_address),
    .readback_data    (mutant_readback_data),
    .readback_stall   (mutant_readback_stall),
    .edge_valid       (edge_valid),
    .edge_parity      (edge_parity),
    .edge_address     (edge_address),
    .edge_long        (mutant_edge_long),
    .edge_short       (mutant_edge_short)
  );

  // Cycles in which the readers take the data
  // The window's edge stage and the pixel input take a read word at the end
  // of the second cycle after the read, and at no other time, so the data
  // outputs are compared only then. The stalls are compared in every cycle.
  logic [1:0] edge_read = 2'b00;
  logic [1:0] readback_read = 2'b00;

  always @(posedge clk) begin
    edge_read     <= {edge_read[0], edge_valid};
    readback_read <= {readback_read[0], readback_valid && !gold_readback_stall};
  end

`ifndef SINGLE
  always @* begin
    outputs_equal: assert (gold_write_stall == mutant_write_stall
                           && gold_readback_stall == mutant_readback_stall
                           && (!edge_read[1] || (gold_edge_long == mutant_edge_long
                                                 && gold_edge_short == mutant_edge_short))
                           && (!readback_read[1] || gold_readback_data == mutant_readback_data));
  end
`endif

endmodule
