module apb_control #(
  parameter int NUM_ACCUMULATORS = 4
) (
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk,
  input  logic         core_reset,

  output logic         cal_start,
  output logic         cal_abort,
  output logic [287:0] phasor_table,
  output logic [6:0]   cal_target,
  output logic [15:0]  cal_tag,
  input  logic         cal_done,
  input  logic         cal_result_wrote,
  input  logic         cal_result_aborted,
  input  logic         cal_result_short_burst,
  input  logic [2:0]   cal_result_term_error,
  input  logic [15:0]  cal_result_cycles,
  input  logic         calibration_busy,

  output logic         capture_read_request,
  output logic [9:0]   capture_read_index,
  input  logic         capture_read_done,
  input  logic [63:0]  capture_read_data,

  output logic         load_request,
  output logic [6:0]   load_entry,
  input  logic         load_done,

  output logic         window_request,
  output logic         window_write,
  output logic [6:0]   window_entry,
  output logic [127:0] window_write_data,
  input  logic         window_done,
  input  logic [127:0] window_read_data
);

  localparam logic [2:0] COMMAND_LOAD = 3'd0;
  localparam logic [2:0] COMMAND_WINDOW_READ = 3'd1;
  localparam logic [2:0] COMMAND_WINDOW_WRITE = 3'd2;
  localparam logic [2:0] COMMAND_CAPTURE_READ = 3'd3;
  localparam logic [2:0] COMMAND_ABORT = 3'd4;

  localparam logic [31:0] ID_VALUE = {16'h4C4E, 8'h01, 4'h0, 4'(NUM_ACCUMULATORS)};

  typedef enum logic [2:0] {
    IDLE,
    RESPOND,
    COMMAND_WAIT_IDLE,
    COMMAND_WAIT_ANSWER,
    ARM_WAIT_IDLE
  } state_t;

  // apb side
  logic         apb_reset_q;
  state_t       state;
  logic         response_ready;
  logic         response_error;
  logic [31:0]  response_data;
  logic         core_reset_seen;
  logic         command_request;
  logic         command_acknowledge_seen;
  logic [2:0]   command_kind;
  logic [9:0]   command_operand;
  logic         calibration_request;
  logic         calibration_acknowledge_seen;

  logic         busy;
  logic         done;
  logic         aborted;
  logic         short_burst;
  logic [2:0]   term_error;
  logic [15:0]  cal_cycles;
  logic [6:0]   kernel_select;
  logic [23:0]  phasor [12];
  logic [31:0]  window_data [4];
  logic [9:0]   capture_index;
  logic [31:0]  capture_high;

  // core side
  logic         core_reset_q;
  logic         apb_reset_core;
  logic         apb_reset_core_previous;
  logic         apb_reset_synced;
  logic         responder_reset;
  logic         command_request_core;
  logic         calibration_request_core;
  logic         command_acknowledge;
  logic         command_response_error;
  logic         calibration_acknowledge;
  logic         calibration_response_error;
  logic         calibration_open;
  logic         abort_request;
  logic         abort_engine;
  logic         response_wrote;
  logic         response_aborted;
  logic         response_short_burst;
  logic [2:0]   response_term_error;
  logic [15:0]  response_cycles;

  always_ff @(posedge pclk) begin
    apb_reset_q <= apb_reset;
  end

  always_ff @(posedge clk) begin
    core_reset_q <= core_reset;
  end

  // crossings
  sync_2ff u_core_reset_sync (
    .clk      (pclk),
    .async_in (core_reset_q),
    .sync_out (core_reset_seen)
  );

  sync_2ff u_command_acknowledge_sync (
    .clk      (pclk),
    .async_in (command_acknowledge),
    .sync_out (command_acknowledge_seen)
  );

  sync_2ff u_calibration_acknowledge_sync (
    .clk      (pclk),
    .async_in (calibration_acknowledge),
    .sync_out (calibration_acknowledge_seen)
  );

  sync_2ff u_apb_reset_sync (
    .clk      (clk),
    .async_in (apb_reset_q),
    .sync_out (apb_reset_synced)
  );

  sync_2ff u_command_request_sync (
    .clk      (clk),
    .async_in (command_request),
    .sync_out (command_request_core)
  );

  sync_2ff u_calibration_request_sync (
    .clk      (clk),
    .async_in (calibration_request),
    .sync_out (calibration_request_core)
  );

  // address decode
  logic       address_aligned;
  logic [9:0] word_address;
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_kernel_select;
  logic       hit_cal_target;
  logic       hit_cal_tag;
  logic       hit_cal_cycles;
  logic       hit_phasor;
  logic       hit_window_control;
  logic       hit_window_data;
  logic       hit_capture_index;
  logic       hit_capture_low;
  logic       hit_capture_high;
  logic [3:0] phasor_index;
  logic [1:0] window_index;

  assign address_aligned = apb_paddr[1:0] == 2'b00;
  assign word_address = apb_paddr[11:2];
  assign hit_id = address_aligned && (word_address == 10'h000);
  assign hit_control = address_aligned && (word_address == 10'h001);
  assign hit_status = address_aligned && (word_address == 10'h002);
  assign hit_kernel_select = address_aligned && (word_address == 10'h003);
  assign hit_cal_target = address_aligned && (word_address == 10'h004);
  assign hit_cal_tag = address_aligned && (word_address == 10'h005);
  assign hit_cal_cycles = address_aligned && (word_address == 10'h006);
  assign hit_phasor = address_aligned && (word_address >= 10'h008) && (word_address <= 10'h013);
  assign hit_window_control = address_aligned && (word_address == 10'h018);
  assign hit_window_data = address_aligned && (word_address[9:2] == 8'h07);
  assign hit_capture_index = address_aligned && (word_address == 10'h020);
  assign hit_capture_low = address_aligned && (word_address == 10'h021);
  assign hit_capture_high = address_aligned && (word_address == 10'h022);
  assign phasor_index = 4'(word_address - 10'h008);
  assign window_index = word_address[1:0];

  // read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {23'd0, core_reset_seen, 1'b0, term_error, short_burst, aborted, done, busy};

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end else if (hit_status) begin
      read_value = status;
    end else if (hit_kernel_select) begin
      read_value[6:0] = kernel_select;
    end else if (hit_cal_target) begin
      read_value[6:0] = cal_target;
    end else if (hit_cal_tag) begin
      read_value[15:0] = cal_tag;
    end else if (hit_cal_cycles) begin
      read_value[15:0] = cal_cycles;
    end else if (hit_phasor) begin
      read_value[23:0] = phasor[phasor_index];
    end else if (hit_window_data) begin
      read_value = window_data[window_index];
    end else if (hit_capture_index) begin
      read_value[9:0] = capture_index;
    end else if (hit_capture_high) begin
      read_value = capture_high;
    end
  end

  // access rules
  logic arm;
  logic abort;
  logic read_refused;
  logic write_refused;
  logic refused;
  logic configuration_write;
  logic command_access;
  logic arm_access;
  logic setup;
  logic accepted_write;

  assign arm = apb_pwdata[0];
  assign abort = apb_pwdata[1];

  assign read_refused = hit_control
                     || hit_window_control
                     || (hit_capture_low && (busy || core_reset_seen))
                     || !(hit_id || hit_status || hit_kernel_select || hit_cal_target || hit_cal_tag
                          || hit_cal_cycles || hit_phasor || hit_window_data || hit_capture_index
                          || hit_capture_low || hit_capture_high);

  assign configuration_write = hit_cal_target || hit_cal_tag || hit_phasor;

  assign write_refused = hit_id
                      || hit_status
                      || hit_cal_cycles
                      || hit_capture_low
                      || hit_capture_high
                      || (hit_control && arm && abort)
                      || (hit_control && arm && (busy || core_reset_seen))
                      || (hit_control && abort && busy && core_reset_seen)
                      || (hit_kernel_select && core_reset_seen)
                      || (hit_window_control && core_reset_seen)
                      || (configuration_write && busy)
                      || !(hit_id || hit_control || hit_status || hit_kernel_select || configuration_write
                           || hit_cal_cycles || hit_window_control || hit_window_data || hit_capture_index
                           || hit_capture_low || hit_capture_high);

  assign refused = apb_pwrite ? write_refused : read_refused;

  assign command_access = apb_pwrite ? (hit_kernel_select || hit_window_control || (hit_control && abort && busy))
                                     : hit_capture_low;
  assign arm_access = apb_pwrite && hit_control && arm;

  // a transfer whose setup phase fell in the reset is taken up in its access phase
  assign setup = (state == IDLE) && apb_psel;
  assign accepted_write = setup && apb_pwrite && !refused;

  // command held for the core while the request is high
  logic [2:0] decoded_kind;
  logic [9:0] decoded_operand;
  logic [2:0] transfer_kind;
  logic [9:0] transfer_operand;

  always_comb begin
    decoded_operand = {3'd0, apb_pwdata[6:0]};
    if (!apb_pwrite) begin
      decoded_kind = COMMAND_CAPTURE_READ;
      decoded_operand = capture_index;
    end else if (hit_kernel_select) begin
      decoded_kind = COMMAND_LOAD;
    end else if (hit_window_control) begin
      decoded_kind = apb_pwdata[8] ? COMMAND_WINDOW_WRITE : COMMAND_WINDOW_READ;
    end else begin
      decoded_kind = COMMAND_ABORT;
    end
  end

  // the command is taken in the setup phase, because a master in reset drops the bus before the request is raised
  always_ff @(posedge pclk) begin
    if (setup) begin
      transfer_kind <= decoded_kind;
      transfer_operand <= decoded_operand;
    end
  end

  // handshakes
  logic command_idle;
  logic calibration_idle;
  logic raise_command;
  logic raise_calibration;
  logic command_answered;
  logic calibration_answered;
  logic core_access_cut;

  assign command_idle = !command_request && !command_acknowledge_seen;
  assign calibration_idle = !calibration_request && !calibration_acknowledge_seen;
  assign raise_command = (state == COMMAND_WAIT_IDLE) && command_idle && !core_reset_seen;
  assign raise_calibration = (state == ARM_WAIT_IDLE) && calibration_idle && !core_reset_seen;
  assign command_answered = (state == COMMAND_WAIT_ANSWER) && command_acknowledge_seen && !core_reset_seen;
  assign calibration_answered = calibration_request && calibration_acknowledge_seen;
  assign core_access_cut = core_reset_seen
                        && ((state == COMMAND_WAIT_IDLE) || (state == COMMAND_WAIT_ANSWER) || (state == ARM_WAIT_IDLE));

  always_ff @(posedge pclk) begin
    if (apb_reset_q) begin
      command_request <= 1'b0;
    end else if (raise_command) begin
      command_request <= 1'b1;
    end else if (command_acknowledge_seen) begin
      command_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (raise_command) begin
      command_kind <= transfer_kind;
      command_operand <= transfer_operand;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset_q) begin
      calibration_request <= 1'b0;
    end else if (raise_calibration) begin
      calibration_request <= 1'b1;
    end else if (calibration_acknowledge_seen) begin
      calibration_request <= 1'b0;
    end
  end

  // transfer state
  always_ff @(posedge pclk) begin
    if (apb_reset_q) begin
      state <= IDLE;
      response_ready <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            if (refused) begin
              state <= RESPOND;
              response_ready <= 1'b1;
              response_error <= 1'b1;
            end else if (command_access) begin
              state <= COMMAND_WAIT_IDLE;
            end else if (arm_access) begin
              state <= ARM_WAIT_IDLE;
            end else begin
              state <= RESPOND;
              response_ready <= 1'b1;
              response_data <= apb_pwrite ? '0 : read_value;
            end
          end
        end
        COMMAND_WAIT_IDLE: begin
          if (core_access_cut) begin
            state <= RESPOND;
            response_ready <= 1'b1;
            response_error <= 1'b1;
          end else if (raise_command) begin
            state <= COMMAND_WAIT_ANSWER;
          end
        end
        COMMAND_WAIT_ANSWER: begin
          if (core_access_cut) begin
            state <= RESPOND;
            response_ready <= 1'b1;
            response_error <= 1'b1;
          end else if (command_answered) begin
            state <= RESPOND;
            response_ready <= 1'b1;
            response_error <= command_response_error;
            if ((command_kind == COMMAND_CAPTURE_READ) && !command_response_error) begin
              response_data <= capture_read_data[31:0];
            end
          end
        end
        ARM_WAIT_IDLE: begin
          if (core_access_cut) begin
            state <= RESPOND;
            response_ready <= 1'b1;
            response_error <= 1'b1;
          end else if (raise_calibration) begin
            state <= RESPOND;
            response_ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          response_ready <= 1'b0;
          response_error <= 1'b0;
          response_data <= '0;
        end
      endcase
    end
  end

  // a response registered as the reset arrives is held back, the transfer is taken up again after it;
  // pready is given only in an access phase
  assign apb_pready = response_ready && apb_penable && !apb_reset && !apb_reset_q;
  assign apb_pslverr = response_error && apb_pready;
  assign apb_prdata = apb_pready ? response_data : '0;

  // configuration registers
  always_ff @(posedge pclk) begin
    if (apb_reset_q) begin
      kernel_select <= '0;
      cal_target <= '0;
      cal_tag <= '0;
      capture_index <= '0;
      for (int i = 0; i < 12; i++) begin
        phasor[i] <= '0;
      end
    end else begin
      if (setup && apb_pwrite && hit_kernel_select) begin
        kernel_select <= apb_pwdata[6:0];
      end
      if (accepted_write && hit_cal_target) begin
        cal_target <= apb_pwdata[6:0];
      end
      if (accepted_write && hit_cal_tag) begin
        cal_tag <= apb_pwdata[15:0];
      end
      if (accepted_write && hit_capture_index) begin
        capture_index <= apb_pwdata[9:0];
      end
      if (accepted_write && hit_phasor) begin
        phasor[phasor_index] <= apb_pwdata[23:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      phasor_table[24 * i +: 24] = phasor[i];
    end
  end

  // window data has no reset, the core may still be writing it out after an apb reset
  always_ff @(posedge pclk) begin
    if (accepted_write && hit_window_data) begin
      window_data[window_index] <= apb_pwdata;
    end else if (command_answered && (command_kind == COMMAND_WINDOW_READ) && !command_response_error) begin
      for (int j = 0; j < 4; j++) begin
        window_data[j] <= window_read_data[32 * j +: 32];
      end
    end
  end

  assign window_write_data = {window_data[3], window_data[2], window_data[1], window_data[0]};

  always_ff @(posedge pclk) begin
    if (apb_reset_q) begin
      capture_high <= '0;
    end else if (command_answered && (command_kind == COMMAND_CAPTURE_READ) && !command_response_error) begin
      capture_high <= capture_read_data[63:32];
    end
  end

  // calibration status
  always_ff @(posedge pclk) begin
    if (apb_reset_q) begin
      busy <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      short_burst <= 1'b0;
      term_error <= '0;
      cal_cycles <= '0;
    end else if (raise_calibration) begin
      busy <= 1'b1;
      done <= 1'b0;
      aborted <= 1'b0;
      short_burst <= 1'b0;
      term_error <= '0;
    end else if (busy && core_reset_seen) begin
      busy <= 1'b0;
      aborted <= 1'b1;
    end else if (busy && calibration_answered) begin
      busy <= 1'b0;
      if (calibration_response_error) begin
        aborted <= 1'b1;
      end else begin
        done <= response_wrote;
        aborted <= response_aborted;
        short_burst <= response_short_burst;
        term_error <= response_term_error;
        if (response_wrote) begin
          cal_cycles <= response_cycles;
        end
      end
    end
  end

  // both responders restart after either reset
  always_ff @(posedge clk) begin
    apb_reset_core <= apb_reset_synced;
    apb_reset_core_previous <= apb_reset_core;
  end

  assign responder_reset = core_reset_q || apb_reset_core;

  command_responder u_command_responder (
    .clk                  (clk),
    .reset                (responder_reset),
    .request              (command_request_core),
    .command_kind         (command_kind),
    .command_operand      (command_operand),
    .acknowledge          (command_acknowledge),
    .response_error       (command_response_error),
    .load_request         (load_request),
    .load_entry           (load_entry),
    .load_done            (load_done),
    .window_request       (window_request),
    .window_write         (window_write),
    .window_entry         (window_entry),
    .window_done          (window_done),
    .capture_read_request (capture_read_request),
    .capture_read_index   (capture_read_index),
    .capture_read_done    (capture_read_done),
    .calibration_busy     (calibration_busy),
    .abort_request        (abort_request),
    .calibration_open     (calibration_open)
  );

  calibration_responder u_calibration_responder (
    .clk                    (clk),
    .reset                  (responder_reset),
    .request                (calibration_request_core),
    .abort_request          (abort_request),
    .acknowledge            (calibration_acknowledge),
    .response_error         (calibration_response_error),
    .calibration_open       (calibration_open),
    .cal_start              (cal_start),
    .abort_engine           (abort_engine),
    .calibration_busy       (calibration_busy),
    .cal_done               (cal_done),
    .cal_result_wrote       (cal_result_wrote),
    .cal_result_aborted     (cal_result_aborted),
    .cal_result_short_burst (cal_result_short_burst),
    .cal_result_term_error  (cal_result_term_error),
    .cal_result_cycles      (cal_result_cycles),
    .response_wrote         (response_wrote),
    .response_aborted       (response_aborted),
    .response_short_burst   (response_short_burst),
    .response_term_error    (response_term_error),
    .response_cycles        (response_cycles)
  );

  // the apb reset ends a running calibration on its first core cycle
  assign cal_abort = abort_engine || (apb_reset_core && !apb_reset_core_previous);

endmodule
