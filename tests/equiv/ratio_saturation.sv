// The tracker's saturation of the normalized log, with bit 5 of its constant
// inverted, is never selected
module ratio_saturation_check (
  input logic [11:0] stage_b_short_log,
  input logic [11:0] short_stage,
  input logic [10:0] ratio,
  input logic [10:0] load_stage_value,
  input logic [12:0] normalized_sum
);

  logic [11:0] saturated;
  logic [11:0] mutated_saturated;

  assign saturated         = normalized_sum[12] ? 12'hfff : normalized_sum[11:0];
  assign mutated_saturated = normalized_sum[12] ? 12'hfdf : normalized_sum[11:0];

  // Ranges
  // The log of a 12-bit site is at most 11 + 255/256, 0xBFF in Q4.8, and the
  // ratio is clamped to 1024 on both of its loads, so the sum stays below
  // 4096.
  always @* begin
    short_log_range: assert (stage_b_short_log <= 12'hbff);
    short_stage_range: assert (short_stage <= 12'hbff);
    ratio_range: assert (ratio <= 11'd1024);
    load_range: assert (load_stage_value <= 11'd1024);
    mutant_agrees: assert (saturated == mutated_saturated);
  end

endmodule

bind rmsc_pix_in ratio_saturation_check u_mutant_check (
  .stage_b_short_log (stage_b_short_log),
  .short_stage       (u_tracker.short_stage),
  .ratio             (ratio),
  .load_stage_value  (u_tracker.load_stage_value),
  .normalized_sum    (u_tracker.normalized_sum)
);
