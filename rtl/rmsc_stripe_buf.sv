// Long and short stripe macros, two of each, used as a ping-pong by band.
// Each macro takes one access a cycle. The leading edge reads the long and
// the short macro of one parity together and always wins, the read-back of a
// long word comes next, and the pixel writer takes what is left.
module rmsc_stripe_buf (
  input  logic        clk,

  // Pixel writer
  input  logic        write_valid,
  input  logic        write_short,
  input  logic        write_parity,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_stall,

  // Long read-back
  input  logic        readback_valid,
  input  logic        readback_parity,
  input  logic [7:0]  readback_address,
  output logic [63:0] readback_data,
  output logic        readback_stall,

  // Window leading edge
  input  logic        edge_valid,
  input  logic        edge_parity,
  input  logic [7:0]  edge_address,
  output logic [63:0] edge_long,
  output logic [63:0] edge_short
);

  logic [1:0]       long_enable;
  logic [1:0]       long_write;
  logic [1:0][7:0]  long_address;
  logic [1:0][63:0] long_data;
  logic [1:0]       short_enable;
  logic [1:0]       short_write;
  logic [1:0][7:0]  short_address;
  logic [1:0][63:0] short_data;
  logic             readback_go;
  logic             write_go;
  logic             edge_read_delay;
  logic             edge_parity_delay;
  logic             edge_select;
  logic             readback_read_delay;
  logic             readback_parity_delay;
  logic             readback_select;

  // Arbitration
  assign readback_stall = readback_valid && edge_valid && (edge_parity == readback_parity);
  assign readback_go    = readback_valid && !readback_stall;

  assign write_stall = write_valid
                    && ((edge_valid && (edge_parity == write_parity))
                     || (!write_short && readback_go && (readback_parity == write_parity)));
  assign write_go    = write_valid && !write_stall;

  // Macro ports
  for (genvar p = 0; p < 2; p++) begin : pair
    logic edge_here;
    logic readback_here;
    logic long_write_here;
    logic short_write_here;

    assign edge_here        = edge_valid && (edge_parity == 1'(p));
    assign readback_here    = readback_go && (readback_parity == 1'(p));
    assign long_write_here  = write_go && !write_short && (write_parity == 1'(p));
    assign short_write_here = write_go && write_short && (write_parity == 1'(p));

    always_comb begin
      long_enable[p]  = edge_here || readback_here || long_write_here;
      long_write[p]   = long_write_here;
      long_data[p]    = write_data;
      if (edge_here) begin
        long_address[p] = edge_address;
      end else if (readback_here) begin
        long_address[p] = readback_address;
      end else begin
        long_address[p] = write_address;
      end
    end

    always_comb begin
      short_enable[p]  = edge_here || short_write_here;
      short_write[p]   = short_write_here;
      short_data[p]    = write_data;
      short_address[p] = edge_here ? edge_address : write_address;
    end
  end

  logic [1:0][63:0] long_read;
  logic [1:0][63:0] short_read;

  rmsc_sram_256x64 u_long_0 (
    .clk   (clk),
    .ce    (long_enable[0]),
    .we    (long_write[0]),
    .addr  (long_address[0]),
    .wdata (long_data[0]),
    .rdata (long_read[0])
  );

  rmsc_sram_256x64 u_long_1 (
    .clk   (clk),
    .ce    (long_enable[1]),
    .we    (long_write[1]),
    .addr  (long_address[1]),
    .wdata (long_data[1]),
    .rdata (long_read[1])
  );

  rmsc_sram_256x64 u_short_0 (
    .clk   (clk),
    .ce    (short_enable[0]),
    .we    (short_write[0]),
    .addr  (short_address[0]),
    .wdata (short_data[0]),
    .rdata (short_read[0])
  );

  rmsc_sram_256x64 u_short_1 (
    .clk   (clk),
    .ce    (short_enable[1]),
    .we    (short_write[1]),
    .addr  (short_address[1]),
    .wdata (short_data[1]),
    .rdata (short_read[1])
  );

  // Read data select
  // A macro's read data holds until its next read, and each macro has at
  // most one read a cycle, so we steer by the parity of the last access of
  // each kind, switched at the cycle its data appears.
  always_ff @(posedge clk) begin
    edge_read_delay       <= edge_valid;
    edge_parity_delay     <= edge_parity;
    readback_read_delay   <= readback_go;
    readback_parity_delay <= readback_parity;
    if (edge_read_delay) begin
      edge_select <= edge_parity_delay;
    end
    if (readback_read_delay) begin
      readback_select <= readback_parity_delay;
    end
  end

  assign edge_long     = long_read[edge_select];
  assign edge_short    = short_read[edge_select];
  assign readback_data = long_read[readback_select];

endmodule
