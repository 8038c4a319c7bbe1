// Exposure-ratio tracker. For each short white site it gives the normalized
// log N, the short log plus the ratio R, then moves R an eighth of the way
// toward the measured log difference L - Sh and clamps it to 0..1024. The
// difference is registered ahead of the loop, so the one-cycle loop holds only
// a carry-save adder, a 15-bit adder and the clamp. N comes out two cycles
// after its site is presented.
module rmsc_ratio_trk
  import rmsc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                site_valid,
  input  logic [LOG_BITS-1:0] long_log,
  input  logic [LOG_BITS-1:0] short_log,

  // Must not coincide with site_valid
  input  logic                load,
  input  logic [10:0]         load_value,

  output logic                normalized_valid,
  output logic [LOG_BITS-1:0] normalized,
  output logic [10:0]         ratio
);

  localparam logic [10:0] RATIO_MAX = 11'd1024;

  logic                gated_clk;
  logic                site_stage_valid;
  logic                load_stage;
  logic [10:0]         load_stage_value;
  logic [13:0]         difference_plus_one;
  logic [14:0]         extended_difference;
  logic [LOG_BITS-1:0] short_stage;
  logic [14:0]         eight_ratio;
  logic [14:0]         inverted_ratio;
  logic [14:0]         save_sum;
  logic [14:0]         save_carry;
  logic [11:0]         quotient;
  logic                below_zero;
  logic                above_max;
  logic [10:0]         ratio_next;
  logic [12:0]         normalized_sum;
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0]         total;
  // verilator lint_on UNUSEDSIGNAL

  // Site stage
  // We register d + 1 rather than d, so that d - R - 1 + 1 needs no carry-in
  // inside the loop. Its range, -4094 to 4096, needs 14 bits, and the loop
  // extends the sign, since a second sign register would be merged away by
  // synthesis.
  rmsc_icg u_site_gate (
    .clk_in      (clk),
    .enable      (site_valid),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    difference_plus_one <= {2'd0, long_log} - {2'd0, short_log} + 14'd1;
    short_stage         <= short_log;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_stage_valid <= 1'b0;
      load_stage       <= 1'b0;
    end else begin
      site_stage_valid <= site_valid;
      load_stage       <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      load_stage_value <= (load_value > RATIO_MAX) ? RATIO_MAX : load_value;
    end
  end

  // Ratio update loop
  // floor((d + 7R) / 8) is formed as (d + 1) + 8R + ~R, which is d + 7R in
  // 15-bit two's complement, then shifted right by three.
  assign extended_difference = {difference_plus_one[13], difference_plus_one};
  assign eight_ratio    = {1'b0, ratio, 3'd0};
  assign inverted_ratio = ~{4'd0, ratio};

  assign save_sum   = extended_difference ^ eight_ratio ^ inverted_ratio;
  assign save_carry = {(extended_difference[13:0] & eight_ratio[13:0])
                     | (extended_difference[13:0] & inverted_ratio[13:0])
                     | (eight_ratio[13:0] & inverted_ratio[13:0]), 1'b0};
  assign total      = save_sum + save_carry;
  assign quotient   = total[14:3];

  // Clamp to 0..1024
  assign below_zero = quotient[11];
  assign above_max  = !quotient[11] && quotient[10] && (quotient[9:0] != 10'd0);

  always_comb begin
    if (below_zero) begin
      ratio_next = 11'd0;
    end else if (above_max) begin
      ratio_next = RATIO_MAX;
    end else begin
      ratio_next = quotient[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio <= 11'd0;
    end else if (load_stage) begin
      ratio <= load_stage_value;
    end else if (site_stage_valid) begin
      ratio <= ratio_next;
    end
  end

  // Normalized short log, with R before this site's update
  assign normalized_sum = {1'b0, short_stage} + {2'd0, ratio};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normalized_valid <= 1'b0;
    end else begin
      normalized_valid <= site_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (site_stage_valid) begin
      normalized <= normalized_sum[12] ? 12'hfff : normalized_sum[11:0];
    end
  end

  // Checks
  ratio_range: assert property (@(posedge clk) disable iff (!rst_n) ratio <= RATIO_MAX);

  load_apart: assert property (@(posedge clk) disable iff (!rst_n) !(load && site_valid));

endmodule
