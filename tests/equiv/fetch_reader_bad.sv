// Deliberate bad input: the fetch_reader check on a read master that marks
// a tile failed in an AXI reset without fetch_valid
module fetch_reader_bad_check (
  input logic        clk,
  input logic        rst_n,
  input logic        fetch_valid,
  input logic [55:0] fetch,
  input logic        take,
  input logic        take_failed,
  input logic        abort,
  input logic        finish,
  input logic        band_error,
  input logic        request_valid,
  input logic        request_ready,
  input logic        tile_release_valid,
  input logic        tile_release_parity,
  input logic        parity,
  input logic [22:0] row_address,
  input logic [22:0] stride,
  input logic [1:0]  tile_ready,
  input logic [1:0]  tile_error
);

  // Fetch fields
  logic        fetch_parity;
  logic [22:0] fetch_row;
  logic [22:0] fetch_stride;

  assign fetch_parity = fetch[55];
  assign fetch_row    = fetch[54:32];
  assign fetch_stride = fetch[22:0];

  // Copies loaded only with fetch_valid
  logic       taken;
  logic       failed;
  logic       parity_copy = 1'b0;
  logic [22:0] row_copy = '0;
  logic [22:0] stride_copy = '0;
  logic [1:0] ready_copy = 2'b00;
  logic [1:0] error_copy = 2'b00;

  assign taken  = take && fetch_valid;
  assign failed = take_failed && fetch_valid;

  always_ff @(posedge clk) begin
    if (taken) begin
      parity_copy <= fetch_parity;
    end

    if (taken || (request_valid && request_ready) || !rst_n) begin
      if (taken) begin
        row_copy    <= fetch_row;
        stride_copy <= fetch_stride;
      end else begin
        row_copy <= row_copy + stride_copy;
      end
    end

    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        ready_copy[p] <= 1'b0;
        error_copy[p] <= 1'b0;
      end else if (tile_release_valid && tile_release_parity == p[0]) begin
        ready_copy[p] <= 1'b0;
        error_copy[p] <= 1'b0;
      end else if (failed && fetch_parity == p[0]) begin
        ready_copy[p] <= 1'b1;
        error_copy[p] <= 1'b1;
      end else if ((abort || finish) && parity_copy == p[0]) begin
        ready_copy[p] <= 1'b1;
        error_copy[p] <= abort || band_error;
      end
    end
  end

  always @* begin
    reader_agrees: assert (!(take || take_failed) || fetch_valid);
    copies_agree: assert (parity == parity_copy && row_address == row_copy && stride == stride_copy
                          && tile_ready == ready_copy && tile_error == error_copy);
  end

endmodule

bind rmsc_axi_rd fetch_reader_bad_check u_property_check (.*);
