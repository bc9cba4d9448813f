--- a/rtl/molding_tpd.sv
+++ b/rtl/molding_tpd.sv
@@ -88,7 +88,7 @@
     logic [31:0] register_alpha;
     logic [47:0] register_beta;
     logic        status_load;
-    logic [1:0]  status_flags;
+    logic [2:0]  status_flags;
     logic [15:0] status_decoded;
     logic [15:0] status_dropped;
 
@@ -123,6 +123,7 @@
     logic [47:0] config_beta;
     logic        decoder_busy;
     logic        in_frame;
+    logic        early_stop;
     logic [15:0] frames_decoded;
     logic [15:0] frames_dropped;
 
@@ -142,6 +143,7 @@
         .config_beta         (config_beta),
         .status_busy         (decoder_busy),
         .status_in_frame     (in_frame),
+        .status_stop         (early_stop),
         .status_decoded      (frames_decoded),
         .status_dropped      (frames_dropped),
         .register_count      (register_count),
@@ -227,6 +229,7 @@
     logic [LANES-1:0]       result_first;
     logic [LANES-1:0][3:0]  result_decision;
     logic [LANES-1:0][23:0] result_extrinsic;
+    logic [LANES-1:0]       lane_unsettled;
     logic [3:0]             write_valid;
     logic [3:0]             write_order;
     logic [3:0]             write_part;
@@ -279,6 +282,8 @@
         .deliver_rows   (deliver_rows),
         .slot_free      (slot_free),
         .words_waiting  (words_waiting),
+        .unsettled      (lane_unsettled),
+        .early_stop     (early_stop),
         .busy           (decoder_busy)
     );
 
@@ -354,7 +359,8 @@
             .out_valid     (result_valid[j]),
             .out_first     (result_first[j]),
             .out_decision  (result_decision[j]),
-            .out_extrinsic (result_extrinsic[j])
+            .out_extrinsic (result_extrinsic[j]),
+            .out_unsettled (lane_unsettled[j])
         );
     end
 
--- a/rtl/tpd_apb_regs.sv
+++ b/rtl/tpd_apb_regs.sv
@@ -19,7 +19,7 @@
     output logic [47:0] beta,
 
     input  logic        status_load,
-    input  logic [1:0]  status_flags,
+    input  logic [2:0]  status_flags,
     input  logic [15:0] status_decoded,
     input  logic [15:0] status_dropped
 );
@@ -35,6 +35,7 @@
     localparam logic [31:0] ID_VALUE = 32'h5450_4401;
 
     logic [1:0]  status_q;
+    logic        status_stop;
     logic [31:0] frame_count_q;
 
     // address decode
@@ -56,7 +57,7 @@
     assign hit_beta_high = (apb_paddr == BETA_HIGH_ADDRESS);
     assign hit_status = (apb_paddr == STATUS_ADDRESS);
     assign hit_frame_count = (apb_paddr == FRAME_COUNT_ADDRESS);
-    assign hit_writable = hit_control | hit_alpha | hit_beta_low | hit_beta_high;
+    assign hit_writable = hit_control | hit_alpha | hit_beta_low | hit_beta_high | hit_status;
     assign hit_any = hit_writable | hit_id | hit_status | hit_frame_count;
     assign error = ~hit_any | (apb_pwrite & ~hit_writable);
 
@@ -66,12 +67,14 @@
     logic write_alpha;
     logic write_beta_low;
     logic write_beta_high;
+    logic clear_stop;
 
     assign access = apb_psel & apb_penable & apb_pready;
     assign write_control = access & apb_pwrite & hit_control;
     assign write_alpha = access & apb_pwrite & hit_alpha;
     assign write_beta_low = access & apb_pwrite & hit_beta_low;
     assign write_beta_high = access & apb_pwrite & hit_beta_high;
+    assign clear_stop = access & apb_pwrite & hit_status & apb_pwdata[2];
 
     // each gate stays open during reset, so that the reset value reaches
     // these flops in simulation from any start state
@@ -164,11 +167,23 @@
             status_q <= 2'd0;
             frame_count_q <= 32'd0;
         end else begin
-            status_q <= status_flags;
+            status_q <= status_flags[1:0];
             frame_count_q <= {status_dropped, status_decoded};
         end
     end
 
+    // early stop, sticky until a write of 1 clears it; a snapshot that
+    // carries a stop at the same edge wins
+    always_ff @(posedge apb_pclk or negedge reset_n) begin
+        if (!reset_n) begin
+            status_stop <= 1'b0;
+        end else if (status_load && status_flags[2]) begin
+            status_stop <= 1'b1;
+        end else if (clear_stop) begin
+            status_stop <= 1'b0;
+        end
+    end
+
     // read data
     logic [31:0] read_value;
 
@@ -179,7 +194,7 @@
             hit_alpha:       read_value = alpha;
             hit_beta_low:    read_value = {2'd0, beta[23:18], 2'd0, beta[17:12], 2'd0, beta[11:6], 2'd0, beta[5:0]};
             hit_beta_high:   read_value = {2'd0, beta[47:42], 2'd0, beta[41:36], 2'd0, beta[35:30], 2'd0, beta[29:24]};
-            hit_status:      read_value = {30'd0, status_q};
+            hit_status:      read_value = {29'd0, status_stop, status_q};
             hit_frame_count: read_value = frame_count_q;
             default:         read_value = 32'd0;
         endcase
--- a/rtl/tpd_cdc.sv
+++ b/rtl/tpd_cdc.sv
@@ -16,6 +16,7 @@
 
     input  logic        status_busy,
     input  logic        status_in_frame,
+    input  logic        status_stop,
     input  logic [15:0] status_decoded,
     input  logic [15:0] status_dropped,
 
@@ -25,7 +26,7 @@
     input  logic [47:0] register_beta,
 
     output logic        status_load,
-    output logic [1:0]  status_flags,
+    output logic [2:0]  status_flags,
     output logic [15:0] status_decoded_held,
     output logic [15:0] status_dropped_held
 );
@@ -200,8 +201,20 @@
         .gated_clk (status_clk)
     );
 
+    // early stops since the last snapshot; one in the cycle of a load waits
+    // for the next snapshot
+    logic stop_pending;
+
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            stop_pending <= 1'b0;
+        end else begin
+            stop_pending <= status_stop | (stop_pending & ~status_snapshot);
+        end
+    end
+
     always_ff @(posedge status_clk) begin
-        status_flags <= {status_in_frame, status_busy};
+        status_flags <= {stop_pending, status_in_frame, status_busy};
         status_decoded_held <= status_decoded;
         status_dropped_held <= status_dropped;
     end
--- a/rtl/tpd_chase_lane.sv
+++ b/rtl/tpd_chase_lane.sv
@@ -11,7 +11,8 @@
     output logic        out_valid,
     output logic        out_first,
     output logic [3:0]  out_decision,
-    output logic [23:0] out_extrinsic
+    output logic [23:0] out_extrinsic,
+    output logic        out_unsettled
 );
 
     // Input beat c is taken in cycle c and leaves as output beat c in cycle c + LANE_LATENCY.
@@ -163,6 +164,16 @@
         .out_extrinsic              (out_extrinsic)
     );
 
+    // early stop: the hard input is no codeword, so the decision will differ
+    // from it or its syndrome is not zero
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            out_unsettled <= 1'b0;
+        end else begin
+            out_unsettled <= capture & ((capture_syndrome != 6'd0) | capture_parity);
+        end
+    end
+
     // Every check below waits until a reset has acted, so that a random start
     // state trips none of them. The flag drives nothing else and synthesis
     // removes it with the checks.
--- a/rtl/tpd_scheduler.sv
+++ b/rtl/tpd_scheduler.sv
@@ -42,6 +42,9 @@
     input  logic       slot_free,
     input  logic       words_waiting,
 
+    input  logic [LANES-1:0] unsettled,
+    output logic             early_stop,
+
     output logic busy
 );
 
@@ -67,7 +70,6 @@
     // configuration of each channel pair, loaded when its frame starts
     // filling and read only once the pair is full
     logic [1:0][2:0]  pair_last;
-    logic [1:0]       pair_rows;
     logic [1:0][31:0] pair_alpha;
     logic [1:0][47:0] pair_beta;
     logic [1:0]       config_clk;
@@ -81,20 +83,17 @@
         );
 
         logic [2:0]  last_register;
-        logic        rows_register;
         logic [31:0] alpha_register;
         logic [47:0] beta_register;
 
         // the count is already clamped to 1..8, so its last half-iteration fits three bits
         always_ff @(posedge config_clk[p]) begin
             last_register <= 3'(config_count - 4'd1);
-            rows_register <= config_count[0];
             alpha_register <= config_alpha;
             beta_register <= config_beta;
         end
 
         assign pair_last[p] = last_register;
-        assign pair_rows[p] = rows_register;
         assign pair_alpha[p] = alpha_register;
         assign pair_beta[p] = beta_register;
     end
@@ -121,6 +120,7 @@
     logic       frame_done;
     logic       next_frame;
     logic       output_group;
+    logic       half_unsettled;
 
     assign stripe = 4'(group / PARTS);
     assign part = 1'(group % PARTS);
@@ -138,6 +138,11 @@
     assign next_frame = pair_full[~decode_pair];
     assign output_group = issue & group_start & final_half;
 
+    // early stop: in the drain's last cycle, a half-iteration from the third
+    // on (half counts the next one) whose codewords all settled makes the next
+    // one the frame's last, unless it is already
+    assign early_stop = draining & (drain_count == 6'd1) & (half >= 3'd3) & ~half_unsettled & ~final_half;
+
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             running <= 1'b0;
@@ -157,6 +162,9 @@
             end else if (draining) begin
                 drain_count <= drain_count - 6'd1;
                 draining <= (drain_count != 6'd1);
+                if (early_stop) begin
+                    final_half <= 1'b1;
+                end
             end else if (frame_done) begin
                 // the next frame's first half-iteration writes only the set
                 // that this one has finished reading, so it needs no drain
@@ -205,6 +213,18 @@
     assign decode_alpha = pair_alpha[select_pair];
     assign decode_beta = pair_beta[select_pair];
 
+    // a codeword of the half-iteration in flight did not settle; its pulses
+    // all come within the drain, which clears them for the next one
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            half_unsettled <= 1'b0;
+        end else if (draining && drain_count == 6'd1) begin
+            half_unsettled <= 1'b0;
+        end else if (|unsettled) begin
+            half_unsettled <= 1'b1;
+        end
+    end
+
     // channel pairs: filled by the demapper, emptied by the last read of a frame
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -288,7 +308,7 @@
     assign pushed.set = half[0];
     assign pushed.deliver = final_half;
     assign pushed.slot = issue_slot;
-    assign pushed.rows = pair_rows[decode_pair];
+    assign pushed.rows = ~half[0];
     assign head = queue[queue_read];
 
     // the group's information joins the issue register, so that the queue
@@ -437,6 +457,19 @@
         !(pop && queue_count == 3'd0)
     ) else $error("result beat with no group in flight");
 
+    // an early-stop pulse belongs to a group still in flight, and no group is
+    // in flight when the drain ends, so every pulse of a half-iteration counts
+    // before its stop is decided
+    unsettled_in_flight : assert property (
+        @(posedge clk) disable iff (!reset_n || !reset_seen)
+        !(|unsettled) || queue_count != 3'd0
+    ) else $error("early-stop pulse with no group in flight");
+
+    drain_ends_empty : assert property (
+        @(posedge clk) disable iff (!reset_n || !reset_seen)
+        !(draining && drain_count == 6'd1) || (queue_count == 3'd0 && !(|unsettled))
+    ) else $error("group still in flight at the end of a drain");
+
     // the write side runs on its own count of the lane latency
     result_timing : assert property (
         @(posedge clk) disable iff (!reset_n || !reset_seen)
