--- a/rtl/tpd_lane_emit.sv
+++ b/rtl/tpd_lane_emit.sv
@@ -71,7 +71,7 @@
     logic               stage_first;
     logic [3:0]         stage_decision;
     logic signed [9:0]  stage_extrinsic [4];
-    logic signed [8:0]  halved;
+    logic [5:0]         rounded;
     logic [23:0]        written;
 
     // hold the decoded codeword over its 16 beats
@@ -261,16 +261,19 @@
         end
     end
 
-    // write-back: one fractional bit floored, saturated to -32..31
+    // write-back: halved, rounded away from zero, saturated to -31..31
+    // Halving a negative value by the shift already rounds it away from zero, so
+    // only an odd positive value adds one. Saturation compares the value before
+    // halving, beside the add rather than after it, to keep the stage short.
     always_comb begin
         for (int k = 0; k < 4; k++) begin
-            halved = 9'(stage_extrinsic[k] >>> 1);
-            if (halved > 9'sd31) begin
+            rounded = stage_extrinsic[k][6:1] + {5'd0, stage_extrinsic[k][0] & !stage_extrinsic[k][9]};
+            if (stage_extrinsic[k] > 10'sd60) begin
                 written[6*k +: 6] = 6'd31;
-            end else if (halved < -9'sd32) begin
-                written[6*k +: 6] = 6'b100000;
+            end else if (stage_extrinsic[k] < -10'sd60) begin
+                written[6*k +: 6] = 6'b100001;
             end else begin
-                written[6*k +: 6] = halved[5:0];
+                written[6*k +: 6] = rounded;
             end
         end
     end
