// The stripe macros' output registers, loaded in every cycle, agree with the
// RTL's in each cycle in which the window or the read-back takes them
module short_read_any_check (
  input logic             clk,
  input logic             edge_read_delay,
  input logic             edge_select,
  input logic             readback_read_delay,
  input logic             readback_select,
  input logic [1:0][63:0] long_macro,
  input logic [1:0][63:0] short_macro,
  input logic [1:0][63:0] long_read,
  input logic [1:0][63:0] short_read
);

  // The mutant's registers, one pair for each macro
  logic             mutated_pending = 1'b0;
  logic [1:0][63:0] mutated_long = '0;
  logic [1:0][63:0] mutated_short = '0;

  always_ff @(posedge clk) begin
    mutated_pending <= 1'b1;
    if (mutated_pending) begin
      mutated_long  <= long_macro;
      mutated_short <= short_macro;
    end
  end

  // A read in cycle t is taken at the end of cycle t + 2.
  logic edge_taken = 1'b0;
  logic readback_taken = 1'b0;

  always_ff @(posedge clk) begin
    edge_taken     <= edge_read_delay;
    readback_taken <= readback_read_delay;
  end

  logic edge_agrees;
  logic readback_agrees;

  assign edge_agrees     = mutated_long[edge_select] == long_read[edge_select]
                        && mutated_short[edge_select] == short_read[edge_select];
  assign readback_agrees = mutated_long[readback_select] == long_read[readback_select];

  always @* begin
    mutant_agrees: assert ((!edge_taken || edge_agrees) && (!readback_taken || readback_agrees));
  end

endmodule

bind rmsc_stripe_buf short_read_any_check u_mutant_check (
  .clk                   (clk),
  .edge_read_delay       (edge_read_delay),
  .edge_select           (edge_select),
  .readback_read_delay   (readback_read_delay),
  .readback_select       (readback_select),
  .long_macro            ({u_long_1.macro_rdata, u_long_0.macro_rdata}),
  .short_macro           ({u_short_1.macro_rdata, u_short_0.macro_rdata}),
  .long_read             (long_read),
  .short_read            (short_read)
);
