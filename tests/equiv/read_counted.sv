// The mutated count flag, inverted after its load select, agrees with the
// RTL's in the one cycle in which the read position uses it
module read_counted_check (
  input logic       clk,
  input logic       read_start,
  input logic       column_in_band,
  input logic       read_active,
  input logic [1:0] read_row,
  input logic       read_counted
);

  // The mutant's register, which toggles in every cycle without a read start
  logic mutated_counted = 1'b0;

  always_ff @(posedge clk) begin
    mutated_counted <= !(read_start ? column_in_band : mutated_counted);
  end

  // A read takes rows 0 to 3 in four cycles after its start, so the mutated
  // flag is inverted in rows 0 and 2 and equal in rows 1 and 3. The read
  // position adds a column only in row 3.
  always @* begin
    mutant_agrees: assert (!read_active || mutated_counted == (read_counted ^ !read_row[0]));
  end

endmodule

bind rmsc_window read_counted_check u_mutant_check (.*);
