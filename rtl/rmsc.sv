// Ionian-RMSC remosaic engine, top level
module rmsc
  import rmsc_pkg::*;
#(
  parameter int MATCHERS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         aresetn,
  input  logic         hclk,
  input  logic         hresetn,

  // pixel input
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [31:0]  pix_data,

  // Bayer output
  output logic         bay_valid,
  input  logic         bay_ready,
  output logic [23:0]  bay_data,

  // AXI4 read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         axi_rlast,
  // verilator lint_on UNUSEDSIGNAL

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic rst_n;
  logic axi_rst_n;
  logic hclk_rst_n;

  // reset synchronizers
  rmsc_reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_n)
  );

  rmsc_reset_sync u_axi_reset (
    .clk        (core_clk),
    .reset_in_n (aresetn),
    .scan_mode  (scan_mode),
    .rst_n      (axi_rst_n)
  );

  rmsc_reset_sync u_ahb_reset (
    .clk        (hclk),
    .reset_in_n (hresetn),
    .scan_mode  (scan_mode),
    .rst_n      (hclk_rst_n)
  );

  // The chains are stitched after placement, which rewires scan_out.
  assign scan_out = 16'd0;

  // control and crossings
  config_t     register_config;
  config_t     live_config;
  logic        config_pending;
  logic        config_hold;
  status_t     status;
  logic        status_update;
  logic        vector_start;
  logic [7:0]  vector_address;
  logic        vector_done;
  logic        vector_fail;
  logic [31:0] vector_response;
  logic        vector_read_valid;
  logic [7:0]  vector_read_address;
  logic        vector_read_ready;
  logic        vector_read_data_valid;
  logic [31:0] vector_read_data;
  logic        tag_error;
  logic        read_error;
  logic        frame_done;
  logic        frame_start;
  logic [10:0] ratio;
  logic [15:0] frame_count;

  rmsc_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .rst_n           (hclk_rst_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .register_config (register_config),
    .status          (status),
    .status_update   (status_update),
    .vector_start    (vector_start),
    .vector_address  (vector_address),
    .vector_done     (vector_done),
    .vector_fail     (vector_fail),
    .vector_data     (vector_response)
  );

  rmsc_cdc_config u_cdc_config (
    .hclk            (hclk),
    .hclk_rst_n      (hclk_rst_n),
    .register_config (register_config),
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .capture_hold    (config_hold),
    .capture_pending (config_pending),
    .live_config     (live_config)
  );

  rmsc_cdc_status u_cdc_status (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tag_error     (tag_error),
    .read_error    (read_error),
    .frame_done    (frame_done),
    .frame_start   (frame_start),
    .ratio         (ratio),
    .frame_count   (frame_count),
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_n),
    .status        (status),
    .status_update (status_update)
  );

  rmsc_cdc_vector u_cdc_vector (
    .hclk            (hclk),
    .hclk_rst_n      (hclk_rst_n),
    .vector_start    (vector_start),
    .vector_address  (vector_address),
    .vector_done     (vector_done),
    .vector_fail     (vector_fail),
    .vector_data     (vector_response),
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_valid      (vector_read_valid),
    .read_address    (vector_read_address),
    .read_ready      (vector_read_ready),
    .read_data_valid (vector_read_data_valid),
    .read_data       (vector_read_data)
  );

  // pixel input and stripe buffers
  logic        write_valid;
  logic        write_short;
  logic        write_parity;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_stall;
  logic        readback_valid;
  logic        readback_parity;
  logic [7:0]  readback_address;
  logic [63:0] readback_data;
  logic        readback_stall;
  logic        edge_valid;
  logic        edge_parity;
  logic [7:0]  edge_address;
  logic [63:0] edge_long;
  logic [63:0] edge_short;
  logic [15:0] written_column;
  logic [15:0] read_column;
  logic        band_info_valid;
  band_info_t  band_info;
  logic        band_info_ready;
  logic        fetch_valid;
  fetch_t      fetch;
  logic        fetch_ready;

  rmsc_pix_in u_pix_in (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_ready        (pix_ready),
    .live_config      (live_config),
    .config_pending   (config_pending),
    .config_hold      (config_hold),
    .write_valid      (write_valid),
    .write_short      (write_short),
    .write_parity     (write_parity),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_stall      (write_stall),
    .readback_valid   (readback_valid),
    .readback_parity  (readback_parity),
    .readback_address (readback_address),
    .readback_data    (readback_data),
    .readback_stall   (readback_stall),
    .written_column   (written_column),
    .read_column      (read_column),
    .band_info_valid  (band_info_valid),
    .band_info        (band_info),
    .band_info_ready  (band_info_ready),
    .fetch_valid      (fetch_valid),
    .fetch            (fetch),
    .fetch_ready      (fetch_ready),
    .tag_error        (tag_error),
    .frame_start      (frame_start),
    .ratio            (ratio)
  );

  rmsc_stripe_buf u_stripe_buf (
    .clk              (core_clk),
    .write_valid      (write_valid),
    .write_short      (write_short),
    .write_parity     (write_parity),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_stall      (write_stall),
    .readback_valid   (readback_valid),
    .readback_parity  (readback_parity),
    .readback_address (readback_address),
    .readback_data    (readback_data),
    .readback_stall   (readback_stall),
    .edge_valid       (edge_valid),
    .edge_parity      (edge_parity),
    .edge_address     (edge_address),
    .edge_long        (edge_long),
    .edge_short       (edge_short)
  );

  // window, matchers and best select
  logic                      vector_valid;
  logic [7:0]                vector_write_address;
  logic [31:0]               vector_data;
  logic                      winner_valid;
  logic                      winner_ready;
  logic [7:0][LOG_BITS-1:0]  winner_long;
  logic [7:0][LOG_BITS-1:0]  winner_short;
  logic [7:0][SITE_BITS-1:0] winner_color;
  logic [COST_BITS-1:0]      winner_cost;
  logic                      winner_band_first;
  logic                      winner_band_last;
  band_info_t                winner_info;
  logic                      block_taken;

  rmsc_window #(
    .MATCHERS (MATCHERS)
  ) u_window (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .edge_valid        (edge_valid),
    .edge_parity       (edge_parity),
    .edge_address      (edge_address),
    .edge_long         (edge_long),
    .edge_short        (edge_short),
    .written_column    (written_column),
    .read_column       (read_column),
    .band_info_valid   (band_info_valid),
    .band_info         (band_info),
    .band_info_ready   (band_info_ready),
    .vector_valid      (vector_valid),
    .vector_address    (vector_write_address),
    .vector_data       (vector_data),
    .winner_valid      (winner_valid),
    .winner_ready      (winner_ready),
    .winner_long       (winner_long),
    .winner_short      (winner_short),
    .winner_color      (winner_color),
    .winner_cost       (winner_cost),
    .winner_band_first (winner_band_first),
    .winner_band_last  (winner_band_last),
    .winner_info       (winner_info),
    .block_taken       (block_taken)
  );

  rmsc_vec_mem u_vec_mem (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .vector_valid    (vector_valid),
    .vector_address  (vector_write_address),
    .vector_data     (vector_data),
    .read_valid      (vector_read_valid),
    .read_address    (vector_read_address),
    .read_ready      (vector_read_ready),
    .read_data_valid (vector_read_data_valid),
    .read_data       (vector_read_data)
  );

  // merge
  logic   block_valid;
  block_t block;
  logic   block_ready;

  rmsc_merge u_merge (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .winner_valid      (winner_valid),
    .winner_ready      (winner_ready),
    .winner_long       (winner_long),
    .winner_short      (winner_short),
    .winner_color      (winner_color),
    .winner_cost       (winner_cost),
    .winner_band_first (winner_band_first),
    .winner_band_last  (winner_band_last),
    .winner_info       (winner_info),
    .block_valid       (block_valid),
    .block             (block),
    .block_ready       (block_ready),
    .block_taken       (block_taken)
  );

  // previous-frame fetch
  logic [1:0]  tile_ready;
  logic [1:0]  tile_error;
  logic        tile_read_valid;
  logic        tile_read_parity;
  logic [7:0]  tile_read_address;
  logic [63:0] tile_read_data;
  logic        tile_release_valid;
  logic        tile_release_parity;

  rmsc_axi_rd u_axi_rd (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .aresetn             (aresetn),
    .axi_rst_n           (axi_rst_n),
    .scan_en             (scan_en),
    .fetch_valid         (fetch_valid),
    .fetch               (fetch),
    .fetch_ready         (fetch_ready),
    .tile_ready          (tile_ready),
    .tile_error          (tile_error),
    .tile_read_valid     (tile_read_valid),
    .tile_read_parity    (tile_read_parity),
    .tile_read_address   (tile_read_address),
    .tile_read_data      (tile_read_data),
    .tile_release_valid  (tile_release_valid),
    .tile_release_parity (tile_release_parity),
    .read_error          (read_error),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp)
  );

  // infill and remosaic
  logic        site_valid;
  logic [15:0] site_value;
  logic        site_block_first;
  logic        site_band_first;
  logic        site_stripe_first;
  logic        site_frame_first;
  logic        site_frame_last;
  logic        site_fallback;
  logic        site_ready;

  rmsc_infill u_infill (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .block_valid         (block_valid),
    .block               (block),
    .block_ready         (block_ready),
    .tile_ready          (tile_ready),
    .tile_error          (tile_error),
    .tile_read_valid     (tile_read_valid),
    .tile_read_parity    (tile_read_parity),
    .tile_read_address   (tile_read_address),
    .tile_read_data      (tile_read_data),
    .tile_release_valid  (tile_release_valid),
    .tile_release_parity (tile_release_parity),
    .site_valid          (site_valid),
    .site_value          (site_value),
    .site_block_first    (site_block_first),
    .site_band_first     (site_band_first),
    .site_stripe_first   (site_stripe_first),
    .site_frame_first    (site_frame_first),
    .site_frame_last     (site_frame_last),
    .site_fallback       (site_fallback),
    .site_ready          (site_ready)
  );

  rmsc_remosaic u_remosaic (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .site_valid        (site_valid),
    .site_value        (site_value),
    .site_block_first  (site_block_first),
    .site_band_first   (site_band_first),
    .site_stripe_first (site_stripe_first),
    .site_frame_first  (site_frame_first),
    .site_frame_last   (site_frame_last),
    .site_fallback     (site_fallback),
    .site_ready        (site_ready),
    .bay_valid         (bay_valid),
    .bay_ready         (bay_ready),
    .bay_data          (bay_data),
    .frame_done        (frame_done),
    .frame_count       (frame_count)
  );

endmodule
