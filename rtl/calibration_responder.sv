module calibration_responder (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic        abort_request,
  output logic        acknowledge,
  output logic        response_error,
  output logic        calibration_open,

  output logic        cal_start,
  output logic        abort_engine,
  input  logic        calibration_busy,
  input  logic        cal_done,
  input  logic        cal_result_wrote,
  input  logic        cal_result_aborted,
  input  logic        cal_result_short_burst,
  input  logic [2:0]  cal_result_term_error,
  input  logic [15:0] cal_result_cycles,

  output logic        response_wrote,
  output logic        response_aborted,
  output logic        response_short_burst,
  output logic [2:0]  response_term_error,
  output logic [15:0] response_cycles
);

  typedef enum logic [1:0] {
    BLOCKED,
    READY,
    RUNNING,
    ANSWERED
  } state_t;

  state_t state;
  logic   start;
  logic   start_pulse;
  logic   cancel;

  // an engine still ending an abort is let finish before the next start
  assign start = (state == READY) && request && !abort_request && !calibration_busy;
  assign cancel = (state == READY) && request && abort_request;
  assign calibration_open = (state == RUNNING) || ((state == READY) && request);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= BLOCKED;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        BLOCKED: begin
          if (request) begin
            state <= ANSWERED;
            acknowledge <= 1'b1;
          end else begin
            state <= READY;
          end
        end
        READY: begin
          if (cancel) begin
            state <= ANSWERED;
            acknowledge <= 1'b1;
          end else if (start) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (cal_done) begin
            state <= ANSWERED;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state <= READY;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pulse <= 1'b0;
      abort_engine <= 1'b0;
    end else begin
      start_pulse <= start;
      abort_engine <= (state == RUNNING) && abort_request;
    end
  end

  // a start already registered when a reset arrives must not reach the engine
  assign cal_start = start_pulse && !reset;

  // held result, no reset, so a core reset cannot change it under the acknowledge
  always_ff @(posedge clk) begin
    if ((state == BLOCKED) || cancel) begin
      response_error <= 1'b1;
    end else if ((state == RUNNING) && cal_done) begin
      response_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == RUNNING) && cal_done) begin
      response_wrote <= cal_result_wrote;
      response_aborted <= cal_result_aborted;
      response_short_burst <= cal_result_short_burst;
      response_term_error <= cal_result_term_error;
      response_cycles <= cal_result_cycles;
    end
  end

endmodule
