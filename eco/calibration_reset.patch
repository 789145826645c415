--- a/rtl/apb_control.sv
+++ b/rtl/apb_control.sv
@@ -151,9 +151,12 @@
   );
 
   // An apb reset is held toward the core side until the core side has taken it up, since
-  // a reset shorter than a clk cycle can fall between two clk edges.
+  // a reset shorter than a clk cycle can fall between two clk edges. A core reset seen on
+  // this side ends the hold too: the core side is then in reset itself, and at power-up,
+  // where the answer synchronizer has no reset, it gives the hold a known value however
+  // short the apb reset was.
   always_ff @(posedge pclk) begin
-    apb_reset_hold <= apb_reset_q || (apb_reset_hold && !apb_reset_taken);
+    apb_reset_hold <= apb_reset_q || (apb_reset_hold && !apb_reset_taken && !core_reset_seen);
   end
 
   assign apb_reset_pending = apb_reset_hold || apb_reset_taken;
@@ -210,6 +213,19 @@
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
 
@@ -228,7 +244,7 @@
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
