// Periodic Hann window of 64 points, 16 bits unsigned.
module window_rom (
  input  logic [5:0]  index,
  output logic [15:0] weight
);

  // round(65535 (1 - cos(2 pi n / 64)) / 2), halves away from zero (n = 16 and 48)
  always_comb begin
    case (index)
      6'd0: weight = 16'd0;
      6'd1: weight = 16'd158;
      6'd2: weight = 16'd630;
      6'd3: weight = 16'd1411;
      6'd4: weight = 16'd2494;
      6'd5: weight = 16'd3869;
      6'd6: weight = 16'd5522;
      6'd7: weight = 16'd7438;
      6'd8: weight = 16'd9597;
      6'd9: weight = 16'd11980;
      6'd10: weight = 16'd14563;
      6'd11: weight = 16'd17321;
      6'd12: weight = 16'd20228;
      6'd13: weight = 16'd23256;
      6'd14: weight = 16'd26375;
      6'd15: weight = 16'd29556;
      6'd16: weight = 16'd32768;
      6'd17: weight = 16'd35979;
      6'd18: weight = 16'd39160;
      6'd19: weight = 16'd42279;
      6'd20: weight = 16'd45307;
      6'd21: weight = 16'd48214;
      6'd22: weight = 16'd50972;
      6'd23: weight = 16'd53555;
      6'd24: weight = 16'd55938;
      6'd25: weight = 16'd58097;
      6'd26: weight = 16'd60013;
      6'd27: weight = 16'd61666;
      6'd28: weight = 16'd63041;
      6'd29: weight = 16'd64124;
      6'd30: weight = 16'd64905;
      6'd31: weight = 16'd65377;
      6'd32: weight = 16'd65535;
      6'd33: weight = 16'd65377;
      6'd34: weight = 16'd64905;
      6'd35: weight = 16'd64124;
      6'd36: weight = 16'd63041;
      6'd37: weight = 16'd61666;
      6'd38: weight = 16'd60013;
      6'd39: weight = 16'd58097;
      6'd40: weight = 16'd55938;
      6'd41: weight = 16'd53555;
      6'd42: weight = 16'd50972;
      6'd43: weight = 16'd48214;
      6'd44: weight = 16'd45307;
      6'd45: weight = 16'd42279;
      6'd46: weight = 16'd39160;
      6'd47: weight = 16'd35979;
      6'd48: weight = 16'd32768;
      6'd49: weight = 16'd29556;
      6'd50: weight = 16'd26375;
      6'd51: weight = 16'd23256;
      6'd52: weight = 16'd20228;
      6'd53: weight = 16'd17321;
      6'd54: weight = 16'd14563;
      6'd55: weight = 16'd11980;
      6'd56: weight = 16'd9597;
      6'd57: weight = 16'd7438;
      6'd58: weight = 16'd5522;
      6'd59: weight = 16'd3869;
      6'd60: weight = 16'd2494;
      6'd61: weight = 16'd1411;
      6'd62: weight = 16'd630;
      6'd63: weight = 16'd158;
      default: weight = 16'd0;
    endcase
  end

endmodule
