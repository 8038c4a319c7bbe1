// Clock gate on the kit's integrated clock gating cell
module rmsc_icg (
  input  logic clk_in,
  input  logic enable,
  input  logic force_on,
  input  logic test_enable,
  output logic clk_out
);

  logic gate_enable;

  assign gate_enable = enable | force_on;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk_in),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
