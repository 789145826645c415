module multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int ROUND_SHIFT = 0,
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic signed [B_WIDTH-1:0]   b,
  output logic signed [OUT_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int SHIFTED_WIDTH = WIDTH - ROUND_SHIFT;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int step = 0; step < 64; step++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  // the bias row holds the sign-extension constants of the booth rows, the
  // negation bit of the top digit (the sign of b) and the rounding addend, which
  // is 2^(s-1) - 1 for a negative product and 2^(s-1) otherwise
  function automatic logic [WIDTH-1:0] bias(logic negative, logic top_negate);
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * digit));
    end
    if (top_negate) begin
      value = value + (WIDTH'(1) << (2 * DIGITS - 2));
    end
    if (ROUND_SHIFT > 0) begin
      value = value + (WIDTH'(1) << (ROUND_SHIFT - 1));
      if (negative) begin
        value = value - WIDTH'(1);
      end
    end
    return value;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam logic [WIDTH-1:0] BIAS_POSITIVE = bias(1'b0, 1'b0);
  localparam logic [WIDTH-1:0] BIAS_NEGATIVE = bias(1'b1, 1'b0);
  localparam logic [WIDTH-1:0] BIAS_POSITIVE_TOP = bias(1'b0, 1'b1);
  localparam logic [WIDTH-1:0] BIAS_NEGATIVE_TOP = bias(1'b1, 1'b1);

  logic [2*DIGITS:0]         recoded;
  logic [A_WIDTH:0]          multiplicand;
  logic [DIGITS-1:0]         digit_negate;
  logic                      negative_product;
  logic                      top_negate;
  logic [WIDTH-1:0]          bias_row;
  wire  [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree_row;
  logic [WIDTH-1:0]          partial_sum;
  logic [WIDTH-1:0]          partial_carry;
  logic [WIDTH-1:0]          total;
  logic signed [SHIFTED_WIDTH-1:0] shifted;
  logic signed [OUT_WIDTH-1:0] saturated;

  // radix-4 booth rows
  assign recoded = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  assign multiplicand = {a[A_WIDTH-1], a};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic             one;
    logic             two;
    logic [A_WIDTH:0] select;
    logic [A_WIDTH:0] row_bits;
    logic [WIDTH-1:0] row;

    assign one = recoded[2*digit+1] ^ recoded[2*digit];
    assign two = (recoded[2*digit+2] & ~recoded[2*digit+1] & ~recoded[2*digit])
               | (~recoded[2*digit+2] & recoded[2*digit+1] & recoded[2*digit]);
    assign digit_negate[digit] = recoded[2*digit+2];
    assign select = ({(A_WIDTH + 1){one}} & multiplicand)
                  | ({(A_WIDTH + 1){two}} & {multiplicand[A_WIDTH-1:0], 1'b0});
    assign row_bits = select ^ {(A_WIDTH + 1){digit_negate[digit]}};

    // the negation bit of the digit below sits in the two free columns under this row
    if (digit == 0) begin : gen_first
      assign row = WIDTH'({~row_bits[A_WIDTH], row_bits[A_WIDTH-1:0]});
    end else begin : gen_next
      assign row = (WIDTH'({~row_bits[A_WIDTH], row_bits[A_WIDTH-1:0]}) << (2 * digit))
                 | (WIDTH'(digit_negate[digit-1]) << (2 * digit - 2));
    end

    assign tree_row[0][digit] = row;
  end

  // rounding direction and bias row
  assign negative_product = (a[A_WIDTH-1] ^ b[B_WIDTH-1]) & (|a) & (|b);

  assign top_negate = b[B_WIDTH-1];
  assign bias_row = top_negate ? (negative_product ? BIAS_NEGATIVE_TOP : BIAS_POSITIVE_TOP)
                               : (negative_product ? BIAS_NEGATIVE : BIAS_POSITIVE);

  assign tree_row[0][DIGITS] = bias_row;

  // carry-save reduction, three rows into two per level
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT_COUNT = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = tree_row[level][3*group];
      assign y = tree_row[level][3*group+1];
      assign z = tree_row[level][3*group+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign tree_row[level+1][2*group] = x ^ y ^ z;
      assign tree_row[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
      assign tree_row[level+1][row-GROUPS] = tree_row[level][row];
    end

    for (genvar row = NEXT_COUNT; row < ROWS; row++) begin : gen_unused
      assign tree_row[level+1][row] = '0;
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    partial_sum <= tree_row[LEVELS][0];
    partial_carry <= tree_row[LEVELS][1];
  end

  // carry-propagate addition, shift and saturation
  assign total = partial_sum + partial_carry;
  assign shifted = total[WIDTH-1:ROUND_SHIFT];

  if (OUT_WIDTH >= SHIFTED_WIDTH) begin : gen_extend
    assign saturated = OUT_WIDTH'(shifted);
  end else begin : gen_saturate
    logic [SHIFTED_WIDTH-OUT_WIDTH:0] upper;
    logic overflow;

    assign upper = shifted[SHIFTED_WIDTH-1:OUT_WIDTH-1];
    assign overflow = (|upper) & ~(&upper);

    assign saturated = overflow ? {upper[SHIFTED_WIDTH-OUT_WIDTH], {(OUT_WIDTH - 1){~upper[SHIFTED_WIDTH-OUT_WIDTH]}}}
                                : shifted[OUT_WIDTH-1:0];
  end

  // stage 2
  always_ff @(posedge clk) begin
    product <= saturated;
  end

endmodule
