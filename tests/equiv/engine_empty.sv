// The mutated read-back issue, with its empty-margin term stuck at 1, agrees
// with the RTL's in every reachable state
module engine_empty_check (
  input logic       readback_valid,
  input logic       engine_accepted,
  input logic       engine_room,
  input logic [9:0] engine_margin,
  input logic       engine_issue
);

  logic mutated_issue;

  assign mutated_issue = (!readback_valid || engine_accepted) && engine_room
                      && 1'b1 && !engine_margin[9];

  always @* begin
    mutant_agrees: assert (engine_issue == mutated_issue);
  end

endmodule

bind rmsc_pix_in engine_empty_check u_mutant_check (.*);
