// One matcher scores one candidate offset a cycle: the sum of absolute
// differences between the block's eight long logs and eight normalized short
// logs. It keeps the cost, offset and short operands of the best candidate of
// the block, and a later candidate replaces it only on a strictly lower cost,
// so ties stay with the smaller offset. The stages are the differences, two
// half sums, and the final sum with compare and update.
module rmsc_matcher
  import rmsc_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // difference stage
  input  logic                          operand_valid,
  input  logic                          candidate_valid,
  input  logic [7:0][LOG_BITS-1:0]      long_log,
  input  logic [7:0][LOG_BITS-1:0]      short_log,

  // update stage
  input  logic                          update_valid,
  input  logic                          update_first,
  input  logic [7:0]                    offset_base,
  input  logic [7:0][LOG_BITS-1:0]      update_short_log,

  output logic [COST_BITS-1:0]          best_cost,
  output logic [6:0]                    best_offset,
  output logic [7:0][LOG_BITS-1:0]      best_short_log
);

  localparam logic [7:0] MATCHER_OFFSET = 8'(INDEX);

  logic [7:0][LOG_BITS-1:0] difference_next;
  logic                     difference_clock;
  logic [7:0][LOG_BITS-1:0] difference;
  logic                     difference_candidate_valid;
  logic [1:0][11:0]         first_sum;
  logic [1:0][12:0]         first_carry;
  logic [1:0][12:0]         second_sum;
  logic [1:0][13:0]         second_carry;
  logic [1:0][13:0]         half_sum_next;
  logic [1:0][13:0]         half_sum;
  logic                     half_candidate_valid;
  logic [COST_BITS-1:0]     cost;
  logic [16:0]              save_sum;
  logic [16:0]              save_carry;
  logic                     lower;
  logic                     best_enable;
  logic                     best_clock;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]               offset;
  logic [16:0]              best_minus_cost;
  // verilator lint_on UNUSEDSIGNAL

  // Absolute differences
  // Both subtractions run side by side and the borrow of one picks the
  // result, which keeps a negation off the end of the path.
  for (genvar i = 0; i < 8; i++) begin : site
    logic [LOG_BITS:0]   forward;
    logic [LOG_BITS-1:0] backward;

    assign forward            = {1'b0, long_log[i]} - {1'b0, short_log[i]};
    assign backward           = short_log[i] - long_log[i];
    assign difference_next[i] = forward[LOG_BITS] ? backward : forward[LOG_BITS-1:0];
  end

  rmsc_icg u_difference_gate (
    .clk_in      (clk),
    .enable      (operand_valid),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference                 <= difference_next;
    difference_candidate_valid <= candidate_valid;
  end

  // Half sums of rows 0 and 1 and of rows 2 and 3
  // Two rows of full adders reduce each group of four to two, so only the
  // final adder carries.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      first_sum[h]    = difference[4 * h] ^ difference[4 * h + 1] ^ difference[4 * h + 2];
      first_carry[h]  = {(difference[4 * h] & difference[4 * h + 1])
                       | (difference[4 * h] & difference[4 * h + 2])
                       | (difference[4 * h + 1] & difference[4 * h + 2]), 1'b0};
      second_sum[h]   = {1'b0, first_sum[h]} ^ first_carry[h] ^ {1'b0, difference[4 * h + 3]};
      second_carry[h] = {({1'b0, first_sum[h]} & first_carry[h])
                       | ({1'b0, first_sum[h]} & {1'b0, difference[4 * h + 3]})
                       | (first_carry[h] & {1'b0, difference[4 * h + 3]}), 1'b0};
      half_sum_next[h] = {1'b0, second_sum[h]} + second_carry[h];
    end
  end

  always_ff @(posedge clk) begin
    half_sum             <= half_sum_next;
    half_candidate_valid <= difference_candidate_valid;
  end

  // Cost, compare and update
  // The cost is lower than the best when best - half0 - half1 - 1 is not
  // negative. We form best + ~half0 + ~half1 + 1 in carry-save form, so the
  // compare needs one carry chain and runs beside the cost adder instead of
  // after it. An invalid candidate has the maximum cost and is never lower.
  always_comb begin
    if (half_candidate_valid) begin
      cost = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
    end else begin
      cost = COST_INVALID;
    end
  end

  assign save_sum   = {2'b00, best_cost} ^ {3'b111, ~half_sum[0]} ^ {3'b111, ~half_sum[1]};
  assign save_carry = {({1'b0, best_cost} & {2'b11, ~half_sum[0]})
                     | ({1'b0, best_cost} & {2'b11, ~half_sum[1]})
                     | ({2'b11, ~half_sum[0]} & {2'b11, ~half_sum[1]}), 1'b1};
  assign best_minus_cost = save_sum + save_carry;
  assign lower           = half_candidate_valid && !best_minus_cost[16];

  assign best_enable = update_valid && (update_first || lower);
  assign offset      = offset_base + MATCHER_OFFSET;

  rmsc_icg u_best_gate (
    .clk_in      (clk),
    .enable      (best_enable),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_cost      <= cost;
    best_offset    <= offset[6:0];
    best_short_log <= update_short_log;
  end

endmodule
