diff -ru a/rtl/havel_trk.sv b/rtl/havel_trk.sv
--- a/rtl/havel_trk.sv
+++ b/rtl/havel_trk.sv
@@ -124,6 +124,7 @@
   logic        arm_req, disarm_req, capture_req;
   logic        armed, sts_busy, cir_busy, cir_bad;
   logic        set_lane_i_err, set_lane_q_err, set_underrun, set_arm_refused, set_fifo_err;
+  logic        set_lock_lost;
   logic        ignored_inc;
   logic [15:0] chip0_word;
   logic [23:0] capture_i_word, capture_q_word;
@@ -333,6 +334,7 @@
     .trk_valid      (trk_valid),
     .trk_ppm        (trk_ppm),
     .trk_lock       (trk_lock),
+    .lock_lost_set  (set_lock_lost),
     .phase_we       (phase_wr_en),
     .phase_addr     (phase_wr_addr),
     .phase_wdata    (phase_wr_data)
@@ -411,6 +413,7 @@
     .set_underrun    (set_underrun),
     .set_arm_refused (set_arm_refused),
     .set_fifo_err    (set_fifo_err),
+    .set_lock_lost   (set_lock_lost),
     .ignored_inc     (ignored_inc),
     .chip0_word      (chip0_word),
     .capture_i_word  (capture_i_word),
diff -ru a/rtl/trk_regs.sv b/rtl/trk_regs.sv
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -48,6 +48,7 @@
   input  logic        set_underrun,
   input  logic        set_arm_refused,
   input  logic        set_fifo_err,
+  input  logic        set_lock_lost,   // from release 1.2
   input  logic        ignored_inc,
 
   // READ-ONLY VALUES
@@ -355,6 +356,7 @@
   logic        underrun;
   logic        arm_refused;
   logic        fifo_err;
+  logic        lock_lost;
   logic [15:0] ignored;
   logic [15:0] ignored_base;
 
@@ -365,12 +367,14 @@
       underrun    <= 1'b0;
       arm_refused <= 1'b0;
       fifo_err    <= 1'b0;
+      lock_lost   <= 1'b0;
     end else begin
       lane_i_err  <= (lane_i_err && !clear) || set_lane_i_err;
       lane_q_err  <= (lane_q_err && !clear) || set_lane_q_err;
       underrun    <= (underrun && !clear) || set_underrun;
       arm_refused <= (arm_refused && !clear) || set_arm_refused;
       fifo_err    <= (fifo_err && !clear) || set_fifo_err;
+      lock_lost   <= (lock_lost && !clear) || set_lock_lost;
     end
   end
 
@@ -390,7 +394,8 @@
   logic [31:0] status;
   logic [31:0] read_value;
 
-  assign status = {20'b0,
+  assign status = {19'b0,
+                   lock_lost,
                    st_lane_q_reset, st_lane_i_reset, fifo_err, arm_refused,
                    st_cir_bad, underrun, lane_q_err, lane_i_err,
                    st_lock, st_cir_busy, st_sts_busy, st_armed};
diff -ru a/rtl/trk_tracker.sv b/rtl/trk_tracker.sv
--- a/rtl/trk_tracker.sv
+++ b/rtl/trk_tracker.sv
@@ -33,6 +33,7 @@
   output logic               trk_valid,
   output logic [15:0]        trk_ppm,
   output logic               trk_lock,
+  output logic               lock_lost_set,  // a failed lock test ends a lock (from release 1.2)
 
   // PHASE MEMORY WRITE
   output logic               phase_we,
@@ -253,6 +254,11 @@
 
   assign update = loop_dtheta_en && !sts_accept;
 
+  // A lock ends at an update whose lock test fails while the count is 4 or
+  // more; a lane event in the same cycle clears the lock and sets nothing.
+  // The update already excludes the cycle of an accepted sts_start.
+  assign lock_lost_set = update && !lock_hit && lock_count >= 4'd4 && !lane_event;
+
   always_comb begin
     if (!lock_hit)
       lock_count_next = '0;
