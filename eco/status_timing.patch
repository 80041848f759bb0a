Release 1.4: STATUS and the START check at the specification's edges

diff --git a/rtl/block_control.sv b/rtl/block_control.sv
index 5d23a52..16b8c61 100644
--- a/rtl/block_control.sv
+++ b/rtl/block_control.sv
@@ -69,6 +69,9 @@ module block_control #(
   localparam logic [3:0] ABANDONED = 4'd4;
 
   logic        running;
+  // Keep the binary phase encoding. Synthesis would recode it as a state machine once STATUS reads it through the
+  // look-ahead, and the ECO finds the released phase flops by name.
+  (* fsm_encoding = "none" *)
   logic [2:0]  phase;
   logic        start_seen;
   logic [11:0] block_cycle;
@@ -89,6 +92,8 @@ module block_control #(
   logic        pass_begin;
   logic        rejecting;
   logic        abandoning;
+  logic        start_abandoned;
+  logic        status_idle;
 
   // Decode the phase
   assign capturing = phase == CAPTURE;
@@ -225,10 +230,32 @@ module block_control #(
   assign table_busy = busy_window || pass_begin;
   assign pass_running = pass_active || pass_begin;
 
+  // Show each status change from the edge of its event. The sequencer loads a start, a capture end, an accepted
+  // lag and an abandon one edge later, so STATUS and the start check also count those still in flight. A start
+  // taken in the drain is abandoned at once.
+  assign start_abandoned = start && abandon_request;
+  assign status_idle = rejecting || abandoning || start_abandoned;
+  assign block_running = (running || start) && !status_idle;
+
+  always_comb begin
+    block_phase = phase;
+    if (start) begin
+      block_phase = CAPTURE;
+    end
+    if (capturing && capture_done) begin
+      block_phase = ALIGNMENT;
+    end
+    if (pass_begin) begin
+      block_phase = UPDATE;
+    end
+    if (status_idle) begin
+      block_phase = IDLE;
+    end
+  end
+
+  assign block_outcome = (abandoning || start_abandoned) ? ABANDONED : rejecting ? align_outcome : outcome;
+
   // Show a rejected lag from the align_done edge
-  assign block_running = running && !rejecting;
-  assign block_phase = rejecting ? IDLE : phase;
-  assign block_outcome = rejecting ? align_outcome : outcome;
   assign delay_tau = rejecting ? align_tau : tau;
   assign delay_lag = rejecting ? align_lag : lag;
   assign peak_value = rejecting ? align_peak_value : peak;
