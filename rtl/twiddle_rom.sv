// Twiddle factors W^m = exp(-j 2 pi m / 64) in Q1.14, in the form the three-product multiply takes.
module twiddle_rom (
  input  logic [5:0]  index,
  output logic [47:0] twiddle   // Wr in 47:32, Wi - Wr in 31:16, Wr + Wi in 15:0
);

  always_comb begin
    case (index)
      6'd0: twiddle = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd1: twiddle = {16'sd16305, -16'sd17911, 16'sd14699};
      6'd2: twiddle = {16'sd16069, -16'sd19265, 16'sd12873};
      6'd3: twiddle = {16'sd15679, -16'sd20435, 16'sd10923};
      6'd4: twiddle = {16'sd15137, -16'sd21407, 16'sd8867};
      6'd5: twiddle = {16'sd14449, -16'sd22172, 16'sd6726};
      6'd6: twiddle = {16'sd13623, -16'sd22725, 16'sd4521};
      6'd7: twiddle = {16'sd12665, -16'sd23059, 16'sd2271};
      6'd8: twiddle = {16'sd11585, -16'sd23170, 16'sd0};
      6'd9: twiddle = {16'sd10394, -16'sd23059, -16'sd2271};
      6'd10: twiddle = {16'sd9102, -16'sd22725, -16'sd4521};
      6'd11: twiddle = {16'sd7723, -16'sd22172, -16'sd6726};
      6'd12: twiddle = {16'sd6270, -16'sd21407, -16'sd8867};
      6'd13: twiddle = {16'sd4756, -16'sd20435, -16'sd10923};
      6'd14: twiddle = {16'sd3196, -16'sd19265, -16'sd12873};
      6'd15: twiddle = {16'sd1606, -16'sd17911, -16'sd14699};
      6'd16: twiddle = {16'sd0, -16'sd16384, -16'sd16384};
      6'd17: twiddle = {-16'sd1606, -16'sd14699, -16'sd17911};
      6'd18: twiddle = {-16'sd3196, -16'sd12873, -16'sd19265};
      6'd19: twiddle = {-16'sd4756, -16'sd10923, -16'sd20435};
      6'd20: twiddle = {-16'sd6270, -16'sd8867, -16'sd21407};
      6'd21: twiddle = {-16'sd7723, -16'sd6726, -16'sd22172};
      6'd22: twiddle = {-16'sd9102, -16'sd4521, -16'sd22725};
      6'd23: twiddle = {-16'sd10394, -16'sd2271, -16'sd23059};
      6'd24: twiddle = {-16'sd11585, 16'sd0, -16'sd23170};
      6'd25: twiddle = {-16'sd12665, 16'sd2271, -16'sd23059};
      6'd26: twiddle = {-16'sd13623, 16'sd4521, -16'sd22725};
      6'd27: twiddle = {-16'sd14449, 16'sd6726, -16'sd22172};
      6'd28: twiddle = {-16'sd15137, 16'sd8867, -16'sd21407};
      6'd29: twiddle = {-16'sd15679, 16'sd10923, -16'sd20435};
      6'd30: twiddle = {-16'sd16069, 16'sd12873, -16'sd19265};
      6'd31: twiddle = {-16'sd16305, 16'sd14699, -16'sd17911};
      6'd32: twiddle = {-16'sd16384, 16'sd16384, -16'sd16384};
      6'd33: twiddle = {-16'sd16305, 16'sd17911, -16'sd14699};
      6'd34: twiddle = {-16'sd16069, 16'sd19265, -16'sd12873};
      6'd35: twiddle = {-16'sd15679, 16'sd20435, -16'sd10923};
      6'd36: twiddle = {-16'sd15137, 16'sd21407, -16'sd8867};
      6'd37: twiddle = {-16'sd14449, 16'sd22172, -16'sd6726};
      6'd38: twiddle = {-16'sd13623, 16'sd22725, -16'sd4521};
      6'd39: twiddle = {-16'sd12665, 16'sd23059, -16'sd2271};
      6'd40: twiddle = {-16'sd11585, 16'sd23170, 16'sd0};
      6'd41: twiddle = {-16'sd10394, 16'sd23059, 16'sd2271};
      6'd42: twiddle = {-16'sd9102, 16'sd22725, 16'sd4521};
      6'd43: twiddle = {-16'sd7723, 16'sd22172, 16'sd6726};
      6'd44: twiddle = {-16'sd6270, 16'sd21407, 16'sd8867};
      6'd45: twiddle = {-16'sd4756, 16'sd20435, 16'sd10923};
      6'd46: twiddle = {-16'sd3196, 16'sd19265, 16'sd12873};
      6'd47: twiddle = {-16'sd1606, 16'sd17911, 16'sd14699};
      6'd48: twiddle = {16'sd0, 16'sd16384, 16'sd16384};
      6'd49: twiddle = {16'sd1606, 16'sd14699, 16'sd17911};
      6'd50: twiddle = {16'sd3196, 16'sd12873, 16'sd19265};
      6'd51: twiddle = {16'sd4756, 16'sd10923, 16'sd20435};
      6'd52: twiddle = {16'sd6270, 16'sd8867, 16'sd21407};
      6'd53: twiddle = {16'sd7723, 16'sd6726, 16'sd22172};
      6'd54: twiddle = {16'sd9102, 16'sd4521, 16'sd22725};
      6'd55: twiddle = {16'sd10394, 16'sd2271, 16'sd23059};
      6'd56: twiddle = {16'sd11585, 16'sd0, 16'sd23170};
      6'd57: twiddle = {16'sd12665, -16'sd2271, 16'sd23059};
      6'd58: twiddle = {16'sd13623, -16'sd4521, 16'sd22725};
      6'd59: twiddle = {16'sd14449, -16'sd6726, 16'sd22172};
      6'd60: twiddle = {16'sd15137, -16'sd8867, 16'sd21407};
      6'd61: twiddle = {16'sd15679, -16'sd10923, 16'sd20435};
      6'd62: twiddle = {16'sd16069, -16'sd12873, 16'sd19265};
      6'd63: twiddle = {16'sd16305, -16'sd14699, 16'sd17911};
      default: twiddle = 48'd0;
    endcase
  end

endmodule
