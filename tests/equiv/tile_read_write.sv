// The tile macros' output registers, loaded after writes as well, agree with
// the RTL's in each cycle in which the infill takes them
module tile_read_write_check (
  input logic             clk,
  input logic [1:0]       macro_ce,
  input logic [1:0][63:0] macro_read,
  input logic [1:0][63:0] macro_word,
  input logic             tile_read_valid,
  input logic             read_parity_data
);

  // The mutant's registers, one pair for each tile macro
  logic [1:0]       mutated_pending = 2'b00;
  logic [1:0][63:0] mutated_word = '0;

  always_ff @(posedge clk) begin
    mutated_pending <= macro_ce;
    for (int p = 0; p < 2; p++) begin
      if (mutated_pending[p]) begin
        mutated_word[p] <= macro_read[p];
      end
    end
  end

  // A read in cycle t is taken at the end of cycle t + 2.
  logic [1:0] read_delay = 2'b00;

  always_ff @(posedge clk) begin
    read_delay <= {read_delay[0], tile_read_valid};
  end

  always @* begin
    mutant_agrees: assert (!read_delay[1] || mutated_word[read_parity_data] == macro_word[read_parity_data]);
  end

endmodule

bind rmsc_axi_rd tile_read_write_check u_mutant_check (
  .clk              (clk),
  .macro_ce         (macro_ce),
  .macro_read       ({g_tile[1].u_tile.macro_rdata, g_tile[0].u_tile.macro_rdata}),
  .macro_word       ({macro_rdata[1], macro_rdata[0]}),
  .tile_read_valid  (tile_read_valid),
  .read_parity_data (read_parity_data)
);
