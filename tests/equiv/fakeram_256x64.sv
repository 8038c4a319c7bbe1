// Proof model of the kit's fakeram_256x64 macro, written for these proofs
// A write replaces the word and rd_out gives the word it held before, and
// rd_out holds while ce_in is low. The words start at zero, like every
// register in the proofs.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] word [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      word[i] = 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        word[addr_in] <= wd_in;
      end
      rd_out <= word[addr_in];
    end
  end

endmodule
