// Reset synchronizer, assertion and release both in the clock's domain
module rmsc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stage_reg;

  always_ff @(posedge clk) begin
    stage_reg <= {stage_reg[0], reset_in_n};
  end

  // held released in test mode
  assign rst_n = stage_reg[1] | scan_mode;

endmodule
