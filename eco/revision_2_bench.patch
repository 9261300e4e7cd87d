diff -ru a/tb/tonbridge_sbr_tb.sv b/tb/tonbridge_sbr_tb.sv
--- a/tb/tonbridge_sbr_tb.sv	2026-12-24 23:31:45.261468332 +0000
+++ b/tb/tonbridge_sbr_tb.sv	2026-12-24 23:31:45.269740574 +0000
@@ -7,7 +7,7 @@
   localparam logic [3:0] NORMAL_LINE = 4'hA;
   localparam logic [3:0] END_LINE = 4'hE;
   localparam int LATENCY = 12;
-  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [3:0] METAL_REVISION = 4'd2;
 
   // one cycle of a case file, in the order that model/stimulus.py writes
   typedef struct packed {
@@ -227,8 +227,8 @@
     if (!$value$plusargs("period_ns=%f", period_ns))
       $display("no +period_ns, using %0.3f ns", period_ns);
     if (!$value$plusargs("test=%s", test))
-      fail("no +test=NAME: the run names a case file tests/cases/NAME.hex");
-    path = {"tests/cases/", test, ".hex"};
+      fail("no +test=NAME: the run names a case file tests/cases/revision_2/NAME.hex");
+    path = {"tests/cases/revision_2/", test, ".hex"};
     $readmemh(path, memory);
     line = memory[0];
     if (line.tag != NORMAL_LINE)
