`timescale 1ns/1ps

module response_hold_tb;

  localparam logic [127:0] ENTRY = 128'h4444_4444_3333_3333_5555_5555_1111_1111;
  localparam logic [127:0] MARKER = 128'h8888_8888_7777_7777_6666_6666_2222_2222;
  localparam int BURST_WORDS = 16;
  localparam int CAPTURE_WORDS = 4;
  localparam logic [8:0] STATUS_ABORTED = 9'h004;
  localparam logic [8:0] STATUS_SHORT_BURST = 9'h008;
  localparam real ACKNOWLEDGE_TIMEOUT_NS = 3000.0;

  int clk_ps = 833;
  int clk_high_ps;
  real rst_low_ns = 50.0;
  int kind = 0;
  int first_ps = 0;
  int last_ps = 30000;
  int step_ps = 50;
  string kind_name;

  `include "bench_common.svh"

  // clk
  // The clk phases are whole picoseconds, so that the period is exactly 833 ps and not
  // rounded per half period.
  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    clk_high_ps = clk_ps / 2;
    forever begin
      #(real'(clk_ps - clk_high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // stream with a short burst on request
  int burst_left = 0;
  int stream_count = 0;

  always @(negedge clk) begin
    stream_count++;
    south_data <= {16'hA5C3, 16'(stream_count)};
    west_data <= {16'h3C5A, 16'(stream_count)};
    south_burst <= burst_left > 0;
    if (burst_left > 0)
      burst_left--;
  end

  // answers as they stood when their acknowledge rose
  // Only the first rise after the request counts. A responder that a reset has dropped can
  // raise its acknowledge again for the same request, while the apb side, which never saw
  // it fall, still takes the answer as the first.
  bit           command_held = 0;
  bit           command_acknowledge_last = 0;
  real          command_rise_ns;
  logic         command_error_at_rise;
  logic [127:0] window_at_rise;
  logic [63:0]  capture_at_rise;

  bit           calibration_held = 0;
  bit           calibration_acknowledge_last = 0;
  real          calibration_rise_ns;
  logic [22:0]  calibration_at_rise;

  logic [22:0]  calibration_answer;

  assign calibration_answer = {dut.u_apb_control.u_calibration_responder.response_error,
                               dut.u_apb_control.u_calibration_responder.response_wrote,
                               dut.u_apb_control.u_calibration_responder.response_aborted,
                               dut.u_apb_control.u_calibration_responder.response_short_burst,
                               dut.u_apb_control.u_calibration_responder.response_term_error,
                               dut.u_apb_control.u_calibration_responder.response_cycles};

  always @(posedge pclk) begin
    if (dut.u_apb_control.raise_command)
      command_held = 0;
    if (dut.u_apb_control.raise_calibration)
      calibration_held = 0;
  end

  always @(negedge clk) begin
    if (dut.u_apb_control.u_command_responder.acknowledge && !command_acknowledge_last && !command_held) begin
      command_held = 1;
      command_rise_ns = $realtime - real'(clk_high_ps) / 1000.0;
      command_error_at_rise = dut.u_apb_control.u_command_responder.response_error;
      window_at_rise = dut.u_kernel_bank.window_read_data;
      capture_at_rise = dut.u_calibration.u_capture.capture_read_data;
    end
    command_acknowledge_last = dut.u_apb_control.u_command_responder.acknowledge;
    if (dut.u_apb_control.u_calibration_responder.acknowledge && !calibration_acknowledge_last && !calibration_held) begin
      calibration_held = 1;
      calibration_rise_ns = $realtime - real'(clk_high_ps) / 1000.0;
      calibration_at_rise = calibration_answer;
    end
    calibration_acknowledge_last = dut.u_apb_control.u_calibration_responder.acknowledge;
  end

  // answers taken by the apb side
  bit  hold_fault = 0;
  int  takes = 0;
  real offset_ns = 0.0;

  always @(posedge pclk) begin
    logic error;
    if (dut.u_apb_control.command_answered && !dut.u_apb_control.apb_reset_q) begin
      takes++;
      error = dut.u_apb_control.u_command_responder.response_error;
      if (!command_held) begin
        hold_fault = 1;
        $display("offset %0.2f ns: command answer taken at %0.3f ns without an acknowledge rise", offset_ns, $realtime);
      end else if (error !== command_error_at_rise) begin
        hold_fault = 1;
        $display("offset %0.2f ns: response_error taken %b at %0.3f ns, %0.3f ns after the acknowledge rose with %b",
                 offset_ns, error, $realtime, $realtime - command_rise_ns, command_error_at_rise);
      end else if (!error && dut.u_apb_control.command_kind == 3'd1
                   && dut.u_kernel_bank.window_read_data !== window_at_rise) begin
        hold_fault = 1;
        $display("offset %0.2f ns: window data taken %h at %0.3f ns, %h when the acknowledge rose",
                 offset_ns, dut.u_kernel_bank.window_read_data, $realtime, window_at_rise);
      end else if (!error && dut.u_apb_control.command_kind == 3'd3
                   && dut.u_calibration.u_capture.capture_read_data !== capture_at_rise) begin
        hold_fault = 1;
        $display("offset %0.2f ns: capture data taken %h at %0.3f ns, %h when the acknowledge rose",
                 offset_ns, dut.u_calibration.u_capture.capture_read_data, $realtime, capture_at_rise);
      end
    end
  end

  // Without an error the whole result is taken, CAL_CYCLES only when the entry was written.
  always @(posedge pclk) begin
    logic [22:0] mask;
    if (dut.u_apb_control.busy && dut.u_apb_control.calibration_answered
        && !dut.u_apb_control.core_reset_seen && !dut.u_apb_control.apb_reset_q) begin
      takes++;
      mask = calibration_answer[22] ? 23'h40_0000 : calibration_answer[21] ? 23'h7F_FFFF : 23'h7F_0000;
      if (!calibration_held) begin
        hold_fault = 1;
        $display("offset %0.2f ns: calibration answer taken at %0.3f ns without an acknowledge rise", offset_ns, $realtime);
      end else if ((calibration_answer & mask) !== (calibration_at_rise & mask)) begin
        hold_fault = 1;
        $display("offset %0.2f ns: calibration answer taken %h at %0.3f ns, %0.3f ns after the acknowledge rose with %h (error, wrote, aborted, short burst, term error, cycles)",
                 offset_ns, calibration_answer, $realtime, $realtime - calibration_rise_ns, calibration_at_rise);
      end
    end
  end

  // core reset offset after the acknowledge rises
  bit acknowledge_seen;

  task automatic reset_after_acknowledge(int offset_ps);
    acknowledge_seen = 0;
    fork
      begin
        if (kind == 2)
          @(posedge dut.u_apb_control.u_calibration_responder.acknowledge);
        else
          @(posedge dut.u_apb_control.u_command_responder.acknowledge);
        acknowledge_seen = 1;
      end
      #(ACKNOWLEDGE_TIMEOUT_NS);
    join_any
    disable fork;
    if (acknowledge_seen) begin
      #(real'(offset_ps) / 1000.0);
      rst_n = 1'b0;
      #(rst_low_ns);
      rst_n = 1'b1;
    end
  endtask

  task automatic short_calibration(output bit slave_error);
    write_register(ADDR_CONTROL, 32'd1, slave_error);
    fork
      wait (dut.u_calibration.armed);
      #(ACKNOWLEDGE_TIMEOUT_NS);
    join_any
    disable fork;
    @(posedge clk);
    burst_left = BURST_WORDS;
  endtask

  task automatic wait_calibration_end(output logic [31:0] status);
    do read_register(ADDR_STATUS, status); while (status[0] === 1'b1);
  endtask

  initial begin
    bit slave_error;
    bit outcome_fault;
    bit setup_fault;
    bit completed_case;
    logic [31:0] status;
    logic [31:0] cycles;
    logic [127:0] window;
    logic [63:0] reference [CAPTURE_WORDS];
    logic [63:0] capture_last;
    logic [31:0] capture_low;
    logic [31:0] capture_high;
    int index;
    int faults;
    int cases;
    int completed;
    void'($value$plusargs("kind=%d", kind));
    void'($value$plusargs("rst_low_ns=%f", rst_low_ns));
    void'($value$plusargs("first_ps=%d", first_ps));
    void'($value$plusargs("last_ps=%d", last_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    kind_name = kind == 0 ? "window read" : kind == 1 ? "capture read" : "calibration end";
    faults = 0;
    cases = 0;
    completed = 0;

    power_up(1000.0);

    // entry 0 for the window reads
    if (kind == 0) begin
      setup_fault = 0;
      write_window(ENTRY);
      write_register(ADDR_WINDOW_CONTROL, 32'h100, slave_error);
      setup_fault |= slave_error;
      write_register(ADDR_WINDOW_CONTROL, 32'h000, slave_error);
      setup_fault |= slave_error;
      read_window(window);
      if (setup_fault || window !== ENTRY) begin
        $display("response hold: %s: setup failed, entry 0 reads %h", kind_name, window);
        $finish;
      end
    end

    // capture words for the capture reads
    // A short burst fills the first capture words, and each is read once without a reset
    // as the reference.
    if (kind == 1) begin
      short_calibration(slave_error);
      wait_calibration_end(status);
      setup_fault = slave_error || status[8:0] !== (STATUS_ABORTED | STATUS_SHORT_BURST);
      for (int i = 0; i < CAPTURE_WORDS; i++) begin
        write_register(ADDR_CAPTURE_INDEX, i, slave_error);
        apb_access(0, ADDR_CAPTURE_LOW, 32'h0, capture_low, slave_error);
        read_register(ADDR_CAPTURE_HIGH, capture_high);
        reference[i] = {capture_high, capture_low};
        setup_fault |= slave_error || $isunknown(reference[i]) || (i > 0 && reference[i] == reference[i - 1]);
        $display("capture word %0d: %h", i, reference[i]);
      end
      if (setup_fault) begin
        $display("response hold: %s: setup failed, STATUS %h after the short burst", kind_name, status);
        $finish;
      end
      capture_last = reference[CAPTURE_WORDS - 1];
    end
    if (hold_fault) begin
      $display("response hold: %s: setup failed, an answer changed under its acknowledge", kind_name);
      $finish;
    end

    for (int offset_ps = first_ps; offset_ps <= last_ps; offset_ps += step_ps) begin
      offset_ns = real'(offset_ps) / 1000.0;
      outcome_fault = 0;
      hold_fault = 0;
      takes = 0;

      if (kind == 0) begin
        write_window(MARKER);
        fork
          write_register(ADDR_WINDOW_CONTROL, 32'h000, slave_error);
          reset_after_acknowledge(offset_ps);
        join
        wait_core_reset_clear();
        read_window(window);

        // a cut read leaves the window data whole, old or new
        if (slave_error ? (window !== MARKER && window !== ENTRY) : (window !== ENTRY || takes != 1)) begin
          outcome_fault = 1;
          $display("offset %0.2f ns: window read ended with pslverr %b after %0d answers taken, WINDOW_DATA %h",
                   offset_ns, slave_error, takes, window);
        end
        completed_case = !slave_error;
      end

      // consecutive reads go to different words, so stale data shows
      if (kind == 1) begin
        index = cases % CAPTURE_WORDS;
        write_register(ADDR_CAPTURE_INDEX, index, slave_error);
        fork
          apb_access(0, ADDR_CAPTURE_LOW, 32'h0, capture_low, slave_error);
          reset_after_acknowledge(offset_ps);
        join
        wait_core_reset_clear();
        read_register(ADDR_CAPTURE_HIGH, capture_high);
        if (slave_error ? (capture_high !== capture_last[63:32] && capture_high !== reference[index][63:32])
                        : ({capture_high, capture_low} !== reference[index] || takes != 1)) begin
          outcome_fault = 1;
          $display("offset %0.2f ns: capture read of word %0d ended with pslverr %b after %0d answers taken, data %h %h, expected %h",
                   offset_ns, index, slave_error, takes, capture_high, capture_low, reference[index]);
        end
        if (!slave_error)
          capture_last = reference[index];
        completed_case = !slave_error;
      end

      // A short burst ends the calibration with a result of its own (ABORTED and SHORT_BURST),
      // which the error answer of a reset cannot give.
      if (kind == 2) begin
        short_calibration(slave_error);
        reset_after_acknowledge(offset_ps);
        wait_core_reset_clear();
        read_register(ADDR_STATUS, status);
        read_register(ADDR_CAL_CYCLES, cycles);
        completed_case = status[3] === 1'b1;
        if (slave_error || cycles !== 32'd0
            || !(status[8:0] === STATUS_ABORTED || (status[8:0] === (STATUS_ABORTED | STATUS_SHORT_BURST) && takes == 1))) begin
          outcome_fault = 1;
          $display("offset %0.2f ns: calibration ended with STATUS %h, CAL_CYCLES %h, ARM pslverr %b, %0d answers taken",
                   offset_ns, status, cycles, slave_error, takes);
        end
      end

      if (!acknowledge_seen) begin
        outcome_fault = 1;
        $display("offset %0.2f ns: no acknowledge rose", offset_ns);
      end
      cases++;
      completed += completed_case;
      faults += hold_fault || outcome_fault;
      #(10.0 * real'(clk_ps) / 1000.0);
    end
    $display("response hold: %s: %0d of %0d cases failed, %0d completed, %0d cut by the reset",
             kind_name, faults, cases, completed, cases - completed);
    $finish;
  end

endmodule
