module quarter_wave_table (
  input  logic [7:0]        phase,
  output logic signed [11:0] sine
);

  logic [5:0]  index;
  logic [10:0] magnitude;
  logic        peak;
  logic signed [11:0] positive;

  // falling half of each lobe reads the table backwards
  assign index = phase[6] ? 6'(7'd64 - {1'b0, phase[5:0]}) : phase[5:0];
  assign peak = phase[6] && (phase[5:0] == 6'd0);

  always_comb begin
    case (index)
      6'd0: magnitude = 11'd0;
      6'd1: magnitude = 11'd50;
      6'd2: magnitude = 11'd100;
      6'd3: magnitude = 11'd151;
      6'd4: magnitude = 11'd201;
      6'd5: magnitude = 11'd251;
      6'd6: magnitude = 11'd301;
      6'd7: magnitude = 11'd350;
      6'd8: magnitude = 11'd400;
      6'd9: magnitude = 11'd449;
      6'd10: magnitude = 11'd498;
      6'd11: magnitude = 11'd546;
      6'd12: magnitude = 11'd595;
      6'd13: magnitude = 11'd642;
      6'd14: magnitude = 11'd690;
      6'd15: magnitude = 11'd737;
      6'd16: magnitude = 11'd784;
      6'd17: magnitude = 11'd830;
      6'd18: magnitude = 11'd876;
      6'd19: magnitude = 11'd921;
      6'd20: magnitude = 11'd965;
      6'd21: magnitude = 11'd1009;
      6'd22: magnitude = 11'd1053;
      6'd23: magnitude = 11'd1096;
      6'd24: magnitude = 11'd1138;
      6'd25: magnitude = 11'd1179;
      6'd26: magnitude = 11'd1220;
      6'd27: magnitude = 11'd1260;
      6'd28: magnitude = 11'd1299;
      6'd29: magnitude = 11'd1338;
      6'd30: magnitude = 11'd1375;
      6'd31: magnitude = 11'd1412;
      6'd32: magnitude = 11'd1448;
      6'd33: magnitude = 11'd1483;
      6'd34: magnitude = 11'd1517;
      6'd35: magnitude = 11'd1551;
      6'd36: magnitude = 11'd1583;
      6'd37: magnitude = 11'd1615;
      6'd38: magnitude = 11'd1645;
      6'd39: magnitude = 11'd1674;
      6'd40: magnitude = 11'd1703;
      6'd41: magnitude = 11'd1730;
      6'd42: magnitude = 11'd1757;
      6'd43: magnitude = 11'd1782;
      6'd44: magnitude = 11'd1806;
      6'd45: magnitude = 11'd1829;
      6'd46: magnitude = 11'd1851;
      6'd47: magnitude = 11'd1872;
      6'd48: magnitude = 11'd1892;
      6'd49: magnitude = 11'd1911;
      6'd50: magnitude = 11'd1928;
      6'd51: magnitude = 11'd1945;
      6'd52: magnitude = 11'd1960;
      6'd53: magnitude = 11'd1974;
      6'd54: magnitude = 11'd1987;
      6'd55: magnitude = 11'd1998;
      6'd56: magnitude = 11'd2009;
      6'd57: magnitude = 11'd2018;
      6'd58: magnitude = 11'd2026;
      6'd59: magnitude = 11'd2033;
      6'd60: magnitude = 11'd2038;
      6'd61: magnitude = 11'd2042;
      6'd62: magnitude = 11'd2046;
      6'd63: magnitude = 11'd2047;
    endcase
  end

  assign positive = {1'b0, magnitude};

  // the peak 2047 is formed outside the table
  always_comb begin
    if (peak) begin
      sine = phase[7] ? -12'sd2047 : 12'sd2047;
    end else if (phase[7]) begin
      sine = -positive;
    end else begin
      sine = positive;
    end
  end

endmodule
