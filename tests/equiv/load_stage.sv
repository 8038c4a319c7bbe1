// The tracker's ratio load, with its stage register loaded in every cycle
// but the load, gives the ratio the RTL's value
module load_stage_check (
  input logic        clk,
  input logic        load,
  input logic [10:0] load_value,
  input logic        load_stage,
  input logic [10:0] load_stage_value
);

  function automatic logic [10:0] clamped(input logic [10:0] value);
    return (value > 11'd1024) ? 11'd1024 : value;
  endfunction

  // The mutant's register, which holds through the load cycle
  logic [10:0] mutated_value = '0;

  always_ff @(posedge clk) begin
    if (!load) begin
      mutated_value <= clamped(load_value);
    end
  end

  // The frame settings switch with the pop of the frame's first word, two
  // cycles before its load. The invariants of the band flags show that the
  // next pop is no frame's first word, so the settings hold for the cycle
  // before the load as well.
  always @* begin
    value_before_load: assert (!load || mutated_value == clamped(load_value));
    mutant_agrees: assert (!load_stage || mutated_value == load_stage_value);
  end

endmodule

bind rmsc_pix_in load_stage_check u_mutant_check (
  .clk              (clk),
  .load             (u_tracker.load),
  .load_value       (u_tracker.load_value),
  .load_stage       (u_tracker.load_stage),
  .load_stage_value (u_tracker.load_stage_value)
);
