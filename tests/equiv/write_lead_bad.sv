// Deliberate bad input: the write_lead check on a gate band that starts
// five bands behind band 0
module write_lead_bad_check (
  input logic         clk,
  input logic         rst_n,
  input logic [15:0]  read_column,
  input logic         gate_open,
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

  // Values of the cycle before
  logic        rst_seen = 1'b0;
  logic        rst_n_before = 1'b0;
  logic [15:0] read_before = '0;
  logic [15:0] written_before = '0;
  logic [15:0] pop_before = '0;
  logic [15:0] gate_before = '0;
  logic [15:0] pop_column;
  logic [15:0] gate_column;

  assign pop_column  = {pop_band, pop_word[6:1]};
  assign gate_column = {gate_band, pop_word[6:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_seen <= 1'b1;
    end
    rst_n_before   <= rst_n;
    read_before    <= read_column;
    written_before <= written_column;
    pop_before     <= pop_column;
    gate_before    <= gate_column;
  end

  // Write gate
  // The pop column steps by at most one, or back to a row's first column,
  // and is never more than 129 columns past the read column.
  logic [15:0] margin_before;
  logic [15:0] pop_step_room;
  logic [15:0] pop_room;
  logic [15:0] open_room;
  logic        gate_ok;

  assign margin_before = read_before - gate_before;
  assign pop_step_room = pop_before + 16'd1 - pop_column;
  assign pop_room      = read_column + 16'd129 - pop_column;
  assign open_room     = read_column + 16'd128 - pop_column;

  assign gate_ok = (rst_seen || !rst_n)
                && gate_open == (rst_n_before && !margin_before[15] && margin_before != 16'd0)
                && (rst_n_before ? !pop_step_room[15] : pop_column == 16'd0)
                && (!rst_seen || (gate_band == pop_band - 10'd2 && !pop_room[15]
                                  && (!gate_open || !open_room[15])));

  // Claims
  logic [15:0] written_step;
  logic [15:0] lead_offset;

  assign written_step = written_column - written_before;
  assign lead_offset  = written_column - read_column + 16'd64;

  // The terms before the claims are the invariants.
  always @* begin
    write_lead: assert (rows_ok && gate_ok
                        && written_column == column_count(oldest) - {15'd0, column_committed}
                        && (rst_n_before ? written_step <= 16'd1 : written_column == 16'd0)
                        && lead_offset <= 16'd320);
  end

endmodule

bind rmsc_pix_in write_lead_bad_check u_property_check (.*);
