// Four-state reset check of the top: no control output unknown after reset
`timescale 1ns/1ps
module xprop_tb;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n;
  logic         aresetn;
  logic         hresetn;
  logic         pix_valid;
  logic         pix_ready;
  logic [31:0]  pix_data;
  logic         bay_valid;
  logic         bay_ready;
  logic [23:0]  bay_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int           failures = 0;

  always #0.4445 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  rmsc dut (.*);

  // control outputs
  logic [6:0] control;

  assign control = {pix_ready, bay_valid, axi_arvalid, axi_rready, ahb_hreadyout, ahb_hresp, irq};

  // sample every nanosecond for the given time
  task automatic check_outputs(input string when, input int nanoseconds);
    for (int i = 0; i < nanoseconds; i++) begin
      #1;
      if ($isunknown(control) || $isunknown(scan_out)) begin
        $display("XPROP FAIL %s at %0t: pix_ready=%b bay_valid=%b axi_arvalid=%b axi_rready=%b hreadyout=%b hresp=%b irq=%b scan_out=%h",
                 when, $time, pix_ready, bay_valid, axi_arvalid, axi_rready, ahb_hreadyout, ahb_hresp, irq, scan_out);
        failures++;
        return;
      end
    end
  endtask

  // Each reset is held for eight cycles, twice the specification's minimum.
  // The outputs are judged from its fourth cycle, once the synchronizer and
  // the synchronous reset have acted, until well after the release.
  task automatic pulse_reset(input int which, input string name);
    case (which)
      0: begin
        @(negedge core_clk) core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        fork
          check_outputs({"in ", name}, 40);
          begin
            repeat (4) @(negedge core_clk);
            core_rst_n = 1'b1;
          end
        join
      end
      1: begin
        @(negedge core_clk) aresetn = 1'b0;
        repeat (4) @(negedge core_clk);
        fork
          check_outputs({"in ", name}, 40);
          begin
            repeat (4) @(negedge core_clk);
            aresetn = 1'b1;
          end
        join
      end
      default: begin
        @(negedge hclk) hresetn = 1'b0;
        repeat (4) @(negedge hclk);
        fork
          check_outputs({"in ", name}, 40);
          begin
            repeat (4) @(negedge hclk);
            hresetn = 1'b1;
          end
        join
      end
    endcase
    check_outputs({"after ", name}, 400);
  endtask

  initial begin
    // resets held, data inputs unknown, handshakes quiet
    core_rst_n  = 1'b0;
    aresetn     = 1'b0;
    hresetn     = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 'x;
    pix_valid   = 1'b0;
    pix_data    = 'x;
    bay_ready   = 1'b1;
    axi_arready = 1'b1;
    axi_rvalid  = 1'b0;
    axi_rdata   = 'x;
    axi_rresp   = 'x;
    axi_rlast   = 'x;
    ahb_hsel    = 1'b0;
    ahb_haddr   = 'x;
    ahb_htrans  = 2'b00;
    ahb_hwrite  = 'x;
    ahb_hsize   = 'x;
    ahb_hwdata  = 'x;
    ahb_hready  = 1'b1;

    repeat (4) @(negedge hclk);
    check_outputs("in power-up reset", 10);
    core_rst_n = 1'b1;
    aresetn    = 1'b1;
    hresetn    = 1'b1;
    check_outputs("after power-up reset", 400);

    // one register read with unknown write data
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 12'h000;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 'x;
    ahb_hsize  = 'x;
    check_outputs("after a register read", 50);

    // input words offered with unknown content
    pix_valid = 1'b1;
    check_outputs("with input offered", 400);

    // each reset alone
    pulse_reset(0, "core reset");
    pulse_reset(1, "AXI reset");
    pulse_reset(2, "AHB reset");

    $display("outputs: pix_ready=%b bay_valid=%b axi_arvalid=%b axi_rready=%b hreadyout=%b hresp=%b irq=%b scan_out=%h",
             pix_ready, bay_valid, axi_arvalid, axi_rready, ahb_hreadyout, ahb_hresp, irq, scan_out);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
