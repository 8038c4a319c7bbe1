// Deliberate bad input: the mutant of best_reset.sv with every output of
// the window compared in every cycle, which it fails, since the winner and
// vector data loaded during a reset differ while their valid is low
module best_reset_strict_check #(
  parameter int STEPS = 16
) (
  input logic             clk,
  input logic             rst_n,
  input logic [STEPS-1:0] step_onehot,
  input logic             bus_valid,
  input logic             bus_first,
  input logic             delay_valid,
  input logic             delay_first,
  input logic             update_valid,
  input logic             update_first,
  input logic             result_valid,
  input logic             winner_valid,
  input logic             vector_valid
);

  // Registers that may differ in the mutant
  // The RTL loads the matcher's bests at every reset edge and the mutant
  // keeps them, so they may differ from a reset until a first update
  // reloads them in both. The result register loads its winner from the
  // bests at each result and at each reset edge.
  logic best_stale = 1'b0;
  logic result_stale = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_stale <= 1'b1;
    end else if (update_valid && update_first) begin
      best_stale <= 1'b0;
    end

    if (!rst_n || result_valid) begin
      result_stale <= best_stale;
    end
  end

  // Oldest step in flight
  // While the bests may differ, the oldest step in the update pipeline or
  // the step sequence is the first step of a block.
  logic oldest_first;

  always @* begin
    if (update_valid) begin
      oldest_first = update_first;
    end else if (delay_valid) begin
      oldest_first = delay_first;
    end else if (bus_valid) begin
      oldest_first = bus_first;
    end else begin
      oldest_first = step_onehot == '0 || step_onehot[0];
    end
  end

  // The first two terms are the invariants, and the last is the claim.
  always @* begin
    mutant_agrees: assert ((!best_stale || (oldest_first && !result_valid))
                           && (!result_stale || (!winner_valid && !vector_valid)));
  end

endmodule

bind rmsc_window best_reset_strict_check u_mutant_check (.*);
