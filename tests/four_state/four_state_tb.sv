`timescale 1ns/1ps

module four_state_tb;

  localparam logic [31:0] ID_VALUE = 32'h4C4E_0104;
  localparam real PCLK_NS = 10.0;
  localparam int PRESETN_MINIMUM = 4;
  localparam int PRESETN_ANSWER_CLK = 4;
  localparam int PRESETN_ANSWER_PCLK = 3;
  localparam int RST_N_MINIMUM_CLK = 2;

  real clk_period_ns = 0.833;
  real presetn_low_ns = 100.0;
  real rst_n_low_ns = 100.0;
  int  pready_timeout = 64;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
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
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = !clk;
  end

  always #(PCLK_NS / 2.0) pclk = !pclk;

  // edges taken with each reset asserted, so the checks follow the synchronizers
  int core_reset_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge pclk) begin
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
  end

  // checks
  // Outputs are sampled on the falling edge of each clock, away from the edges that
  // change them. During the resets the stream outputs must be exactly zero and no
  // transfer may complete.
  bit checking = 0;
  int samples = 0;
  int reads = 0;
  int unknowns = 0;
  int reset_faults = 0;
  int read_faults = 0;

  task automatic sample(string domain);
    logic [31:0] value [5];
    string       name [5] = '{"apb_pready", "apb_pslverr", "apb_prdata", "north_data", "east_data"};
    value = '{{31'd0, apb_pready}, {31'd0, apb_pslverr}, apb_prdata, north_data, east_data};
    samples++;
    foreach (value[i]) begin
      if ($isunknown(value[i])) begin
        if (unknowns < 10) begin
          $display("%0t: %s is %b on the %s falling edge", $time, name[i], value[i], domain);
        end
        unknowns++;
      end
    end
    if ((core_reset_edges >= 6 && (north_data !== '0 || east_data !== '0))
        || (apb_reset_edges >= 3 && apb_pready !== 1'b0)) begin
      if (reset_faults < 10) begin
        $display("%0t: in reset, north_data %h, east_data %h, apb_pready %b", $time,
                 north_data, east_data, apb_pready);
      end
      reset_faults++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample("clk");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample("pclk");
    end
  end

  // reset hand-over registers
  // Both resets have ended at the later of the third rising pclk edge after presetn rises
  // and the third rising clk edge after rst_n rises, when apb_reset_q and core_reset_q
  // have fallen. From then on none of these may be unknown. The responders' response
  // flags are left out, because they have no reset and are read only with their
  // acknowledge.
  localparam int REGISTERS = 33;
  string register_name [REGISTERS] = '{
    "u_reset_apb.first_stage", "u_reset_apb.second_stage",
    "u_reset_core.first_stage", "u_reset_core.second_stage",
    "apb_reset_q", "apb_reset_hold",
    "u_apb_reset_sync.first_stage", "apb_reset_synced", "apb_reset_core", "apb_reset_core_previous",
    "u_apb_reset_taken_sync.first_stage", "apb_reset_taken",
    "core_reset_q", "u_core_reset_sync.first_stage", "core_reset_seen",
    "state", "response_ready", "response_error", "busy",
    "command_request", "u_command_request_sync.first_stage", "command_request_core",
    "calibration_request", "u_calibration_request_sync.first_stage", "calibration_request_core",
    "u_command_acknowledge_sync.first_stage", "command_acknowledge_seen",
    "u_calibration_acknowledge_sync.first_stage", "calibration_acknowledge_seen",
    "u_command_responder.state", "u_command_responder.acknowledge",
    "u_calibration_responder.state", "u_calibration_responder.acknowledge"
  };
  bit resets_ended = 0;
  int register_unknowns [REGISTERS];
  real register_first_unknown [REGISTERS];

  task automatic sample_registers(string domain);
    logic [2:0] value [REGISTERS];
    value = '{
      {2'd0, dut.u_reset_apb.first_stage}, {2'd0, dut.u_reset_apb.second_stage},
      {2'd0, dut.u_reset_core.first_stage}, {2'd0, dut.u_reset_core.second_stage},
      {2'd0, dut.u_apb_control.apb_reset_q}, {2'd0, dut.u_apb_control.apb_reset_hold},
      {2'd0, dut.u_apb_control.u_apb_reset_sync.first_stage}, {2'd0, dut.u_apb_control.apb_reset_synced},
      {2'd0, dut.u_apb_control.apb_reset_core}, {2'd0, dut.u_apb_control.apb_reset_core_previous},
      {2'd0, dut.u_apb_control.u_apb_reset_taken_sync.first_stage}, {2'd0, dut.u_apb_control.apb_reset_taken},
      {2'd0, dut.u_apb_control.core_reset_q}, {2'd0, dut.u_apb_control.u_core_reset_sync.first_stage},
      {2'd0, dut.u_apb_control.core_reset_seen},
      dut.u_apb_control.state, {2'd0, dut.u_apb_control.response_ready},
      {2'd0, dut.u_apb_control.response_error}, {2'd0, dut.u_apb_control.busy},
      {2'd0, dut.u_apb_control.command_request},
      {2'd0, dut.u_apb_control.u_command_request_sync.first_stage},
      {2'd0, dut.u_apb_control.command_request_core},
      {2'd0, dut.u_apb_control.calibration_request},
      {2'd0, dut.u_apb_control.u_calibration_request_sync.first_stage},
      {2'd0, dut.u_apb_control.calibration_request_core},
      {2'd0, dut.u_apb_control.u_command_acknowledge_sync.first_stage},
      {2'd0, dut.u_apb_control.command_acknowledge_seen},
      {2'd0, dut.u_apb_control.u_calibration_acknowledge_sync.first_stage},
      {2'd0, dut.u_apb_control.calibration_acknowledge_seen},
      {1'b0, dut.u_apb_control.u_command_responder.state},
      {2'd0, dut.u_apb_control.u_command_responder.acknowledge},
      {1'b0, dut.u_apb_control.u_calibration_responder.state},
      {2'd0, dut.u_apb_control.u_calibration_responder.acknowledge}
    };
    foreach (value[i]) begin
      if ($isunknown(value[i])) begin
        if (register_unknowns[i] == 0) begin
          register_first_unknown[i] = $realtime;
          $display("%0t: %s is unknown on the %s falling edge after both resets", $time,
                   register_name[i], domain);
        end
        register_unknowns[i]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (resets_ended) begin
      sample_registers("clk");
    end
  end

  always @(negedge pclk) begin
    if (resets_ended) begin
      sample_registers("pclk");
    end
  end

  // apb read
  task automatic apb_read(logic [11:0] address, logic [31:0] expected, bit expect_error);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < pready_timeout);
    reads++;
    if (apb_pready !== 1'b1 || apb_prdata !== expected || apb_pslverr !== expect_error) begin
      $display("%0t: read of %h gave %h, pslverr %b, pready %b after %0d cycles", $time,
               address, apb_prdata, apb_pslverr, apb_pready, waited);
      read_faults++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    bit no_reset;
    bit below_minimum;
    string unknown_registers;
    string register_result;
    int register_count;
    real presetn_minimum_ns;
    real rst_n_minimum_ns;
    $timeformat(-9, 3, " ns", 0);
    no_reset = $test$plusargs("no_reset");
    below_minimum = $test$plusargs("below_minimum");
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    void'($value$plusargs("presetn_ns=%f", presetn_low_ns));

    // power-up resets at or above their minimum lengths
    presetn_minimum_ns = PRESETN_ANSWER_CLK * clk_period_ns + PRESETN_ANSWER_PCLK * PCLK_NS;
    if (presetn_minimum_ns < PRESETN_MINIMUM * PCLK_NS) begin
      presetn_minimum_ns = PRESETN_MINIMUM * PCLK_NS;
    end
    rst_n_minimum_ns = RST_N_MINIMUM_CLK * clk_period_ns;
    if (rst_n_minimum_ns < PRESETN_MINIMUM * PCLK_NS) begin
      rst_n_minimum_ns = PRESETN_MINIMUM * PCLK_NS;
    end
    if (!$value$plusargs("rst_n_ns=%f", rst_n_low_ns) && rst_n_low_ns < rst_n_minimum_ns) begin
      rst_n_low_ns = rst_n_minimum_ns;
    end

    // +below_minimum lets a short presetn pulse through, for the run that must fail
    if ((presetn_low_ns < presetn_minimum_ns - 0.001 && !below_minimum) || rst_n_low_ns < rst_n_minimum_ns - 0.001) begin
      $display("four state: FAIL, reset shorter than its minimum: presetn %0.1f ns of %0.1f ns, rst_n %0.1f ns of %0.1f ns",
               presetn_low_ns, presetn_minimum_ns, rst_n_low_ns, rst_n_minimum_ns);
      $fatal(1);
    end

    // The first transfer after the apb reset waits for it to cross to clk and back, 25 to 34
    // wait states at clk 100 ns, so the limit grows with the clk period.
    pready_timeout = 64 + $rtoi(8.0 * clk_period_ns / PCLK_NS);
    $display("clk %0.3f ns, presetn low %0.1f ns (minimum %0.1f ns), rst_n low %0.1f ns (minimum %0.1f ns), transfer limit %0d pclk cycles",
             clk_period_ns, presetn_low_ns, presetn_minimum_ns, rst_n_low_ns, rst_n_minimum_ns, pready_timeout);

    // Both resets fall together at a falling pclk edge and rise after their own lengths.
    // The first read starts in the first pclk cycle after presetn rises, and checking starts
    // once both resets have passed the synchronizers and unit registers.
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    fork
      if (!no_reset) begin
        presetn = 1'b0;
        #(presetn_low_ns);
        presetn = 1'b1;
        apb_read(12'h000, ID_VALUE, 0);
      end
      if (!no_reset) begin
        rst_n = 1'b0;
        #(rst_n_low_ns);
        rst_n = 1'b1;
      end
      begin
        fork
          repeat (6) @(posedge pclk);
          repeat (6) @(posedge clk);
        join
        checking = 1;
      end
      if (!no_reset) begin
        fork
          begin
            @(posedge presetn);
            repeat (3) @(posedge pclk);
          end
          begin
            @(posedge rst_n);
            repeat (3) @(posedge clk);
          end
        join
        resets_ended = 1;
      end
    join

    // quiet inputs, then a few reads once the core side is out of reset
    repeat (300) @(posedge clk);
    apb_read(12'h000, ID_VALUE, 0);
    apb_read(12'h008, 32'd0, 0);
    apb_read(12'h00C, 32'd0, 0);
    apb_read(12'h018, 32'd0, 0);
    apb_read(12'h020, 32'd0, 0);
    apb_read(12'h088, 32'd0, 0);
    apb_read(12'h004, 32'd0, 1);
    apb_read(12'h0FC, 32'd0, 1);
    repeat (100) @(posedge clk);

    // registers unknown after the resets
    unknown_registers = "";
    register_count = 0;
    foreach (register_name[i]) begin
      if (register_unknowns[i] > 0) begin
        if (register_count > 0) begin
          unknown_registers = {unknown_registers, ", "};
        end
        unknown_registers = {unknown_registers, register_name[i],
                             $sformatf(" from %0.1f ns", register_first_unknown[i])};
        register_count++;
      end
    end
    if (no_reset) begin
      register_result = "registers not checked";
    end else begin
      register_result = $sformatf("%0d of %0d registers unknown after the resets", register_count, REGISTERS);
    end
    if (register_count > 0) begin
      register_result = {register_result, " (", unknown_registers, ")"};
    end

    if (unknowns == 0 && reset_faults == 0 && read_faults == 0 && register_count == 0 && !no_reset) begin
      $display("four state: PASS, %0d samples, 0 unknown, %s, %0d reads", samples, register_result, reads);
    end else begin
      $display("four state: FAIL, %0d samples, %0d unknown, %0d wrong in reset, %0d reads wrong, %s",
               samples, unknowns, reset_faults, read_faults, register_result);
      $fatal(1);
    end
    $finish;
  end

endmodule
