module float_aligner (
  input  logic               clk,
  input  logic [16:0]        magnitude,
  input  logic               negative,
  input  logic [5:0]         shift,
  output logic signed [31:0] aligned,
  output logic               round
);

  logic [16:0]        magnitude_q;
  logic               negative_q;
  logic [5:0]         shift_q;
  logic [32:0]        shifted;
  logic [32:0]        shifted_q;
  logic               negative_2;
  logic               unshifted_2;
  logic signed [16:0] exact_2;
  logic [32:0]        inverted;

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    negative_q <= negative;
    shift_q <= shift;
  end

  // the mantissa sits 15 bits up, with one rounding bit below
  always_comb begin
    if (shift_q[5]) begin
      shifted = 33'd0;
    end else begin
      shifted = {magnitude_q, 16'd0} >> shift_q[4:0];
    end
  end

  always_ff @(posedge clk) begin
    shifted_q <= shifted;
    negative_2 <= negative_q;
    unshifted_2 <= (shift_q == 6'd0);
    exact_2 <= negative_q ? -17'(magnitude_q) : 17'(magnitude_q);
  end

  // Round half away from zero and apply the sign: the value is the inverted
  // bits above the rounding bit plus the round output, since
  // -floor((s + 1) / 2) equals floor((~s + 1) / 2). The sum stage adds the
  // round output as its carry-in. An unshifted operand needs no rounding, so
  // at most one operand of an addition carries a round output.
  assign inverted = shifted_q ^ {33{negative_2}};

  always_ff @(posedge clk) begin
    if (unshifted_2) begin
      aligned <= {exact_2, 15'd0};
      round <= 1'b0;
    end else begin
      aligned <= inverted[32:1];
      round <= inverted[0];
    end
  end

endmodule
