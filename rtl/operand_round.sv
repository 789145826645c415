module operand_round (
  input  logic signed [15:0] value,
  output logic signed [11:0] rounded
);

  logic signed [12:0] shifted;

  // half away from zero: add 8, or 7 for a negative value, then drop four bits
  assign shifted = 13'((17'(value) + (value[15] ? 17'sd7 : 17'sd8)) >>> 4);

  always_comb begin
    if (shifted > 13'sd2047) begin
      rounded = 12'sd2047;
    end else begin
      rounded = shifted[11:0];
    end
  end

endmodule
