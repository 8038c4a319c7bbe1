// Scan shift of the final netlist through all sixteen chains
//
// Both clocks run at the shift period with scan_mode and scan_en high. Each
// chain gets its own random bits. A chain of L stages built from SDFH
// flops, which have only QN, returns each bit L cycles later, inverted when
// L is odd. The lengths come from the stitching as +lengthN plusargs.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;
  localparam int MAX_CYCLES = 8192;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rmsc dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .aresetn(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .pix_valid(1'b0),
    .pix_ready(),
    .pix_data(32'd0),
    .bay_valid(),
    .bay_ready(1'b0),
    .bay_data(),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_araddr(),
    .axi_arlen(),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_rdata(128'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .irq(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths [CHAINS];
  bit driven [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int cycles;

  // 100 MHz on both clock ports
  always #5000 core_clk = ~core_clk;
  always #5000 hclk = ~hclk;

  initial begin
    int longest;
    int failed;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), lengths[i])) begin
        $fatal(1, "scan_shift: no +length%0d", i);
      end
      longest = (lengths[i] > longest) ? lengths[i] : longest;
      errors[i] = 0;
      checked[i] = 0;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: chains longer than %0d", MAX_CYCLES - EXTRA);
    end

    // Bits for cycle t are driven after the rising edge that starts it and
    // taken by the first stage at the next rising edge. After edge p the
    // last stage holds the bit of cycle p - L.
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        driven[i][t] = 1'($urandom);
        scan_in[i] = driven[i][t];
      end
      @(posedge core_clk);
      #2500;
      for (int i = 0; i < CHAINS; i++) begin
        if (t + 1 >= lengths[i]) begin
          checked[i]++;
          if (scan_out[i] !== (driven[i][t + 1 - lengths[i]] ^ 1'(lengths[i] % 2))) begin
            errors[i]++;
          end
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift chain %0d length %0d bits_checked %0d errors %0d", i, lengths[i], checked[i], errors[i]);
      if (errors[i] != 0 || checked[i] < EXTRA) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_shift FAIL: %0d chains", failed);
      $fatal(1);
    end
    $display("scan_shift PASS");
    $finish;
  end

endmodule
