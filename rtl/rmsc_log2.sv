// Unsigned Q4.8 log2 of a 16-bit value, by the 64-segment table
module rmsc_log2 (
  input  logic [15:0] value,
  output logic [11:0] log
);

  logic [15:0] coarse;
  logic [1:0]  nibble_shift;
  logic [1:0]  bit_shift;
  logic [3:0]  leading_zeros;
  logic [5:0]  segment;
  logic [4:0]  remainder;
  logic [2:0]  increment;
  logic [7:0]  segment_base;
  logic [2:0]  segment_step;
  logic [7:0]  fraction;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] normalized;
  logic [7:0]  times_3;
  logic [7:0]  times_4;
  logic [7:0]  times_5;
  logic [7:0]  times_6;
  // verilator lint_on UNUSEDSIGNAL

  // Normalize
  // The leading-zero count is 15 - e, so e is its complement. A zero value
  // normalizes to zero with e = 0, which gives the required log of 0. We
  // shift by whole nibbles first and then by 0 to 3 bits, to keep the select
  // fan-out off the long chain of a four-stage shifter.
  always_comb begin
    if (value[15:12] != 4'd0) begin
      nibble_shift = 2'd0;
    end else if (value[11:8] != 4'd0) begin
      nibble_shift = 2'd1;
    end else if (value[7:4] != 4'd0) begin
      nibble_shift = 2'd2;
    end else begin
      nibble_shift = 2'd3;
    end
  end

  always_comb begin
    case (nibble_shift)
      2'd0:    coarse = value;
      2'd1:    coarse = {value[11:0], 4'd0};
      2'd2:    coarse = {value[7:0], 8'd0};
      default: coarse = {value[3:0], 12'd0};
    endcase
  end

  always_comb begin
    if (coarse[15]) begin
      bit_shift = 2'd0;
    end else if (coarse[14]) begin
      bit_shift = 2'd1;
    end else if (coarse[13]) begin
      bit_shift = 2'd2;
    end else begin
      bit_shift = 2'd3;
    end
  end

  always_comb begin
    case (bit_shift)
      2'd0:    normalized = coarse;
      2'd1:    normalized = {coarse[14:0], 1'b0};
      2'd2:    normalized = {coarse[13:0], 2'd0};
      default: normalized = {coarse[12:0], 3'd0};
    endcase
  end

  assign leading_zeros = {nibble_shift, bit_shift};

  // T[q] and T[q+1] - T[q], q = 0 to 63
  always_comb begin
    case (segment)
      6'd0:  segment_base = 8'd0;
      6'd1:  segment_base = 8'd6;
      6'd2:  segment_base = 8'd11;
      6'd3:  segment_base = 8'd17;
      6'd4:  segment_base = 8'd22;
      6'd5:  segment_base = 8'd28;
      6'd6:  segment_base = 8'd33;
      6'd7:  segment_base = 8'd38;
      6'd8:  segment_base = 8'd44;
      6'd9:  segment_base = 8'd49;
      6'd10: segment_base = 8'd54;
      6'd11: segment_base = 8'd59;
      6'd12: segment_base = 8'd63;
      6'd13: segment_base = 8'd68;
      6'd14: segment_base = 8'd73;
      6'd15: segment_base = 8'd78;
      6'd16: segment_base = 8'd82;
      6'd17: segment_base = 8'd87;
      6'd18: segment_base = 8'd92;
      6'd19: segment_base = 8'd96;
      6'd20: segment_base = 8'd100;
      6'd21: segment_base = 8'd105;
      6'd22: segment_base = 8'd109;
      6'd23: segment_base = 8'd113;
      6'd24: segment_base = 8'd118;
      6'd25: segment_base = 8'd122;
      6'd26: segment_base = 8'd126;
      6'd27: segment_base = 8'd130;
      6'd28: segment_base = 8'd134;
      6'd29: segment_base = 8'd138;
      6'd30: segment_base = 8'd142;
      6'd31: segment_base = 8'd146;
      6'd32: segment_base = 8'd150;
      6'd33: segment_base = 8'd154;
      6'd34: segment_base = 8'd157;
      6'd35: segment_base = 8'd161;
      6'd36: segment_base = 8'd165;
      6'd37: segment_base = 8'd169;
      6'd38: segment_base = 8'd172;
      6'd39: segment_base = 8'd176;
      6'd40: segment_base = 8'd179;
      6'd41: segment_base = 8'd183;
      6'd42: segment_base = 8'd186;
      6'd43: segment_base = 8'd190;
      6'd44: segment_base = 8'd193;
      6'd45: segment_base = 8'd197;
      6'd46: segment_base = 8'd200;
      6'd47: segment_base = 8'd203;
      6'd48: segment_base = 8'd207;
      6'd49: segment_base = 8'd210;
      6'd50: segment_base = 8'd213;
      6'd51: segment_base = 8'd216;
      6'd52: segment_base = 8'd220;
      6'd53: segment_base = 8'd223;
      6'd54: segment_base = 8'd226;
      6'd55: segment_base = 8'd229;
      6'd56: segment_base = 8'd232;
      6'd57: segment_base = 8'd235;
      6'd58: segment_base = 8'd238;
      6'd59: segment_base = 8'd241;
      6'd60: segment_base = 8'd244;
      6'd61: segment_base = 8'd247;
      6'd62: segment_base = 8'd250;
      default: segment_base = 8'd253;
    endcase
  end

  always_comb begin
    case (segment)
      6'd0:  segment_step = 3'd6;
      6'd1:  segment_step = 3'd5;
      6'd2:  segment_step = 3'd6;
      6'd3:  segment_step = 3'd5;
      6'd4:  segment_step = 3'd6;
      6'd5:  segment_step = 3'd5;
      6'd6:  segment_step = 3'd5;
      6'd7:  segment_step = 3'd6;
      6'd8:  segment_step = 3'd5;
      6'd9:  segment_step = 3'd5;
      6'd10: segment_step = 3'd5;
      6'd11: segment_step = 3'd4;
      6'd12: segment_step = 3'd5;
      6'd13: segment_step = 3'd5;
      6'd14: segment_step = 3'd5;
      6'd15: segment_step = 3'd4;
      6'd16: segment_step = 3'd5;
      6'd17: segment_step = 3'd5;
      6'd18: segment_step = 3'd4;
      6'd19: segment_step = 3'd4;
      6'd20: segment_step = 3'd5;
      6'd21: segment_step = 3'd4;
      6'd22: segment_step = 3'd4;
      6'd23: segment_step = 3'd5;
      6'd24: segment_step = 3'd4;
      6'd25: segment_step = 3'd4;
      6'd26: segment_step = 3'd4;
      6'd27: segment_step = 3'd4;
      6'd28: segment_step = 3'd4;
      6'd29: segment_step = 3'd4;
      6'd30: segment_step = 3'd4;
      6'd31: segment_step = 3'd4;
      6'd32: segment_step = 3'd4;
      6'd33: segment_step = 3'd3;
      6'd34: segment_step = 3'd4;
      6'd35: segment_step = 3'd4;
      6'd36: segment_step = 3'd4;
      6'd37: segment_step = 3'd3;
      6'd38: segment_step = 3'd4;
      6'd39: segment_step = 3'd3;
      6'd40: segment_step = 3'd4;
      6'd41: segment_step = 3'd3;
      6'd42: segment_step = 3'd4;
      6'd43: segment_step = 3'd3;
      6'd44: segment_step = 3'd4;
      6'd45: segment_step = 3'd3;
      6'd46: segment_step = 3'd3;
      6'd47: segment_step = 3'd4;
      6'd48: segment_step = 3'd3;
      6'd49: segment_step = 3'd3;
      6'd50: segment_step = 3'd3;
      6'd51: segment_step = 3'd4;
      6'd52: segment_step = 3'd3;
      6'd53: segment_step = 3'd3;
      6'd54: segment_step = 3'd3;
      6'd55: segment_step = 3'd3;
      6'd56: segment_step = 3'd3;
      6'd57: segment_step = 3'd3;
      6'd58: segment_step = 3'd3;
      6'd59: segment_step = 3'd3;
      6'd60: segment_step = 3'd3;
      6'd61: segment_step = 3'd3;
      6'd62: segment_step = 3'd3;
      default: segment_step = 3'd3;
    endcase
  end

  // Segment and interpolation
  // Steps are 3 to 6, so we form the four scaled remainders alongside the
  // table look-up and select one, instead of multiplying after it.
  assign segment   = normalized[14:9];
  assign remainder = normalized[8:4];
  assign times_3   = {3'd0, remainder} + {2'd0, remainder, 1'b0};
  assign times_4   = {1'b0, remainder, 2'd0};
  assign times_5   = {3'd0, remainder} + {1'b0, remainder, 2'd0};
  assign times_6   = {2'd0, remainder, 1'b0} + {1'b0, remainder, 2'd0};

  always_comb begin
    case (segment_step)
      3'd3:    increment = times_3[7:5];
      3'd4:    increment = times_4[7:5];
      3'd5:    increment = times_5[7:5];
      default: increment = times_6[7:5];
    endcase
  end

  assign fraction = segment_base + {5'd0, increment};

  assign log = {~leading_zeros, fraction};

endmodule
