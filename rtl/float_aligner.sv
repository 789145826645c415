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
  logic [32:0] rounded;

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

  assign rounded = (shifted_q + 33'd1) >> 1;

  always_ff @(posedge clk) begin
    aligned <= negative_2 ? 32'(-rounded) : rounded[31:0];
  end

endmodule
