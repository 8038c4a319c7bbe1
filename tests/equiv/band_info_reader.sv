// The window's copy of the band descriptor equals the last descriptor taken
// while band_info_valid was high, so band_info in other cycles never
// matters
module band_info_reader_check (
  input logic        clk,
  input logic        band_info_ready,
  input logic        band_info_valid,
  input logic [29:0] band_info,
  input logic [29:0] band_info_current
);

  logic [29:0] taken = '0;

  always_ff @(posedge clk) begin
    if (band_info_ready && band_info_valid) begin
      taken <= band_info;
    end
  end

  always @* begin
    reader_agrees: assert ((!band_info_ready || band_info_valid) && band_info_current == taken);
  end

endmodule

bind rmsc_window band_info_reader_check u_property_check (.*);
