// Deliberate bad input: the stage register loaded with load_stage, one cycle
// late, must fail the proof
module load_stage_bad_check (
  input logic        clk,
  input logic        load,
  input logic [10:0] load_value,
  input logic        load_stage,
  input logic [10:0] load_stage_value
);

  function automatic logic [10:0] clamped(input logic [10:0] value);
    return (value > 11'd1024) ? 11'd1024 : value;
  endfunction

  // The mutant's register, loaded after the load
  logic [10:0] mutated_value = '0;

  always_ff @(posedge clk) begin
    if (load_stage) begin
      mutated_value <= clamped(load_value);
    end
  end

  always @* begin
    mutant_agrees: assert (!load_stage || mutated_value == load_stage_value);
  end

endmodule

bind rmsc_pix_in load_stage_bad_check u_mutant_check (
  .clk              (clk),
  .load             (u_tracker.load),
  .load_value       (u_tracker.load_value),
  .load_stage       (u_tracker.load_stage),
  .load_stage_value (u_tracker.load_stage_value)
);
