// Two-flop synchronizer for one level signal
module rmsc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The stages have no reset, so after a reset on either side they still
  // show the true level of the other side; the handshakes rely on that.
  logic [1:0] stage_reg;

  always_ff @(posedge clk) begin
    stage_reg <= {stage_reg[0], data_in};
  end

  assign data_out = stage_reg[1];

endmodule
