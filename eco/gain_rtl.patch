--- a/rtl/ros.sv
+++ b/rtl/ros.sv
@@ -44,6 +44,7 @@
   logic [15:0] hdr_thr_u;
   logic [15:0] hdr_thr_d;
   logic [8:0]  hdr_guard;
+  logic [2:0]  hdr_gain;
   logic        hdr_error;
   logic        smp_write;
   logic [8:0]  smp_index;
@@ -173,6 +174,7 @@
     .hdr_thr_u  (hdr_thr_u),
     .hdr_thr_d  (hdr_thr_d),
     .hdr_guard  (hdr_guard),
+    .hdr_gain   (hdr_gain),
     .hdr_error  (hdr_error),
     .smp_write  (smp_write),
     .smp_index  (smp_index),
@@ -228,6 +230,7 @@
     .hdr_thr_u     (hdr_thr_u),
     .hdr_thr_d     (hdr_thr_d),
     .hdr_guard     (hdr_guard),
+    .hdr_gain      (hdr_gain),
     .hdr_error     (hdr_error),
     .smp_write     (smp_write),
     .smp_index     (smp_index),
--- a/rtl/ros_decoder.sv
+++ b/rtl/ros_decoder.sv
@@ -20,6 +20,7 @@
   output logic [15:0] hdr_thr_u,
   output logic [15:0] hdr_thr_d,
   output logic [8:0]  hdr_guard,
+  output logic [2:0]  hdr_gain,
   output logic        hdr_error,
 
   output logic        smp_write,
@@ -58,6 +59,7 @@
   logic [15:0] threshold_d;
   logic [1:0]  iterations;
   logic [8:0]  guard;
+  logic [2:0]  gain;
   logic [8:0]  word_index;
   logic [31:0] word_data;
 
@@ -99,6 +101,7 @@
       threshold_d   <= 16'hffff;
       iterations    <= 2'd2;
       guard         <= '0;
+      gain          <= '0;
       hdr_valid     <= 1'b0;
       smp_write     <= 1'b0;
       load_abort    <= 1'b0;
@@ -141,6 +144,7 @@
                 end
                 TYPE_CONTROL: begin
                   iterations <= payload[1:0];
+                  gain       <= payload[6:4];
                   guard      <= payload[24:16];
                 end
                 default: begin
@@ -219,6 +223,7 @@
       hdr_thr_u <= threshold_u;
       hdr_thr_d <= threshold_d;
       hdr_guard <= guard;
+      hdr_gain  <= gain;
       hdr_error <= error_flag;
     end
   end
--- a/rtl/ros_sequencer.sv
+++ b/rtl/ros_sequencer.sv
@@ -14,6 +14,7 @@
   input  logic [15:0] hdr_thr_u,
   input  logic [15:0] hdr_thr_d,
   input  logic [8:0]  hdr_guard,
+  input  logic [2:0]  hdr_gain,
   input  logic        hdr_error,
   input  logic        smp_write,
   input  logic [8:0]  smp_index,
@@ -232,6 +233,7 @@
   logic        pulse_pol;
   logic        pulse_code;
   logic [1:0]  pulse_iter;
+  logic [2:0]  pulse_gain;
   logic        pulse_error;
   logic        pulse_saturated;
   logic        run_issue;
@@ -267,6 +269,7 @@
       pulse_pol       <= 1'b0;
       pulse_code      <= 1'b0;
       pulse_iter      <= 2'd0;
+      pulse_gain      <= 3'd0;
       pulse_error     <= 1'b0;
       pulse_saturated <= 1'b0;
       thr_u           <= 16'hffff;
@@ -294,6 +297,7 @@
             pulse_pol       <= hdr_pol;
             pulse_code      <= hdr_code;
             pulse_iter      <= hdr_iter;
+            pulse_gain      <= hdr_gain;
             pulse_error     <= hdr_error;
             pulse_saturated <= 1'b0;
             thr_u           <= hdr_thr_u;
@@ -463,7 +467,8 @@
       if (handoff) begin
         cp_pending <= 1'b1;
         cp_code    <= pulse_code;
-        cp_header  <= {pulse_number, pulse_pol, pulse_code, pulse_iter, pulse_saturated, pulse_error, 10'd512 - {1'b0, guard}, 32'd0};
+        cp_header  <= {pulse_number, pulse_pol, pulse_code, pulse_iter, pulse_saturated, pulse_error, 10'd512 - {1'b0, guard},
+                       1'b0, pulse_gain, 28'd0};
       end
 
       // The streamer lowers trip_free only in the cycle after cp_done, so a
@@ -610,6 +615,7 @@
   logic             control_parity;
   logic             control_replica;
   logic             control_stage0;
+  logic             control_unscaled;
   logic [DEPTH:1]   cancel_items;
   logic [DEPTH:1]   estimate_items;
   logic             butterfly_busy;
@@ -620,6 +626,12 @@
   assign control_replica = (control_pass == PASS_REPLICA);
   assign control_stage0  = (control_count[11:8] == 4'd0);
 
+  // The last P stages of the pulse's last inverse pass are unscaled. The
+  // iteration counter is already zero there and stays so until the next
+  // pulse leaves the wait state, long after the pipeline has drained.
+  assign control_unscaled = is_inverse(control_pass) && (iter_left == 2'd0) &&
+                            ({1'b0, control_count[11:8]} + {2'b00, pulse_gain} >= 5'd9);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bf_valid <= 1'b0;
@@ -638,7 +650,7 @@
     bf_a_zero     <= control_replica;
     bf_bypass     <= !control_replica && control_stage0;
     bf_estimate   <= (control_pass == PASS_FORWARD) && control_stage0;
-    bf_shift16    <= (control_pass == PASS_FORWARD0) || is_inverse(control_pass);
+    bf_shift16    <= (control_pass == PASS_FORWARD0) || (is_inverse(control_pass) && !control_unscaled);
     est_pair      <= control_count[7:0];
     cn_bank       <= control_count[0];
     if (control_replica) begin
