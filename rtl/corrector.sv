module corrector (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [31:0] own_stage1,
  input  logic [31:0] own_stage3,
  input  logic [31:0] own_stage5,
  input  logic [31:0] own_stage10,
  input  logic [31:0] neighbor_stage5,
  input  logic        valid_stage7,
  input  logic        valid_stage11,

  input  logic [95:0] active_taps,
  output logic [31:0] north_data
);

  logic        reset_q;
  logic [95:0] tap_word;
  logic [11:0] previous_square;
  logic [11:0] previous_cube;
  logic [11:0] previous_cross;
  logic [1:0][11:0] square_stage7;
  logic [1:0][11:0] cube_stage7;
  logic [1:0][11:0] cross_stage7;
  logic [1:0][15:0] result_stage11;
  logic [31:0] north_word;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // every product of a word reads this one copy, so a kernel change between
  // two cycles never splits a word between two kernels
  always_ff @(posedge clk) begin
    tap_word <= active_taps;
  end

  // the later sample's terms are the n-1 terms of the next word's earlier
  // sample, and they read zero behind an invalid word so that the first word
  // after a reset sees no history
  always_ff @(posedge clk) begin
    if (valid_stage7) begin
      previous_square <= square_stage7[1];
      previous_cube <= cube_stage7[1];
      previous_cross <= cross_stage7[1];
    end else begin
      previous_square <= '0;
      previous_cube <= '0;
      previous_cross <= '0;
    end
  end

  // earlier sample
  corrector_lane u_lane_0 (
    .clk(clk),
    .sample_stage1(own_stage1[15:0]),
    .sample_stage3(own_stage3[15:0]),
    .sample_stage5(own_stage5[15:0]),
    .sample_stage10(own_stage10[15:0]),
    .neighbor_stage5(neighbor_stage5[15:0]),
    .taps(tap_word),
    .previous_square(previous_square),
    .previous_cube(previous_cube),
    .previous_cross(previous_cross),
    .square_stage7(square_stage7[0]),
    .cube_stage7(cube_stage7[0]),
    .cross_stage7(cross_stage7[0]),
    .result_stage11(result_stage11[0])
  );

  // later sample
  corrector_lane u_lane_1 (
    .clk(clk),
    .sample_stage1(own_stage1[31:16]),
    .sample_stage3(own_stage3[31:16]),
    .sample_stage5(own_stage5[31:16]),
    .sample_stage10(own_stage10[31:16]),
    .neighbor_stage5(neighbor_stage5[31:16]),
    .taps(tap_word),
    .previous_square(square_stage7[0]),
    .previous_cube(cube_stage7[0]),
    .previous_cross(cross_stage7[0]),
    .square_stage7(square_stage7[1]),
    .cube_stage7(cube_stage7[1]),
    .cross_stage7(cross_stage7[1]),
    .result_stage11(result_stage11[1])
  );

  // north register, stage 12
  always_ff @(posedge clk) begin
    if (reset_q || !valid_stage11) begin
      north_word <= '0;
    end else begin
      north_word <= {result_stage11[1], result_stage11[0]};
    end
  end

  assign north_data = north_word;

endmodule
