module normalizer (
  input  logic               clk,
  input  logic signed [39:0] real_in,
  input  logic signed [39:0] imaginary_in,
  input  logic signed [13:0] exponent_in,
  output logic signed [15:0] real_out,
  output logic signed [15:0] imaginary_out,
  output logic signed [11:0] exponent_out
);

  logic [39:0]        magnitude_real;
  logic [39:0]        magnitude_imaginary;
  logic               negative_real;
  logic               negative_imaginary;
  logic signed [13:0] exponent_1;

  logic [39:0]        combined;
  logic [4:0]         group_any;
  logic [2:0]         group_position [5];
  logic [5:0]         length;

  logic [39:0]        magnitude_real_2;
  logic [39:0]        magnitude_imaginary_2;
  logic               negative_real_2;
  logic               negative_imaginary_2;
  logic signed [13:0] exponent_2;
  logic [5:0]         length_2;

  logic [55:0]        shifted_real;
  logic [55:0]        shifted_imaginary;
  logic [15:0]        truncated_real;
  logic [15:0]        truncated_imaginary;
  logic               negative_real_3;
  logic               negative_imaginary_3;
  logic signed [13:0] exponent_3;
  logic [5:0]         length_3;

  logic [17:0]        rounded_real;
  logic [17:0]        rounded_imaginary;
  logic signed [13:0] exponent_sum;

  // stage 1: magnitudes
  always_ff @(posedge clk) begin
    magnitude_real <= real_in[39] ? 40'(-real_in) : real_in;
    magnitude_imaginary <= imaginary_in[39] ? 40'(-imaginary_in) : imaginary_in;
    negative_real <= real_in[39];
    negative_imaginary <= imaginary_in[39];
    exponent_1 <= exponent_in;
  end

  // stage 2: bit length of the larger magnitude, by groups of eight
  assign combined = magnitude_real | magnitude_imaginary;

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
      5'b1????: length = {3'd4, group_position[4]} + 6'd1;
      5'b01???: length = {3'd3, group_position[3]} + 6'd1;
      5'b001??: length = {3'd2, group_position[2]} + 6'd1;
      5'b0001?: length = {3'd1, group_position[1]} + 6'd1;
      5'b00001: length = {3'd0, group_position[0]} + 6'd1;
      default: length = 6'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    magnitude_real_2 <= magnitude_real;
    magnitude_imaginary_2 <= magnitude_imaginary;
    negative_real_2 <= negative_real;
    negative_imaginary_2 <= negative_imaginary;
    exponent_2 <= exponent_1;
    length_2 <= length;
  end

  // stage 3: leading one to bit 15, with one rounding bit below the mantissa
  assign shifted_real = {magnitude_real_2, 16'd0} >> length_2;
  assign shifted_imaginary = {magnitude_imaginary_2, 16'd0} >> length_2;

  always_ff @(posedge clk) begin
    truncated_real <= shifted_real[15:0];
    truncated_imaginary <= shifted_imaginary[15:0];
    negative_real_3 <= negative_real_2;
    negative_imaginary_3 <= negative_imaginary_2;
    exponent_3 <= exponent_2;
    length_3 <= length_2;
  end

  // stage 4: round half away from zero and restore the sign with one
  // increment each, then saturate
  assign rounded_real = ({2'b00, truncated_real} ^ {18{negative_real_3}}) + 18'd1;
  assign rounded_imaginary = ({2'b00, truncated_imaginary} ^ {18{negative_imaginary_3}}) + 18'd1;
  assign exponent_sum = exponent_3 + 14'(length_3) - 14'sd15;

  always_comb begin
    if (length_3 == 6'd0) begin
      real_out = 16'sd0;
      imaginary_out = 16'sd0;
      exponent_out = -12'sd2048;
    end else begin
      real_out = (!negative_real_3 && rounded_real[16]) ? 16'sd32767 : rounded_real[16:1];
      imaginary_out = (!negative_imaginary_3 && rounded_imaginary[16]) ? 16'sd32767 : rounded_imaginary[16:1];
      exponent_out = exponent_sum[11:0];
    end
  end

endmodule
