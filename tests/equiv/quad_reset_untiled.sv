// Deliberate bad input: the check of quad_reset.sv without the tile flag
// assumption, which it needs, since a tile whose error flag drops after
// step 8 would turn a fallback block into one that uses the quad logs
module quad_reset_untiled_check (
  input logic       clk,
  input logic       rst_n,
  input logic       quad_shift,
  input logic       quad_valid,
  input logic [2:0] words_captured,
  input logic       prepare_busy,
  input logic [3:0] step,
  input logic       step_advance,
  input logic       block_previous,
  input logic       tile_failed,
  input logic       tile_settled,
  input logic       tile_release_valid,
  input logic       handoff,
  input logic       issue_valid,
  input logic [3:0] site,
  input logic       issue_fallback,
  input logic       advance,
  input logic       stage1_valid,
  input logic       stage2_valid,
  input logic       stage3_valid,
  input logic       stage4_valid,
  input logic [5:0] stage1_tags,
  input logic [5:0] stage2_tags,
  input logic       site_valid
);

  // Registers that may differ in the mutant
  // Each flag is set where the mutant's register may hold another value
  // than the RTL's, and follows the register's loads. The RTL shifts the
  // quad sums at every reset edge and the mutant keeps them, so a reset
  // marks all four. The log input, the block and issue logs and the site
  // pipeline take the flags of the values that they load.
  logic [3:0]  quad_stale = '0;
  logic        log_stale = 1'b0;
  logic [11:0] block_stale = '0;
  logic [11:0] issue_stale = '0;
  logic        stage1_current_stale = 1'b0;
  logic        stage1_quad_stale = 1'b0;
  logic        stage2_current_stale = 1'b0;
  logic        stage2_partial_stale = 1'b0;
  logic        stage3_stale = 1'b0;
  logic        stage4_stale = 1'b0;

  logic       log_load;
  logic       issue_load;
  logic       pipeline_load;
  logic [1:0] quad;
  logic [3:0] color;

  assign log_load      = step_advance || !rst_n;
  assign issue_load    = handoff || !rst_n;
  assign pipeline_load = (advance && (issue_valid || stage1_valid || stage2_valid
                                      || stage3_valid || stage4_valid)) || !rst_n;
  assign quad          = {site[3], site[1]};

  always @* begin
    if (!site[2] && !site[0]) begin
      color = 4'd4;
    end else if (site[2] && site[0]) begin
      color = 4'd5;
    end else begin
      color = 4'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_shift) begin
      quad_stale <= {2'b00, quad_stale[3:2]};
    end else if (!rst_n) begin
      quad_stale <= 4'hf;
    end

    if (log_load) begin
      log_stale   <= step[3:2] == 2'b10 && quad_stale[step[1:0]];
      block_stale <= {log_stale, block_stale[11:1]};
    end

    if (issue_load) begin
      issue_stale <= block_stale;
    end

    if (pipeline_load) begin
      stage1_current_stale <= issue_stale[color] || issue_stale[quad] || issue_stale[7];
      stage1_quad_stale    <= issue_stale[quad] || issue_stale[4'd8 + 4'(quad)];
      stage2_current_stale <= stage1_current_stale;
      stage2_partial_stale <= stage1_current_stale || stage1_quad_stale;
      stage3_stale         <= stage2_tags[5] ? stage2_current_stale : stage2_partial_stale;
      stage4_stale         <= stage3_stale;
    end
  end

  // Quad sums after two shifts
  logic quad_ok;

  assign quad_ok = (!quad_valid || quad_stale == 4'h0)
                && (!(words_captured == 3'd3 || words_captured == 3'd4
                      || (words_captured == 3'd2 && !quad_shift)) || quad_stale[3:2] == 2'b00);

  // Logs of the block in preparation
  // In step k the log of term t is in block_logs[13 - k + t] for t up to
  // k - 2, and term k - 1 is in the log input. Terms 8 to 11 are the quad
  // logs, which may differ only in a band that will be a fallback band.
  logic fallback_band;
  logic block_ok;
  logic low_stale;
  logic high_stale;

  assign fallback_band = !block_previous || tile_failed;

  always @* begin
    low_stale  = 1'b0;
    high_stale = 1'b0;
    for (int t = 0; t < 12; t++) begin
      if (t + 2 <= int'(step) && step <= 4'd13) begin
        if (t < 8) begin
          low_stale = low_stale || block_stale[13 - int'(step) + t];
        end else begin
          high_stale = high_stale || block_stale[13 - int'(step) + t];
        end
      end
      if (t + 1 == int'(step)) begin
        if (t < 8) begin
          low_stale = low_stale || log_stale;
        end else begin
          high_stale = high_stale || log_stale;
        end
      end
    end
  end

  assign block_ok = step <= 4'd13 && (!prepare_busy
                 || (!low_stale && (!high_stale || fallback_band)
                     && (step <= 4'd8 || tile_settled)));

  // Issued block and site pipeline
  logic issue_ok;
  logic pipeline_ok;

  assign issue_ok = !issue_valid
                 || (issue_stale[7:0] == 8'd0 && (issue_fallback || issue_stale[11:8] == 4'd0));

  assign pipeline_ok = (!stage1_valid || (!stage1_current_stale && (stage1_tags[5] || !stage1_quad_stale)))
                    && (!stage2_valid || !(stage2_tags[5] ? stage2_current_stale : stage2_partial_stale))
                    && (!stage3_valid || !stage3_stale)
                    && (!stage4_valid || !stage4_stale);

  // The terms before the claim are the invariants.
  always @* begin
    mutant_agrees: assert (quad_ok && block_ok && issue_ok && pipeline_ok
                           && (!tile_release_valid || !prepare_busy)
                           && (!site_valid || !stage4_stale));
  end

endmodule

bind rmsc_infill quad_reset_untiled_check u_mutant_check (.*);
