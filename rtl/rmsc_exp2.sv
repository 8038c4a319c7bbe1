// Linear value of an unsigned Q4.8 log, by the 64-segment table
module rmsc_exp2 (
  input  logic [11:0] log,
  output logic [15:0] value
);

  logic [3:0]  exponent;
  logic [5:0]  segment;
  logic [1:0]  remainder;
  logic [15:0] segment_base;
  logic [10:0] segment_step;
  logic [15:0] mantissa;
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] scaled_sum;
  logic [31:0] scaled;
  // verilator lint_on UNUSEDSIGNAL

  assign exponent  = log[11:8];
  assign segment   = log[7:2];
  assign remainder = log[1:0];

  // E[q] and E[q+1] - E[q], q = 0 to 63
  always_comb begin
    case (segment)
      6'd0:  segment_base = 16'd0;
      6'd1:  segment_base = 16'd714;
      6'd2:  segment_base = 16'd1435;
      6'd3:  segment_base = 16'd2164;
      6'd4:  segment_base = 16'd2902;
      6'd5:  segment_base = 16'd3647;
      6'd6:  segment_base = 16'd4400;
      6'd7:  segment_base = 16'd5162;
      6'd8:  segment_base = 16'd5932;
      6'd9:  segment_base = 16'd6710;
      6'd10: segment_base = 16'd7496;
      6'd11: segment_base = 16'd8292;
      6'd12: segment_base = 16'd9096;
      6'd13: segment_base = 16'd9908;
      6'd14: segment_base = 16'd10730;
      6'd15: segment_base = 16'd11560;
      6'd16: segment_base = 16'd12400;
      6'd17: segment_base = 16'd13249;
      6'd18: segment_base = 16'd14106;
      6'd19: segment_base = 16'd14974;
      6'd20: segment_base = 16'd15850;
      6'd21: segment_base = 16'd16737;
      6'd22: segment_base = 16'd17633;
      6'd23: segment_base = 16'd18538;
      6'd24: segment_base = 16'd19454;
      6'd25: segment_base = 16'd20379;
      6'd26: segment_base = 16'd21315;
      6'd27: segment_base = 16'd22260;
      6'd28: segment_base = 16'd23216;
      6'd29: segment_base = 16'd24183;
      6'd30: segment_base = 16'd25160;
      6'd31: segment_base = 16'd26148;
      6'd32: segment_base = 16'd27146;
      6'd33: segment_base = 16'd28155;
      6'd34: segment_base = 16'd29175;
      6'd35: segment_base = 16'd30207;
      6'd36: segment_base = 16'd31249;
      6'd37: segment_base = 16'd32303;
      6'd38: segment_base = 16'd33369;
      6'd39: segment_base = 16'd34446;
      6'd40: segment_base = 16'd35534;
      6'd41: segment_base = 16'd36635;
      6'd42: segment_base = 16'd37747;
      6'd43: segment_base = 16'd38872;
      6'd44: segment_base = 16'd40009;
      6'd45: segment_base = 16'd41158;
      6'd46: segment_base = 16'd42320;
      6'd47: segment_base = 16'd43495;
      6'd48: segment_base = 16'd44682;
      6'd49: segment_base = 16'd45882;
      6'd50: segment_base = 16'd47095;
      6'd51: segment_base = 16'd48322;
      6'd52: segment_base = 16'd49562;
      6'd53: segment_base = 16'd50815;
      6'd54: segment_base = 16'd52082;
      6'd55: segment_base = 16'd53363;
      6'd56: segment_base = 16'd54658;
      6'd57: segment_base = 16'd55966;
      6'd58: segment_base = 16'd57289;
      6'd59: segment_base = 16'd58627;
      6'd60: segment_base = 16'd59979;
      6'd61: segment_base = 16'd61346;
      6'd62: segment_base = 16'd62727;
      default: segment_base = 16'd64124;
    endcase
  end

  always_comb begin
    case (segment)
      6'd0:  segment_step = 11'd714;
      6'd1:  segment_step = 11'd721;
      6'd2:  segment_step = 11'd729;
      6'd3:  segment_step = 11'd738;
      6'd4:  segment_step = 11'd745;
      6'd5:  segment_step = 11'd753;
      6'd6:  segment_step = 11'd762;
      6'd7:  segment_step = 11'd770;
      6'd8:  segment_step = 11'd778;
      6'd9:  segment_step = 11'd786;
      6'd10: segment_step = 11'd796;
      6'd11: segment_step = 11'd804;
      6'd12: segment_step = 11'd812;
      6'd13: segment_step = 11'd822;
      6'd14: segment_step = 11'd830;
      6'd15: segment_step = 11'd840;
      6'd16: segment_step = 11'd849;
      6'd17: segment_step = 11'd857;
      6'd18: segment_step = 11'd868;
      6'd19: segment_step = 11'd876;
      6'd20: segment_step = 11'd887;
      6'd21: segment_step = 11'd896;
      6'd22: segment_step = 11'd905;
      6'd23: segment_step = 11'd916;
      6'd24: segment_step = 11'd925;
      6'd25: segment_step = 11'd936;
      6'd26: segment_step = 11'd945;
      6'd27: segment_step = 11'd956;
      6'd28: segment_step = 11'd967;
      6'd29: segment_step = 11'd977;
      6'd30: segment_step = 11'd988;
      6'd31: segment_step = 11'd998;
      6'd32: segment_step = 11'd1009;
      6'd33: segment_step = 11'd1020;
      6'd34: segment_step = 11'd1032;
      6'd35: segment_step = 11'd1042;
      6'd36: segment_step = 11'd1054;
      6'd37: segment_step = 11'd1066;
      6'd38: segment_step = 11'd1077;
      6'd39: segment_step = 11'd1088;
      6'd40: segment_step = 11'd1101;
      6'd41: segment_step = 11'd1112;
      6'd42: segment_step = 11'd1125;
      6'd43: segment_step = 11'd1137;
      6'd44: segment_step = 11'd1149;
      6'd45: segment_step = 11'd1162;
      6'd46: segment_step = 11'd1175;
      6'd47: segment_step = 11'd1187;
      6'd48: segment_step = 11'd1200;
      6'd49: segment_step = 11'd1213;
      6'd50: segment_step = 11'd1227;
      6'd51: segment_step = 11'd1240;
      6'd52: segment_step = 11'd1253;
      6'd53: segment_step = 11'd1267;
      6'd54: segment_step = 11'd1281;
      6'd55: segment_step = 11'd1295;
      6'd56: segment_step = 11'd1308;
      6'd57: segment_step = 11'd1323;
      6'd58: segment_step = 11'd1338;
      6'd59: segment_step = 11'd1352;
      6'd60: segment_step = 11'd1367;
      6'd61: segment_step = 11'd1381;
      6'd62: segment_step = 11'd1397;
      default: segment_step = 11'd1412;
    endcase
  end

  // Interpolation
  // We add 4 E[q] and the step times the 2-bit remainder as three terms in
  // one carry-save sum and drop the two low bits, which gives the floor
  // without a multiplier in front of the adder.
  assign scaled_sum = {segment_base, 2'd0}
                    + (remainder[1] ? {6'd0, segment_step, 1'b0} : 18'd0)
                    + (remainder[0] ? {7'd0, segment_step} : 18'd0);
  assign mantissa   = scaled_sum[17:2];

  // Scale by the exponent
  assign scaled = {15'd0, 1'b1, mantissa} << exponent;
  assign value  = scaled[31:16];

endmodule
