  localparam logic [127:0] ENTRY = 128'h6e14174dfbb40960076cfd4409c4faec;
  localparam int ENTRY_INDEX = 5;

  real clk_ns = 100.0;
  real rst_low_ns = 300.0;
  real presetn_low_ns = 0.0;
  int kind = 0;
  int step = 2;

  // clk
  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    forever begin
      #(clk_ns / 2.0) clk = !clk;
    end
  end

  // CORE_RESET as the apb side sees it when the transfer is taken up
  logic seen_at_setup;
  always @(posedge pclk)
    if (dut.u_apb_control.setup)
      seen_at_setup <= dut.u_apb_control.core_reset_seen;

  // The presetn minimum is four clk cycles plus three pclk cycles, and never less than
  // four pclk cycles.
  function automatic real presetn_minimum_ns(real clock_ns);
    real minimum;
    minimum = 4.0 * clock_ns + 30.0;
    return minimum < 40.0 ? 40.0 : minimum;
  endfunction

  // plusargs, with presetn at its minimum unless given
  function automatic void read_reset_settings();
    void'($value$plusargs("kind=%d", kind));
    void'($value$plusargs("rst_low_ns=%f", rst_low_ns));
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("clk_ns=%f", clk_ns));
    if (!$value$plusargs("presetn_ns=%f", presetn_low_ns))
      presetn_low_ns = presetn_minimum_ns(clk_ns);
  endfunction

  // power-up, with the entry that KERNEL_SELECT loads in the window
  task automatic power_up_with_entry();
    bit slave_error;
    power_up(4000.0);
    write_window(ENTRY);
    write_register(ADDR_WINDOW_CONTROL, 32'h100 | ENTRY_INDEX, slave_error);
  endtask

  // ARM, and STATUS 20 clk cycles later
  task automatic arm(output bit slave_error, output logic arm_seen, output logic [31:0] status);
    write_register(ADDR_CONTROL, 32'd1, slave_error);
    arm_seen = seen_at_setup;
    #(20.0 * clk_ns);
    read_register(ADDR_STATUS, status);
  endtask
