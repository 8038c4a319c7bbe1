// Window register file and matching core. The window holds four rows of 130
// short slots (positions P-64 to P+65) and 66 long slots (P to P+65) for the
// block whose first white column is P. Each block it steps the matchers
// through the candidate offsets, selecting one group of short slots a cycle
// into a registered operand bus, and then shifts by one macro column (two
// positions) that the leading edge has read from the stripe macros.
//
// Timing of block b, which starts with step 0 in cycle t (MATCHERS = 8):
//
//   cycle    window and leading edge            matchers and best select
//   t        long logs of slots 0 and 1 latched
//   t+s      step s selects short slots 8s to
//            8s+8 of each row (s = 0 to 15)
//   t+s+1                                       differences of step s
//   t+s+2                                       half sums of step s
//   t+s+3                                       cost of step s, best updated
//   t+15     last step; long slots 0 and 1
//            and the descriptor latched for the
//            best select; the window shifts at
//            the end of the cycle if column b+33
//            is in the insert register, and
//            block b+1 starts in t+16
//   t+19                                        best select reads the
//                                               matchers' final bests
//   t+20                                        vector written, winner held
//
// The leading edge reads column b+33 (one word of each row, long and short
// together) while block b runs. A read decided in cycle x presents rows 0 to
// 3 in cycles x+1 to x+4, the data returns two cycles later, passes the edge
// stage and log2, and the insert register is full in cycle x+8. A column of
// the next band must therefore be decided by step 7, or the block shifts in
// an invalid column and the next band is refilled from its first column.
// Candidate validity follows from the block number alone, so an invalid
// column needs no flag in the slots.
module rmsc_window
  import rmsc_pkg::*;
#(
  parameter int MATCHERS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // stripe buffer leading edge
  output logic                          edge_valid,
  output logic                          edge_parity,
  output logic [7:0]                    edge_address,
  input  logic [63:0]                   edge_long,
  input  logic [63:0]                   edge_short,

  // stream positions
  input  logic [15:0]                   written_column,
  output logic [15:0]                   read_column,

  // band descriptors
  input  logic                          band_info_valid,
  input  band_info_t                    band_info,
  output logic                          band_info_ready,

  // block vectors
  output logic                          vector_valid,
  output logic [7:0]                    vector_address,
  output logic [31:0]                   vector_data,

  // winner to the merge
  output logic                          winner_valid,
  input  logic                          winner_ready,
  output logic [7:0][LOG_BITS-1:0]      winner_long,
  output logic [7:0][LOG_BITS-1:0]      winner_short,
  output logic [7:0][SITE_BITS-1:0]     winner_color,
  output logic [COST_BITS-1:0]          winner_cost,
  output logic                          winner_band_first,
  output logic                          winner_band_last,
  output band_info_t                    winner_info,
  input  logic                          block_taken
);

  localparam int STEPS       = (128 + MATCHERS - 1) / MATCHERS;
  localparam int GROUP       = MATCHERS + 1;
  localparam int SHORT_SLOTS = 130;
  localparam int LONG_SLOTS  = 66;

  localparam logic [4:0] LATEST_READ     = 5'(STEPS - 9);
  localparam logic [1:0] BLOCK_CREDITS   = 2'd3;
  localparam logic [5:0] LAST_REFILL     = 6'd32;
  localparam logic [5:0] FIRST_LOOKAHEAD = 6'd31;

  // Block sequencing
  logic                          refill;
  logic [5:0]                    refill_count;
  logic [9:0]                    match_band;
  logic [5:0]                    match_block;
  logic                          positioned;
  logic                          waiting;
  logic                          broken;
  logic [STEPS-1:0]              step_onehot;
  logic [4:0]                    step_count;
  logic [1:0]                    outstanding;
  band_info_t                    band_info_current;

  logic                          stepping;
  logic                          last_step;
  logic                          insert_full;
  logic                          need_shift;
  logic                          lookahead_insert;
  logic                          shift_data;
  logic                          shift_blank;
  logic                          shift;
  logic                          match_shift;
  logic                          band_change;
  logic                          to_refill;
  logic                          refill_done;
  logic                          ready;
  logic [5:0]                    next_block;
  logic                          start;

  // Leading edge
  logic [15:0]                   edge_column;
  logic                          read_active;
  logic [1:0]                    read_row;
  logic [5:0]                    read_word;
  logic                          read_band_parity;
  logic                          read_counted;
  logic [1:0]                    pending;
  logic                          read_free;
  logic [15:0]                   written_ahead;
  logic                          column_written;
  logic                          column_in_band;
  logic                          late;
  logic                          read_allowed;
  logic                          read_start;
  logic [1:0]                    return_valid;
  logic [1:0][1:0]               return_row;
  logic [3:0]                    insert_rows;

  // Edge stage
  logic                          edge_stage_clock;
  logic                          edge_stage_valid;
  logic [1:0]                    edge_stage_row;
  logic [1:0][SITE_BITS-1:0]     edge_stage_white;
  logic [1:0][SITE_BITS-1:0]     edge_stage_color;
  logic [1:0][LOG_BITS-1:0]      edge_stage_short;
  logic [1:0][SITE_BITS-1:0]     return_white;
  logic [1:0][SITE_BITS-1:0]     return_color;
  logic [1:0][LOG_BITS-1:0]      return_short;
  logic [1:0][LOG_BITS-1:0]      edge_stage_log;

  // Operands
  logic [3:0][GROUP-1:0][LOG_BITS-1:0]  selected_short;
  logic [3:0][1:0][LOG_BITS-1:0]        window_long;
  logic [3:0][1:0][SITE_BITS-1:0]       window_color;
  logic [6:0]                           offset_low;
  logic [7:0]                           offset_high;
  logic [7:0]                           offset_base;
  logic [MATCHERS-1:0]                  candidate_valid;

  logic                                 bus_clock;
  logic                                 bus_valid;
  logic                                 bus_first;
  logic                                 bus_last;
  logic [4:0]                           bus_step;
  logic [MATCHERS-1:0]                  bus_candidate_valid;
  logic [3:0][GROUP-1:0][LOG_BITS-1:0]  bus_short;
  logic                                 long_clock;
  logic [7:0][LOG_BITS-1:0]             operand_long;

  logic                                 delay_clock;
  logic                                 delay_valid;
  logic                                 delay_first;
  logic                                 delay_last;
  logic [4:0]                           delay_step;
  logic [3:0][GROUP-1:0][LOG_BITS-1:0]  delay_short;
  logic                                 update_clock;
  logic                                 update_valid;
  logic                                 update_first;
  logic                                 update_last;
  logic [4:0]                           update_step;
  logic [7:0]                           update_offset_base;
  logic [3:0][GROUP-1:0][LOG_BITS-1:0]  update_short;
  logic                                 result_valid;

  logic                                 final_clock;
  logic [7:0][LOG_BITS-1:0]             final_long;
  logic [7:0][SITE_BITS-1:0]            final_color;
  logic [5:0]                           final_block;
  band_info_t                           final_info;

  logic [MATCHERS-1:0][COST_BITS-1:0]       matcher_cost;
  logic [MATCHERS-1:0][6:0]                 matcher_offset;
  logic [MATCHERS-1:0][7:0][LOG_BITS-1:0]   matcher_short_log;

  // Block sequencing
  // A block ends at its last step. The window then shifts in the next
  // column: at once if it is in the insert register, as an invalid column if
  // it belongs to the next band and was not read in time, and otherwise
  // only when its read completes. The next block starts in the same cycle
  // as the shift when fewer than three blocks are between the window and
  // the infill, which is what the best select, merge input and merge output
  // registers can hold.
  assign stepping         = |step_onehot;
  assign last_step        = step_onehot[STEPS-1];
  assign insert_full      = &insert_rows;
  assign need_shift       = !refill && (last_step || waiting);
  assign lookahead_insert = match_block >= FIRST_LOOKAHEAD;

  assign shift_data  = refill ? insert_full : (need_shift && insert_full);
  assign shift_blank = need_shift && !insert_full && lookahead_insert;
  assign shift       = shift_data || shift_blank;
  assign match_shift = !refill && shift;
  assign band_change = match_shift && match_block == 6'd63;
  assign to_refill   = band_change && (broken || shift_blank);
  assign refill_done = refill && shift_data && refill_count == LAST_REFILL;

  assign ready      = positioned || (match_shift && !to_refill) || refill_done;
  assign next_block = match_shift ? match_block + 6'd1 : match_block;
  assign start      = ready
                   && outstanding < BLOCK_CREDITS
                   && (next_block != 6'd0 || band_info_valid);

  assign band_info_ready = start && next_block == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill       <= 1'b1;
      refill_count <= 6'd0;
      match_band   <= 10'd0;
      match_block  <= 6'd0;
      positioned   <= 1'b0;
      waiting      <= 1'b0;
      broken       <= 1'b0;
      step_onehot  <= '0;
      step_count   <= 5'd0;
      outstanding  <= 2'd0;
    end else begin
      if (to_refill) begin
        refill <= 1'b1;
      end else if (refill_done) begin
        refill <= 1'b0;
      end

      if (to_refill) begin
        refill_count <= 6'd0;
      end else if (refill && shift_data) begin
        refill_count <= refill_count + 6'd1;
      end

      if (match_shift) begin
        match_block <= match_block + 6'd1;
      end

      if (band_change) begin
        match_band <= match_band + 10'd1;
      end

      positioned <= ready && !start;
      waiting    <= need_shift && !shift;

      if (band_change) begin
        broken <= 1'b0;
      end else if (shift_blank) begin
        broken <= 1'b1;
      end

      if (start) begin
        step_onehot <= STEPS'(1);
        step_count  <= 5'd0;
      end else if (stepping) begin
        step_onehot <= step_onehot << 1;
        step_count  <= step_count + 5'd1;
      end

      outstanding <= outstanding + {1'b0, start} - {1'b0, block_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (band_info_ready) begin
      band_info_current <= band_info;
    end
  end

  // Leading edge
  // In a refill the reads run one column ahead of the inserts, four cycles a
  // column. While matching, the next column is read only once the previous
  // one is in the window, and a column of the next band only while it can
  // still arrive by the last step.
  assign read_free      = !read_active || read_row == 2'd3;
  assign written_ahead  = written_column - edge_column;
  assign column_in_band = edge_column[15:6] == match_band;

  // The written check is registered, so it may be one cycle old. That is
  // safe because written_column never decreases, edge_column only steps
  // back at a refill, and a read starts at least four cycles after the last
  // step forward.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_written <= 1'b0;
    end else begin
      column_written <= !written_ahead[15] && written_ahead != 16'd0;
    end
  end

  assign late = stepping && step_count > LATEST_READ;

  always_comb begin
    if (refill) begin
      read_allowed = pending != 2'd2;
    end else begin
      read_allowed = pending == 2'd0 && (column_in_band || (!broken && !late));
    end
  end

  assign read_start = read_free && column_written && read_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_column <= 16'd0;
      read_active <= 1'b0;
      read_row    <= 2'd0;
      pending     <= 2'd0;
    end else begin
      if (to_refill) begin
        edge_column <= {match_band + 10'd1, 6'd0};
      end else if (read_start) begin
        edge_column <= edge_column + 16'd1;
      end

      if (read_start) begin
        read_active <= 1'b1;
        read_row    <= 2'd0;
      end else if (read_active && read_row != 2'd3) begin
        read_row <= read_row + 2'd1;
      end else begin
        read_active <= 1'b0;
      end

      pending <= pending + {1'b0, read_start} - {1'b0, shift_data};
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_word        <= edge_column[5:0];
      read_band_parity <= edge_column[6];
      read_counted     <= column_in_band;
    end
  end

  assign edge_valid   = read_active;
  assign edge_parity  = read_band_parity;
  assign edge_address = {read_row, read_word};

  // Read position
  // Reset leaves bands 1022 and 1023 fully read, so the pixel input can
  // write bands 0 and 1 at once. Columns of the next band read ahead are
  // counted only when that band starts without a refill, because a refill
  // reads them again and they must not be overwritten before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_column <= 16'd0;
    end else if (band_change && !to_refill) begin
      read_column <= read_column + 16'd33;
    end else if (read_active && read_row == 2'd3 && read_counted) begin
      read_column <= read_column + 16'd1;
    end
  end

  // Returning data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], read_active};
    end
  end

  always_ff @(posedge clk) begin
    return_row <= {return_row[0], read_row};
  end

  // White sites sit at even columns in rows 0 and 2 and at odd columns in
  // rows 1 and 3, each with its partner color beside it.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (return_row[1][0]) begin
        return_white[c] = edge_long[24 * c + 12 +: 12];
        return_color[c] = edge_long[24 * c +: 12];
        return_short[c] = edge_short[24 * c + 12 +: 12];
      end else begin
        return_white[c] = edge_long[24 * c +: 12];
        return_color[c] = edge_long[24 * c + 12 +: 12];
        return_short[c] = edge_short[24 * c +: 12];
      end
    end
  end

  // Edge stage
  rmsc_icg u_edge_stage_gate (
    .clk_in      (clk),
    .enable      (return_valid[1]),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (edge_stage_clock)
  );

  always_ff @(posedge edge_stage_clock) begin
    edge_stage_row   <= return_row[1];
    edge_stage_white <= return_white;
    edge_stage_color <= return_color;
    edge_stage_short <= return_short;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_stage_valid <= 1'b0;
    end else begin
      edge_stage_valid <= return_valid[1];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : long_log
    rmsc_log2 u_log2 (
      .value ({4'd0, edge_stage_white[c]}),
      .log   (edge_stage_log[c])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_rows <= 4'd0;
    end else begin
      insert_rows <= (shift_data ? 4'd0 : insert_rows)
                   | ({3'd0, edge_stage_valid} << edge_stage_row);
    end
  end

  // Window rows
  for (genvar r = 0; r < 4; r++) begin : row
    logic                      insert_clock;
    logic                      slot_clock;
    logic [1:0][LOG_BITS-1:0]  insert_short;
    logic [1:0][LOG_BITS-1:0]  insert_long;
    logic [1:0][SITE_BITS-1:0] insert_color;
    logic [LOG_BITS-1:0]       short_slot [SHORT_SLOTS];
    logic [LOG_BITS-1:0]       long_slot [LONG_SLOTS];
    logic [SITE_BITS-1:0]      color_slot [LONG_SLOTS];

    // Insert register
    rmsc_icg u_insert_gate (
      .clk_in      (clk),
      .enable      (edge_stage_valid && edge_stage_row == 2'(r)),
      .force_on    (!rst_n),
      .test_enable (scan_en),
      .clk_out     (insert_clock)
    );

    always_ff @(posedge insert_clock) begin
      insert_short <= edge_stage_short;
      insert_long  <= edge_stage_log;
      insert_color <= edge_stage_color;
    end

    // Slots, shifted by two positions
    rmsc_icg u_slot_gate (
      .clk_in      (clk),
      .enable      (shift),
      .force_on    (!rst_n),
      .test_enable (scan_en),
      .clk_out     (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      for (int q = 0; q < SHORT_SLOTS - 2; q++) begin
        short_slot[q] <= short_slot[q + 2];
      end
      short_slot[SHORT_SLOTS - 2] <= insert_short[0];
      short_slot[SHORT_SLOTS - 1] <= insert_short[1];

      for (int q = 0; q < LONG_SLOTS - 2; q++) begin
        long_slot[q]  <= long_slot[q + 2];
        color_slot[q] <= color_slot[q + 2];
      end
      long_slot[LONG_SLOTS - 2]  <= insert_long[0];
      long_slot[LONG_SLOTS - 1]  <= insert_long[1];
      color_slot[LONG_SLOTS - 2] <= insert_color[0];
      color_slot[LONG_SLOTS - 1] <= insert_color[1];
    end

    assign window_long[r][0]  = long_slot[0];
    assign window_long[r][1]  = long_slot[1];
    assign window_color[r][0] = color_slot[0];
    assign window_color[r][1] = color_slot[1];

    // Step select
    // Slot 8s+i feeds operand i in step s, selected by the one-hot step
    // register. Slots past the end exist only for matcher counts that do
    // not divide 128, and read as zero.
    for (genvar i = 0; i < GROUP; i++) begin : operand
      logic [LOG_BITS-1:0] term [STEPS];

      for (genvar s = 0; s < STEPS; s++) begin : step
        if (MATCHERS * s + i < SHORT_SLOTS) begin : used
          assign term[s] = short_slot[MATCHERS * s + i] & {LOG_BITS{step_onehot[s]}};
        end else begin : unused
          assign term[s] = '0;
        end
      end

      always_comb begin
        selected_short[r][i] = '0;
        for (int s = 0; s < STEPS; s++) begin
          selected_short[r][i] = selected_short[r][i] | term[s];
        end
      end
    end
  end

  // Candidate bounds
  // Offset o of block j is valid when 64 - 2j <= o <= 190 - 2j, and never
  // above 127.
  always_comb begin
    if (match_block < 6'd32) begin
      offset_low  = 7'd64 - {match_block, 1'b0};
      offset_high = 8'd127;
    end else begin
      offset_low  = 7'd0;
      offset_high = 8'd190 - {1'b0, match_block, 1'b0};
    end
  end

  assign offset_base = 8'(MATCHERS) * {3'd0, step_count};

  always_comb begin
    for (int m = 0; m < MATCHERS; m++) begin
      candidate_valid[m] = offset_base + 8'(m) >= {1'b0, offset_low}
                        && offset_base + 8'(m) <= offset_high;
    end
  end

  // Operand bus
  rmsc_icg u_bus_gate (
    .clk_in      (clk),
    .enable      (stepping),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_short           <= selected_short;
    bus_first           <= step_onehot[0];
    bus_last            <= last_step;
    bus_step            <= step_count;
    bus_candidate_valid <= candidate_valid;
  end

  rmsc_icg u_long_gate (
    .clk_in      (clk),
    .enable      (step_onehot[0]),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (long_clock)
  );

  always_ff @(posedge long_clock) begin
    operand_long <= window_long;
  end

  // Operand delay to the update stage
  rmsc_icg u_delay_gate (
    .clk_in      (clk),
    .enable      (bus_valid),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay_short       <= bus_short;
    delay_first       <= bus_first;
    delay_last        <= bus_last;
    delay_step        <= bus_step;
  end

  rmsc_icg u_update_gate (
    .clk_in      (clk),
    .enable      (delay_valid),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_short       <= delay_short;
    update_first       <= delay_first;
    update_last        <= delay_last;
    update_step        <= delay_step;
  end

  // The step count is carried rather than the offset base, whose low bits
  // are constant for a power-of-two matcher count.
  assign update_offset_base = 8'(MATCHERS) * {3'd0, update_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid    <= 1'b0;
      delay_valid  <= 1'b0;
      update_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      bus_valid    <= stepping;
      delay_valid  <= bus_valid;
      update_valid <= delay_valid;
      result_valid <= update_valid && update_last;
    end
  end

  // Block of the result
  rmsc_icg u_final_gate (
    .clk_in      (clk),
    .enable      (last_step),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (final_clock)
  );

  always_ff @(posedge final_clock) begin
    final_long  <= window_long;
    final_color <= window_color;
    final_block <= match_block;
    final_info  <= band_info_current;
  end

  // Matchers
  for (genvar m = 0; m < MATCHERS; m++) begin : matcher
    logic [7:0][LOG_BITS-1:0] short_log;
    logic [7:0][LOG_BITS-1:0] update_short_log;

    for (genvar r = 0; r < 4; r++) begin : pair
      assign short_log[2 * r]            = bus_short[r][m];
      assign short_log[2 * r + 1]        = bus_short[r][m + 1];
      assign update_short_log[2 * r]     = update_short[r][m];
      assign update_short_log[2 * r + 1] = update_short[r][m + 1];
    end

    rmsc_matcher #(
      .INDEX (m)
    ) u_matcher (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .operand_valid    (bus_valid),
      .candidate_valid  (bus_candidate_valid[m]),
      .long_log         (operand_long),
      .short_log        (short_log),
      .update_valid     (update_valid),
      .update_first     (update_first),
      .offset_base      (update_offset_base),
      .update_short_log (update_short_log),
      .best_cost        (matcher_cost[m]),
      .best_offset      (matcher_offset[m]),
      .best_short_log   (matcher_short_log[m])
    );
  end

  // Best select
  rmsc_best #(
    .MATCHERS (MATCHERS)
  ) u_best (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .matcher_cost      (matcher_cost),
    .matcher_offset    (matcher_offset),
    .matcher_short_log (matcher_short_log),
    .block_long_log    (final_long),
    .block_color       (final_color),
    .block_number      (final_block),
    .block_info        (final_info),
    .vector_valid      (vector_valid),
    .vector_address    (vector_address),
    .vector_data       (vector_data),
    .winner_valid      (winner_valid),
    .winner_ready      (winner_ready),
    .winner_long       (winner_long),
    .winner_short      (winner_short),
    .winner_color      (winner_color),
    .winner_cost       (winner_cost),
    .winner_band_first (winner_band_first),
    .winner_band_last  (winner_band_last),
    .winner_info       (winner_info)
  );

  // Checks
  credits_held: assert property (@(posedge clk) disable iff (!rst_n) outstanding <= BLOCK_CREDITS);

  no_lost_column: assert property (@(posedge clk) disable iff (!rst_n) !edge_stage_valid || !insert_rows[edge_stage_row] || shift_data);

endmodule
