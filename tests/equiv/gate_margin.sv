// Write gate with margin bit 10 stuck at 0 in its zero test. The mutant
// differs only at a margin of exactly 1,024 columns. The written column
// follows the pop position, and the window keeps its read column at or
// behind the written column (READ_BEHIND in the miter), so the margin is
// at most 128.
module gate_margin_check (
  input logic         rst_n,
  input logic [15:0]  gate_margin,
  input logic [15:0]  written_column,
  input logic         column_committed,
  input logic [6:0]   pop_word,
  input logic         pop_short,
  input logic [1:0]   pop_row,
  input logic [9:0]   pop_band,
  input logic [9:0]   gate_band,
  input logic [3:0]   write_credit,
  input logic [3:0]   queue_count,
  input logic [2:0]   queue_read_pointer,
  input logic [543:0] queue_entry,
  input logic         stage_a_valid,
  input logic         stage_b_valid,
  input logic         stage_c_valid,
  input logic         stage_d_valid,
  input logic [6:0]   stage_a_word,
  input logic [6:0]   stage_b_word,
  input logic [6:0]   stage_c_word,
  input logic [6:0]   stage_d_word,
  input logic [1:0]   stage_a_row,
  input logic [1:0]   stage_b_row,
  input logic [1:0]   stage_c_row,
  input logic [1:0]   stage_d_row
);

  // Columns completed among the first m odd words of the stream. A column
  // of a band is complete with its odd short word of row 3.
  function automatic logic [15:0] column_count(input logic [18:0] m);
    return {m[18:9], 6'd0} + ((m[8:7] == 2'd3 && m[6]) ? {10'd0, m[5:0]} : 16'd0);
  endfunction

  // Odd words in flight, oldest first: the write queue, then stages D to A
  logic [18:0] odd_pops;
  logic [18:0] oldest;
  logic        odd_a;
  logic        odd_b;
  logic        odd_c;
  logic        odd_d;
  logic [18:0] index_a;
  logic [18:0] index_b;
  logic [18:0] index_c;
  logic [18:0] index_d;

  assign odd_pops = {pop_band, pop_row, pop_short, pop_word[6:1]};
  assign oldest   = odd_pops - {15'd0, write_credit};
  assign odd_a    = stage_a_valid && stage_a_word[0];
  assign odd_b    = stage_b_valid && stage_b_word[0];
  assign odd_c    = stage_c_valid && stage_c_word[0];
  assign odd_d    = stage_d_valid && stage_d_word[0];
  assign index_d  = oldest + {15'd0, queue_count};
  assign index_c  = index_d + {18'd0, odd_d};
  assign index_b  = index_c + {18'd0, odd_c};
  assign index_a  = index_b + {18'd0, odd_b};

  // Rows of queued writes and of odd words in the pipeline
  logic [7:0] queue_bad;
  logic       rows_ok;

  for (genvar k = 0; k < 8; k++) begin : queue_offset
    logic [2:0]  slot;
    logic [67:0] entry;
    logic [18:0] index;

    assign slot         = queue_read_pointer + 3'(k);
    assign entry        = queue_entry[68 * slot +: 68];
    assign index        = oldest + 19'(k);
    assign queue_bad[k] = (4'(k) < queue_count) && (entry[65:64] != index[8:7]);
  end

  assign rows_ok = queue_bad == 8'd0
                && !(odd_d && stage_d_row != index_d[8:7])
                && !(odd_c && stage_c_row != index_c[8:7])
                && !(odd_b && stage_b_row != index_b[8:7])
                && !(odd_a && stage_a_row != index_a[8:7]);

  // The terms before the claim are the invariants. The gate band follows
  // the pop band from the first reset on, and the gate ignores the margin
  // in a reset.
  always @* begin
    mutant_agrees: assert (rows_ok
                           && written_column == column_count(oldest) - {15'd0, column_committed}
                           && (!rst_n
                               || (gate_band == pop_band - 10'd2
                                   && ((gate_margin != 16'd0)
                                       == ({gate_margin[15:11], 1'b0, gate_margin[9:0]} != 16'd0)))));
  end

endmodule

bind rmsc_pix_in gate_margin_check u_mutant_check (.*);
