// Merge of the winner's eight white pairs into 16-bit linear white. A block
// waits in the input register until the output register is free, then its
// sites enter one lane at one a cycle: exp2 of both logs with the weights,
// the difference of the linear values, a carry-save sum of the weighted
// terms, and the final add. The whites shift into the output register, which
// holds the block until the infill takes it.
module rmsc_merge
  import rmsc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // winner from the best select
  input  logic                          winner_valid,
  output logic                          winner_ready,
  input  logic [7:0][LOG_BITS-1:0]      winner_long,
  input  logic [7:0][LOG_BITS-1:0]      winner_short,
  input  logic [7:0][SITE_BITS-1:0]     winner_color,
  input  logic [COST_BITS-1:0]          winner_cost,
  input  logic                          winner_band_first,
  input  logic                          winner_band_last,
  input  band_info_t                    winner_info,

  // merged block to the infill
  output logic                          block_valid,
  output block_t                        block,
  input  logic                          block_ready,
  output logic                          block_taken
);

  logic                          input_valid;
  logic                          input_load;
  logic                          input_clock;
  logic [7:0][LOG_BITS-1:0]      input_long;
  logic [7:0][LOG_BITS-1:0]      input_short;
  logic [7:0][SITE_BITS-1:0]     input_color;
  logic [COST_BITS-1:0]          input_cost;
  logic                          input_band_first;
  logic                          input_band_last;
  band_info_t                    input_info;

  logic                          input_settled;
  logic [COST_BITS-1:0]          shifted_cost;
  logic [7:0]                    penalty;
  logic [7:0]                    block_weight;

  logic                          issue_start;
  logic                          issue_active;
  logic [2:0]                    issue_index;
  logic                          output_reserved;
  logic [3:0]                    output_count;
  logic                          output_clock;
  logic                          white_clock;
  logic [7:0][WHITE_BITS-1:0]    output_white;
  logic [7:0][SITE_BITS-1:0]     output_color;
  logic                          output_band_first;
  logic                          output_band_last;
  band_info_t                    output_info;

  logic                          lane_valid;
  logic [LOG_BITS-1:0]           lane_long;
  logic [LOG_BITS-1:0]           lane_short;
  logic [7:0]                    lane_weight;
  logic [LOG_BITS-1:0]           lane_saturation;
  logic [WHITE_BITS-1:0]         linear_long_next;
  logic [WHITE_BITS-1:0]         linear_short_next;

  logic                          linear_valid;
  logic [WHITE_BITS-1:0]         linear_long;
  logic [WHITE_BITS-1:0]         linear_short;
  logic [7:0]                    linear_weight;

  logic                          difference_valid;
  logic [WHITE_BITS-1:0]         difference_base;
  logic [16:0]                   difference;
  logic [7:0]                    difference_weight;

  logic [8:0][25:0]              term;
  logic [2:0][25:0]              first_sum;
  logic [2:0][25:0]              first_carry;
  logic [1:0][25:0]              second_sum;
  logic [1:0][25:0]              second_carry;
  logic [25:0]                   third_sum;
  logic [25:0]                   third_carry;
  logic [25:0]                   fourth_sum;
  logic [25:0]                   fourth_carry;

  logic                          blend_valid;
  logic [25:0]                   blend_sum;
  logic [25:0]                   blend_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0]                   blend;
  // verilator lint_on UNUSEDSIGNAL

  // Full-adder row
  function automatic logic [51:0] compress(input logic [25:0] x, input logic [25:0] y, input logic [25:0] z);
    logic [24:0] majority;
    majority = (x[24:0] & y[24:0]) | (x[24:0] & z[24:0]) | (y[24:0] & z[24:0]);
    return {x ^ y ^ z, majority, 1'b0};
  endfunction

  // Input register
  assign winner_ready = !input_valid;
  assign input_load   = winner_valid && !input_valid;

  rmsc_icg u_input_gate (
    .clk_in      (clk),
    .enable      (input_load),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_long       <= winner_long;
    input_short      <= winner_short;
    input_color      <= winner_color;
    input_cost       <= winner_cost;
    input_band_first <= winner_band_first;
    input_band_last  <= winner_band_last;
    input_info       <= winner_info;
  end

  // Block weight
  // The short weight before saturation depends only on the block, so it is
  // registered once, in the cycle after the block arrives.
  assign shifted_cost = input_cost >> input_info.cost_shift;
  assign penalty      = (shifted_cost[14:8] != 7'd0) ? 8'd255 : shifted_cost[7:0];

  always_ff @(posedge clk) begin
    if (input_info.short_weight > penalty) begin
      block_weight <= input_info.short_weight - penalty;
    end else begin
      block_weight <= 8'd0;
    end
  end

  // Site issue
  // A block starts only when the output register is free, and the input
  // register is released after its eighth site.
  assign issue_start = input_settled && !issue_active && !output_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      input_settled <= 1'b0;
      issue_active  <= 1'b0;
      issue_index   <= 3'd0;
    end else begin
      if (input_load) begin
        input_valid <= 1'b1;
      end else if (issue_active && issue_index == 3'd7) begin
        input_valid <= 1'b0;
      end

      input_settled <= input_valid && !(issue_active && issue_index == 3'd7);

      if (issue_start) begin
        issue_active <= 1'b1;
      end else if (issue_index == 3'd7) begin
        issue_active <= 1'b0;
      end

      if (issue_active) begin
        issue_index <= issue_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_long       <= input_long[issue_index];
    lane_short      <= input_short[issue_index];
    lane_weight     <= block_weight;
    lane_saturation <= input_info.sat_log;
  end

  // Linear values and weights
  rmsc_exp2 u_exp2_long (
    .log   (lane_long),
    .value (linear_long_next)
  );

  rmsc_exp2 u_exp2_short (
    .log   (lane_short),
    .value (linear_short_next)
  );

  always_ff @(posedge clk) begin
    linear_long  <= linear_long_next;
    linear_short <= linear_short_next;
    if (lane_long >= lane_saturation) begin
      linear_weight <= 8'd255;
    end else begin
      linear_weight <= lane_weight;
    end
  end

  // Difference
  // With wl = 256 - ws, wl A + ws B + 128 equals 256 A + ws (B - A) + 128,
  // which needs one product instead of two.
  always_ff @(posedge clk) begin
    difference_base   <= linear_long;
    difference        <= {1'b0, linear_short} - {1'b0, linear_long};
    difference_weight <= linear_weight;
  end

  // Weighted terms in carry-save form
  // The sum is never negative and below 2^24, so 26-bit arithmetic with the
  // difference sign-extended is exact.
  always_comb begin
    term[0] = {2'b00, difference_base, 8'd128};
    for (int k = 0; k < 8; k++) begin
      term[k + 1] = difference_weight[k] ? ({{9{difference[16]}}, difference} << k) : 26'd0;
    end

    for (int i = 0; i < 3; i++) begin
      {first_sum[i], first_carry[i]} = compress(term[3 * i], term[3 * i + 1], term[3 * i + 2]);
    end

    {second_sum[0], second_carry[0]} = compress(first_sum[0], first_carry[0], first_sum[1]);
    {second_sum[1], second_carry[1]} = compress(first_carry[1], first_sum[2], first_carry[2]);
    {third_sum, third_carry}         = compress(second_sum[0], second_carry[0], second_sum[1]);
    {fourth_sum, fourth_carry}       = compress(third_sum, third_carry, second_carry[1]);
  end

  always_ff @(posedge clk) begin
    blend_sum   <= fourth_sum;
    blend_carry <= fourth_carry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid       <= 1'b0;
      linear_valid     <= 1'b0;
      difference_valid <= 1'b0;
      blend_valid      <= 1'b0;
    end else begin
      lane_valid       <= issue_active;
      linear_valid     <= lane_valid;
      difference_valid <= linear_valid;
      blend_valid      <= difference_valid;
    end
  end

  // Final add, rounded half up by the 128 in the first term
  assign blend = blend_sum + blend_carry;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_reserved <= 1'b0;
      output_count    <= 4'd0;
    end else begin
      if (issue_start) begin
        output_reserved <= 1'b1;
      end else if (block_taken) begin
        output_reserved <= 1'b0;
      end

      if (issue_start) begin
        output_count <= 4'd0;
      end else if (blend_valid) begin
        output_count <= output_count + 4'd1;
      end
    end
  end

  assign block_valid = output_reserved && output_count == 4'd8;
  assign block_taken = block_valid && block_ready;

  rmsc_icg u_output_gate (
    .clk_in      (clk),
    .enable      (issue_start),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_color      <= input_color;
    output_band_first <= input_band_first;
    output_band_last  <= input_band_last;
    output_info       <= input_info;
  end

  // The whites arrive in site order and shift down, so site 0 ends in
  // white[0].
  rmsc_icg u_white_gate (
    .clk_in      (clk),
    .enable      (blend_valid),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (white_clock)
  );

  always_ff @(posedge white_clock) begin
    output_white <= {blend[23:8], output_white[7:1]};
  end

  assign block.white      = output_white;
  assign block.color      = output_color;
  assign block.band_first = output_band_first;
  assign block.band_last  = output_band_last;
  assign block.info       = output_info;

endmodule
