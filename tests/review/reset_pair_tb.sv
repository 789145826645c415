`timescale 1ns/1ps

module reset_pair_tb;

  int mode = 0;
  int first_offset = 0;
  int last_offset = 700;

  `include "bench_common.svh"
  `include "reset_bench.svh"

  // responder resets after the transfer was taken up
  bit watching = 0;
  int late_resets = 0;
  always @(posedge clk)
    if (watching && dut.u_apb_control.responder_reset)
      late_resets++;

  task automatic presetn_pulse();
    presetn = 1'b0;
    #(presetn_low_ns);
    presetn = 1'b1;
  endtask

  // Mode 0 drops presetn offset ns after rst_n falls, across the whole core reset. Mode 1
  // gives a first presetn pulse and a second one offset ns after the first ends.
  initial begin
    bit slave_error;
    logic [31:0] status;
    int faults;
    int cases;
    int clean_faults;
    int refused_in_core_reset;
    logic arm_seen;
    read_reset_settings();
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));

    faults = 0;
    cases = 0;
    clean_faults = 0;
    refused_in_core_reset = 0;

    power_up_with_entry();

    for (int offset = first_offset; offset <= last_offset; offset += step) begin
      @(posedge clk);
      #(clk_ns / 4.0);
      if (mode == 0) begin
        fork
          begin
            rst_n = 1'b0;
            #(rst_low_ns);
            rst_n = 1'b1;
          end
          begin
            #(real'(offset));
            presetn_pulse();
          end
        join
      end else begin
        presetn_pulse();
        #(real'(offset));
        presetn_pulse();
      end

      // access in the first cycle after the later reset
      if (kind == 0) begin
        write_register(ADDR_KERNEL_SELECT, ENTRY_INDEX, slave_error);
        watching = 1;
        late_resets = 0;
        #(20.0 * clk_ns);
        watching = 0;
        cases++;
        if (slave_error || dut.u_kernel_bank.active_taps !== ENTRY[95:0]) begin
          faults++;
          clean_faults += !seen_at_setup;
          refused_in_core_reset += seen_at_setup && slave_error;
          if (!seen_at_setup)
            $display("offset %0d ns: KERNEL_SELECT taken up with CORE_RESET clear ended with pslverr %b after %0d waits, active taps %h, %0d responder reset cycles after",
                     offset, slave_error, waits, dut.u_kernel_bank.active_taps, late_resets);
        end
      end else begin
        arm(slave_error, arm_seen, status);
        cases++;
        if (slave_error || status[7:0] !== 8'h01) begin
          faults++;
          clean_faults += !arm_seen;
          refused_in_core_reset += arm_seen && slave_error;
          if (!arm_seen)
            $display("offset %0d ns: ARM taken up with CORE_RESET clear ended with pslverr %b after %0d waits, STATUS then %h",
                     offset, slave_error, waits, status);
        end
        if (status[0])
          write_register(ADDR_CONTROL, 32'd2, slave_error);
      end
      // a refused access leaves the core reset's own wait, so the next case starts clean
      wait_core_reset_clear();
      #(10.0 * clk_ns);
    end
    $display("reset pair: mode %0d clk %0.1f ns presetn %0.1f ns kind %0d: %0d of %0d cases failed, %0d taken up with CORE_RESET clear, %0d refused while CORE_RESET read 1",
             mode, clk_ns, presetn_low_ns, kind, faults, cases, clean_faults, refused_in_core_reset);
    $finish;
  end

endmodule
