// Best select. In the one cycle in which the matchers hold their final bests
// of a block, every pair of matchers is compared at once and the lowest cost
// wins, the smaller offset on a tie. The winner is registered with the
// block's long logs, colors and descriptor, its vector is written, and it is
// held for the merge until taken.
module rmsc_best
  import rmsc_pkg::*;
#(
  parameter int MATCHERS = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // matchers, final in the cycle of result_valid
  input  logic                                    result_valid,
  input  logic [MATCHERS-1:0][COST_BITS-1:0]      matcher_cost,
  input  logic [MATCHERS-1:0][6:0]                matcher_offset,
  input  logic [MATCHERS-1:0][7:0][LOG_BITS-1:0]  matcher_short_log,

  // block of the result
  input  logic [7:0][LOG_BITS-1:0]                block_long_log,
  input  logic [7:0][SITE_BITS-1:0]               block_color,
  input  logic [5:0]                              block_number,
  input  band_info_t                              block_info,

  // block vector
  output logic                                    vector_valid,
  output logic [7:0]                              vector_address,
  output logic [31:0]                             vector_data,

  // winner to the merge
  output logic                                    winner_valid,
  input  logic                                    winner_ready,
  output logic [7:0][LOG_BITS-1:0]                winner_long,
  output logic [7:0][LOG_BITS-1:0]                winner_short,
  output logic [7:0][SITE_BITS-1:0]               winner_color,
  output logic [COST_BITS-1:0]                    winner_cost,
  output logic                                    winner_band_first,
  output logic                                    winner_band_last,
  output band_info_t                              winner_info
);

  logic [MATCHERS-1:0][MATCHERS-1:0] wins_over;
  logic [MATCHERS-1:0]               winner;
  logic [COST_BITS-1:0]              selected_cost;
  logic [6:0]                        selected_offset;
  logic [7:0][LOG_BITS-1:0]          selected_short_log;
  logic                              result_clock;
  logic [6:0]                        winner_offset;
  logic [5:0]                        winner_block;

  // Pairwise compare
  // wins_over[a][b] is set when a beats b. For a < b that is when a's cost
  // and offset do not exceed b's, and for a > b when b does not beat a.
  // Offsets of different matchers differ and the index breaks any remaining
  // tie, so exactly one matcher beats all others.
  for (genvar a = 0; a < MATCHERS; a++) begin : row
    for (genvar b = 0; b < MATCHERS; b++) begin : column
      if (a < b) begin : compare
        assign wins_over[a][b] = {matcher_cost[a], matcher_offset[a]} <= {matcher_cost[b], matcher_offset[b]};
      end else if (a > b) begin : mirror
        assign wins_over[a][b] = !wins_over[b][a];
      end else begin : self
        assign wins_over[a][b] = 1'b1;
      end
    end

    assign winner[a] = &wins_over[a];
  end

  // Winner select
  always_comb begin
    selected_cost      = '0;
    selected_offset    = '0;
    selected_short_log = '0;
    for (int m = 0; m < MATCHERS; m++) begin
      selected_cost      = selected_cost | (matcher_cost[m] & {COST_BITS{winner[m]}});
      selected_offset    = selected_offset | (matcher_offset[m] & {7{winner[m]}});
      selected_short_log = selected_short_log | (matcher_short_log[m] & {8 * LOG_BITS{winner[m]}});
    end
  end

  // Result register
  rmsc_icg u_result_gate (
    .clk_in      (clk),
    .enable      (result_valid),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (result_clock)
  );

  always_ff @(posedge result_clock) begin
    winner_cost   <= selected_cost;
    winner_offset <= selected_offset;
    winner_short  <= selected_short_log;
    winner_long   <= block_long_log;
    winner_color  <= block_color;
    winner_block  <= block_number;
    winner_info   <= block_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      winner_valid <= result_valid || (winner_valid && !winner_ready);
      vector_valid <= result_valid;
    end
  end

  assign winner_band_first = winner_block == 6'd0;
  assign winner_band_last  = winner_block == 6'd63;

  // Block vector
  assign vector_address = {winner_info.frame_band_mod4, winner_block};
  assign vector_data    = {9'd0, winner_cost, 1'b0, winner_offset};

  // Checks
  result_free: assert property (@(posedge clk) disable iff (!rst_n) !result_valid || !winner_valid || winner_ready);

  one_winner: assert property (@(posedge clk) disable iff (!rst_n) !result_valid || (winner != '0 && (winner & (winner - 1'b1)) == '0));

endmodule
