// Deliberate bad input: the read_behind check on a window that counts 34
// columns read ahead at a band start
module read_behind_bad_check (
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] written_column,
  input logic [15:0] read_column,
  input logic [15:0] edge_column,
  input logic        read_active,
  input logic [1:0]  read_row,
  input logic        read_counted,
  input logic        column_written,
  input logic [9:0]  match_band,
  input logic [5:0]  match_block,
  input logic        refill,
  input logic [5:0]  refill_count,
  input logic        broken,
  input logic [1:0]  pending,
  input logic        waiting,
  input logic [1:0]  return_valid,
  input logic [1:0][1:0] return_row,
  input logic        edge_stage_valid,
  input logic [1:0]  edge_stage_row,
  input logic [3:0]  insert_rows,
  input logic [4:0]  step_count,
  input logic [15:0] step_onehot
);

  // Reset seen, and the read column of the cycle before
  logic        rst_seen = 1'b0;
  logic        rst_n_before = 1'b0;
  logic [15:0] read_before = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_seen <= 1'b1;
    end
    rst_n_before <= rst_n;
    read_before  <= read_column;
  end

  // Read pipeline
  // A read of age a was started a cycles ago and fills the insert register
  // at age 8. A refill may have a second read behind the first.
  function automatic logic stage_ok(input logic valid, input logic [1:0] row, input int lo,
                                    input int first, input int second);
    logic in_first;
    logic in_second;
    in_first  = first >= lo && first <= lo + 3;
    in_second = second >= lo && second <= lo + 3;
    return valid == (in_first || in_second)
        && (!in_first || row == 2'(first - lo))
        && (!in_second || row == 2'(second - lo));
  endfunction

  function automatic logic pipe_ok(input int first, input int second);
    return stage_ok(read_active, read_row, 1, first, second)
        && stage_ok(return_valid[0], return_row[0], 2, first, second)
        && stage_ok(return_valid[1], return_row[1], 3, first, second)
        && stage_ok(edge_stage_valid, edge_stage_row, 4, first, second)
        && insert_rows == {first >= 8, first >= 7, first >= 6, first >= 5};
  endfunction

  logic       stepping;
  logic       lookahead;
  logic       one_ok;
  logic       two_ok;

  assign stepping  = |step_onehot;
  assign lookahead = match_block >= 6'd31;

  always @* begin
    one_ok = 1'b0;
    for (int a = 1; a <= 8; a++) begin
      if (pipe_ok(a, 0) && (refill || !stepping || !lookahead || a + 7 >= int'(step_count))) begin
        one_ok = 1'b1;
      end
    end
    two_ok = 1'b0;
    for (int a = 5; a <= 8; a++) begin
      for (int b = 1; b <= a - 4; b++) begin
        if (pipe_ok(a, b)) begin
          two_ok = 1'b1;
        end
      end
    end
  end

  logic pipeline_ok;

  assign pipeline_ok = (pending == 2'd0 && pipe_ok(0, 0))
                    || (pending == 2'd1 && one_ok)
                    || (pending == 2'd2 && refill && two_ok);

  // Leading edge and read column
  logic [15:0] written_lead;
  logic        inflight;
  logic        counts_ok;

  assign written_lead = written_column - edge_column;
  assign inflight     = read_active && read_counted;

  assign counts_ok = !written_lead[15]
                  && (!column_written || written_lead != 16'd0 || (read_active && read_row != 2'd3))
                  && ((edge_column[15:6] == match_band && read_column == edge_column - {15'd0, inflight})
                      || (edge_column[15:6] == match_band + 10'd1
                          && read_column == {match_band + 10'd1, 6'd0} - {15'd0, inflight}))
                  && (refill || broken
                      || edge_column == {match_band, 6'd0} + {10'd0, match_block} + 16'd33 + {14'd0, pending})
                  && (!refill || (!broken && edge_column == {match_band, 6'd0} + {10'd0, refill_count} + {14'd0, pending}))
                  && (!broken || (edge_column[15:6] == match_band + 10'd1 && pending == 2'd0 && lookahead))
                  && (!refill || (match_block == 6'd0 && refill_count <= 6'd32))
                  && (!waiting || !lookahead)
                  && (!read_active || read_counted == ((edge_column - 16'd1) >> 6 == {6'd0, match_band}))
                  && (!stepping || step_onehot == (16'd1 << step_count));

  // Claims
  logic [15:0] read_lag;
  logic [15:0] read_step;

  assign read_lag  = written_column - read_column;
  assign read_step = read_column - read_before;

  // The terms before the claims are the invariants.
  always @* begin
    read_behind: assert ((rst_seen || !rst_n)
                         && (!rst_seen || (pipeline_ok && counts_ok))
                         && !read_lag[15]
                         && (rst_n_before ? (read_step <= 16'd1 || read_step == 16'd33) : read_column == 16'd0));
  end

endmodule

bind rmsc_window read_behind_bad_check u_property_check (.*);
