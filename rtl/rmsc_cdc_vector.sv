// Vector read crossing. The hclk side sends the vector address under a
// four-phase handshake, the core side reads the vector memory in a cycle
// without a write and returns the word with its acknowledge. The core's
// reset state crosses too, so that a read during a core reset ends with an
// error instead of waiting for an acknowledge that never comes.
module rmsc_cdc_vector (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        vector_start,
  input  logic [7:0]  vector_address,
  output logic        vector_done,
  output logic        vector_fail,
  output logic [31:0] vector_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        read_valid,
  output logic [7:0]  read_address,
  input  logic        read_ready,
  input  logic        read_data_valid,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_REQUEST,
    CORE_WAIT
  } core_state_t;

  logic        pending_reg;
  logic        request_reg;
  logic        launch;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic [7:0]  transfer_address_reg;

  logic        request_sync;
  logic        acknowledge_reg;
  logic [3:0]  quiet_count_reg;
  logic        quiet;
  logic        core_reset_reg;
  core_state_t core_state_reg;
  logic [7:0]  core_address_reg;
  logic [31:0] response_reg;

  // hclk side
  rmsc_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge_reg),
    .data_out (acknowledge_sync)
  );

  rmsc_sync u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_reset_reg),
    .data_out (core_reset_sync)
  );

  // A request rises only once the acknowledge of an earlier, dropped read
  // has fallen, so a stale acknowledge never completes a new read.
  assign launch = pending_reg & ~request_reg & ~acknowledge_sync & ~core_reset_sync;

  always_ff @(posedge hclk) begin
    if (launch) begin
      transfer_address_reg <= vector_address;
    end
  end

  assign vector_done = pending_reg & request_reg & acknowledge_sync;
  assign vector_fail = pending_reg & ~vector_done & core_reset_sync;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      pending_reg <= 1'b0;
      request_reg <= 1'b0;
    end else begin
      if (vector_start) begin
        pending_reg <= 1'b1;
      end else if (vector_done || vector_fail) begin
        pending_reg <= 1'b0;
      end

      if (launch) begin
        request_reg <= 1'b1;
      end else if (vector_done || vector_fail) begin
        request_reg <= 1'b0;
      end
    end
  end

  // The response register holds while the acknowledge is high, so the AHB
  // side takes vector_data straight into its read data register.
  assign vector_data = response_reg;

  // core side
  rmsc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_reg),
    .data_out (request_sync)
  );

  // The core shows itself in reset for 15 cycles after the release too, so
  // that hclk sees even the shortest reset and the response register stays
  // put while hclk may still capture it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count_reg <= 4'd0;
    end else if (!quiet) begin
      quiet_count_reg <= quiet_count_reg + 4'd1;
    end
  end

  assign quiet = &quiet_count_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_reg <= 1'b1;
    end else begin
      core_reset_reg <= ~quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state_reg  <= CORE_IDLE;
      acknowledge_reg <= 1'b0;
    end else begin
      case (core_state_reg)
        CORE_IDLE: begin
          if (!request_sync) begin
            acknowledge_reg <= 1'b0;
          end else if (!acknowledge_reg && quiet) begin
            core_state_reg <= CORE_REQUEST;
          end
        end

        // a request dropped before the memory took it is abandoned
        CORE_REQUEST: begin
          if (!request_sync) begin
            core_state_reg <= CORE_IDLE;
          end else if (read_ready) begin
            core_state_reg <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (read_data_valid) begin
            core_state_reg  <= CORE_IDLE;
            acknowledge_reg <= request_sync;
          end
        end

        default: begin
          core_state_reg <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state_reg == CORE_IDLE && request_sync && !acknowledge_reg) begin
      core_address_reg <= transfer_address_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state_reg == CORE_WAIT && read_data_valid) begin
      response_reg <= read_data;
    end
  end

  assign read_valid   = core_state_reg == CORE_REQUEST;
  assign read_address = core_address_reg;

endmodule
