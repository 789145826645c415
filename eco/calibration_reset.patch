--- a/rtl/apb_control.sv
+++ b/rtl/apb_control.sv
@@ -210,6 +210,19 @@
   // read data
   logic [31:0] status;
   logic [31:0] read_value;
+  logic [23:0] phasor_read;
+
+  // The table is read entry by entry. A read by the four-bit index makes synthesis build
+  // sixteen entries, so that the index reaches each, and keep registers of the entries 12
+  // to 15 that no address writes.
+  always_comb begin
+    phasor_read = '0;
+    for (int i = 0; i < 12; i++) begin
+      if (phasor_index == 4'(i)) begin
+        phasor_read = phasor[i];
+      end
+    end
+  end
 
   assign status = {23'd0, core_reset_seen, 1'b0, term_error, short_burst, aborted, done, busy};
 
@@ -228,7 +241,7 @@
     end else if (hit_cal_cycles) begin
       read_value[15:0] = cal_cycles;
     end else if (hit_phasor) begin
-      read_value[23:0] = phasor[phasor_index];
+      read_value[23:0] = phasor_read;
     end else if (hit_window_data) begin
       read_value = window_data[window_index];
     end else if (hit_capture_index) begin
--- a/rtl/calibration_engine.sv
+++ b/rtl/calibration_engine.sv
@@ -230,7 +230,19 @@
   );
 
   // kernel entry
-  assign kernel_write_entry = cal_target;
-  assign kernel_write_data = {cal_tag, residual, taps};
+  // The target and tag are taken when the calibration starts. An APB reset clears
+  // CAL_TARGET and CAL_TAG at once, while its abort reaches the sequencer some clk cycles
+  // later, and a kernel write in between would otherwise go to entry 0 with tag 0. The
+  // registers have no reset, because the sequencer writes only after a start has loaded them.
+  logic [15:0] kernel_write_tag;
+
+  always_ff @(posedge clk) begin
+    if (cal_start) begin
+      kernel_write_entry <= cal_target;
+      kernel_write_tag <= cal_tag;
+    end
+  end
+
+  assign kernel_write_data = {kernel_write_tag, residual, taps};
 
 endmodule
--- a/tb/ladysmith_lin_tb.sv
+++ b/tb/ladysmith_lin_tb.sv
@@ -55,6 +55,9 @@
   localparam int PASS_CYCLES = 3 * 2 * BURST_WORDS;
   localparam int CALIBRATION_LIMIT = 8146;
   localparam real SLOW_CLK_NS = 100.0;
+  localparam int PRESETN_MINIMUM = 4;
+  localparam int APB_RESET_HOLD_EDGES = 4;
+  localparam int APB_RESET_ABORT_EDGES = 4;
 
   // ports
   logic clk = 1'b0;
@@ -1562,6 +1565,125 @@
     finish_run();
   endtask
 
+  localparam int APB_SWEEP_TARGET = 91;
+  localparam int APB_SWEEP_SPAN = 6;
+  localparam int SLOW_LEAD_CYCLES = 40;
+
+  // A minimum apb reset placed so that its abort reaches the sequencer offset clk edges after
+  // the kernel write (before it when negative). CAL_TARGET and CAL_TAG clear as the hold
+  // rises, a few edges before the abort arrives.
+  task automatic apb_reset_at_write(int offset, real clk_ns, output int result);
+    string where;
+    logic [31:0] status;
+    logic [127:0] got;
+    logic [127:0] old_entry;
+    logic [127:0] own_entry;
+    longint write_edge;
+    longint first_edge;
+    real hold_ns;
+    real pulse_ns;
+    int unchanged [4] = '{0, 1, 90, 92};
+    where = $sformatf("apb reset at kernel write %0d, clk %0.3f ns", offset, clk_ns);
+    old_entry = kernel_file[3];
+    own_entry = case_entry(CASE_WORKLOAD);
+    configure_case(CASE_WORKLOAD, APB_SWEEP_TARGET);
+    prepare_attempt(APB_SWEEP_TARGET, 1);
+    write_edge = burst_last_capture + reference_cycles;
+
+    // clk slows only for the last cycles before the write, to keep the run short. The
+    // engine counts cycles, so the write edge does not move.
+    if (clk_ns != period_ns) begin
+      while (cycle < write_edge - SLOW_LEAD_CYCLES)
+        @(negedge clk);
+      set_clk_period(clk_ns);
+      wait_clk(4);
+    end
+
+    // hold placed 0.3 of a clk cycle after the edge ahead of the first synchronizer stage
+    first_edge = write_edge + offset - (APB_RESET_ABORT_EDGES - 1);
+    hold_ns = edge_time(first_edge - 1) + 0.3 * clk_ns;
+    pulse_ns = hold_ns - 10.0 * APB_RESET_HOLD_EDGES;
+    align_pclk(pulse_ns);
+    @(posedge pclk);
+    if ($realtime < pulse_ns - 0.002 || $realtime > pulse_ns + 0.002)
+      report_error($sformatf("%s: pclk edge at %0.3f ns, placed at %0.3f ns", where, $realtime,
+                             pulse_ns));
+    presetn_pulse(PRESETN_MINIMUM);
+
+    // registers right after the reset
+    expect_register(ADDR_ID, ID_VALUE, {where, ": ID read first"});
+    read_status(status);
+    if (status !== '0)
+      report_error($sformatf("%s: STATUS %h after the apb reset, expected zero", where, status));
+    expect_register(ADDR_CAL_TARGET, '0, {where, ": CAL_TARGET"});
+    expect_register(ADDR_CAL_TAG, '0, {where, ": CAL_TAG"});
+
+    // entries, once the write edge has passed
+    while (cycle < write_edge + 8)
+      @(negedge clk);
+    window_read(APB_SWEEP_TARGET, got);
+    if (got === old_entry)
+      result = 0;
+    else if (got === own_entry)
+      result = 1;
+    else begin
+      report_error($sformatf("%s: entry %0d is %h, neither old %h nor the calibration's own %h",
+                             where, APB_SWEEP_TARGET, got, old_entry, own_entry));
+      result = 2;
+    end
+    // At -1 either entry is allowed, because the first synchronizer stage may miss the hold
+    // and the abort then arrives one edge later.
+    if (offset <= -2 && result == 1)
+      report_error($sformatf("%s: entry written, but the abort comes first", where));
+    if (offset >= 0 && result == 0)
+      report_error($sformatf("%s: entry not written, but the write comes first", where));
+    kernel_image[APB_SWEEP_TARGET] = got;
+
+    // a changed entry is put back, so the next offset shows its own fault
+    foreach (unchanged[i]) begin
+      logic [127:0] entry;
+      window_read(unchanged[i], entry);
+      if (entry !== kernel_image[unchanged[i]]) begin
+        report_error($sformatf("%s: entry %0d is %h, expected %h", where, unchanged[i], entry,
+                               kernel_image[unchanged[i]]));
+        window_write(unchanged[i], kernel_image[unchanged[i]]);
+      end
+    end
+    expect_status('0, 32'hFFFF_FFFF, {where, ": STATUS after the entry reads"});
+    $display("%s: outcome %0d (0 old entry, 1 new), STATUS %h", where, result, status);
+
+    if (clk_ns != period_ns) begin
+      set_clk_period(period_ns);
+      wait_clk(4);
+    end
+  endtask
+
+  task automatic apb_reset_write_sweep(real clk_ns);
+    int outcome [int];
+    int last_old;
+    int first_new;
+    for (int offset = -APB_SWEEP_SPAN; offset <= APB_SWEEP_SPAN; offset++)
+      apb_reset_at_write(offset, clk_ns, outcome[offset]);
+
+    // outcomes in order, old entry then new, one boundary
+    last_old = -100;
+    first_new = 100;
+    for (int offset = -APB_SWEEP_SPAN; offset <= APB_SWEEP_SPAN; offset++) begin
+      if (outcome[offset] == 0)
+        last_old = offset;
+      if (outcome[offset] == 1 && first_new == 100)
+        first_new = offset;
+    end
+    if (last_old == -100 || first_new == 100)
+      report_error($sformatf("apb reset sweep at clk %0.3f ns did not see both entries", clk_ns));
+    else if (last_old > first_new)
+      report_error($sformatf("apb reset sweep at clk %0.3f ns: old entry at %0d after new at %0d",
+                             clk_ns, last_old, first_new));
+    else
+      $display("apb reset at kernel write %0d is the last to keep the old entry, clk %0.3f ns",
+               last_old, clk_ns);
+  endtask
+
   task automatic run_kernel_write_reset();
     logic [31:0] status;
     logic [127:0] got;
@@ -1620,7 +1742,15 @@
     else
       $display("core reset pin at kernel write %0d is the last to stop the write", boundary);
     kernel_image[90] = got;
-    select_kernel(90);
+
+    // apb reset across the kernel write at both clock ratios
+    window_write(92, kernel_file[5]);
+    apb_reset_write_sweep(period_ns);
+    apb_reset_write_sweep(SLOW_CLK_NS);
+
+    // the next calibration is whole
+    calibrate(CASE_WORKLOAD, 93);
+    select_kernel(93);
     wait_clk(200);
     finish_run();
   endtask
@@ -1754,7 +1884,6 @@
 
   // resets of minimum length at clock ratios far from nominal
   localparam real NEAR_CLK_NS = 11.0;
-  localparam int PRESETN_MINIMUM = 4;
   localparam int ACCESS_CAPTURE_READ = 0;
   localparam int ACCESS_WINDOW_WRITE = 1;
   localparam int ACCESS_TAP_LOAD = 2;
@@ -2194,7 +2323,8 @@
     $readmemh("tests/cases/stream_saturation_expected.mem", stream_expected);
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    watchdog_ns = test_name == "reset_ratio" ? 1500000.0 : 400000.0;
+    watchdog_ns = test_name == "reset_ratio" || test_name == "kernel_write_reset" ? 1500000.0
+                                                                               : 400000.0;
     fork
       begin
         #(watchdog_ns);
