--- a/tests/unit/infra/regs_tb.sv
+++ b/tests/unit/infra/regs_tb.sv
@@ -43,6 +43,7 @@
   logic [4:0]  cfg_prompt;
   logic [1:0]  cfg_q_offset;
   logic [15:0] cfg_lock_min;
+  logic        cfg_bad_unlocked;
   logic        arm_req;
   logic        disarm_req;
   logic        capture_req;
@@ -189,7 +190,7 @@
     32'h0, 32'd256, 32'h0, 32'hC0DE, 32'h123456, 32'hABCDEF, 32'hFEDCBA, 32'h0706
   };
   logic [31:0] write_masks [16] = '{
-    32'h0, 32'h0, 32'h0, 32'h7FFF, 32'h1F, 32'hFFF, 32'hFF_FFFF, 32'h1F,
+    32'h0, 32'h0, 32'h0, 32'hFFFF, 32'h1F, 32'hFFF, 32'hFF_FFFF, 32'h1F,
     32'h3, 32'hFFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
   };
 
@@ -217,8 +218,30 @@
     if (cfg_prompt !== values[7][4:0]) fail("cfg_prompt");
     if (cfg_q_offset !== values[8][1:0]) fail("cfg_q_offset");
     if (cfg_lock_min !== values[9][15:0]) fail("cfg_lock_min");
+    if (cfg_bad_unlocked !== values[3][15]) fail("cfg_bad_unlocked");
   endtask
 
+  // BAD_UNLOCKED EDGES
+  // STS_CFG bit 15 drives the sequencer's set terms directly, so it must
+  // change at the edge at which the other STS_CFG fields take the write and
+  // not in the write's own cycle. Every write of the bit here also changes
+  // a lower field.
+  int bad_changes = 0;
+
+  always @(posedge clk_core) begin
+    logic [14:0] sts_before;
+    logic        bad_before;
+    sts_before = cfg_sts;
+    bad_before = cfg_bad_unlocked;
+    #1;
+    if (rst_core_n && cfg_bad_unlocked !== bad_before) begin
+      bad_changes++;
+      if (cfg_sts === sts_before) begin
+        fail($sformatf("BAD_UNLOCKED went to %b at an edge that took no STS_CFG write", cfg_bad_unlocked));
+      end
+    end
+  end
+
   // SEQUENCE
   logic [31:0] shadow [16];
   logic [31:0] data;
@@ -270,6 +293,32 @@
       end
     end
 
+    // BAD_UNLOCKED (from release 1.4): set and cleared with other fields,
+    // kept over CLEAR, CTRL actions and writes elsewhere
+    data = bad_changes + int'(!shadow[3][15]) + 2;
+    write_reg(ADDR_STS_CFG, 32'hA5A5_9234);
+    expect_reg(ADDR_STS_CFG, 32'h9234);
+    if (cfg_bad_unlocked !== 1'b1 || cfg_sts !== 15'h1234) fail("STS_CFG write with BAD_UNLOCKED");
+    write_reg(ADDR_CTRL, 32'h4);
+    write_reg(ADDR_LOCK_MIN, 32'hFFFF_FFFF);
+    write_reg(ADDR_CHANNEL, 32'hFFFF_FFFF);
+    write_reg(8'h13, 32'h0);
+    write_reg(8'h43, 32'h0);
+    write_reg(8'h83, 32'h0);
+    expect_reg(ADDR_STS_CFG, 32'h9234);
+    if (cfg_bad_unlocked !== 1'b1) fail("BAD_UNLOCKED changed by a write elsewhere");
+    write_reg(ADDR_STS_CFG, 32'hFFFF_7235);
+    expect_reg(ADDR_STS_CFG, 32'h7235);
+    if (cfg_bad_unlocked !== 1'b0) fail("STS_CFG write clearing BAD_UNLOCKED");
+    write_reg(ADDR_STS_CFG, 32'h0000_8001);
+    expect_reg(ADDR_STS_CFG, 32'h8001);
+    if (bad_changes != int'(data)) fail($sformatf("BAD_UNLOCKED changed %0d times, expected %0d", bad_changes, data));
+    write_reg(ADDR_STS_CFG, shadow[3]);
+    write_reg(ADDR_LOCK_MIN, shadow[9]);
+    write_reg(ADDR_CHANNEL, shadow[4]);
+    expect_map(shadow);
+    check_config_outputs(shadow);
+
     // CTRL: each action is one pulse of one cycle, and CTRL reads 0
     write_reg(ADDR_CTRL, 32'h1);
     write_reg(ADDR_CTRL, 32'h2);
@@ -293,6 +342,8 @@
     st_cir_bad = 1'b1;
     st_lane_i_reset = 1'b1;
     expect_reg(ADDR_STATUS, 32'h486);
+    write_reg(ADDR_CTRL, 32'h4);
+    expect_status(32'h486, "CLEAR leaves CIR_BAD and the other levels");
     st_sts_busy = 1'b0;
     st_cir_busy = 1'b0;
     st_cir_bad = 1'b0;
@@ -383,7 +434,12 @@
     write_reg(ADDR_CTRL, 32'h4);
     expect_reg(ADDR_IGNORED, 32'd0);
 
-    // Host reset alone during writes, at many phases: the write is whole or absent
+    // Host reset alone during writes, at many phases: the write is whole or
+    // absent. BAD_UNLOCKED is set first, so that the core resets below are
+    // seen to clear it.
+    shadow[3] = (shadow[3] ^ 32'h1) | 32'h8000;
+    write_reg(ADDR_STS_CFG, shadow[3]);
+    if (cfg_bad_unlocked !== 1'b1) fail("BAD_UNLOCKED before the resets");
     for (int phase_step = 0; phase_step < 40; phase_step++) begin
       old_value = 32'(24'h111111 * (phase_step % 15 + 1));
       new_value = ~old_value & 32'hFF_FFFF;
@@ -414,7 +470,7 @@
       end else begin
         fail($sformatf("host reset at step %0d left PPM_INIT %h", phase_step, data));
       end
-      if (cfg_lock_min !== shadow[9][15:0] || cfg_sts !== shadow[3][14:0]) begin
+      if (cfg_lock_min !== shadow[9][15:0] || cfg_sts !== shadow[3][14:0] || cfg_bad_unlocked !== shadow[3][15]) begin
         fail("host reset changed another register");
       end
     end
--- a/tests/unit/infra/sequencer_tb.sv
+++ b/tests/unit/infra/sequencer_tb.sv
@@ -19,6 +19,9 @@
   logic        fifo_err_set = 1'b0;
   logic        underrun_set = 1'b0;
   logic        cir_done = 1'b0;
+  logic        bad_unlocked = 1'b0;
+  logic        lock_lost_set = 1'b0;
+  logic        trk_lock = 1'b0;
   logic        armed;
   logic        sts_busy;
   logic        cir_busy;
@@ -317,6 +320,22 @@
     step();
     if (!armed) fail("ARM after a core reset");
 
+    // BAD_UNLOCKED: each set term in one cycle of each phase, with the bit
+    // at the tested value in that cycle only and the other value elsewhere
+    cfg_sts = 15'h2000;
+    decode(cfg_sts);
+    foreach (phase_names[index]) begin
+      for (int value = 0; value < 2; value++) begin
+        unlocked_case(phase_names[index], 1'b0, value[0], index == 4 ? 0 : 3);
+        unlocked_case(phase_names[index], 1'b1, value[0], index == 4 ? 0 : 3);
+      end
+    end
+    // trk_lock low after the first combining cycle marks nothing
+    unlocked_case("COMBINE", 1'b1, 1'b1, 1);
+    unlocked_case("COMBINE", 1'b1, 1'b1, 2);
+    unlocked_held();
+    unlocked_at_accept();
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -335,6 +354,137 @@
     STS_CFG_RESET                                  // 4 x 64, gap one
   };
 
+  // BAD_UNLOCKED CASES
+  string phase_names [5] = '{"IDLE", "LEAD", "RUN", "TAIL", "COMBINE"};
+
+  // Steps to the cycle 'offset' cycles after the first of the named phase
+  task automatic step_into(input string name, input int offset);
+    int waited;
+    waited = 0;
+    while (dut.phase.name() != name && waited < 2000) begin
+      step();
+      waited++;
+    end
+    if (name == "COMBINE" && comb_start !== 1'b1) fail("first COMBINE cycle without comb_start");
+    step(offset);
+    if (dut.phase.name() != name) fail($sformatf("not in %s after %0d cycles", name, offset));
+  endtask
+
+  // A one-sub-block STS with one event. loss_term clear raises lock_lost_set
+  // for one cycle; set, trk_lock is low for one cycle and high elsewhere.
+  // The cycle is in the named phase, and IDLE means after cir_done.
+  task automatic unlocked_case(input string name, input bit comb_term, input bit value, input int offset);
+    bit busy;
+    bit expected;
+    string what;
+    what = $sformatf("%s term in %s (+%0d) at BAD_UNLOCKED %0d", comb_term ? "out-of-lock" : "loss", name, offset, value);
+    busy = name != "IDLE";
+    expected = value && busy && (!comb_term || (name == "COMBINE" && offset == 0));
+    trk_lock = 1'b1;
+    bad_unlocked = !value;
+    start_sts(t0);
+    step();
+    if (cir_bad !== 1'b0) fail({what, ": cir_bad not cleared by the accepted start"});
+    if (!busy) begin
+      while (!cir_busy) step();
+      step(2);
+      cir_done = 1'b1;
+      step();
+      cir_done = 1'b0;
+      step(offset);
+    end else begin
+      step_into(name, offset);
+    end
+    if (comb_term) trk_lock = 1'b0;
+    else lock_lost_set = 1'b1;
+    bad_unlocked = value;
+    step();
+    trk_lock = 1'b1;
+    lock_lost_set = 1'b0;
+    bad_unlocked = !value;
+    if (cir_bad !== expected) fail($sformatf("%s: cir_bad %0d after the event's edge, expected %0d", what, cir_bad, expected));
+    if (busy) begin
+      while (!cir_busy) step();
+      step(6);
+      cir_done = 1'b1;
+      step();
+      cir_done = 1'b0;
+    end
+    step(3);
+    if (cir_bad !== expected) fail($sformatf("%s: cir_bad %0d when idle, expected %0d", what, cir_bad, expected));
+    bad_unlocked = 1'b0;
+  endtask
+
+  // The accepted start's cycle takes the stream error alone, so both terms
+  // high in that cycle neither keep the mark of the STS before nor set one
+  task automatic unlocked_at_accept();
+    trk_lock = 1'b1;
+    bad_unlocked = 1'b1;
+    start_sts(t0);
+    step_into("TAIL", 2);
+    lock_lost_set = 1'b1;
+    step();
+    lock_lost_set = 1'b0;
+    if (cir_bad !== 1'b1) fail("loss in TAIL at BAD_UNLOCKED 1 did not mark the CIR");
+    while (!cir_busy) step();
+    step(4);
+    cir_done = 1'b1;
+    step();
+    cir_done = 1'b0;
+    step(2);
+    start_sts(t0);
+    if (dut.accept !== 1'b1) fail("not in the cycle of an accepted start");
+    lock_lost_set = 1'b1;
+    trk_lock = 1'b0;
+    step();
+    lock_lost_set = 1'b0;
+    trk_lock = 1'b1;
+    if (cir_bad !== 1'b0) fail("a set term in the accepted start's cycle marked the CIR");
+    bad_unlocked = 1'b0;
+    check_sts(t0, 2, 1'b0);
+  endtask
+
+  // A mark holds while idle, over starts that are ignored while busy or
+  // disarmed and over both terms while idle, until the next accepted start
+  task automatic unlocked_held();
+    trk_lock = 1'b1;
+    bad_unlocked = 1'b1;
+    start_sts(t0);
+    step_into("RUN", 20);
+    lock_lost_set = 1'b1;
+    step();
+    lock_lost_set = 1'b0;
+    if (cir_bad !== 1'b1) fail("loss in RUN at BAD_UNLOCKED 1 did not mark the CIR");
+    bad_unlocked = 1'b0;
+    step_into("TAIL", 4);
+    start_sts(t0_ignored);
+    step_into("COMBINE", 2);
+    start_sts(t0_ignored);
+    cir_done = 1'b1;
+    step();
+    cir_done = 1'b0;
+    if (cir_bad !== 1'b1) fail("mark lost in the STS");
+    step(100);
+    trk_lock = 1'b0;
+    lock_lost_set = 1'b1;
+    step(4);
+    trk_lock = 1'b1;
+    lock_lost_set = 1'b0;
+    disarm_req = 1'b1;
+    step();
+    disarm_req = 1'b0;
+    start_sts(t0_ignored);
+    step(3);
+    if (armed || sts_busy || cir_bad !== 1'b1) fail("mark lost while idle or at an ignored start");
+    pulse_arm();
+    step();
+    start_sts(t0);
+    if (cir_bad !== 1'b1) fail("mark cleared before the accept edge");
+    step();
+    if (cir_bad !== 1'b0) fail("mark not cleared by the accepted start");
+    check_sts(t0, 2, 1'b0);
+  endtask
+
   // After a DISARM the STS still runs to the end and the combiner
   task automatic check_sts_from_disarm();
     while (sts_busy) begin
