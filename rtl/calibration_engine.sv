module calibration_engine #(
  parameter int NUM_ACCUMULATORS = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [31:0]  capture_own,
  input  logic [31:0]  capture_neighbor,
  input  logic         capture_burst,
  input  logic         capture_valid,

  input  logic         cal_start,
  input  logic         cal_abort,
  input  logic [287:0] phasor_table,
  input  logic [6:0]   cal_target,
  input  logic [15:0]  cal_tag,
  output logic         cal_done,
  output logic         cal_result_wrote,
  output logic         cal_result_aborted,
  output logic         cal_result_short_burst,
  output logic [2:0]   cal_result_term_error,
  output logic [15:0]  cal_result_cycles,
  output logic         busy,

  output logic         kernel_write_valid,
  output logic [6:0]   kernel_write_entry,
  output logic [127:0] kernel_write_data,

  input  logic         capture_read_request,
  input  logic [9:0]   capture_read_index,
  output logic         capture_read_done,
  output logic [63:0]  capture_read_data
);

  logic        reset_q;
  logic        read_pending;
  logic        capture_enable;
  logic        compute_enable;
  logic        capture_clk;
  logic        accumulator_clk;
  logic        solver_clk;

  logic        armed;
  logic        cancel;
  logic        capture_started;
  logic        capture_complete;
  logic        capture_short;
  logic        accumulator_clear;
  logic [3:0]  pass_base;
  logic        pass_read;
  logic [9:0]  pass_index;
  logic [63:0] pass_word;
  logic        sample_valid;
  logic        sample_odd;

  logic        store_start;
  logic        store_done;
  logic        solve_start;
  logic        solve_done;
  logic [95:0] taps;
  logic [15:0] residual;
  logic [2:0]  term_error;

  logic                              operand_select;
  logic [63:0]                       operand_a;
  logic [47:0]                       operand_b;
  logic [111:0]                      solver_product;
  logic [40*NUM_ACCUMULATORS-1:0]    in_phase;
  logic [40*NUM_ACCUMULATORS-1:0]    quadrature;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // clock gates
  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_pending <= 1'b0;
    end else if (capture_read_request) begin
      read_pending <= 1'b1;
    end else if (capture_read_done) begin
      read_pending <= 1'b0;
    end
  end

  // Every gate stays open for one cycle after the reset ends, so the units'
  // own reset copies see the release.
  assign compute_enable = busy || core_reset || reset_q;
  assign capture_enable = compute_enable || read_pending || capture_read_request;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (compute_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_gate_solver (
    .clk         (clk),
    .enable      (compute_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  calibration_sequencer #(
    .NUM_ACCUMULATORS (NUM_ACCUMULATORS)
  ) u_sequencer (
    .clk                    (clk),
    .core_reset             (core_reset),
    .cal_start              (cal_start),
    .cal_abort              (cal_abort),
    .busy                   (busy),
    .armed                  (armed),
    .cancel                 (cancel),
    .capture_started        (capture_started),
    .capture_complete       (capture_complete),
    .capture_short          (capture_short),
    .accumulator_clear      (accumulator_clear),
    .pass_base              (pass_base),
    .pass_read              (pass_read),
    .pass_index             (pass_index),
    .store_start            (store_start),
    .store_done             (store_done),
    .solve_start            (solve_start),
    .solve_done             (solve_done),
    .term_error             (term_error),
    .kernel_write_valid     (kernel_write_valid),
    .cal_done               (cal_done),
    .cal_result_wrote       (cal_result_wrote),
    .cal_result_aborted     (cal_result_aborted),
    .cal_result_short_burst (cal_result_short_burst),
    .cal_result_term_error  (cal_result_term_error),
    .cal_result_cycles      (cal_result_cycles)
  );

  capture u_capture (
    .clk                  (capture_clk),
    .core_reset           (core_reset),
    .capture_own          (capture_own),
    .capture_neighbor     (capture_neighbor),
    .capture_burst        (capture_burst),
    .capture_valid        (capture_valid),
    .armed                (armed),
    .cancel               (cancel),
    .capture_started      (capture_started),
    .capture_complete     (capture_complete),
    .capture_short        (capture_short),
    .pass_read            (pass_read),
    .pass_index           (pass_index),
    .pass_word            (pass_word),
    .sample_valid         (sample_valid),
    .sample_odd           (sample_odd),
    .capture_read_request (capture_read_request),
    .capture_read_index   (capture_read_index),
    .capture_read_done    (capture_read_done),
    .capture_read_data    (capture_read_data)
  );

  // accumulator i takes entry pass_base + i; entries past 11 are not stored
  for (genvar i = 0; i < NUM_ACCUMULATORS; i++) begin : gen_accumulator
    logic [4:0]  entry;
    logic [23:0] phasor;
    logic        select;
    logic [31:0] multiplicand;
    logic [23:0] multiplier;
    logic [55:0] product;

    assign entry = {1'b0, pass_base} + 5'(i);
    assign phasor = (entry < 5'd12) ? phasor_table[24*entry[3:0] +: 24] : 24'd0;

    // the solver borrows the multipliers of accumulators 0 and 1
    if (i < 2) begin : gen_shared
      assign select = operand_select;
      assign multiplicand = operand_a[32*i +: 32];
      assign multiplier = operand_b[24*i +: 24];
      assign solver_product[56*i +: 56] = product;
    end else begin : gen_plain
      assign select = 1'b0;
      assign multiplicand = 32'd0;
      assign multiplier = 24'd0;
    end

    quadrature_accumulator u_accumulator (
      .clk             (accumulator_clk),
      .core_reset      (core_reset),
      .clear           (accumulator_clear),
      .frequency       (phasor[7:0]),
      .neighbor_stream (phasor[8]),
      .word            (pass_word),
      .sample_valid    (sample_valid),
      .sample_odd      (sample_odd),
      .operand_select  (select),
      .operand_a       (multiplicand),
      .operand_b       (multiplier),
      .product         (product),
      .in_phase        (in_phase[40*i +: 40]),
      .quadrature      (quadrature[40*i +: 40])
    );
  end

  solver #(
    .NUM_ACCUMULATORS (NUM_ACCUMULATORS)
  ) u_solver (
    .clk                    (solver_clk),
    .core_reset             (core_reset),
    .cancel                 (cancel),
    .store_start            (store_start),
    .store_base             (pass_base),
    .store_done             (store_done),
    .solve_start            (solve_start),
    .solve_done             (solve_done),
    .phasor_table           (phasor_table),
    .accumulator_in_phase   (in_phase),
    .accumulator_quadrature (quadrature),
    .operand_select         (operand_select),
    .operand_a              (operand_a),
    .operand_b              (operand_b),
    .product                (solver_product),
    .taps                   (taps),
    .residual               (residual),
    .term_error             (term_error)
  );

  // kernel entry
  assign kernel_write_entry = cal_target;
  assign kernel_write_data = {cal_tag, residual, taps};

endmodule
