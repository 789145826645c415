module normalizer (
  input  logic               clk,
  input  logic signed [39:0] real_in,
  input  logic signed [39:0] imaginary_in,
  input  logic signed [13:0] exponent_in,
  output logic signed [15:0] real_out,
  output logic signed [15:0] imaginary_out,
  output logic signed [11:0] exponent_out
);

  logic [39:0]        ones_real;
  logic [39:0]        ones_imaginary;
  logic               power_real;
  logic               power_imaginary;
  logic               length_carry;
  logic [39:0]        combined;
  logic [4:0]         group_any;
  logic [2:0]         group_position [5];
  logic [5:0]         ones_length;

  logic signed [39:0] real_1;
  logic signed [39:0] imaginary_1;
  logic signed [13:0] exponent_1;
  logic [5:0]         length_1;

  logic signed [55:0] shifted_real;
  logic signed [55:0] shifted_imaginary;
  logic [39:0]        below_mask;
  logic               round_real;
  logic               round_imaginary;

  logic signed [16:0] truncated_real;
  logic signed [16:0] truncated_imaginary;
  logic               carry_real;
  logic               carry_imaginary;
  logic signed [13:0] exponent_2;
  logic [5:0]         length_2;

  logic signed [17:0] rounded_real;
  logic signed [17:0] rounded_imaginary;
  logic signed [13:0] exponent_sum;

  // stage 1: bit length of the larger magnitude, taken from the ones'
  // complement so that no carry is needed
  assign ones_real = real_in ^ {40{real_in[39]}};
  assign ones_imaginary = imaginary_in ^ {40{imaginary_in[39]}};
  assign combined = ones_real | ones_imaginary;

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      group_any[g] = |combined[8*g +: 8];
      group_position[g] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (combined[8*g + i]) begin
          group_position[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    casez (group_any)
      5'b1????: ones_length = {3'd4, group_position[4]} + 6'd1;
      5'b01???: ones_length = {3'd3, group_position[3]} + 6'd1;
      5'b001??: ones_length = {3'd2, group_position[2]} + 6'd1;
      5'b0001?: ones_length = {3'd1, group_position[1]} + 6'd1;
      5'b00001: ones_length = {3'd0, group_position[0]} + 6'd1;
      default: ones_length = 6'd0;
    endcase
  end

  // A negative power of two is one bit longer than its ones' complement,
  // which is then a run of ones from bit 0. It sets the length when the other
  // value has no bit above that run.
  always_comb begin
    power_real = real_in[39];
    power_imaginary = imaginary_in[39];
    for (int i = 0; i < 39; i++) begin
      if (ones_real[i+1] && !ones_real[i]) begin
        power_real = 1'b0;
      end
      if (ones_imaginary[i+1] && !ones_imaginary[i]) begin
        power_imaginary = 1'b0;
      end
    end
  end

  assign length_carry = (power_real && ((ones_imaginary & ~ones_real) == 40'd0))
                     || (power_imaginary && ((ones_real & ~ones_imaginary) == 40'd0));

  always_ff @(posedge clk) begin
    real_1 <= real_in;
    imaginary_1 <= imaginary_in;
    exponent_1 <= exponent_in;
    length_1 <= ones_length + 6'(length_carry);
  end

  // stage 2: leading bit to bit 15, with one rounding bit below the mantissa
  assign shifted_real = $signed({real_1, 16'd0}) >>> length_1;
  assign shifted_imaginary = $signed({imaginary_1, 16'd0}) >>> length_1;

  always_comb begin
    for (int i = 0; i < 40; i++) begin
      below_mask[i] = (7'(i) + 7'd16) < 7'(length_1);
    end
  end

  // Ties round away from zero, so a negative value whose bits below the
  // rounding bit are all zero takes no rounding increment.
  assign round_real = !(real_1[39] && ((real_1 & below_mask) == 40'd0));
  assign round_imaginary = !(imaginary_1[39] && ((imaginary_1 & below_mask) == 40'd0));

  always_ff @(posedge clk) begin
    truncated_real <= shifted_real[16:0];
    truncated_imaginary <= shifted_imaginary[16:0];
    carry_real <= round_real;
    carry_imaginary <= round_imaginary;
    exponent_2 <= exponent_1;
    length_2 <= length_1;
  end

  // stage 3: round, saturate
  assign rounded_real = 18'(truncated_real) + 18'(carry_real);
  assign rounded_imaginary = 18'(truncated_imaginary) + 18'(carry_imaginary);
  assign exponent_sum = exponent_2 + 14'(length_2) - 14'sd15;

  always_comb begin
    if (length_2 == 6'd0) begin
      real_out = 16'sd0;
      imaginary_out = 16'sd0;
      exponent_out = -12'sd2048;
    end else begin
      real_out = (!rounded_real[17] && rounded_real[16]) ? 16'sd32767 : rounded_real[16:1];
      imaginary_out = (!rounded_imaginary[17] && rounded_imaginary[16]) ? 16'sd32767 : rounded_imaginary[16:1];
      exponent_out = exponent_sum[11:0];
    end
  end

endmodule
