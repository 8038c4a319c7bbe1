// Inductive invariants of the pixel input's write and read-back counts
// Each count is tied to the pop position: the odd words popped so far, the
// oldest of them still in the site pipeline or the write queue, and the
// short odd words whose long word the tracker has used. Together they bound
// the read-back margin to 0 to 64 words, so it never reaches 512. The band
// flags of the skid buffer and the first stages are tied to the same
// position, so no two frame first words are popped in a row.
module rmsc_pix_in_invariants (
  input logic [6:0]   pop_word,
  input logic         pop_short,
  input logic [1:0]   pop_row,
  input logic [9:0]   pop_band,
  input logic [9:0]   engine_index,
  input logic [9:0]   long_written,
  input logic [9:0]   engine_margin,
  input logic [3:0]   prefetch_count,
  input logic         readback_valid,
  input logic         readback_return_1,
  input logic         readback_return_2,
  input logic [3:0]   write_credit,
  input logic [3:0]   queue_count,
  input logic [2:0]   queue_read_pointer,
  input logic [2:0]   queue_write_pointer,
  input logic [543:0] queue_entry,
  input logic         long_committed,
  input logic         stage_a_valid,
  input logic         stage_b_valid,
  input logic         stage_c_valid,
  input logic         stage_d_valid,
  input logic         stage_a_short,
  input logic         stage_b_short,
  input logic         stage_c_short,
  input logic         stage_d_short,
  input logic [6:0]   stage_a_word,
  input logic [6:0]   stage_b_word,
  input logic [6:0]   stage_c_word,
  input logic [6:0]   stage_d_word,
  input logic [1:0]   stage_a_row,
  input logic [1:0]   stage_b_row,
  input logic [1:0]   stage_c_row,
  input logic [1:0]   stage_d_row,
  input logic [9:0]   stage_a_band,
  input logic [9:0]   stage_b_band,
  input logic [9:0]   stage_c_band,
  input logic [9:0]   stage_d_band,
  input logic         pin_ready,
  input logic         pix_ready,
  input logic [6:0]   take_word,
  input logic         take_short,
  input logic [1:0]   take_row,
  input logic [2:0]   skid_count,
  input logic [1:0]   skid_read_pointer,
  input logic [1:0]   skid_write_pointer,
  input logic [111:0] skid_entry,
  input logic         stage_a_band_first,
  input logic         stage_a_frame_first,
  input logic         stage_a_load,
  input logic         stage_b_load
);

  // Long and short macro words among the first m odd words of the stream.
  // A row has 64 odd long words, then 64 odd short words.
  function automatic logic [9:0] long_count(input logic [10:0] m);
    return {m[10:7], 6'd0} + (m[6] ? 10'd64 : {4'd0, m[5:0]});
  endfunction

  function automatic logic [9:0] short_count(input logic [10:0] m);
    return {m[10:7], 6'd0} + (m[6] ? {4'd0, m[5:0]} : 10'd0);
  endfunction

  // Site pipeline in stream order
  logic [11:0] position;
  logic [11:0] position_a;
  logic [11:0] position_b;
  logic [11:0] position_c;
  logic [11:0] position_d;
  logic [11:0] expected;
  logic        stages_ok;

  assign position   = {pop_band[1:0], pop_row, pop_short, pop_word};
  assign position_a = {stage_a_band[1:0], stage_a_row, stage_a_short, stage_a_word};
  assign position_b = {stage_b_band[1:0], stage_b_row, stage_b_short, stage_b_word};
  assign position_c = {stage_c_band[1:0], stage_c_row, stage_c_short, stage_c_word};
  assign position_d = {stage_d_band[1:0], stage_d_row, stage_d_short, stage_d_word};

  always @* begin
    stages_ok = 1'b1;
    expected  = position;
    if (stage_a_valid) begin
      expected = expected - 12'd1;
      if (position_a != expected) stages_ok = 1'b0;
    end
    if (stage_b_valid) begin
      expected = expected - 12'd1;
      if (position_b != expected) stages_ok = 1'b0;
    end
    if (stage_c_valid) begin
      expected = expected - 12'd1;
      if (position_c != expected) stages_ok = 1'b0;
    end
    if (stage_d_valid) begin
      expected = expected - 12'd1;
      if (position_d != expected) stages_ok = 1'b0;
    end
  end

  // Odd words in flight
  logic [10:0] odd_pops;
  logic [10:0] oldest;
  logic        odd_a;
  logic        odd_b;
  logic        odd_c;
  logic        odd_d;
  logic [3:0]  stage_odd;

  assign odd_pops  = {pop_band[1:0], pop_row, pop_short, pop_word[6:1]};
  assign odd_a     = stage_a_valid && stage_a_word[0];
  assign odd_b     = stage_b_valid && stage_b_word[0];
  assign odd_c     = stage_c_valid && stage_c_word[0];
  assign odd_d     = stage_d_valid && stage_d_word[0];
  assign stage_odd = {3'd0, odd_a} + {3'd0, odd_b} + {3'd0, odd_c} + {3'd0, odd_d};
  assign oldest    = odd_pops - {7'd0, write_credit};

  // Exposure of each queued write and each odd word in the pipeline
  logic [7:0]  slot_short;
  logic [15:0] slot_twice;
  logic [7:0]  queue_short;
  logic [7:0]  queue_bad;
  logic [10:0] index_a;
  logic [10:0] index_b;
  logic [10:0] index_c;
  logic [10:0] index_d;
  logic        queue_ok;

  for (genvar i = 0; i < 8; i++) begin : slot
    logic [10:0] index;

    assign slot_short[i] = queue_entry[68 * i + 67];
    assign index         = oldest + 11'(i);
    assign queue_bad[i]  = (4'(i) < queue_count) && (queue_short[i] != index[6]);
  end

  assign slot_twice  = {slot_short, slot_short} >> queue_read_pointer;
  assign queue_short = slot_twice[7:0];
  assign index_d     = oldest + {7'd0, queue_count};
  assign index_c     = index_d + {10'd0, odd_d};
  assign index_b     = index_c + {10'd0, odd_c};
  assign index_a     = index_b + {10'd0, odd_b};
  assign queue_ok    = (queue_bad == 8'd0)
                    && !(odd_d && stage_d_short != index_d[6])
                    && !(odd_c && stage_c_short != index_c[6])
                    && !(odd_b && stage_b_short != index_b[6])
                    && !(odd_a && stage_a_short != index_a[6]);

  // Band flags of the skid buffer and stages A and B
  // A band's first word is at band position 0, and a frame's first word is
  // a band's first word.
  logic [9:0] band_position;
  logic [9:0] take_position;
  logic [9:0] band_position_a;
  logic [9:0] band_position_b;
  logic [3:0] skid_bad;

  assign band_position   = {pop_row, pop_short, pop_word};
  assign take_position   = {take_row, take_short, take_word};
  assign band_position_a = {stage_a_row, stage_a_short, stage_a_word};
  assign band_position_b = {stage_b_row, stage_b_short, stage_b_word};

  for (genvar k = 0; k < 4; k++) begin : skid_offset
    logic [1:0]  slot;
    logic [27:0] entry;
    logic        band_first;
    logic        frame_first;

    assign slot        = skid_read_pointer + 2'(k);
    assign entry       = skid_entry[28 * slot +: 28];
    assign band_first  = entry[3];
    assign frame_first = entry[1];
    assign skid_bad[k] = (3'(k) < skid_count)
                      && ((band_first != (band_position + 10'(k) == 10'd0)) || (frame_first && !band_first));
  end

  // Invariants
  // The sums are one bit wider than their terms, so that a wrapped sum
  // cannot hide an overflow from the induction.
  always @* begin
    stage_order: assert (stages_ok);
    credit_max: assert (write_credit <= 4'd8);
    credit_split: assert ({1'b0, write_credit} == {1'b0, queue_count} + {1'b0, stage_odd});
    queue_size: assert (queue_count <= 4'd8 && queue_write_pointer == queue_read_pointer + queue_count[2:0]);
    queue_order: assert (queue_ok);
    long_position: assert (long_written == long_count(oldest) - {9'd0, long_committed});
    engine_position: assert (engine_index == short_count(odd_pops) + {6'd0, prefetch_count}
                             + {9'd0, readback_valid} + {9'd0, readback_return_1} + {9'd0, readback_return_2});
    prefetch_size: assert ({1'b0, prefetch_count} + {4'd0, readback_valid} + {4'd0, readback_return_1}
                           + {4'd0, readback_return_2} <= 5'd8);
    margin_non_negative: assert (!engine_margin[9]);
    skid_size: assert ({1'b0, skid_count} + {3'd0, pin_ready} + {3'd0, pix_ready} <= 4'd4
                       && skid_write_pointer == skid_read_pointer + skid_count[1:0]);
    take_ahead: assert (take_position == band_position + {7'd0, skid_count});
    skid_flags: assert (skid_bad == 4'd0);
    stage_a_flags: assert (!stage_a_valid || (stage_a_band_first == (band_position_a == 10'd0)
                                              && (!stage_a_frame_first || stage_a_band_first)));
    stage_a_load_first: assert (!stage_a_load || stage_a_frame_first);
    stage_b_load_first: assert (!(stage_b_valid && stage_b_load) || band_position_b == 10'd0);
  end

endmodule

bind rmsc_pix_in rmsc_pix_in_invariants u_invariants (.*);
