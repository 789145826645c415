module quadrature_accumulator (
  input  logic               clk,
  input  logic               core_reset,

  input  logic               clear,
  input  logic [7:0]         frequency,
  input  logic               neighbor_stream,
  input  logic [63:0]        word,
  input  logic               sample_valid,
  input  logic               sample_odd,

  input  logic               operand_select,
  input  logic [31:0]        operand_a,
  input  logic [23:0]        operand_b,
  output logic [55:0]        product,

  output logic signed [39:0] in_phase,
  output logic signed [39:0] quadrature
);

  logic               reset_q;

  logic [7:0]         frequency_q;
  logic               neighbor_q;
  logic [7:0]         phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  logic [15:0]        sample_next;
  logic [2:0]         valid_pipe;
  logic               solver_mode;

  logic signed [15:0] multiplier_a [2];
  logic signed [11:0] multiplier_b [2];
  logic signed [27:0] product_cosine;
  logic signed [27:0] product_sine;

  logic               accumulate;
  logic [20:0]        low_sum_i;
  logic [20:0]        low_sum_q;
  logic [19:0]        low_i;
  logic [19:0]        low_q;
  logic [19:0]        high_i;
  logic [19:0]        high_q;
  logic [19:0]        high_addend_i;
  logic [19:0]        high_addend_q;
  logic               carry_i;
  logic               carry_q;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // entry of this pass
  always_ff @(posedge clk) begin
    if (clear) begin
      frequency_q <= frequency;
      neighbor_q <= neighbor_stream;
    end
  end

  // phase of the next sample
  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= 8'd0;
    end else if (sample_valid) begin
      phase <= phase + frequency_q;
    end
  end

  quarter_wave_table u_cosine_table (
    .phase (phase + 8'd64),
    .sine  (cosine)
  );

  quarter_wave_table u_sine_table (
    .phase (phase),
    .sine  (sine)
  );

  // sample select
  always_comb begin
    case ({neighbor_q, sample_odd})
      2'b00: sample_next = word[15:0];
      2'b01: sample_next = word[31:16];
      2'b10: sample_next = word[47:32];
      default: sample_next = word[63:48];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q || clear) begin
      valid_pipe <= 3'b000;
    end else begin
      valid_pipe <= {valid_pipe[1:0], sample_valid};
    end
  end

  // Shared operand select, registered so that the reduction starts from local
  // flops. The select is a registered copy because the solver raises it well
  // ahead of its first operand.
  always_ff @(posedge clk) begin
    solver_mode <= operand_select;
  end

  always_ff @(posedge clk) begin
    if (solver_mode) begin
      multiplier_a[0] <= operand_a[15:0];
      multiplier_a[1] <= operand_a[31:16];
      multiplier_b[0] <= operand_b[11:0];
      multiplier_b[1] <= operand_b[23:12];
    end else if (sample_valid) begin
      multiplier_a[0] <= sample_next;
      multiplier_a[1] <= sample_next;
      multiplier_b[0] <= cosine;
      multiplier_b[1] <= sine;
    end
  end

  multiplier #(
    .A_WIDTH     (16),
    .B_WIDTH     (12),
    .ROUND_SHIFT (0)
  ) u_multiplier_cosine (
    .clk     (clk),
    .a       (multiplier_a[0]),
    .b       (multiplier_b[0]),
    .product (product_cosine)
  );

  multiplier #(
    .A_WIDTH     (16),
    .B_WIDTH     (12),
    .ROUND_SHIFT (0)
  ) u_multiplier_sine (
    .clk     (clk),
    .a       (multiplier_a[1]),
    .b       (multiplier_b[1]),
    .product (product_sine)
  );

  assign product = {product_sine, product_cosine};

  // The 40-bit sums are split at bit 20. The high half adds the high part of
  // the product one cycle later together with the registered carry, so each
  // sum is exact one cycle after its last product.
  assign accumulate = valid_pipe[2] && !solver_mode;
  assign low_sum_i = {1'b0, low_i} + {1'b0, product_cosine[19:0]};
  assign low_sum_q = {1'b0, low_q} + {1'b0, ~product_sine[19:0]} + 21'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      low_i <= 20'd0;
      low_q <= 20'd0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
      high_addend_i <= 20'd0;
      high_addend_q <= 20'd0;
    end else if (accumulate) begin
      low_i <= low_sum_i[19:0];
      low_q <= low_sum_q[19:0];
      carry_i <= low_sum_i[20];
      carry_q <= low_sum_q[20];
      high_addend_i <= {{12{product_cosine[27]}}, product_cosine[27:20]};
      high_addend_q <= ~{{12{product_sine[27]}}, product_sine[27:20]};
    end else begin
      carry_i <= 1'b0;
      carry_q <= 1'b0;
      high_addend_i <= 20'd0;
      high_addend_q <= 20'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      high_i <= 20'd0;
      high_q <= 20'd0;
    end else begin
      high_i <= high_i + high_addend_i + {19'd0, carry_i};
      high_q <= high_q + high_addend_q + {19'd0, carry_q};
    end
  end

  assign in_phase = {high_i, low_i};
  assign quadrature = {high_q, low_q};

endmodule
