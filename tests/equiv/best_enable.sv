// Deliberate bad input: matcher 6 of this mutant loads its bests only in
// reset, so a winner taken after an update may differ, and the claim of
// best_reset.sv with the stale rules of this mutant fails
module best_enable_check (
  input logic clk,
  input logic rst_n,
  input logic update_valid,
  input logic result_valid,
  input logic winner_valid,
  input logic vector_valid
);

  // Registers that may differ in the mutant
  // Both load the bests at a reset edge, and only the RTL at an update.
  logic best_stale = 1'b0;
  logic result_stale = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_stale <= 1'b0;
    end else if (update_valid) begin
      best_stale <= 1'b1;
    end

    if (!rst_n || result_valid) begin
      result_stale <= best_stale;
    end
  end

  always @* begin
    mutant_agrees: assert (!result_stale || (!winner_valid && !vector_valid));
  end

endmodule

bind rmsc_window best_enable_check u_mutant_check (.*);
