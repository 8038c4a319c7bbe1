// Deliberate bad input: the write_reader check on short macros that write
// without write_valid
module write_reader_bad_check (
  input logic       write_valid,
  input logic       edge_valid,
  input logic       edge_parity,
  input logic       readback_go,
  input logic       readback_parity,
  input logic [1:0] long_enable,
  input logic [1:0] long_write,
  input logic [1:0] short_enable,
  input logic [1:0] short_write
);

  logic [1:0] write_address_used;
  logic [1:0] write_data_used;

  for (genvar p = 0; p < 2; p++) begin : pair
    logic edge_here;
    logic readback_here;

    assign edge_here             = edge_valid && (edge_parity == 1'(p));
    assign readback_here         = readback_go && (readback_parity == 1'(p));
    assign write_address_used[p] = (long_enable[p] && !edge_here && !readback_here)
                                || (short_enable[p] && !edge_here);
    assign write_data_used[p]    = long_write[p] || short_write[p];
  end

  always @* begin
    reader_agrees: assert (write_valid || (write_address_used == 2'b00 && write_data_used == 2'b00));
  end

endmodule

bind rmsc_stripe_buf write_reader_bad_check u_property_check (.*);
