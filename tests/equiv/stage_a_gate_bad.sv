// Deliberate bad input: the stage_a_gate check and comparison on a stage A
// that loads only even words, which must fail
module stage_a_gate_bad_check (
  input logic         clk,
  input logic         rst_n,
  input logic         pop,
  input logic [6:0]   pop_word,
  input logic         pop_short,
  input logic [1:0]   pop_row,
  input logic         stage_a_valid,
  input logic         stage_b_valid,
  input logic         stage_c_valid,
  input logic         stage_d_valid,
  input logic         stage_b_short,
  input logic [6:0]   stage_d_word,
  input logic         stage_a_band_first,
  input logic         stage_a_stripe_first,
  input logic         stage_a_frame_first,
  input logic         site_stage_valid,
  input logic         queue_push,
  input logic [2:0]   queue_write_pointer,
  input logic [2:0]   queue_read_pointer,
  input logic [3:0]   queue_count,
  input logic         write_valid,
  input logic         band_info_push,
  input logic [1:0]   band_info_write_pointer,
  input logic [1:0]   band_info_read_pointer,
  input logic [2:0]   band_info_count,
  input logic         band_info_valid,
  input logic         fetch_push,
  input logic         fetch_write_pointer,
  input logic         fetch_read_pointer,
  input logic [1:0]   fetch_count,
  input logic         fetch_valid,
  input logic [5:0]   take_band,
  input logic [5:0]   take_stripe,
  input logic [2:0]   skid_count,
  input logic [1:0]   skid_read_pointer,
  input logic [111:0] skid_entry
);

  // Registers that may differ in the mutant
  // Each flag is set where the mutant's register may hold another value than
  // the RTL's and follows the register's loads. A gate forced on in a core
  // reset loads in every reset cycle.
  logic       stage_a_stale = 1'b0;
  logic       stage_b_stale = 1'b0;
  logic       stage_c_stale = 1'b0;
  logic       stage_d_stale = 1'b0;
  logic       tracker_stale = 1'b0;
  logic       pair_stale = 1'b0;
  logic [7:0] queue_stale = '0;
  logic [3:0] band_info_stale = '0;
  logic       stripe_unit_stale = 1'b0;
  logic       band_unit_stale = 1'b0;
  logic       fetch_parity_stale = 1'b0;
  logic [1:0] fetch_stale = '0;

  // Set by a core reset and cleared by the next band descriptor
  logic since_reset = 1'b0;

  logic reset;
  logic site_valid;
  logic pair_load;
  logic queue_entry_stale;
  logic units_load;

  assign reset             = !rst_n;
  assign site_valid        = stage_b_valid && stage_b_short;
  assign pair_load         = (stage_d_valid && !stage_d_word[0]) || reset;
  assign queue_entry_stale = stage_d_stale || pair_stale;
  assign units_load        = band_info_push || reset;

  always_ff @(posedge clk) begin
    stage_a_stale      <= !(pop || reset);
    fetch_parity_stale <= stage_a_stale;

    if (stage_a_valid || reset) begin
      stage_b_stale <= stage_a_stale;
    end
    if (site_valid || reset) begin
      tracker_stale <= stage_b_stale;
    end
    if (stage_b_valid || reset) begin
      stage_c_stale <= stage_b_stale;
    end
    if (stage_c_valid || reset) begin
      stage_d_stale <= stage_c_stale;
    end
    if (pair_load) begin
      pair_stale <= stage_d_stale;
    end

    for (int i = 0; i < 8; i++) begin
      if ((queue_push && queue_write_pointer == 3'(i)) || reset) begin
        queue_stale[i] <= queue_entry_stale;
      end
    end

    for (int i = 0; i < 4; i++) begin
      if ((band_info_push && band_info_write_pointer == 2'(i)) || reset) begin
        band_info_stale[i] <= stage_a_stale;
      end
    end

    // A stale stage A may pick another branch of the address sums.
    if (units_load) begin
      if (stage_a_stale) begin
        stripe_unit_stale <= 1'b1;
        band_unit_stale   <= 1'b1;
      end else if (stage_a_frame_first) begin
        stripe_unit_stale <= 1'b0;
        band_unit_stale   <= 1'b0;
      end else if (stage_a_stripe_first) begin
        band_unit_stale <= stripe_unit_stale;
      end
    end

    for (int i = 0; i < 2; i++) begin
      if ((fetch_push && fetch_write_pointer == 1'(i)) || reset) begin
        fetch_stale[i] <= fetch_parity_stale || band_unit_stale;
      end
    end

    if (reset) begin
      since_reset <= 1'b1;
    end else if (band_info_push) begin
      since_reset <= 1'b0;
    end
  end

  // Site pipeline
  // The next word to reach stage D is the oldest in flight. A stale pair
  // register is loaded again by an even word before any odd word is queued.
  logic [2:0] in_flight;
  logic       pipeline_ok;

  assign in_flight = {2'd0, stage_a_valid} + {2'd0, stage_b_valid}
                   + {2'd0, stage_c_valid} + {2'd0, stage_d_valid};

  assign pipeline_ok = !(stage_a_valid && stage_a_stale)
                    && !(stage_b_valid && stage_b_stale)
                    && !(stage_c_valid && stage_c_stale)
                    && !(stage_d_valid && stage_d_stale)
                    && !(site_stage_valid && tracker_stale)
                    && !(pair_stale && (pop_word[0] ^ in_flight[0]));

  // Queues
  // Every occupied entry of the write queue, the descriptor queue and the
  // fetch queue was loaded from clean registers.
  logic [7:0] queue_bad;
  logic [3:0] band_info_bad;
  logic [1:0] fetch_bad;
  logic       queues_ok;

  for (genvar k = 0; k < 8; k++) begin : queue_offset
    logic [2:0] slot;

    assign slot         = queue_read_pointer + 3'(k);
    assign queue_bad[k] = (4'(k) < queue_count) && queue_stale[slot];
  end

  for (genvar k = 0; k < 4; k++) begin : band_info_offset
    logic [1:0] slot;

    assign slot             = band_info_read_pointer + 2'(k);
    assign band_info_bad[k] = (3'(k) < band_info_count) && band_info_stale[slot];
  end

  for (genvar k = 0; k < 2; k++) begin : fetch_offset
    logic slot;

    assign slot         = fetch_read_pointer ^ 1'(k);
    assign fetch_bad[k] = (2'(k) < fetch_count) && fetch_stale[slot];
  end

  // The pop of a band's first word left room in both queues, and the two
  // pushes that follow it come before the next band's first word.
  logic [9:0] band_position;
  logic       band_start_next;

  assign band_position   = {pop_row, pop_short, pop_word};
  assign band_start_next = stage_a_valid && stage_a_band_first;

  assign queues_ok = queue_bad == 8'd0 && band_info_bad == 4'd0 && fetch_bad == 2'd0
                  && band_info_count <= 3'd4
                  && band_info_write_pointer == band_info_read_pointer + band_info_count[1:0]
                  && fetch_count <= 2'd2
                  && fetch_write_pointer == (fetch_read_pointer ^ fetch_count[0])
                  && (!band_start_next || (band_info_count <= 3'd3 && fetch_count <= 2'd1 && !fetch_push))
                  && (!fetch_push || (fetch_count <= 2'd1 && band_position != 10'd0
                                      && !fetch_parity_stale && !band_unit_stale));

  // Address sums after a reset
  // Until the first descriptor after a reset, the take side is still in the
  // frame's first band, so that descriptor is a frame's first and loads both
  // sums from PREV_BASE.
  logic [3:0] skid_bad;
  logic       units_ok;

  for (genvar k = 0; k < 4; k++) begin : skid_offset
    logic [1:0]  slot;
    logic [27:0] entry;

    assign slot        = skid_read_pointer + 2'(k);
    assign entry       = skid_entry[28 * slot +: 28];
    assign skid_bad[k] = (3'(k) < skid_count) && entry[3] && !entry[1];
  end

  assign units_ok = (!(stripe_unit_stale || band_unit_stale) || since_reset)
                 && (!since_reset
                     || (take_band == 6'd0 && take_stripe == 6'd0 && skid_bad == 4'd0
                         && (band_position == 10'd0 || (band_position == 10'd1 && stage_a_valid))
                         && (!band_start_next || stage_a_frame_first)));

  // The terms before the claim are the invariants.
  always @* begin
    mutant_agrees: assert (pipeline_ok && queues_ok && units_ok
                           && !(write_valid && queue_stale[queue_read_pointer])
                           && !(band_info_valid && band_info_stale[band_info_read_pointer])
                           && !(fetch_valid && fetch_stale[fetch_read_pointer]));
  end

endmodule

bind rmsc_pix_in stage_a_gate_bad_check u_mutant_check (.*, .site_stage_valid(u_tracker.site_stage_valid));
