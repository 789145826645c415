--- a/rtl/calibration_responder.sv
+++ b/rtl/calibration_responder.sv
@@ -34,6 +34,7 @@
 
   state_t state;
   logic   start;
+  logic   restart;
   logic   start_pulse;
   logic   cancel;
 
@@ -42,11 +43,14 @@
   assign cancel = (state == READY) && request && abort_request;
   assign calibration_open = (state == RUNNING) || ((state == READY) && request);
 
+  // a given answer stands through a reset until its request falls
+  assign restart = reset && !((state == ANSWERED) && request);
+
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (restart) begin
       state <= BLOCKED;
       acknowledge <= 1'b0;
-    end else begin
+    end else if (!reset) begin
       case (state)
         BLOCKED: begin
           if (request) begin
--- a/rtl/command_responder.sv
+++ b/rtl/command_responder.sv
@@ -45,6 +45,7 @@
   logic   is_capture;
   logic   is_abort;
   logic   start;
+  logic   restart;
   logic   finished;
 
   assign is_load = command_kind == COMMAND_LOAD;
@@ -67,12 +68,16 @@
     end
   end
 
-  // a request still high after a reset is answered with an error and never run
+  // A reset leaves a given answer standing until its request falls, because the apb
+  // side can still take it. A request still high after a reset without an answer is
+  // answered with an error and never run.
+  assign restart = reset && !((state == ANSWERED) && request);
+
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (restart) begin
       state <= BLOCKED;
       acknowledge <= 1'b0;
-    end else begin
+    end else if (!reset) begin
       case (state)
         BLOCKED: begin
           if (request) begin
