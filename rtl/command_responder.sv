module command_responder (
  input  logic       clk,
  input  logic       reset,

  input  logic       request,
  input  logic [2:0] command_kind,
  input  logic [9:0] command_operand,
  output logic       acknowledge,
  output logic       response_error,

  output logic       load_request,
  output logic [6:0] load_entry,
  input  logic       load_done,

  output logic       window_request,
  output logic       window_write,
  output logic [6:0] window_entry,
  input  logic       window_done,

  output logic       capture_read_request,
  output logic [9:0] capture_read_index,
  input  logic       capture_read_done,
  input  logic       calibration_busy,

  output logic       abort_request,
  input  logic       calibration_open
);

  localparam logic [2:0] COMMAND_LOAD = 3'd0;
  localparam logic [2:0] COMMAND_WINDOW_READ = 3'd1;
  localparam logic [2:0] COMMAND_WINDOW_WRITE = 3'd2;
  localparam logic [2:0] COMMAND_CAPTURE_READ = 3'd3;
  localparam logic [2:0] COMMAND_ABORT = 3'd4;

  typedef enum logic [1:0] {
    BLOCKED,
    READY,
    EXECUTE,
    ANSWERED
  } state_t;

  state_t state;
  logic   is_load;
  logic   is_window;
  logic   is_capture;
  logic   is_abort;
  logic   start;
  logic   finished;

  assign is_load = command_kind == COMMAND_LOAD;
  assign is_window = (command_kind == COMMAND_WINDOW_READ) || (command_kind == COMMAND_WINDOW_WRITE);
  assign is_capture = command_kind == COMMAND_CAPTURE_READ;
  assign is_abort = command_kind == COMMAND_ABORT;

  // capture reads wait for an idle engine, which an abort may still be ending
  assign start = (state == READY) && request && !(is_capture && calibration_busy);

  always_comb begin
    if (is_load) begin
      finished = load_done;
    end else if (is_window) begin
      finished = window_done;
    end else if (is_capture) begin
      finished = capture_read_done;
    end else begin
      finished = !calibration_open;
    end
  end

  // a request still high after a reset is answered with an error and never run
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
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (finished) begin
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
    if (state == BLOCKED) begin
      response_error <= 1'b1;
    end else if (state == EXECUTE) begin
      response_error <= 1'b0;
    end
  end

  // one-cycle requests to the core units
  always_ff @(posedge clk) begin
    if (reset) begin
      load_request <= 1'b0;
      window_request <= 1'b0;
      capture_read_request <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      load_request <= start && is_load;
      window_request <= start && is_window;
      capture_read_request <= start && is_capture;
      abort_request <= start && is_abort;
    end
  end

  assign load_entry = command_operand[6:0];
  assign window_entry = command_operand[6:0];
  assign window_write = command_kind == COMMAND_WINDOW_WRITE;
  assign capture_read_index = command_operand;

endmodule
