diff -ru a/rtl/sbr_config_ring.sv b/rtl/sbr_config_ring.sv
--- a/rtl/sbr_config_ring.sv	2026-12-24 23:23:17.467512539 +0000
+++ b/rtl/sbr_config_ring.sv	2026-12-24 23:59:38.867304056 +0000
@@ -1,5 +1,6 @@
 module sbr_config_ring #(
-  parameter int TAPS = 5
+  parameter int          TAPS           = 5,
+  parameter logic [3:0]  METAL_REVISION = 4'd0
 ) (
   input  logic        clk,
   input  logic        reset_n,
@@ -22,6 +23,7 @@
   input  logic [4:0]  index,
   input  logic        index_known,
   input  logic [3:0]  metal_revision,
+  input  logic        clipped,
   output logic        write_a_valid,
   output logic [5:0]  write_a_index,
   output logic [9:0]  write_a_data,
@@ -104,6 +106,8 @@
   logic [1:0]  step_data;
   logic        config_enable;
   logic        config_clk;
+  logic        status_write;
+  logic        saturated;
 
   // flit register of the parser
   always_ff @(posedge clk) begin
@@ -186,7 +190,8 @@
   assign tap_space = register_space && !register_index[5];
   assign control_space = register_space && register_index[5];
   assign tap_present = (register_index[2:0] < 3'(TAPS));
-  assign control_writable = (register_index[4:2] == 3'd0) || (register_index[4:0] == 5'h05);
+  assign control_writable = (register_index[4:2] == 3'd0) || (register_index[4:0] == 5'h05)
+                         || ((METAL_REVISION >= 4'd2) && (register_index[4:0] == 5'h04));
   assign writable = (tap_space && tap_present) || (control_space && control_writable);
   assign tap_extended = {{6{tap_read_value[9]}}, tap_read_value};
 
@@ -200,7 +205,7 @@
         SKEW1_ADDRESS: register_value = {10'd0, skew1};
         MODE_ADDRESS: register_value = {12'd0, enable, run, east_end, west_end};
         CAPTURE_ADDRESS: register_value = {13'd0, capture_done, capture_running, capture_armed};
-        STATUS_ADDRESS: register_value = {metal_revision, 4'(TAPS), 2'd0, index_known, index};
+        STATUS_ADDRESS: register_value = {metal_revision, 4'(TAPS), 1'b0, saturated, index_known, index};
         STEP_ADDRESS: register_value = {14'd0, step};
         default: register_value = 16'd0;
       endcase
@@ -302,6 +307,25 @@
   assign mode_data = hit_b_mode ? write_b_data[3:0] : write_a_data[3:0];
   assign step_data = hit_b_step ? write_b_data[1:0] : write_a_data[1:0];
 
+  // any write to STATUS clears the saturation flag
+  assign status_write = (write_a_valid && (write_a_index == STATUS_ADDRESS))
+                     || (write_b_valid && (write_b_index == STATUS_ADDRESS));
+
+  // saturation flag of metal revision 2, where a set wins over a clear at one edge
+  if (METAL_REVISION >= 4'd2) begin : saturation_flag
+    always_ff @(posedge clk) begin
+      if (!reset_n) begin
+        saturated <= 1'b0;
+      end else if (clipped) begin
+        saturated <= 1'b1;
+      end else if (status_write) begin
+        saturated <= 1'b0;
+      end
+    end
+  end else begin : no_saturation_flag
+    assign saturated = 1'b0;
+  end
+
   assign arm = hit_b_capture ? write_b_data[0] : (hit_a_capture && write_a_data[0]);
 
   assign config_enable = !reset_n || skew0_write || skew1_write || mode_write || step_write;
diff -ru a/rtl/sbr_recombiner.sv b/rtl/sbr_recombiner.sv
--- a/rtl/sbr_recombiner.sv	2026-12-24 23:23:17.468013769 +0000
+++ b/rtl/sbr_recombiner.sv	2026-12-24 23:23:17.661526601 +0000
@@ -5,12 +5,14 @@
   input  logic [1:0][20:0] y_upper,
   input  logic             y_valid,
   output logic [39:0]      north_sample,
-  output logic             north_valid
+  output logic             north_valid,
+  output logic             clipped
 );
 
   logic [3:0][21:0] band;
   logic             band_valid;
   logic [3:0][9:0]  rounded;
+  logic [3:0]       out_of_range;
 
   // sum and difference per position
   for (genvar p = 0; p < 2; p++) begin : position
@@ -48,8 +50,12 @@
     assign saturated = above ? 10'h1ff : (below ? 10'h200 : whole[9:0]);
 
     assign rounded[s] = saturated;
+    assign out_of_range[s] = above || below;
   end
 
+  // a valid sample that saturation forced, at the edge that registers it
+  assign clipped = band_valid && (out_of_range != 4'd0);
+
   always_ff @(posedge clk) begin
     north_sample <= rounded;
   end
diff -ru a/rtl/tonbridge_sbr.sv b/rtl/tonbridge_sbr.sv
--- a/rtl/tonbridge_sbr.sv	2026-12-24 23:23:17.468517454 +0000
+++ b/rtl/tonbridge_sbr.sv	2026-12-24 23:23:17.662024194 +0000
@@ -1,6 +1,6 @@
 module tonbridge_sbr #(
   parameter int         TAPS           = 7,
-  parameter logic [3:0] METAL_REVISION = 4'd1
+  parameter logic [3:0] METAL_REVISION = 4'd2
 ) (
   input  logic        clk_core,
   input  logic        rst_core_n,
@@ -104,6 +104,7 @@
   logic [1:0]                 step;
   logic                       arm;
   logic [3:0]                 metal_revision;
+  logic                       clipped;
 
   // scan chains are stitched after synthesis
   assign scan_out = 8'd0;
@@ -181,7 +182,8 @@
     .y_upper      (y_upper),
     .y_valid      (y_valid),
     .north_sample (north_sample),
-    .north_valid  (north_valid)
+    .north_valid  (north_valid),
+    .clipped      (clipped)
   );
 
   sbr_adaptation #(
@@ -297,7 +299,8 @@
   );
 
   sbr_config_ring #(
-    .TAPS (TAPS)
+    .TAPS           (TAPS),
+    .METAL_REVISION (METAL_REVISION)
   ) u_config_ring (
     .clk                  (clk_core),
     .reset_n              (reset_n[8]),
@@ -320,6 +323,7 @@
     .index                (index),
     .index_known          (index_known),
     .metal_revision       (metal_revision),
+    .clipped              (clipped),
     .write_a_valid        (write_a_valid),
     .write_a_index        (write_a_index),
     .write_a_data         (write_a_data),
