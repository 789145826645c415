`timescale 1ns/1ps

module hold_gap_tb;

  int first_offset = 150;
  int last_offset = 350;

  `include "bench_common.svh"
  `include "reset_bench.svh"

  // trace of the hand-over
  bit trace = 0;
  real trace_from = 0.0;
  real trace_to = 0.0;
  always @(negedge pclk) if (trace && $realtime >= trace_from && $realtime <= trace_to)
    $display("%9.1f rst_n %b presetn %b | apb_reset_q %b hold %b taken %b pending %b seen %b | core_reset_q %b synced %b core %b | state %0d req %b req_core %b ack %b | psel %b pen %b pready %b pslverr %b",
             $realtime, rst_n, presetn, dut.u_apb_control.apb_reset_q, dut.u_apb_control.apb_reset_hold,
             dut.u_apb_control.apb_reset_taken, dut.u_apb_control.apb_reset_pending,
             dut.u_apb_control.core_reset_seen, dut.u_apb_control.core_reset_q,
             dut.u_apb_control.apb_reset_synced, dut.u_apb_control.apb_reset_core,
             dut.u_apb_control.state, kind == 1 ? dut.u_apb_control.calibration_request : dut.u_apb_control.command_request,
             kind == 1 ? dut.u_apb_control.calibration_request_core : dut.u_apb_control.command_request_core,
             kind == 1 ? dut.u_apb_control.calibration_acknowledge : dut.u_apb_control.command_acknowledge,
             apb_psel, apb_penable, apb_pready, apb_pslverr);

  initial begin
    bit slave_error;
    logic [31:0] status;
    int faults;
    int cases;
    int clean_faults;
    logic arm_seen;
    real edge_time;
    read_reset_settings();
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    trace = $test$plusargs("trace");

    faults = 0;
    cases = 0;
    clean_faults = 0;

    power_up_with_entry();

    for (int offset = first_offset; offset <= last_offset; offset += step) begin
      // core reset, released at a fixed place against clk
      @(posedge clk);
      edge_time = $realtime;
      #(clk_ns / 4.0);
      rst_n = 1'b0;
      #(rst_low_ns);
      rst_n = 1'b1;

      // apb reset, presetn falls offset ns after rst_n rises
      #(real'(offset));
      if (trace) begin
        trace_from = $realtime - 60.0;
        trace_to = $realtime + 900.0;
      end
      presetn = 1'b0;
      #(presetn_low_ns);
      presetn = 1'b1;

      // access in the first cycle after the reset
      if (kind == 0) begin
        write_register(ADDR_KERNEL_SELECT, ENTRY_INDEX, slave_error);
        #(20.0 * clk_ns);
        cases++;
        if (slave_error || dut.u_kernel_bank.active_taps !== ENTRY[95:0]) begin
          faults++;
          clean_faults += !seen_at_setup;
          $display("offset %0d ns: CORE_RESET %b at setup, KERNEL_SELECT after the resets ended with pslverr %b after %0d waits, active taps %h",
                   offset, seen_at_setup, slave_error, waits, dut.u_kernel_bank.active_taps);
        end
      end else begin
        arm(slave_error, arm_seen, status);
        cases++;
        if (slave_error || status[7:0] !== 8'h01) begin
          faults++;
          clean_faults += !arm_seen;
          $display("offset %0d ns: CORE_RESET %b at setup, ARM after the resets ended with pslverr %b after %0d waits, STATUS then %h",
                   offset, arm_seen, slave_error, waits, status);
        end
        if (status[0])
          write_register(ADDR_CONTROL, 32'd2, slave_error);
      end
      #(10.0 * clk_ns);
    end
    $display("clk %0.1f ns presetn %0.1f ns kind %0d: %0d of %0d cases failed, %0d of them taken up with CORE_RESET clear",
             clk_ns, presetn_low_ns, kind, faults, cases, clean_faults);
    $finish;
  end

endmodule
