diff -ru a/rtl/havel_trk.sv b/rtl/havel_trk.sv
--- a/rtl/havel_trk.sv
+++ b/rtl/havel_trk.sv
@@ -125,6 +125,7 @@
   logic        armed, sts_busy, cir_busy, cir_bad;
   logic        set_lane_i_err, set_lane_q_err, set_underrun, set_arm_refused, set_fifo_err;
   logic        set_lock_lost;
+  logic        cfg_bad_unlocked;
   logic        ignored_inc;
   logic [15:0] chip0_word;
   logic [23:0] capture_i_word, capture_q_word;
@@ -231,6 +232,9 @@
     .fifo_err_set    (set_fifo_err),
     .underrun_set    (set_underrun),
     .cir_done        (cir_done),
+    .bad_unlocked    (cfg_bad_unlocked),
+    .lock_lost_set   (set_lock_lost),
+    .trk_lock        (trk_lock),
     .armed           (armed),
     .sts_busy        (sts_busy),
     .cir_busy        (cir_busy),
@@ -398,6 +402,7 @@
     .cfg_prompt      (cfg_prompt),
     .cfg_q_offset    (cfg_q_offset),
     .cfg_lock_min    (cfg_lock_min),
+    .cfg_bad_unlocked (cfg_bad_unlocked),
     .arm_req         (arm_req),
     .disarm_req      (disarm_req),
     .capture_req     (capture_req),
diff -ru a/rtl/trk_regs.sv b/rtl/trk_regs.sv
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -27,6 +27,7 @@
   output logic [4:0]  cfg_prompt,
   output logic [1:0]  cfg_q_offset,
   output logic [15:0] cfg_lock_min,
+  output logic        cfg_bad_unlocked,  // STS_CFG bit 15 (from release 1.4)
 
   // ACTIONS
   output logic        arm_req,
@@ -275,6 +276,17 @@
 
   assign cfg_sts = sts_cfg_flip ^ STS_CFG_RESET;
 
+  // STS_CFG bit 15, BAD_UNLOCKED (from release 1.4), reset 0. Its flop runs
+  // on the free core clock and takes the write under the STS_CFG write
+  // enable, so a set in the write's cycle still sees the old value.
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      cfg_bad_unlocked <= 1'b0;
+    end else if (write_sts_cfg) begin
+      cfg_bad_unlocked <= hold_wdata[15];
+    end
+  end
+
   always_ff @(posedge clk_channel or negedge rst_core_n) begin
     if (!rst_core_n) begin
       channel_flip <= '0;
@@ -404,7 +416,7 @@
     case (hold_addr)
       ADDR_ID:          read_value = {24'h485452, 8'(TAPS)};
       ADDR_STATUS:      read_value = status;
-      ADDR_STS_CFG:     read_value = {17'b0, cfg_sts};
+      ADDR_STS_CFG:     read_value = {16'b0, cfg_bad_unlocked, cfg_sts};
       ADDR_CHANNEL:     read_value = {27'b0, cfg_nc};
       ADDR_LOOP_GAIN:   read_value = {20'b0, cfg_loop_gain};
       ADDR_PPM_INIT:    read_value = {8'b0, cfg_ppm_init};
diff -ru a/rtl/trk_sequencer.sv b/rtl/trk_sequencer.sv
--- a/rtl/trk_sequencer.sv
+++ b/rtl/trk_sequencer.sv
@@ -21,6 +21,9 @@
   input  logic        fifo_err_set,
   input  logic        underrun_set,
   input  logic        cir_done,
+  input  logic        bad_unlocked,   // STS_CFG.BAD_UNLOCKED (from release 1.4)
+  input  logic        lock_lost_set,  // a loop update sets LOCK_LOST
+  input  logic        trk_lock,
 
   // STATUS
   output logic        armed,
@@ -181,9 +184,14 @@
   end
 
   // CIR QUALITY
+  // A stream error marks the CIR bad; with BAD_UNLOCKED (from release 1.4)
+  // so do a loss of lock in the STS or its combining and the start of
+  // combining out of lock. comb_start is high in the first COMBINE cycle.
   logic stream_error;
+  logic unlocked_error;
 
-  assign stream_error = lane_down || underrun_set || fifo_err_set;
+  assign stream_error   = lane_down || underrun_set || fifo_err_set;
+  assign unlocked_error = bad_unlocked && (lock_lost_set || (comb_start && !trk_lock));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -191,7 +199,7 @@
     end else if (accept) begin
       cir_bad <= stream_error;
     end else if (sts_busy || cir_busy) begin
-      cir_bad <= cir_bad || stream_error;
+      cir_bad <= cir_bad || stream_error || unlocked_error;
     end
   end
 
