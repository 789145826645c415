module float_aligner (
  input  logic               clk,
  input  logic [16:0]        magnitude,
  input  logic               negative,
  input  logic [5:0]         shift,
  output logic signed [31:0] aligned
);

  logic [16:0] magnitude_q;
  logic        negative_q;
  logic [5:0]  shift_q;
  logic [32:0] shifted;
  logic [32:0] shifted_q;
  logic        negative_2;
  logic [33:0] signed_shifted;
  logic [33:0] rounded;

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
  end

  // Round half away from zero and apply the sign with one increment, since
  // -floor((s + 1) / 2) equals floor((~s + 1) / 2) in two's complement.
  assign signed_shifted = {1'b0, shifted_q} ^ {34{negative_2}};
  assign rounded = signed_shifted + 34'd1;

  always_ff @(posedge clk) begin
    aligned <= rounded[32:1];
  end

endmodule
