// Pixel input. The take side registers each word at the pin, places it in
// the stream, checks its tags and holds a frame start until ENABLE. The pop
// side lets a word out of the skid buffer once the leading edge has read the
// column it will overwrite, normalizes the short white sites through the
// tracker and queues one macro write per word pair. A read-back engine keeps
// up to eight long words ready ahead of the short rows, so nothing behind
// the pop ever stalls.
module rmsc_pix_in
  import rmsc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Pixel stream pins
  input  logic                 pix_valid,
  input  logic [31:0]          pix_data,
  output logic                 pix_ready,

  input  config_t              live_config,
  input  logic                 config_pending,
  output logic                 config_hold,

  // Stripe macro writer
  output logic                 write_valid,
  output logic                 write_short,
  output logic                 write_parity,
  output logic [7:0]           write_address,
  output logic [63:0]          write_data,
  input  logic                 write_stall,

  // Long read-back
  output logic                 readback_valid,
  output logic                 readback_parity,
  output logic [7:0]           readback_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]          readback_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 readback_stall,

  // Window
  output logic [15:0]          written_column,
  input  logic [15:0]          read_column,
  output logic                 band_info_valid,
  output band_info_t           band_info,
  input  logic                 band_info_ready,

  // Previous-frame fetch
  output logic                 fetch_valid,
  output fetch_t               fetch,
  input  logic                 fetch_ready,

  output logic                 tag_error,
  output logic                 frame_start,
  output logic [10:0]          ratio
);

  localparam int SKID_DEPTH     = 4;
  localparam int QUEUE_DEPTH    = 8;
  localparam int PREFETCH_DEPTH = 8;

  // Captured configuration, without ENABLE
  typedef struct packed {
    logic        ratio_load;
    logic [5:0]  bands_m1;
    logic [5:0]  stripes_m1;
    logic [10:0] ratio_init;
    logic [7:0]  short_weight;
    logic [3:0]  cost_shift;
    logic [11:0] sat_log;
    logic        prev_enable;
    logic [22:0] prev_base;
    logic [22:0] prev_stride;
  } frame_config_t;

  // Settings the pop side needs for the frame in flight
  typedef struct packed {
    logic [10:0] ratio_init;
    logic [7:0]  short_weight;
    logic [3:0]  cost_shift;
    logic [11:0] sat_log;
    logic        prev_enable;
    logic [22:0] prev_base;
    logic [22:0] prev_stride;
  } band_config_t;

  typedef struct packed {
    logic [23:0] sites;
    logic        band_first;
    logic        stripe_first;
    logic        frame_first;
    logic        last_band;
  } skid_entry_t;

  typedef struct packed {
    logic        short_exposure;
    logic        parity;
    logic [7:0]  address;
    logic [47:0] data;
    // Band number for the write-order check only, synthesis drops it
    logic [9:0]  band;
  } write_entry_t;

  // Pin registers

  logic        pin_valid;
  logic [31:0] pin_data;
  logic        pin_ready;
  logic        take_valid;

  always_ff @(posedge clk) begin
    pin_valid <= pix_valid;
    pin_data  <= pix_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= pix_ready;
    end
  end

  assign take_valid = pin_valid && pin_ready;

  // Take side: stream position, tags and configuration capture

  logic [6:0]    take_word;
  logic          take_short;
  logic [1:0]    take_row;
  logic [5:0]    take_band;
  logic [5:0]    take_stripe;
  logic          take_at_first;
  logic          take_row_end;
  logic          take_band_end;
  logic          take_band_first;
  logic          take_stripe_first;
  logic          take_last_band;
  logic          take_last_band_now;
  logic          take_at_last;
  logic          take_at_second_last;
  logic [7:0]    expected_tag;
  logic          pending_gated_clk;
  frame_config_t pending_config;

  assign take_at_first     = (take_word == 7'd0) && !take_short && (take_row == 2'd0)
                          && (take_band == 6'd0) && (take_stripe == 6'd0);
  assign take_row_end      = (take_word == 7'd127) && take_short;
  assign take_band_end     = take_row_end && (take_row == 2'd3);
  assign take_band_first   = (take_word == 7'd0) && !take_short && (take_row == 2'd0);
  assign take_stripe_first = take_band_first && (take_band == 6'd0);
  assign take_last_band    = (take_band == pending_config.bands_m1)
                          && (take_stripe == pending_config.stripes_m1);

  // The frame's first word is measured against the geometry being captured
  // with it, since the pending copy still holds the last frame's. No band
  // ends at that word, so the counters can use the pending copy throughout.
  assign take_last_band_now = take_at_first
                            ? (live_config.bands_m1 == 6'd0) && (live_config.stripes_m1 == 6'd0)
                            : take_last_band;

  assign take_at_last        = take_band_end && take_last_band;
  assign take_at_second_last = (take_word == 7'd126) && take_short && (take_row == 2'd3)
                            && take_last_band;

  // Position counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_word   <= 7'd0;
      take_short  <= 1'b0;
      take_row    <= 2'd0;
      take_band   <= 6'd0;
      take_stripe <= 6'd0;
    end else if (take_valid) begin
      take_word <= take_word + 7'd1;
      if (take_word == 7'd127) begin
        take_short <= !take_short;
      end
      if (take_row_end) begin
        take_row <= take_row + 2'd1;
      end
      if (take_band_end) begin
        if (take_band == pending_config.bands_m1) begin
          take_band <= 6'd0;
          take_stripe <= (take_stripe == pending_config.stripes_m1) ? 6'd0 : take_stripe + 6'd1;
        end else begin
          take_band <= take_band + 6'd1;
        end
      end
    end
  end

  // Tag check
  assign expected_tag = {3'd0, take_at_first, take_stripe_first, take_band_first,
                         (take_word == 7'd0), take_short};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= take_valid && (pin_data[31:24] != expected_tag);
    end
  end

  // Configuration capture at the frame's first word
  assign frame_start = take_valid && take_at_first;

  rmsc_icg u_pending_gate (
    .clk_in      (clk),
    .enable      (take_valid && take_at_first),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (pending_gated_clk)
  );

  always_ff @(posedge pending_gated_clk) begin
    pending_config.ratio_load   <= live_config.ratio_load;
    pending_config.bands_m1     <= live_config.bands_m1;
    pending_config.stripes_m1   <= live_config.stripes_m1;
    pending_config.ratio_init   <= live_config.ratio_init;
    pending_config.short_weight <= live_config.short_weight;
    pending_config.cost_shift   <= live_config.cost_shift;
    pending_config.sat_log      <= live_config.sat_log;
    pending_config.prev_enable  <= live_config.prev_enable;
    pending_config.prev_base    <= live_config.prev_base;
    pending_config.prev_stride  <= live_config.prev_stride;
  end

  // Skid buffer

  skid_entry_t [SKID_DEPTH-1:0] skid_entry;
  logic [1:0]  skid_write_pointer;
  logic [1:0]  skid_read_pointer;
  logic [2:0]  skid_count;
  logic [2:0]  skid_count_next;
  skid_entry_t skid_head;
  skid_entry_t skid_incoming;
  logic        pop;
  logic        frame_hold;

  assign skid_incoming.sites        = pin_data[23:0];
  assign skid_incoming.band_first   = take_band_first;
  assign skid_incoming.stripe_first = take_stripe_first;
  assign skid_incoming.frame_first  = take_at_first;
  assign skid_incoming.last_band    = take_last_band_now;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : skid_slot
    logic gated_clk;

    rmsc_icg u_gate (
      .clk_in      (clk),
      .enable      (take_valid && (skid_write_pointer == 2'(i))),
      .force_on    (!rst_n),
      .test_enable (scan_en),
      .clk_out     (gated_clk)
    );

    skid_entry_t slot;

    always_ff @(posedge gated_clk) begin
      slot <= skid_incoming;
    end

    assign skid_entry[i] = slot;
  end

  assign skid_head       = skid_entry[skid_read_pointer];
  assign skid_count_next = skid_count + {2'd0, take_valid} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_pointer <= 2'd0;
      skid_read_pointer  <= 2'd0;
      skid_count         <= 3'd0;
    end else begin
      skid_write_pointer <= skid_write_pointer + {1'b0, take_valid};
      skid_read_pointer  <= skid_read_pointer + {1'b0, pop};
      skid_count         <= skid_count_next;
    end
  end

  // Ready
  // The ready register decides the word after next, so we leave room for the
  // word that may be taken at this edge as well. Near a frame end we cannot
  // tell yet whether that word closes the frame, so without ENABLE we hold
  // ready low as soon as the next frame's first word could follow.
  // ENABLE is judged two cycles before the word is taken and the settings
  // are captured with it, so both must come from one bundle. Ready stays low
  // while the crossing has a bundle to deliver, and the crossing holds its
  // capture while a first word may pass the pins.
  assign config_hold = pix_ready && (take_valid ? take_at_last : take_at_first);

  assign frame_hold = (!live_config.enable || config_pending)
                   && ((!take_valid && take_at_first)
                    || ((take_valid || pix_ready) && take_at_last)
                    || (take_valid && pix_ready && take_at_second_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ({1'b0, skid_count_next} + {3'd0, pix_ready} + 4'd1 <= 4'(SKID_DEPTH))
                && !frame_hold;
    end
  end

  // Pop side: position, write gate and frame settings

  logic [6:0]    pop_word;
  logic          pop_short;
  logic [1:0]    pop_row;
  logic [9:0]    pop_band;
  logic [9:0]    gate_band;
  logic          pop_band_end;
  logic          pop_band_start;
  logic          gate_open;
  logic [15:0]   gate_margin;
  logic          queue_room;
  logic          long_ready;
  logic          descriptor_room;
  logic [3:0]    write_credit;
  logic [3:0]    prefetch_count;
  logic [2:0]    band_info_count;
  logic [1:0]    fetch_count;
  logic [1:0]    frame_band;
  logic          active_gated_clk;
  band_config_t  active_config;

  assign pop_band_end   = (pop_word == 7'd127) && pop_short && (pop_row == 2'd3);
  assign pop_band_start = (pop_word == 7'd0) && !pop_short && (pop_row == 2'd0);

  // Write gate
  // Input word w of band n waits until the leading edge has read column
  // (n - 2, w >> 1). We judge it from a registered margin, one cycle old,
  // which is safe because read_column never decreases. The word just after
  // a column change sees the margin of the column before, which is harmless
  // because it is an even word and its macro word is written only with the
  // odd word after it, which sees its own column.
  assign gate_margin = read_column - {gate_band, pop_word[6:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open <= 1'b0;
    end else begin
      gate_open <= !gate_margin[15] && (gate_margin != 16'd0);
    end
  end

  // Pop
  assign queue_room      = (write_credit < 4'(QUEUE_DEPTH));
  assign long_ready      = !pop_short || (prefetch_count != 4'd0);
  assign descriptor_room = !pop_band_start || ((band_info_count < 3'd4) && (fetch_count < 2'd2));

  assign pop = (skid_count != 3'd0) && gate_open && queue_room && long_ready && descriptor_room;

  // Position counters
  // The leading edge may overwrite band n once it has read band n - 2, so
  // the gate band starts two behind band 0, at 0x3fe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_word  <= 7'd0;
      pop_short <= 1'b0;
      pop_row   <= 2'd0;
      pop_band  <= 10'd0;
      gate_band <= 10'h3fe;
    end else if (pop) begin
      pop_word <= pop_word + 7'd1;
      if (pop_word == 7'd127) begin
        pop_short <= !pop_short;
      end
      if ((pop_word == 7'd127) && pop_short) begin
        pop_row <= pop_row + 2'd1;
      end
      if (pop_band_end) begin
        pop_band  <= pop_band + 10'd1;
        gate_band <= gate_band + 10'd1;
      end
    end
  end

  // Frame settings switch at the frame's first word
  rmsc_icg u_active_gate (
    .clk_in      (clk),
    .enable      (pop && skid_head.frame_first),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (active_gated_clk)
  );

  always_ff @(posedge active_gated_clk) begin
    active_config.ratio_init   <= pending_config.ratio_init;
    active_config.short_weight <= pending_config.short_weight;
    active_config.cost_shift   <= pending_config.cost_shift;
    active_config.sat_log      <= pending_config.sat_log;
    active_config.prev_enable  <= pending_config.prev_enable;
    active_config.prev_base    <= pending_config.prev_base;
    active_config.prev_stride  <= pending_config.prev_stride;
  end

  always_ff @(posedge clk) begin
    if (pop && skid_head.band_first) begin
      frame_band <= skid_head.frame_first ? 2'd0 : frame_band + 2'd1;
    end
  end

  // Long read-back engine

  logic [9:0]  long_written;
  logic [9:0]  engine_index;
  logic [9:0]  engine_margin;
  logic        engine_accepted;
  logic        engine_room;
  logic        engine_issue;
  logic        readback_return_1;
  logic        readback_return_2;
  logic        readback_row_odd_1;
  logic        readback_row_odd_2;
  logic [2:0]  prefetch_write_pointer;
  logic [2:0]  prefetch_read_pointer;
  logic [23:0] prefetch_incoming;
  logic [PREFETCH_DEPTH-1:0][23:0] prefetch_entry;
  logic [23:0] prefetch_head;
  logic        prefetch_pop;
  logic        write_commit;

  // A long word may be read back once its write has left the queue. The
  // index counts long macro words in stream order, {band[1:0], row, word}.
  assign engine_margin   = long_written - engine_index;
  assign engine_accepted = readback_valid && !readback_stall;
  assign engine_room     = (prefetch_count + {3'd0, readback_return_1} + {3'd0, readback_return_2}
                          + {3'd0, readback_valid} + 4'd1 <= 4'(PREFETCH_DEPTH));
  assign engine_issue    = (!readback_valid || engine_accepted) && engine_room
                        && (engine_margin != 10'd0) && !engine_margin[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_valid    <= 1'b0;
      engine_index      <= 10'd0;
      readback_return_1 <= 1'b0;
      readback_return_2 <= 1'b0;
    end else begin
      if (engine_issue) begin
        readback_valid <= 1'b1;
        engine_index   <= engine_index + 10'd1;
      end else if (engine_accepted) begin
        readback_valid <= 1'b0;
      end
      readback_return_1 <= engine_accepted;
      readback_return_2 <= readback_return_1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_issue) begin
      readback_parity  <= engine_index[8];
      readback_address <= engine_index[7:0];
    end
    readback_row_odd_1 <= readback_address[6];
    readback_row_odd_2 <= readback_row_odd_1;
  end

  // Keep only the two white sites of the long word
  assign prefetch_incoming = readback_row_odd_2
                           ? {readback_data[47:36], readback_data[23:12]}
                           : {readback_data[35:24], readback_data[11:0]};

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : prefetch_slot
    logic gated_clk;

    rmsc_icg u_gate (
      .clk_in      (clk),
      .enable      (readback_return_2 && (prefetch_write_pointer == 3'(i))),
      .force_on    (!rst_n),
      .test_enable (scan_en),
      .clk_out     (gated_clk)
    );

    logic [23:0] slot;

    always_ff @(posedge gated_clk) begin
      slot <= prefetch_incoming;
    end

    assign prefetch_entry[i] = slot;
  end

  assign prefetch_head = prefetch_entry[prefetch_read_pointer];
  assign prefetch_pop  = pop && pop_short && pop_word[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_write_pointer <= 3'd0;
      prefetch_read_pointer  <= 3'd0;
      prefetch_count         <= 4'd0;
    end else begin
      prefetch_write_pointer <= prefetch_write_pointer + {2'd0, readback_return_2};
      prefetch_read_pointer  <= prefetch_read_pointer + {2'd0, prefetch_pop};
      prefetch_count         <= prefetch_count + {3'd0, readback_return_2} - {3'd0, prefetch_pop};
    end
  end

  // Site pipeline: select, log2, tracker, pairing

  logic        stage_a_valid;
  logic        stage_a_gated_clk;
  logic [11:0] stage_a_white;
  logic [11:0] stage_a_partner;
  logic [11:0] stage_a_long_white;
  logic [6:0]  stage_a_word;
  logic        stage_a_short;
  logic [1:0]  stage_a_row;
  logic [9:0]  stage_a_band;
  logic        stage_a_band_first;
  logic        stage_a_stripe_first;
  logic        stage_a_frame_first;
  logic        stage_a_last_band;
  logic        stage_a_load;
  logic [11:0] short_log_next;
  logic [11:0] long_log_next;

  // White site of the row is the even one on even rows
  rmsc_icg u_stage_a_gate (
    .clk_in      (clk),
    .enable      (pop),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (stage_a_gated_clk)
  );

  always_ff @(posedge stage_a_gated_clk) begin
    stage_a_white        <= pop_row[0] ? skid_head.sites[23:12] : skid_head.sites[11:0];
    stage_a_partner      <= pop_row[0] ? skid_head.sites[11:0] : skid_head.sites[23:12];
    stage_a_long_white   <= pop_word[0] ? prefetch_head[23:12] : prefetch_head[11:0];
    stage_a_word         <= pop_word;
    stage_a_short        <= pop_short;
    stage_a_row          <= pop_row;
    stage_a_band         <= pop_band;
    stage_a_band_first   <= skid_head.band_first;
    stage_a_stripe_first <= skid_head.stripe_first;
    stage_a_frame_first  <= skid_head.frame_first;
    stage_a_last_band    <= skid_head.last_band;
    stage_a_load         <= skid_head.frame_first && pending_config.ratio_load;
  end

  rmsc_log2 u_short_log2 (
    .value ({4'd0, stage_a_white}),
    .log   (short_log_next)
  );

  rmsc_log2 u_long_log2 (
    .value ({4'd0, stage_a_long_white}),
    .log   (long_log_next)
  );

  logic        stage_b_valid;
  logic        stage_b_gated_clk;
  logic [11:0] stage_b_short_log;
  logic [11:0] stage_b_long_log;
  logic [11:0] stage_b_white;
  logic [11:0] stage_b_partner;
  logic [6:0]  stage_b_word;
  logic        stage_b_short;
  logic [1:0]  stage_b_row;
  logic [9:0]  stage_b_band;
  logic        stage_b_load;

  rmsc_icg u_stage_b_gate (
    .clk_in      (clk),
    .enable      (stage_a_valid),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (stage_b_gated_clk)
  );

  always_ff @(posedge stage_b_gated_clk) begin
    stage_b_short_log <= short_log_next;
    stage_b_long_log  <= long_log_next;
    stage_b_white     <= stage_a_white;
    stage_b_partner   <= stage_a_partner;
    stage_b_word      <= stage_a_word;
    stage_b_short     <= stage_a_short;
    stage_b_row       <= stage_a_row;
    stage_b_band      <= stage_a_band;
    stage_b_load      <= stage_a_load;
  end

  logic        normalized_valid;
  logic [11:0] normalized;

  rmsc_ratio_trk u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .site_valid       (stage_b_valid && stage_b_short),
    .long_log         (stage_b_long_log),
    .short_log        (stage_b_short_log),
    .load             (stage_b_valid && stage_b_load),
    .load_value       (active_config.ratio_init),
    .normalized_valid (normalized_valid),
    .normalized       (normalized),
    .ratio            (ratio)
  );

  logic        stage_c_valid;
  logic        stage_c_gated_clk;
  logic [11:0] stage_c_white;
  logic [11:0] stage_c_partner;
  logic [6:0]  stage_c_word;
  logic        stage_c_short;
  logic [1:0]  stage_c_row;
  logic [9:0]  stage_c_band;

  rmsc_icg u_stage_c_gate (
    .clk_in      (clk),
    .enable      (stage_b_valid),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (stage_c_gated_clk)
  );

  always_ff @(posedge stage_c_gated_clk) begin
    stage_c_white   <= stage_b_white;
    stage_c_partner <= stage_b_partner;
    stage_c_word    <= stage_b_word;
    stage_c_short   <= stage_b_short;
    stage_c_row     <= stage_b_row;
    stage_c_band    <= stage_b_band;
  end

  logic        stage_d_valid;
  logic        stage_d_gated_clk;
  logic [11:0] stage_d_white;
  logic [11:0] stage_d_partner;
  logic [6:0]  stage_d_word;
  logic        stage_d_short;
  logic [1:0]  stage_d_row;
  logic [9:0]  stage_d_band;
  logic [11:0] stored_white;
  logic [23:0] stored_pair;
  logic [23:0] pair_low;
  logic        pair_gated_clk;

  rmsc_icg u_stage_d_gate (
    .clk_in      (clk),
    .enable      (stage_c_valid),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (stage_d_gated_clk)
  );

  always_ff @(posedge stage_d_gated_clk) begin
    stage_d_white   <= stage_c_white;
    stage_d_partner <= stage_c_partner;
    stage_d_word    <= stage_c_word;
    stage_d_short   <= stage_c_short;
    stage_d_row     <= stage_c_row;
    stage_d_band    <= stage_c_band;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
      stage_d_valid <= 1'b0;
    end else begin
      stage_a_valid <= pop;
      stage_b_valid <= stage_a_valid;
      stage_c_valid <= stage_b_valid;
      stage_d_valid <= stage_c_valid;
    end
  end

  // Short white sites are stored as the normalized log
  assign stored_white = stage_d_short ? normalized : stage_d_white;
  assign stored_pair  = stage_d_row[0] ? {stored_white, stage_d_partner} : {stage_d_partner, stored_white};

  rmsc_icg u_pair_gate (
    .clk_in      (clk),
    .enable      (stage_d_valid && !stage_d_word[0]),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (pair_gated_clk)
  );

  always_ff @(posedge pair_gated_clk) begin
    pair_low <= stored_pair;
  end

  // Write queue

  write_entry_t [QUEUE_DEPTH-1:0] queue_entry;
  write_entry_t queue_incoming;
  write_entry_t queue_head;
  logic [2:0]   queue_write_pointer;
  logic [2:0]   queue_read_pointer;
  logic         queue_push;
  logic [3:0]   queue_count;
  logic         long_committed;
  logic         column_committed;

  assign queue_push = stage_d_valid && stage_d_word[0];

  assign queue_incoming.short_exposure = stage_d_short;
  assign queue_incoming.parity         = stage_d_band[0];
  assign queue_incoming.address        = {stage_d_row, stage_d_word[6:1]};
  assign queue_incoming.data           = {stored_pair, pair_low};
  assign queue_incoming.band           = stage_d_band;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue_slot
    logic gated_clk;

    rmsc_icg u_gate (
      .clk_in      (clk),
      .enable      (queue_push && (queue_write_pointer == 3'(i))),
      .force_on    (!rst_n),
      .test_enable (scan_en),
      .clk_out     (gated_clk)
    );

    write_entry_t slot;

    always_ff @(posedge gated_clk) begin
      slot <= queue_incoming;
    end

    assign queue_entry[i] = slot;
  end

  assign queue_head    = queue_entry[queue_read_pointer];
  assign write_valid   = (queue_count != 4'd0);
  assign write_short   = queue_head.short_exposure;
  assign write_parity  = queue_head.parity;
  assign write_address = queue_head.address;
  assign write_data    = {16'd0, queue_head.data};
  assign write_commit  = write_valid && !write_stall;

  // The credit counts queued writes and the odd words still in the site
  // pipeline, so a pop never finds the queue full four cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer  <= 3'd0;
      queue_count         <= 4'd0;
      write_credit        <= 4'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer + {2'd0, queue_push};
      queue_read_pointer  <= queue_read_pointer + {2'd0, write_commit};
      queue_count         <= queue_count + {3'd0, queue_push} - {3'd0, write_commit};
      write_credit        <= write_credit + {3'd0, pop && pop_word[0]} - {3'd0, write_commit};
    end
  end

  // Stream positions of committed writes
  // Both counts follow the commit by one cycle, which only delays their
  // readers, and keeps the queue head select off the counter carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_committed   <= 1'b0;
      column_committed <= 1'b0;
    end else begin
      long_committed   <= write_commit && !write_short;
      column_committed <= write_commit && write_short && (write_address[7:6] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_written   <= 10'd0;
      written_column <= 16'd0;
    end else begin
      if (long_committed) begin
        long_written <= long_written + 10'd1;
      end
      if (column_committed) begin
        written_column <= written_column + 16'd1;
      end
    end
  end

  // Band descriptors and fetch requests

  band_info_t [3:0] band_info_entry;
  band_info_t       band_info_incoming;
  logic [1:0]       band_info_write_pointer;
  logic [1:0]       band_info_read_pointer;
  logic             band_info_push;
  logic             band_info_pop;
  logic [22:0]      stripe_unit;
  logic [22:0]      band_unit;
  logic             fetch_push;
  logic             fetch_parity;
  fetch_t [1:0]     fetch_entry;
  fetch_t           fetch_incoming;
  logic             fetch_write_pointer;
  logic             fetch_read_pointer;
  logic             fetch_pop;
  logic             units_gated_clk;

  assign band_info_push = stage_a_valid && stage_a_band_first;
  assign band_info_pop  = band_info_valid && band_info_ready;

  assign band_info_incoming.frame_first     = stage_a_frame_first;
  assign band_info_incoming.frame_last      = stage_a_last_band;
  assign band_info_incoming.stripe_first    = stage_a_stripe_first;
  assign band_info_incoming.frame_band_mod4 = frame_band;
  assign band_info_incoming.short_weight    = active_config.short_weight;
  assign band_info_incoming.cost_shift      = active_config.cost_shift;
  assign band_info_incoming.sat_log         = active_config.sat_log;
  assign band_info_incoming.prev_enable     = active_config.prev_enable;

  for (genvar i = 0; i < 4; i++) begin : band_info_slot
    logic       gated_clk;
    band_info_t slot;

    rmsc_icg u_gate (
      .clk_in      (clk),
      .enable      (band_info_push && (band_info_write_pointer == 2'(i))),
      .force_on    (!rst_n),
      .test_enable (scan_en),
      .clk_out     (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot <= band_info_incoming;
    end

    assign band_info_entry[i] = slot;
  end

  assign band_info       = band_info_entry[band_info_read_pointer];
  assign band_info_valid = (band_info_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_info_write_pointer <= 2'd0;
      band_info_read_pointer  <= 2'd0;
      band_info_count         <= 3'd0;
    end else begin
      band_info_write_pointer <= band_info_write_pointer + {1'b0, band_info_push};
      band_info_read_pointer  <= band_info_read_pointer + {1'b0, band_info_pop};
      band_info_count         <= band_info_count + {2'd0, band_info_push} - {2'd0, band_info_pop};
    end
  end

  // Row 0 address of the band in 512-byte units:
  // PREV_BASE + 4 b PREV_STRIDE + s, kept as running sums.
  rmsc_icg u_units_gate (
    .clk_in      (clk),
    .enable      (band_info_push),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (units_gated_clk)
  );

  always_ff @(posedge units_gated_clk) begin
    if (stage_a_frame_first) begin
      stripe_unit <= active_config.prev_base;
      band_unit   <= active_config.prev_base;
    end else if (stage_a_stripe_first) begin
      stripe_unit <= stripe_unit + 23'd1;
      band_unit   <= stripe_unit + 23'd1;
    end else begin
      band_unit <= band_unit + {active_config.prev_stride[20:0], 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_push <= 1'b0;
    end else begin
      fetch_push <= band_info_push && active_config.prev_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_parity <= stage_a_band[0];
  end

  assign fetch_incoming.parity       = fetch_parity;
  assign fetch_incoming.row0_address = {band_unit, 9'd0};
  assign fetch_incoming.stride       = active_config.prev_stride;

  for (genvar i = 0; i < 2; i++) begin : fetch_slot
    logic   gated_clk;
    fetch_t slot;

    rmsc_icg u_gate (
      .clk_in      (clk),
      .enable      (fetch_push && (fetch_write_pointer == 1'(i))),
      .force_on    (!rst_n),
      .test_enable (scan_en),
      .clk_out     (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot <= fetch_incoming;
    end

    assign fetch_entry[i] = slot;
  end

  assign fetch       = fetch_entry[fetch_read_pointer];
  assign fetch_valid = (fetch_count != 2'd0);
  assign fetch_pop   = fetch_valid && fetch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_write_pointer <= 1'b0;
      fetch_read_pointer  <= 1'b0;
      fetch_count         <= 2'd0;
    end else begin
      fetch_write_pointer <= fetch_write_pointer ^ fetch_push;
      fetch_read_pointer  <= fetch_read_pointer ^ fetch_pop;
      fetch_count         <= fetch_count + {1'b0, fetch_push} - {1'b0, fetch_pop};
    end
  end

  // Checks

  // No stripe word of band n is written before the leading edge has read
  // the same column of band n - 2
  write_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_commit && gate_check(read_column, queue_head.band, write_address[5:0])));

  function automatic logic gate_check(logic [15:0] column, logic [9:0] band, logic [5:0] word);
    logic [15:0] margin;
    margin = column - {band - 10'd2, word};
    return margin[15] || (margin == 16'd0);
  endfunction

  prefetch_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(readback_return_2 && (prefetch_count == 4'(PREFETCH_DEPTH)) && !prefetch_pop));

  skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(take_valid && (skid_count == 3'(SKID_DEPTH)) && !pop));

  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_push && (queue_count == 4'(QUEUE_DEPTH)) && !write_commit));

  tracker_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    normalized_valid == (stage_d_valid && stage_d_short));

endmodule
