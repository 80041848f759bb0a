Release 1.3 placeholder for the register clock gating: one comment in the unit clock gate, so that make gated-source has a patch on rtl/ to apply; the clock gating patch replaces this file

diff --git a/rtl/clock_gate.sv b/rtl/clock_gate.sv
--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -7,6 +7,7 @@
   output logic clk_gated
 );
 
+  // Enable latched while clk is low
   ICGx2_ASAP7_75t_SL u_icg (
     .CLK  (clk),
     .ENA  (enable),
