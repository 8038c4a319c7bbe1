// Inductive invariant of the tile states
// The fetch writes only the tile that it took while not ready, and that
// tile stays not ready until the fetch ends.
module rmsc_axi_rd_invariants (
  input logic       busy,
  input logic       parity,
  input logic [1:0] tile_ready
);

  always @* begin
    fetch_tile_not_ready: assert (!busy || !tile_ready[parity]);
  end

endmodule

bind rmsc_axi_rd rmsc_axi_rd_invariants u_invariants (.*);
