// Write gate with margin bit 10 stuck at 0 in its zero test. This is no
// proof: read_column is free here, and the ports job finds the pop apart.
module gate_margin_check (
  input logic [15:0] gate_margin
);

  always @* begin
    mutant_agrees: assert ((gate_margin != 16'd0) == ({gate_margin[15:11], 1'b0, gate_margin[9:0]} != 16'd0));
  end

endmodule

bind rmsc_pix_in gate_margin_check u_mutant_check (.*);
