// The infill rebuilds each block's 16 Bayer sites from its merged whites,
// its long color sites and, for bands that use it, the previous frame. A
// block is first prepared in at most 16 cycles, in which its sums, its four
// tile words and its twelve per-block logs are formed through one shared
// log2. The prepared block then issues one site a cycle, in raster order,
// into a four-stage pipeline that adds the log of the previous site and
// takes exp2. The pipeline stops as a whole while the remosaic is not ready.
module rmsc_infill
  import rmsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // merged blocks
  input  logic        block_valid,
  input  block_t      block,
  output logic        block_ready,

  // previous-frame tiles
  input  logic [1:0]  tile_ready,
  input  logic [1:0]  tile_error,
  output logic        tile_read_valid,
  output logic        tile_read_parity,
  output logic [7:0]  tile_read_address,
  input  logic [63:0] tile_read_data,
  output logic        tile_release_valid,
  output logic        tile_release_parity,

  // sites to the remosaic
  output logic        site_valid,
  output logic [15:0] site_value,
  output logic        site_block_first,
  output logic        site_band_first,
  output logic        site_stripe_first,
  output logic        site_frame_first,
  output logic        site_frame_last,
  output logic        site_fallback,
  input  logic        site_ready
);

  localparam int LOGS = 12;
  localparam int LOG_RED = 4;
  localparam int LOG_BLUE = 5;
  localparam int LOG_GREEN = 6;
  localparam int LOG_BLOCK = 7;
  localparam int LOG_PREVIOUS = 8;
  localparam logic [3:0] STEP_WAIT = 4'd8;
  localparam logic [3:0] STEP_DONE = 4'd13;

  // Block preparation
  logic                   prepare_busy;
  logic                   accept;
  logic [3:0]             step;
  logic                   step_advance;
  logic                   prepare_done;
  logic                   band_parity;
  logic [5:0]             block_number;

  logic                   block_band_first;
  logic                   block_band_last;
  logic                   block_stripe_first;
  logic                   block_frame_first;
  logic                   block_frame_last;
  logic                   block_previous;
  logic                   block_parity;
  logic [5:0]             block_column;

  logic                   sum_clock;
  logic [3:0][16:0]       white_pair;
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0]            red_sum;
  logic [12:0]            blue_sum;
  logic [13:0]            green_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0]            red_mean;
  logic [11:0]            blue_mean;
  logic [11:0]            green_mean;
  logic [17:0]            white_upper;
  logic [18:0]            white_total;

  logic [15:0]            term;
  logic                   log_clock;
  logic [15:0]            log_input;
  logic [11:0]            log_output;
  logic [LOGS-1:0][11:0]  block_logs;

  logic                   tile_usable;
  logic                   tile_failed;
  logic                   tile_settled;
  logic [2:0]             reads_issued;
  logic                   issue_read;
  logic                   read_pending;
  logic                   read_arriving;
  logic [2:0]             words_captured;
  logic                   word_clock;
  logic [3:0][63:0]       tile_words;
  logic [3:0][16:0]       row_pairs;
  logic                   quad_shift;
  logic                   quad_valid;
  logic                   quad_clock;
  logic [3:0][17:0]       quad_sum;

  // Site issue
  logic                   advance;
  logic                   handoff;
  logic                   issue_valid;
  logic [3:0]             site;
  logic                   issue;
  logic                   issue_clock;
  logic [LOGS-1:0][11:0]  issue_logs;
  logic [3:0][63:0]       issue_words;
  logic                   issue_band_first;
  logic                   issue_band_last;
  logic                   issue_stripe_first;
  logic                   issue_frame_first;
  logic                   issue_frame_last;
  logic                   issue_fallback;

  logic [1:0]             row;
  logic [1:0]             column;
  logic [1:0]             quad;
  logic [11:0]            color_log;
  logic [11:0]            quad_log;
  logic [63:0]            row_word;
  logic [5:0]             site_tags;

  // Site pipeline
  logic                   pipeline_clock;
  logic                   stage1_valid;
  logic [15:0]            stage1_previous;
  logic signed [13:0]     stage1_current;
  logic signed [12:0]     stage1_quad;
  logic [5:0]             stage1_tags;
  logic                   stage2_valid;
  logic [11:0]            stage2_previous_log;
  logic signed [13:0]     stage2_current;
  logic signed [14:0]     stage2_partial;
  logic [5:0]             stage2_tags;
  logic                   stage3_valid;
  logic [11:0]            stage3_log;
  logic [5:0]             stage3_tags;
  logic                   stage4_valid;
  logic [15:0]            stage4_value;
  logic [5:0]             stage4_tags;
  logic [11:0]            previous_log;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [15:0]     total;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [13:0]     exponent;
  logic [11:0]            exponent_clamped;
  logic [15:0]            site_linear;

  // Block acceptance
  assign block_ready = !prepare_busy;
  assign accept      = block_valid && !prepare_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_busy <= 1'b0;
    end else if (accept) begin
      prepare_busy <= 1'b1;
    end else if (handoff) begin
      prepare_busy <= 1'b0;
    end
  end

  // Band parity follows the band count of the pixel input, which names the
  // tile macro of a fetched band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_parity  <= 1'b0;
      block_number <= 6'd0;
    end else if (accept) begin
      band_parity  <= band_parity ^ block.band_last;
      block_number <= block.band_first ? 6'd1 : block_number + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      block_band_first   <= block.band_first;
      block_band_last    <= block.band_last;
      block_stripe_first <= block.info.stripe_first;
      block_frame_first  <= block.info.frame_first;
      block_frame_last   <= block.info.frame_last;
      block_previous     <= block.info.prev_enable;
      block_parity       <= band_parity;
      block_column       <= block.band_first ? 6'd0 : block_number;
    end
  end

  // Pair sums
  // Whites are indexed 2 r + c, so quad (qr, qc) holds whites 4 qr + qc and
  // 4 qr + 2 + qc. The partner colors are B at 0 and 2, R at 5 and 7, and G
  // at 1, 3, 4 and 6. Each white pair sum carries a rounding 1, so the quad
  // whites and the block white below are plain bit selects.
  rmsc_icg u_sum_gate (
    .clk_in      (clk),
    .enable      (accept),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    white_pair[0] <= {1'b0, block.white[0]} + {1'b0, block.white[2]} + 17'd1;
    white_pair[1] <= {1'b0, block.white[1]} + {1'b0, block.white[3]} + 17'd1;
    white_pair[2] <= {1'b0, block.white[4]} + {1'b0, block.white[6]} + 17'd1;
    white_pair[3] <= {1'b0, block.white[5]} + {1'b0, block.white[7]} + 17'd1;
    red_mean    <= red_sum[12:1];
    blue_mean   <= blue_sum[12:1];
    green_mean  <= green_sum[13:2];
  end

  assign red_sum   = {1'b0, block.color[5]} + {1'b0, block.color[7]} + 13'd1;
  assign blue_sum  = {1'b0, block.color[0]} + {1'b0, block.color[2]} + 13'd1;
  assign green_sum = {2'b0, block.color[1]} + {2'b0, block.color[3]}
                   + {2'b0, block.color[4]} + {2'b0, block.color[6]} + 14'd2;

  // Block white sum in two steps
  always_ff @(posedge clk) begin
    if (prepare_busy && step == 4'd0) begin
      white_total <= {2'b0, white_pair[0]} + {2'b0, white_pair[1]};
      white_upper <= {1'b0, white_pair[2]} + {1'b0, white_pair[3]};
    end else if (prepare_busy && step == 4'd1) begin
      white_total <= white_total + {1'b0, white_upper};
    end
  end

  // Step sequence
  // In step k the rounded term k enters the log input, and its log is
  // shifted into the log register a step later. Step 8 waits until the
  // previous quad sums are known or the band is a fallback band.
  assign step_advance = prepare_busy && step != STEP_DONE
                     && !(step == STEP_WAIT && !tile_settled);
  assign prepare_done = prepare_busy && step == STEP_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (accept) begin
      step <= 4'd0;
    end else if (step_advance) begin
      step <= step + 4'd1;
    end
  end

  // Rounded terms
  always_comb begin
    case (step)
      4'd0, 4'd1, 4'd2, 4'd3: begin
        term = white_pair[step[1:0]][16:1];
      end
      4'd4: begin
        term = {4'd0, red_mean};
      end
      4'd5: begin
        term = {4'd0, blue_mean};
      end
      4'd6: begin
        term = {4'd0, green_mean};
      end
      4'd7: begin
        term = white_total[18:3];
      end
      4'd8, 4'd9, 4'd10, 4'd11: begin
        term = quad_sum[step[1:0]][17:2];
      end
      default: begin
        term = 16'd0;
      end
    endcase
  end

  // Shared log2
  rmsc_log2 u_block_log (
    .value (log_input),
    .log   (log_output)
  );

  rmsc_icg u_log_gate (
    .clk_in      (clk),
    .enable      (step_advance),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (log_clock)
  );

  // The first shift of a block moves in a stale log, which leaves the
  // register after the twelfth.
  always_ff @(posedge log_clock) begin
    log_input  <= term;
    block_logs <= {log_output, block_logs[LOGS-1:1]};
  end

  // Previous-frame tile
  assign tile_usable  = block_previous && tile_ready[block_parity] && !tile_error[block_parity];
  assign tile_failed  = block_previous && tile_ready[block_parity] && tile_error[block_parity];
  assign tile_settled = !block_previous || quad_valid || tile_failed;
  assign issue_read   = prepare_busy && tile_usable && reads_issued != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_issued <= 3'd0;
    end else if (accept) begin
      reads_issued <= 3'd0;
    end else if (issue_read) begin
      reads_issued <= reads_issued + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_read_valid <= 1'b0;
      read_pending    <= 1'b0;
      read_arriving   <= 1'b0;
    end else begin
      tile_read_valid <= issue_read;
      read_pending    <= tile_read_valid;
      read_arriving   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      tile_read_parity  <= block_parity;
      tile_read_address <= {reads_issued[1:0], block_column};
    end
  end

  // Rows arrive in order 0 to 3 and are shifted in from the top, each with
  // the rounded sums of its two site pairs.
  rmsc_icg u_word_gate (
    .clk_in      (clk),
    .enable      (read_arriving),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (word_clock)
  );

  always_ff @(posedge word_clock) begin
    tile_words <= {tile_read_data, tile_words[3:1]};
    for (int c = 0; c < 2; c++) begin
      row_pairs[c] <= row_pairs[2 + c];
      row_pairs[2 + c] <= {1'b0, tile_read_data[32 * c +: 16]}
                        + {1'b0, tile_read_data[32 * c + 16 +: 16]} + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_captured <= 3'd0;
      quad_shift     <= 1'b0;
      quad_valid     <= 1'b0;
    end else if (accept) begin
      words_captured <= 3'd0;
      quad_shift     <= 1'b0;
      quad_valid     <= 1'b0;
    end else begin
      if (read_arriving) begin
        words_captured <= words_captured + 3'd1;
      end
      quad_shift <= read_arriving && words_captured[0];
      if (quad_shift && words_captured == 3'd4) begin
        quad_valid <= 1'b1;
      end
    end
  end

  // Previous quad sums
  // After each odd row the two rows of a quad pair are added, and the pair
  // is shifted in from the top, so quads 0 and 1 end low.
  rmsc_icg u_quad_gate (
    .clk_in      (clk),
    .enable      (quad_shift),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    for (int c = 0; c < 2; c++) begin
      quad_sum[c] <= quad_sum[2 + c];
      quad_sum[2 + c] <= {1'b0, row_pairs[c]} + {1'b0, row_pairs[2 + c]};
    end
  end

  // Handoff to the site issue
  assign advance = site_ready;
  assign issue   = advance && issue_valid;
  assign handoff = prepare_done && (!issue_valid || (issue && site == 4'd15));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      site        <= 4'd0;
    end else if (handoff) begin
      issue_valid <= 1'b1;
      site        <= 4'd0;
    end else if (issue) begin
      issue_valid <= site != 4'd15;
      site        <= site + 4'd1;
    end
  end

  rmsc_icg u_issue_gate (
    .clk_in      (clk),
    .enable      (handoff),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_logs         <= block_logs;
    issue_words        <= tile_words;
    issue_band_first   <= block_band_first;
    issue_band_last    <= block_band_last;
    issue_stripe_first <= block_stripe_first;
    issue_frame_first  <= block_frame_first;
    issue_frame_last   <= block_frame_last;
    issue_fallback     <= !block_previous || tile_error[block_parity];
  end

  // The tile is released once the band's last block has read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_release_valid <= 1'b0;
    end else begin
      tile_release_valid <= handoff && block_band_last && block_previous;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      tile_release_parity <= block_parity;
    end
  end

  // Site selection
  // Output R sits at even row and column and B at odd row and column, and
  // every quad holds one of each with two G.
  assign row    = site[3:2];
  assign column = site[1:0];
  assign quad   = {row[1], column[1]};

  always_comb begin
    if (!row[0] && !column[0]) begin
      color_log = issue_logs[LOG_RED];
    end else if (row[0] && column[0]) begin
      color_log = issue_logs[LOG_BLUE];
    end else begin
      color_log = issue_logs[LOG_GREEN];
    end
  end

  assign quad_log = issue_logs[quad];
  assign row_word = issue_words[row];

  assign site_tags[0] = site == 4'd0;
  assign site_tags[1] = site == 4'd0 && issue_band_first;
  assign site_tags[2] = site == 4'd0 && issue_band_first && issue_stripe_first;
  assign site_tags[3] = site == 4'd0 && issue_band_first && issue_frame_first;
  assign site_tags[4] = site == 4'd15 && issue_band_last && issue_frame_last;
  assign site_tags[5] = issue_fallback;

  // Site pipeline
  rmsc_icg u_pipeline_gate (
    .clk_in      (clk),
    .enable      (advance && (issue_valid || stage1_valid || stage2_valid
                              || stage3_valid || stage4_valid)),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // Current-frame log and quad term
  always_ff @(posedge pipeline_clock) begin
    stage1_previous <= row_word[16 * column +: 16];
    stage1_current  <= $signed({2'b0, color_log}) + $signed({2'b0, quad_log})
                     - $signed({2'b0, issue_logs[LOG_BLOCK]});
    stage1_quad     <= $signed({1'b0, quad_log})
                     - $signed({1'b0, issue_logs[LOG_PREVIOUS + 32'(quad)]});
    stage1_tags     <= site_tags;
  end

  // Previous site log
  rmsc_log2 u_site_log (
    .value (stage1_previous),
    .log   (previous_log)
  );

  always_ff @(posedge pipeline_clock) begin
    stage2_previous_log <= previous_log;
    stage2_current      <= stage1_current;
    stage2_partial      <= {stage1_current[13], stage1_current}
                         + {{2{stage1_quad[12]}}, stage1_quad};
    stage2_tags         <= stage1_tags;
  end

  // Blend and clamp
  assign total = $signed({4'b0, stage2_previous_log})
               + $signed({stage2_partial[14], stage2_partial});

  always_comb begin
    if (stage2_tags[5]) begin
      exponent = stage2_current;
    end else begin
      exponent = total[14:1];
    end
    if (exponent < 0) begin
      exponent_clamped = 12'd0;
    end else if (exponent > 14'sd4095) begin
      exponent_clamped = 12'd4095;
    end else begin
      exponent_clamped = exponent[11:0];
    end
  end

  always_ff @(posedge pipeline_clock) begin
    stage3_log  <= exponent_clamped;
    stage3_tags <= stage2_tags;
  end

  // Linear value
  rmsc_exp2 u_site_exp (
    .log   (stage3_log),
    .value (site_linear)
  );

  always_ff @(posedge pipeline_clock) begin
    stage4_value <= site_linear;
    stage4_tags  <= stage3_tags;
  end

  assign site_valid        = stage4_valid;
  assign site_value        = stage4_value;
  assign site_block_first  = stage4_tags[0];
  assign site_band_first   = stage4_tags[1];
  assign site_stripe_first = stage4_tags[2];
  assign site_frame_first  = stage4_tags[3];
  assign site_frame_last   = stage4_tags[4];
  assign site_fallback     = stage4_tags[5];

endmodule
