--- a/rtl/molding_tpd.sv
+++ b/rtl/molding_tpd.sv
@@ -87,6 +87,7 @@
     logic [3:0]  register_scale;
     logic [31:0] register_alpha;
     logic [47:0] register_beta;
+    logic        register_stop_off;
     logic        status_load;
     logic [2:0]  status_flags;
     logic [15:0] status_decoded;
@@ -109,6 +110,7 @@
         .llr_scale      (register_scale),
         .alpha          (register_alpha),
         .beta           (register_beta),
+        .early_stop_off (register_stop_off),
         .status_load    (status_load),
         .status_flags   (status_flags),
         .status_decoded (status_decoded),
@@ -121,6 +123,7 @@
     logic [3:0]  config_scale;
     logic [31:0] config_alpha;
     logic [47:0] config_beta;
+    logic        config_stop_off;
     logic        decoder_busy;
     logic        in_frame;
     logic        early_stop;
@@ -141,6 +144,7 @@
         .config_scale        (config_scale),
         .config_alpha        (config_alpha),
         .config_beta         (config_beta),
+        .config_stop_off     (config_stop_off),
         .status_busy         (decoder_busy),
         .status_in_frame     (in_frame),
         .status_stop         (early_stop),
@@ -150,6 +154,7 @@
         .register_scale      (register_scale),
         .register_alpha      (register_alpha),
         .register_beta       (register_beta),
+        .register_stop_off   (register_stop_off),
         .status_load         (status_load),
         .status_flags        (status_flags),
         .status_decoded_held (status_decoded),
@@ -255,6 +260,7 @@
         .config_count   (config_count),
         .config_alpha   (config_alpha),
         .config_beta    (config_beta),
+        .config_stop_off (config_stop_off),
         .frame_complete (frame_complete),
         .frame_pair     (frame_pair),
         .pair_full      (pair_full),
--- a/rtl/tpd_apb_regs.sv
+++ b/rtl/tpd_apb_regs.sv
@@ -17,6 +17,7 @@
     output logic [3:0]  llr_scale,
     output logic [31:0] alpha,
     output logic [47:0] beta,
+    output logic        early_stop_off,
 
     input  logic        status_load,
     input  logic [2:0]  status_flags,
@@ -161,6 +162,16 @@
 
     assign beta = {beta_high, beta_low};
 
+    // CONTROL[12] loads on the CONTROL gate's enable but on the ungated clock,
+    // so that a spare flop can take it in a metal-only change
+    always_ff @(posedge apb_pclk or negedge reset_n) begin
+        if (!reset_n) begin
+            early_stop_off <= 1'b0;
+        end else if (write_control || !early_reset_n) begin
+            early_stop_off <= apb_pwdata[12];
+        end
+    end
+
     // STATUS and FRAME_COUNT, loaded from each status snapshot
     always_ff @(posedge status_clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -190,7 +201,7 @@
     always_comb begin
         case (1'b1)
             hit_id:          read_value = ID_VALUE;
-            hit_control:     read_value = {20'd0, llr_scale, 4'd0, count};
+            hit_control:     read_value = {19'd0, early_stop_off, llr_scale, 4'd0, count};
             hit_alpha:       read_value = alpha;
             hit_beta_low:    read_value = {2'd0, beta[23:18], 2'd0, beta[17:12], 2'd0, beta[11:6], 2'd0, beta[5:0]};
             hit_beta_high:   read_value = {2'd0, beta[47:42], 2'd0, beta[41:36], 2'd0, beta[35:30], 2'd0, beta[29:24]};
--- a/rtl/tpd_cdc.sv
+++ b/rtl/tpd_cdc.sv
@@ -13,6 +13,7 @@
     output logic [3:0]  config_scale,
     output logic [31:0] config_alpha,
     output logic [47:0] config_beta,
+    output logic        config_stop_off,
 
     input  logic        status_busy,
     input  logic        status_in_frame,
@@ -24,6 +25,7 @@
     input  logic [3:0]  register_scale,
     input  logic [31:0] register_alpha,
     input  logic [47:0] register_beta,
+    input  logic        register_stop_off,
 
     output logic        status_load,
     output logic [2:0]  status_flags,
@@ -110,6 +112,7 @@
     logic [3:0]  held_scale;
     logic [31:0] held_alpha;
     logic [47:0] held_beta;
+    logic        held_stop_off;
 
     assign copy_hold = copy_request_seen & ~copy_acknowledge & ~copy_loaded;
 
@@ -143,6 +146,15 @@
         held_beta <= register_beta;
     end
 
+    // The early-stop switch loads on the gate's enable but on the ungated
+    // clock, so that a spare flop can take it in a metal-only change, and
+    // likewise in the core below.
+    always_ff @(posedge apb_pclk) begin
+        if (copy_hold) begin
+            held_stop_off <= register_stop_off;
+        end
+    end
+
     // core copy register, with the half-iteration count clamped to 1..8
     logic [3:0] clamped_count;
 
@@ -170,6 +182,14 @@
         end
     end
 
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            config_stop_off <= 1'b0;
+        end else if (copy_complete || !early_reset_n) begin
+            config_stop_off <= held_stop_off;
+        end
+    end
+
     // status snapshot, core side: the holding register loads one cycle
     // before the request rises and stays until the acknowledge falls
     logic status_snapshot;
--- a/rtl/tpd_scheduler.sv
+++ b/rtl/tpd_scheduler.sv
@@ -11,6 +11,7 @@
     input  logic [3:0]  config_count,
     input  logic [31:0] config_alpha,
     input  logic [47:0] config_beta,
+    input  logic        config_stop_off,
     input  logic        frame_complete,
     input  logic        frame_pair,
     output logic [1:0]  pair_full,
@@ -72,6 +73,7 @@
     logic [1:0][2:0]  pair_last;
     logic [1:0][31:0] pair_alpha;
     logic [1:0][47:0] pair_beta;
+    logic [1:0]       pair_stop_off;
     logic [1:0]       config_clk;
 
     for (genvar p = 0; p < 2; p++) begin : pair_config
@@ -93,7 +95,17 @@
             beta_register <= config_beta;
         end
 
+        // the early-stop switch, on the gate's enable but the ungated clock
+        logic stop_off_register;
+
+        always_ff @(posedge clk) begin
+            if (config_load && fill_pair == 1'(p)) begin
+                stop_off_register <= config_stop_off;
+            end
+        end
+
         assign pair_last[p] = last_register;
+        assign pair_stop_off[p] = stop_off_register;
         assign pair_alpha[p] = alpha_register;
         assign pair_beta[p] = beta_register;
     end
@@ -140,8 +152,10 @@
 
     // early stop: in the drain's last cycle, a half-iteration from the third
     // on (half counts the next one) whose codewords all settled makes the next
-    // one the frame's last, unless it is already
-    assign early_stop = draining & (drain_count == 6'd1) & (half >= 3'd3) & ~half_unsettled & ~final_half;
+    // one the frame's last, unless it is already or the frame was copied with
+    // the stop switched off
+    assign early_stop = draining & (drain_count == 6'd1) & (half >= 3'd3) & ~half_unsettled & ~final_half
+        & ~pair_stop_off[decode_pair];
 
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
