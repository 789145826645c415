module corrector_lane (
  input  logic               clk,

  input  logic signed [15:0] sample_stage1,
  input  logic signed [15:0] sample_stage3,
  input  logic signed [15:0] sample_stage5,
  input  logic signed [15:0] sample_stage10,
  input  logic signed [15:0] neighbor_stage5,

  input  logic [95:0]        taps,
  input  logic signed [11:0] previous_square,
  input  logic signed [11:0] previous_cube,
  input  logic signed [11:0] previous_cross,

  output logic signed [11:0] square_stage7,
  output logic signed [11:0] cube_stage7,
  output logic signed [11:0] cross_stage7,
  output logic signed [15:0] result_stage11
);

  logic signed [11:0]      square_stage3;
  logic signed [11:0]      cube_stage5;
  logic [7:4][11:0]        square_delay;
  logic [7:6][11:0]        cube_delay;
  logic [5:0][11:0]        term;
  logic [5:0][15:0]        tap_product;
  logic [5:0][18:0]        addend;
  logic [18:0]             sum_first;
  logic [18:0]             carry_first;
  logic [18:0]             sum_second;
  logic [18:0]             carry_second;
  logic [18:0]             sum_third;
  logic [18:0]             carry_third;
  logic [18:0]             sum_last;
  logic [18:0]             carry_last;
  logic signed [18:0]      correction_stage10;
  logic signed [19:0]      difference;
  logic                    overflow;
  logic signed [15:0]      corrected;

  // square, stages 2 and 3
  multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .ROUND_SHIFT(19),
    .OUT_WIDTH(12)
  ) u_square (
    .clk(clk),
    .a(sample_stage1),
    .b(sample_stage1),
    .product(square_stage3)
  );

  // cube, stages 4 and 5
  multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(12),
    .ROUND_SHIFT(15),
    .OUT_WIDTH(12)
  ) u_cube (
    .clk(clk),
    .a(sample_stage3),
    .b(square_stage3),
    .product(cube_stage5)
  );

  // cross product, stages 6 and 7
  multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .ROUND_SHIFT(19),
    .OUT_WIDTH(12)
  ) u_cross (
    .clk(clk),
    .a(sample_stage5),
    .b(neighbor_stage5),
    .product(cross_stage7)
  );

  // square and cube wait for the cross product
  always_ff @(posedge clk) begin
    square_delay <= {square_delay[6:4], square_stage3};
    cube_delay <= {cube_delay[6], cube_stage5};
  end

  assign square_stage7 = square_delay[7];
  assign cube_stage7 = cube_delay[7];

  // tap products, stages 8 and 9
  assign term[0] = square_stage7;
  assign term[1] = previous_square;
  assign term[2] = cube_stage7;
  assign term[3] = previous_cube;
  assign term[4] = cross_stage7;
  assign term[5] = previous_cross;

  for (genvar index = 0; index < 6; index++) begin : gen_tap
    multiplier #(
      .A_WIDTH(16),
      .B_WIDTH(12),
      .ROUND_SHIFT(11),
      .OUT_WIDTH(16)
    ) u_tap_product (
      .clk(clk),
      .a(taps[16*index+:16]),
      .b(term[index]),
      .product(tap_product[index])
    );

    assign addend[index] = {{3{tap_product[index][15]}}, tap_product[index]};
  end

  // sum of the six products, stage 10
  assign sum_first = addend[0] ^ addend[1] ^ addend[2];
  assign carry_first = {(addend[0][17:0] & addend[1][17:0]) | (addend[0][17:0] & addend[2][17:0]) | (addend[1][17:0] & addend[2][17:0]), 1'b0};
  assign sum_second = addend[3] ^ addend[4] ^ addend[5];
  assign carry_second = {(addend[3][17:0] & addend[4][17:0]) | (addend[3][17:0] & addend[5][17:0]) | (addend[4][17:0] & addend[5][17:0]), 1'b0};
  assign sum_third = sum_first ^ carry_first ^ sum_second;
  assign carry_third = {(sum_first[17:0] & carry_first[17:0]) | (sum_first[17:0] & sum_second[17:0]) | (carry_first[17:0] & sum_second[17:0]), 1'b0};
  assign sum_last = sum_third ^ carry_third ^ carry_second;
  assign carry_last = {(sum_third[17:0] & carry_third[17:0]) | (sum_third[17:0] & carry_second[17:0]) | (carry_third[17:0] & carry_second[17:0]), 1'b0};

  always_ff @(posedge clk) begin
    correction_stage10 <= sum_last + carry_last;
  end

  // subtraction and saturation, stage 11
  assign difference = 20'(sample_stage10) - 20'(correction_stage10);

  assign overflow = (|difference[19:15]) & ~(&difference[19:15]);
  assign corrected = overflow ? {difference[19], {15{~difference[19]}}} : difference[15:0];

  always_ff @(posedge clk) begin
    result_stage11 <= corrected;
  end

endmodule
