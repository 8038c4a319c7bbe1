// Block-vector memory: writes from the best select, reads for the AHB port
module rmsc_vec_mem (
  input  logic        clk,
  input  logic        rst_n,

  // best select
  input  logic        vector_valid,
  input  logic [7:0]  vector_address,
  input  logic [31:0] vector_data,

  // vector read from the AHB crossing
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic        read_ready,
  output logic        read_data_valid,
  output logic [31:0] read_data
);

  logic       read_taken;
  logic [1:0] read_delay_reg;

  // A write always goes in; a read waits for a cycle without one.
  assign read_ready = ~vector_valid;
  assign read_taken = read_valid & ~vector_valid;

  rmsc_sram_256x32 u_vectors (
    .clk   (clk),
    .ce    (vector_valid | read_valid),
    .we    (vector_valid),
    .addr  (vector_valid ? vector_address : read_address),
    .wdata (vector_data),
    .rdata (read_data)
  );

  // read data two cycles after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay_reg <= 2'b00;
    end else begin
      read_delay_reg <= {read_delay_reg[0], read_taken};
    end
  end

  assign read_data_valid = read_delay_reg[1];

endmodule
