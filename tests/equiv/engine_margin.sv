// The mutated read-back issue, with its margin sign term stuck at 1, agrees
// with the RTL's in every reachable state
module engine_margin_check (
  input logic       readback_valid,
  input logic       engine_accepted,
  input logic       engine_room,
  input logic [9:0] engine_margin,
  input logic       engine_issue
);

  logic mutated_issue;

  assign mutated_issue = (!readback_valid || engine_accepted) && engine_room
                      && (engine_margin != 10'd0) && 1'b1;

  always @* begin
    mutant_agrees: assert (engine_issue == mutated_issue);
  end

endmodule

bind rmsc_pix_in engine_margin_check u_mutant_check (.*);
