// Seed of the reciprocal square root for the clipping gain: 1024 * 2 / (sqrt(a) + sqrt(b)) over each
// sixteenth [a, b) of the normalized squared magnitude in [1, 4). Indexes below 16 occur only for a zero
// sample, whose clipping noise is zero whatever the seed.
module cfr_rsqrt_table (
  input  logic [5:0] index,
  output logic [9:0] value
);

  always_comb begin
    case (index)
      6'd16: value = 10'd1008;
      6'd17: value = 10'd979;
      6'd18: value = 10'd952;
      6'd19: value = 10'd928;
      6'd20: value = 10'd905;
      6'd21: value = 10'd883;
      6'd22: value = 10'd864;
      6'd23: value = 10'd845;
      6'd24: value = 10'd828;
      6'd25: value = 10'd811;
      6'd26: value = 10'd796;
      6'd27: value = 10'd781;
      6'd28: value = 10'd767;
      6'd29: value = 10'd754;
      6'd30: value = 10'd742;
      6'd31: value = 10'd730;
      6'd32: value = 10'd719;
      6'd33: value = 10'd708;
      6'd34: value = 10'd697;
      6'd35: value = 10'd687;
      6'd36: value = 10'd678;
      6'd37: value = 10'd669;
      6'd38: value = 10'd660;
      6'd39: value = 10'd652;
      6'd40: value = 10'd644;
      6'd41: value = 10'd636;
      6'd42: value = 10'd628;
      6'd43: value = 10'd621;
      6'd44: value = 10'd614;
      6'd45: value = 10'd607;
      6'd46: value = 10'd601;
      6'd47: value = 10'd594;
      6'd48: value = 10'd588;
      6'd49: value = 10'd582;
      6'd50: value = 10'd576;
      6'd51: value = 10'd571;
      6'd52: value = 10'd565;
      6'd53: value = 10'd560;
      6'd54: value = 10'd555;
      6'd55: value = 10'd550;
      6'd56: value = 10'd545;
      6'd57: value = 10'd540;
      6'd58: value = 10'd536;
      6'd59: value = 10'd531;
      6'd60: value = 10'd527;
      6'd61: value = 10'd522;
      6'd62: value = 10'd518;
      6'd63: value = 10'd514;
      default: value = 10'd0;
    endcase
  end

endmodule
