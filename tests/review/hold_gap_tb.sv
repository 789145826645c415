`timescale 1ns/1ps

module hold_gap_tb;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_KERNEL_SELECT = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW_CONTROL = 12'h060;
  localparam logic [11:0] ADDR_WINDOW_DATA = 12'h070;
  localparam logic [127:0] ENTRY = 128'h6e14174dfbb40960076cfd4409c4faec;
  localparam int ENTRY_INDEX = 5;

  real clk_ns = 100.0;
  real rst_low_ns = 300.0;
  real presetn_low_ns = 0.0;
  int kind = 0;
  int first_offset = 150;
  int last_offset = 350;
  int step = 2;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] east_data;
  logic [31:0] north_data;
  logic [7:0]  scan_out;

  ladysmith_lin dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .south_data  (32'd0),
    .south_burst (1'b0),
    .west_data   (32'd0),
    .east_data   (east_data),
    .north_data  (north_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    forever begin
      #(clk_ns / 2.0) clk = !clk;
    end
  end

  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // apb master, as in the release bench
  int waits;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 2000) begin
        $display("TRANSFER TIMEOUT %h", address);
        break;
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, output bit slave_error);
    logic [31:0] unused;
    apb_access(1, address, data, unused, slave_error);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    apb_access(0, address, 32'h0, data, slave_error);
  endtask

  task automatic wait_core_reset_clear();
    logic [31:0] status;
    do read_register(ADDR_STATUS, status); while (status[8]);
  endtask

  // CORE_RESET as the apb side sees it when the transfer is taken up
  logic seen_at_setup;
  always @(posedge pclk)
    if (dut.u_apb_control.setup)
      seen_at_setup <= dut.u_apb_control.core_reset_seen;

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
    void'($value$plusargs("kind=%d", kind));
    void'($value$plusargs("rst_low_ns=%f", rst_low_ns));
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    void'($value$plusargs("step=%d", step));
    trace = $test$plusargs("trace");

    // presetn at its minimum unless given
    void'($value$plusargs("clk_ns=%f", clk_ns));
    if (!$value$plusargs("presetn_ns=%f", presetn_low_ns)) begin
      presetn_low_ns = 4.0 * clk_ns + 30.0;
      if (presetn_low_ns < 40.0) begin
        presetn_low_ns = 40.0;
      end
    end

    faults = 0;
    cases = 0;
    clean_faults = 0;

    // bring-up with both resets long
    #1000;
    presetn = 1'b1;
    rst_n = 1'b1;
    #4000;
    wait_core_reset_clear();
    for (int j = 0; j < 4; j++)
      write_register(ADDR_WINDOW_DATA + 12'(4 * j), ENTRY[32 * j +: 32], slave_error);
    write_register(ADDR_WINDOW_CONTROL, 32'h100 | ENTRY_INDEX, slave_error);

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
        write_register(ADDR_CONTROL, 32'd1, slave_error);
        arm_seen = seen_at_setup;
        #(20.0 * clk_ns);
        read_register(ADDR_STATUS, status);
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
