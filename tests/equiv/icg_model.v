// Clock gate cell for the proofs
// The latch is modelled as a flop on the falling edge. The proof clock
// changes the inputs only at a rising edge, so the enable is settled while
// the clock is low and both models load the same value.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_low = 1'b0;

  always @(negedge CLK) begin
    enable_low <= ENA | SE;
  end

  assign GCLK = CLK & enable_low;

endmodule
