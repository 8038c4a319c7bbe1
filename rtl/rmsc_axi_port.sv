// The AXI port issues one 512-byte burst at a time for the fetch sequencer
// and hands back the beats, taking at most one every two cycles. Only the
// AXI reset clears it, so it keeps taking beats through a core reset and
// drops them. Beats still owed when the core reset ends are taken and
// dropped too, and no new burst is issued until they are gone.
module rmsc_axi_port (
  input  logic         clk,
  input  logic         aresetn,
  input  logic         axi_rst_n,
  input  logic         rst_n,

  input  logic         request_valid,
  input  logic [22:0]  request_address,
  output logic         request_ready,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_error,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp
);

  logic        address_valid;
  logic [22:0] burst_address;
  logic        burst_accepted;
  logic        response_valid;
  logic        ready_delayed;
  logic [1:0]  response;
  logic        beat_taken;
  logic [7:0]  owed;
  logic [7:0]  owed_next;
  logic [7:0]  stale;
  logic [7:0]  stale_next;
  logic        stale_pending;

  // Read address channel
  assign request_ready = axi_rst_n && rst_n && !address_valid && !stale_pending && stale == 8'd0;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      address_valid <= 1'b0;
    end else if (request_valid && request_ready) begin
      address_valid <= 1'b1;
    end else if (axi_arready) begin
      address_valid <= 1'b0;
    end
  end

  // AXI wants ARVALID low from the moment ARESETn falls, so the raw reset
  // gates it until the synchronized reset clears the register two edges later.
  assign axi_arvalid = address_valid & aresetn;

  always_ff @(posedge clk) begin
    if (request_valid && request_ready) begin
      burst_address <= request_address;
    end
  end

  assign axi_araddr = {burst_address, 9'd0};
  assign axi_arlen  = 8'd31;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      burst_accepted <= 1'b0;
    end else begin
      burst_accepted <= address_valid && axi_arready;
    end
  end

  // Read data channel
  // Ready is high for one cycle in two, so the sequencer has a free cycle
  // for the second macro word of each beat.
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= !axi_rready && owed != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      response_valid <= 1'b0;
      ready_delayed  <= 1'b0;
    end else begin
      response_valid <= axi_rvalid;
      ready_delayed  <= axi_rready;
    end
  end

  // The beat registers load only while ready is high, so a beat stays put
  // for the two cycles that the sequencer needs. They are port registers and
  // are kept off a clock gate to hold their skew.
  always_ff @(posedge clk) begin
    if (axi_rready) begin
      beat_data <= axi_rdata;
      response  <= axi_rresp;
    end
  end

  assign beat_taken = response_valid && ready_delayed;

  // Owed and stale beats
  always_comb begin
    owed_next = owed;
    if (burst_accepted) begin
      owed_next = owed_next + 8'd32;
    end
    if (beat_taken) begin
      owed_next = owed_next - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      owed <= 8'd0;
    end else begin
      owed <= owed_next;
    end
  end

  // During a core reset every owed beat belongs to a fetch that the reset
  // cancelled, so the stale count follows the owed count until the release.
  // A burst still waiting for ARREADY must stay valid through the reset, so
  // its beats are marked stale when it is accepted, even after the release.
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      stale_pending <= 1'b0;
    end else if (!rst_n && address_valid) begin
      stale_pending <= 1'b1;
    end else if (burst_accepted) begin
      stale_pending <= 1'b0;
    end
  end

  always_comb begin
    stale_next = stale;
    if (stale_pending && burst_accepted) begin
      stale_next = stale_next + 8'd32;
    end
    if (beat_taken && stale != 8'd0) begin
      stale_next = stale_next - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      stale <= 8'd0;
    end else if (!rst_n) begin
      stale <= owed_next;
    end else begin
      stale <= stale_next;
    end
  end

  // Beats to the sequencer
  assign beat_valid = beat_taken && rst_n && stale == 8'd0;
  assign beat_error = response != 2'b00;

endmodule
