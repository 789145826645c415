module calibration_sequencer #(
  parameter int NUM_ACCUMULATORS = 4
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        cal_start,
  input  logic        cal_abort,
  output logic        busy,
  output logic        armed,
  output logic        cancel,

  input  logic        capture_started,
  input  logic        capture_complete,
  input  logic        capture_short,

  output logic        accumulator_clear,
  output logic [3:0]  pass_base,
  output logic        pass_read,
  output logic [9:0]  pass_index,

  output logic        store_start,
  input  logic        store_done,
  output logic        solve_start,
  input  logic        solve_done,
  input  logic [2:0]  term_error,

  output logic        kernel_write_valid,
  output logic        cal_done,
  output logic        cal_result_wrote,
  output logic        cal_result_aborted,
  output logic        cal_result_short_burst,
  output logic [2:0]  cal_result_term_error,
  output logic [15:0] cal_result_cycles
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ARMED = 3'd1;
  localparam logic [2:0] STATE_CAPTURE = 3'd2;
  localparam logic [2:0] STATE_PASS = 3'd3;
  localparam logic [2:0] STATE_FLUSH = 3'd4;
  localparam logic [2:0] STATE_STORE = 3'd5;
  localparam logic [2:0] STATE_SOLVE = 3'd6;

  // The last products of a pass reach the accumulators' high halves four
  // cycles after the last read, so the store waits that long.
  localparam logic [2:0] FLUSH_CYCLES = 3'd4;

  logic        reset_q;
  logic [2:0]  state;
  logic [10:0] pass_cycle;
  logic [2:0]  flush_count;
  logic [15:0] cycles;
  logic        last_pass;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  assign busy = (state != STATE_IDLE);
  assign armed = (state == STATE_ARMED);
  assign cancel = busy && cal_abort;
  assign last_pass = (int'(pass_base) + NUM_ACCUMULATORS) > 11;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= STATE_IDLE;
      accumulator_clear <= 1'b0;
      pass_read <= 1'b0;
      store_start <= 1'b0;
      solve_start <= 1'b0;
      kernel_write_valid <= 1'b0;
      cal_done <= 1'b0;
    end else begin
      accumulator_clear <= 1'b0;
      pass_read <= 1'b0;
      store_start <= 1'b0;
      solve_start <= 1'b0;
      kernel_write_valid <= 1'b0;
      cal_done <= 1'b0;
      if (cancel) begin
        state <= STATE_IDLE;
        cal_done <= 1'b1;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (cal_start) begin
              state <= STATE_ARMED;
            end
          end
          STATE_ARMED: begin
            if (capture_started) begin
              state <= STATE_CAPTURE;
            end
          end
          STATE_CAPTURE: begin
            if (capture_short) begin
              state <= STATE_IDLE;
              cal_done <= 1'b1;
            end else if (capture_complete) begin
              state <= STATE_PASS;
              accumulator_clear <= 1'b1;
            end
          end
          STATE_PASS: begin
            pass_read <= !pass_cycle[0];
            if (pass_cycle == 11'd2047) begin
              state <= STATE_FLUSH;
            end
          end
          STATE_FLUSH: begin
            if (flush_count == FLUSH_CYCLES - 3'd1) begin
              state <= STATE_STORE;
              store_start <= 1'b1;
            end
          end
          STATE_STORE: begin
            if (store_done && last_pass) begin
              state <= STATE_SOLVE;
              solve_start <= 1'b1;
            end else if (store_done) begin
              state <= STATE_PASS;
              accumulator_clear <= 1'b1;
            end
          end
          STATE_SOLVE: begin
            if (solve_done) begin
              state <= STATE_IDLE;
              kernel_write_valid <= 1'b1;
              cal_done <= 1'b1;
            end
          end
          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // pass position
  always_ff @(posedge clk) begin
    if (state == STATE_PASS) begin
      pass_cycle <= pass_cycle + 11'd1;
    end else begin
      pass_cycle <= 11'd0;
    end
    pass_index <= pass_cycle[10:1];
  end

  always_ff @(posedge clk) begin
    if (state == STATE_FLUSH) begin
      flush_count <= flush_count + 3'd1;
    end else begin
      flush_count <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CAPTURE) begin
      pass_base <= 4'd0;
    end else if ((state == STATE_STORE) && store_done) begin
      pass_base <= pass_base + 4'(NUM_ACCUMULATORS);
    end
  end

  // Calibration time counts from the cycle after the last burst word was on
  // the south port. That word was at the capture tap four cycles later, and
  // capture_complete follows it by one more.
  always_ff @(posedge clk) begin
    if ((state == STATE_CAPTURE) && capture_complete) begin
      cycles <= 16'd5;
    end else if (cycles != 16'hFFFF) begin
      cycles <= cycles + 16'd1;
    end
  end

  // result, held until the next start
  always_ff @(posedge clk) begin
    if (reset_q) begin
      cal_result_wrote <= 1'b0;
      cal_result_aborted <= 1'b0;
      cal_result_short_burst <= 1'b0;
      cal_result_term_error <= 3'b000;
      cal_result_cycles <= 16'd0;
    end else if (cancel) begin
      cal_result_wrote <= 1'b0;
      cal_result_aborted <= 1'b1;
      cal_result_short_burst <= 1'b0;
      cal_result_term_error <= 3'b000;
      cal_result_cycles <= 16'd0;
    end else if ((state == STATE_CAPTURE) && capture_short) begin
      cal_result_wrote <= 1'b0;
      cal_result_aborted <= 1'b1;
      cal_result_short_burst <= 1'b1;
      cal_result_term_error <= 3'b000;
      cal_result_cycles <= 16'd0;
    end else if ((state == STATE_SOLVE) && solve_done) begin
      cal_result_wrote <= 1'b1;
      cal_result_aborted <= 1'b0;
      cal_result_short_burst <= 1'b0;
      cal_result_term_error <= term_error;
      cal_result_cycles <= cycles + 16'd2;
    end
  end

endmodule
