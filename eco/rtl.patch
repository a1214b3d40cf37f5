Fail tolerance of the ECO revision, RTL: apply with patch -p1 from the project root
--- a/rtl/wdb.sv
+++ b/rtl/wdb.sv
@@ -54,6 +54,7 @@
   // Control and status
   logic         run;
   logic         keep_all;
+  logic [3:0]   tolerance;
   logic         core_ready;
   logic         init_busy;
   logic         frame_request;
@@ -89,7 +90,7 @@
   logic         s3_abandon;
   logic [7:0]   s3_column;
   logic [127:0] s3_data;
-  logic         s3_fail;
+  logic [15:0]  lane_fail;
 
   // Record buffers
   logic         buffer_write_a;
@@ -180,6 +181,7 @@
     .access_read_data  (access_read_data),
     .run               (run),
     .keep_all          (keep_all),
+    .tolerance         (tolerance),
     .frame_request     (frame_request),
     .frame_busy        (frame_busy),
     .buffer_state_a    (buffer_state_a),
@@ -240,7 +242,7 @@
     .s3_abandon      (s3_abandon),
     .s3_column       (s3_column),
     .s3_data         (s3_data),
-    .s3_fail         (s3_fail)
+    .lane_fail       (lane_fail)
   );
 
   wdb_capture_control u_capture_control (
@@ -248,13 +250,14 @@
     .core_reset_n    (core_reset_n),
     .core_quiet      (core_quiet),
     .keep_all        (keep_all),
+    .tolerance       (tolerance),
     .lookahead_valid (lookahead_valid),
     .lookahead_start (lookahead_start),
     .s3_valid        (s3_valid),
     .s3_start        (s3_start),
     .s3_last         (s3_last),
     .s3_abandon      (s3_abandon),
-    .s3_fail         (s3_fail),
+    .lane_fail       (lane_fail),
     .take_a          (take_a),
     .take_b          (take_b),
     .release_a       (release_a),
--- a/rtl/wdb_capture_control.sv
+++ b/rtl/wdb_capture_control.sv
@@ -1,5 +1,7 @@
 // Capture control: record outcome, buffer states and choice, write controls and counters.
-// The running fail flag collects the word fails of a record as they leave the compare.
+// The running fail flag is set once a record's failing samples exceed its tolerance. We keep
+// the fails that the record may still take as a down count, so that each word in S3 needs
+// only its lane count compared against one register, in parallel with the lane results.
 // When a record ends in S3, its outcome fills or frees its buffer, and a record start then
 // in S2 takes a free buffer in the same cycle, so that its write controls are registered at
 // the end of that cycle. Every result of that cycle is worked out ahead for a kept and for
@@ -9,6 +11,7 @@
   input  logic        core_reset_n,
   input  logic        core_quiet,
   input  logic        keep_all,
+  input  logic [3:0]  tolerance,
 
   input  logic        lookahead_valid,
   input  logic        lookahead_start,
@@ -16,7 +19,7 @@
   input  logic        s3_start,
   input  logic        s3_last,
   input  logic        s3_abandon,
-  input  logic        s3_fail,
+  input  logic [15:0] lane_fail,
 
   input  logic        take_a,
   input  logic        take_b,
@@ -89,6 +92,10 @@
   logic     record_end;
   logic     continue_record;
   logic     running_fail;
+  logic [3:0] fail_allowance;
+  logic [3:0] word_allowance;
+  logic [4:0] allowance_sum;
+  logic     word_over;
   logic     prefer_b;
   logic     record_open;
   logic     dropped;
@@ -129,10 +136,25 @@
     assign outcome_for[kept].prefer_b = record_kept ? filling_a | (prefer_b & ~filling_b) : prefer_b;
   end
 
+  // Failing samples of the word in S3
+  // A record takes its tolerance with its first word, and later words compare against what
+  // is left of it. The lane count is added to 15 less the allowance, so that bit 4 of the sum
+  // marks a word that takes the record over its tolerance, and the low bits, inverted, are
+  // the allowance left. This is shorter than a count followed by a compare.
+  assign word_allowance = s3_start ? tolerance : fail_allowance;
+
+  always_comb begin
+    allowance_sum = {1'b0, ~word_allowance};
+    for (int lane = 0; lane < 16; lane++)
+      allowance_sum = allowance_sum + 5'(lane_fail[lane]);
+  end
+
+  assign word_over = allowance_sum[4];
+
   // Loop closure
-  // Only the fail result of the word in S3 arrives late, and it selects last.
+  // Only the fail count of the word in S3 arrives late, and it selects last.
   assign outcome_word_passed = (running_fail | keep_all) ? outcome_for[1] : outcome_for[0];
-  assign outcome = s3_fail ? outcome_for[1] : outcome_word_passed;
+  assign outcome = word_over ? outcome_for[1] : outcome_word_passed;
 
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
@@ -142,13 +164,17 @@
       dropped <= 1'b0;
       prefer_b <= 1'b0;
       running_fail <= 1'b0;
+      fail_allowance <= 4'd0;
     end else begin
       buffer_state_a <= outcome.state_a;
       buffer_state_b <= outcome.state_b;
       capture_flag <= outcome.flag;
       dropped <= outcome.dropped;
       prefer_b <= outcome.prefer_b;
-      running_fail <= (s3_valid & s3_fail) | (running_fail & ~s3_start);
+      running_fail <= (s3_valid & word_over) | (running_fail & ~s3_start);
+      // The allowance wraps once the record is over its tolerance, and is not read again
+      if (s3_valid)
+        fail_allowance <= ~allowance_sum[3:0];
     end
   end
 
--- a/rtl/wdb_envelope_compare.sv
+++ b/rtl/wdb_envelope_compare.sv
@@ -1,8 +1,8 @@
 // S3 stage of the capture pipeline and the envelope compare.
 // The S2 word and its mask are registered here, and in the next cycle each of the 16
 // samples is tested against the column's outer limits and inner band. The lane results
-// are ORed into s3_fail, which closes the capture loop in the capture control. The fail
-// result is only meaningful while s3_valid is set.
+// go to the capture control, which counts them and closes the capture loop. They are
+// only meaningful while s3_valid is set.
 module wdb_envelope_compare (
   input  logic         core_clk,
   input  logic         core_reset_n,
@@ -24,7 +24,7 @@
   output logic         s3_abandon,
   output logic [7:0]   s3_column,
   output logic [127:0] s3_data,
-  output logic         s3_fail
+  output logic [15:0]  lane_fail
 );
 
   localparam int LANES = 16;
@@ -33,7 +33,6 @@
 
   logic [127:0]                  compare_sample;
   logic [MASK_COPIES-1:0][31:0]  compare_mask;
-  logic [LANES-1:0]              lane_fail;
 
   // Look-ahead for the buffer choice
   assign lookahead_valid = s2_valid;
@@ -103,7 +102,4 @@
     assign lane_fail[lane] = below | above | in_band;
   end
 
-  // Lane OR
-  assign s3_fail = |lane_fail;
-
 endmodule
--- a/rtl/wdb_register_file.sv
+++ b/rtl/wdb_register_file.sv
@@ -19,6 +19,7 @@
   // Control
   output logic        run,
   output logic        keep_all,
+  output logic [3:0]  tolerance,
   output logic        frame_request,
 
   // Status
@@ -133,9 +134,11 @@
     if (!core_reset_n) begin
       run <= 1'b0;
       keep_all <= 1'b0;
+      tolerance <= 4'd0;
     end else if (control_write) begin
       run <= write_data[0];
       keep_all <= write_data[1];
+      tolerance <= write_data[11:8];
     end
   end
 
@@ -171,7 +174,7 @@
 
   always_comb begin
     case (address)
-      CONTROL_ADDRESS: register_value = {30'b0, keep_all, run};
+      CONTROL_ADDRESS: register_value = {20'b0, tolerance, 6'b0, keep_all, run};
       STATUS_ADDRESS: register_value = status_value;
       RECORDS_ADDRESS: register_value = count_records;
       KEPT_ADDRESS: register_value = count_kept;
