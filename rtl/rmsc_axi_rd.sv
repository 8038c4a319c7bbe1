// The fetch sequencer fills tile macro `parity` with a band's four rows of
// the previous frame, one burst a row and two macro words a beat. A tile
// stays ready, with its error flag, until the infill releases it. A band
// whose fetch is under way when the AXI port is reset, or would start while
// it is in reset, is made ready with its error flag set, so the infill never
// waits for it.
module rmsc_axi_rd
  import rmsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         axi_rst_n,
  input  logic         scan_en,

  // fetch queue
  input  logic         fetch_valid,
  input  fetch_t       fetch,
  output logic         fetch_ready,

  // tiles to the infill
  output logic [1:0]   tile_ready,
  output logic [1:0]   tile_error,
  input  logic         tile_read_valid,
  input  logic         tile_read_parity,
  input  logic [7:0]   tile_read_address,
  output logic [63:0]  tile_read_data,
  input  logic         tile_release_valid,
  input  logic         tile_release_parity,

  output logic         read_error,

  // AXI4 read pins
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp
);

  logic         request_valid;
  logic         request_ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_error;

  logic         busy;
  logic         parity;
  logic [2:0]   bursts_issued;
  logic [6:0]   beat_count;
  logic         second_half;
  logic         band_error;
  logic         take;
  logic         take_failed;
  logic         abort;
  logic         finish;
  logic         beat_in;
  logic         address_clock;
  logic [22:0]  row_address;
  logic [22:0]  stride;

  logic         write_enable;
  logic [7:0]   write_address;
  logic [63:0]  write_word;
  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [7:0]   macro_address [2];
  logic [63:0]  macro_rdata [2];
  logic         read_parity_delayed;
  logic         read_parity_data;

  // AXI port proper
  rmsc_axi_port u_port (
    .clk             (clk),
    .aresetn         (aresetn),
    .axi_rst_n       (axi_rst_n),
    .rst_n           (rst_n),
    .request_valid   (request_valid),
    .request_address (row_address),
    .request_ready   (request_ready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // Fetch start
  // A fetch waits until its tile macro is released. While the port is in
  // reset the fetch is not started, and its tile is made ready with an error.
  assign fetch_ready = !busy && !tile_ready[fetch.parity];
  assign take        = fetch_valid && fetch_ready && axi_rst_n;
  assign take_failed = fetch_valid && fetch_ready && !axi_rst_n;

  assign abort   = busy && !axi_rst_n;
  assign beat_in = busy && axi_rst_n && beat_valid;
  assign finish  = busy && axi_rst_n && second_half && beat_count == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (abort || finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      parity <= fetch.parity;
    end
  end

  // Burst addresses
  rmsc_icg u_address_gate (
    .clk_in      (clk),
    .enable      (take || (request_valid && request_ready)),
    .force_on    (!rst_n),
    .test_enable (scan_en),
    .clk_out     (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (take) begin
      row_address <= fetch.row0_address[31:9];
      stride      <= fetch.stride;
    end else begin
      row_address <= row_address + stride;
    end
  end

  assign request_valid = busy && bursts_issued != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_issued <= 3'd0;
    end else if (take) begin
      bursts_issued <= 3'd0;
    end else if (request_valid && request_ready) begin
      bursts_issued <= bursts_issued + 3'd1;
    end
  end

  // Beats
  // A beat is written as two macro words in consecutive cycles. The port
  // holds the beat for both cycles and takes the next one two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      beat_count  <= 7'd0;
      band_error  <= 1'b0;
    end else if (take) begin
      second_half <= 1'b0;
      beat_count  <= 7'd0;
      band_error  <= 1'b0;
    end else begin
      second_half <= beat_in;
      if (busy && second_half) begin
        beat_count <= beat_count + 7'd1;
      end
      if (beat_in && beat_error) begin
        band_error <= 1'b1;
      end
    end
  end

  assign write_enable  = beat_in || (busy && second_half);
  assign write_address = {beat_count, second_half};
  assign write_word    = second_half ? beat_data[127:64] : beat_data[63:0];

  // Tile states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ready <= 2'b00;
      tile_error <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (tile_release_valid && tile_release_parity == p[0]) begin
          tile_ready[p] <= 1'b0;
          tile_error[p] <= 1'b0;
        end else if (take_failed && fetch.parity == p[0]) begin
          tile_ready[p] <= 1'b1;
          tile_error[p] <= 1'b1;
        end else if ((abort || finish) && parity == p[0]) begin
          tile_ready[p] <= 1'b1;
          tile_error[p] <= abort || band_error;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else begin
      read_error <= take_failed || abort || (beat_in && beat_error);
    end
  end

  // Tile macros
  // The fetch writes only a tile that is not ready and the infill reads
  // only a ready one, so the two never meet on one macro.
  for (genvar p = 0; p < 2; p++) begin : g_tile
    logic write_here;
    logic read_here;

    assign write_here       = write_enable && parity == p[0];
    assign read_here        = tile_read_valid && tile_read_parity == p[0];
    assign macro_ce[p]      = write_here || read_here;
    assign macro_we[p]      = write_here;
    assign macro_address[p] = write_here ? write_address : tile_read_address;

    rmsc_sram_256x64 u_tile (
      .clk   (clk),
      .ce    (macro_ce[p]),
      .we    (macro_we[p]),
      .addr  (macro_address[p]),
      .wdata (write_word),
      .rdata (macro_rdata[p])
    );
  end

  // Read data two cycles after the read
  always_ff @(posedge clk) begin
    read_parity_delayed <= tile_read_parity;
    read_parity_data    <= read_parity_delayed;
  end

  assign tile_read_data = read_parity_data ? macro_rdata[1] : macro_rdata[0];

endmodule
