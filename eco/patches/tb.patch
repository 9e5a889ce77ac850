--- a/tb/havel_trk_tb.sv
+++ b/tb/havel_trk_tb.sv
@@ -53,6 +53,7 @@
   localparam int ST_LANE_I_RESET = 10;
   localparam int ST_LANE_Q_RESET = 11;
   localparam int ST_LOCK_LOST    = 12;
+  localparam int CFG_BAD_UNLOCKED = 15;   // STS_CFG bit
 
   localparam logic [23:0] ID_NAME         = 24'h485452;   // "HTR"
   localparam logic [31:0] STS_CFG_RESET   = 32'h31FF;
@@ -408,6 +409,39 @@
     return 32'(!lock_lost_expected) << ST_LOCK_LOST;
   endfunction
 
+  // CIR_BAD EXPECTATION
+  // BAD_UNLOCKED as the bench last wrote it, the value that a run's
+  // program_sts writes, and the values that the loop updates and the start of
+  // combining of the latest STS saw. A run that writes the bit during an STS
+  // sets the last two itself.
+  bit bad_unlocked        = 1'b0;
+  bit sts_bad_unlocked    = 1'b0;
+  bit unlocked_at_updates = 1'b0;
+  bit unlocked_at_combine = 1'b0;
+
+  always @(negedge rst_core_n)
+    bad_unlocked = 1'b0;
+
+  // trk_lock at the start of combining still holds the last update's lock
+  function automatic bit cir_bad_expected(bit stream_error, bit lost, bit locked);
+    return stream_error || (unlocked_at_updates && lost) || (unlocked_at_combine && !locked);
+  endfunction
+
+  function automatic bit seen_loss(int cleared_at);
+    for (int s = 1; s < trk_locks.size(); s++)
+      if (s != cleared_at && trk_locks[s - 1] && !trk_locks[s])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic logic [31:0] bad_ones(bit bad);
+    return 32'(bad) << ST_CIR_BAD;
+  endfunction
+
+  function automatic logic [31:0] bad_zeros(bit bad);
+    return 32'(!bad) << ST_CIR_BAD;
+  endfunction
+
   // HOST PORT
   bit host_busy = 1'b0;
 
@@ -498,6 +532,8 @@
     host_op(1'b1, addr, data, '0, '0, 1'b1, "write");
     if (addr == REG_CTRL && data[2])
       note_clear();
+    if (addr == REG_STS_CFG)
+      bad_unlocked = data[CFG_BAD_UNLOCKED];
   endtask
 
   task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
@@ -785,7 +821,7 @@
   // The case's registers, with Q_OFFSET left as bring-up set it unless the
   // case's own value pairs the same way (2 acts as 0).
   task automatic do_program_sts(input int offset);
-    reg_write(REG_STS_CFG, sts.sts_cfg);
+    reg_write(REG_STS_CFG, sts.sts_cfg | (32'(sts_bad_unlocked) << CFG_BAD_UNLOCKED));
     reg_write(REG_CHANNEL, sts.channel);
     reg_write(REG_LOOP_GAIN, sts.loop_gain);
     reg_write(REG_PPM_INIT, sts.ppm_init);
@@ -858,6 +894,8 @@
     pol_taken = 0;
     pol_first_ready = -1;
     stray_taken = 0;
+    unlocked_at_updates = bad_unlocked;
+    unlocked_at_combine = bad_unlocked;
   endtask
 
   // Bytes in order, each offered until taken. A byte the case withholds is
@@ -964,6 +1002,8 @@
   // model. With timing_known clear, t0 came from the first update itself.
   task automatic do_check_sts(input longint t0, input bit timing_known, input string what);
     bit ok;
+    bit lost;
+    bit bad;
     int count;
     longint due;
     longint fifo_read;
@@ -1001,9 +1041,14 @@
     end
     if (trk_lock != expected[3][0])
       fail($sformatf("%s: trk_lock %0d after the STS, model %0d", what, trk_lock, expected[3][0]));
-    for (int s = 1; s < count; s++)
+    lost = 1'b0;
+    for (int s = 1; s < count; s++) begin
       note_loss(expected[6 + taps + s - 1][16], expected[6 + taps + s][16],
                 t0 + START_LATENCY + longint'(last_chip_cycle(s) + UPDATE_DELAY));
+      if (expected[6 + taps + s - 1][16] && !expected[6 + taps + s][16])
+        lost = 1'b1;
+    end
+    bad = cir_bad_expected(expected[4][0], lost, expected[3][0]);
 
     // cir
     cir_matches = cir_words.size() == taps;
@@ -1024,11 +1069,15 @@
     reg_read(REG_STATUS, value);
     status_after = value;
     if (value[ST_STS_BUSY] || value[ST_CIR_BUSY] || value[ST_LOCK] != expected[3][0] ||
-        value[ST_UNDERRUN] != expected[4][0] || value[ST_CIR_BAD] != expected[4][0] || value[ST_FIFO_ERR] ||
+        value[ST_UNDERRUN] != expected[4][0] || value[ST_FIFO_ERR] ||
         value[ST_LANE_I_ERR] || value[ST_LANE_Q_ERR] || value[ST_ARM_REFUSED])
       fail($sformatf("%s: STATUS %h after cir_last (model lock %0d, underrun %0d)", what, value, expected[3][0], expected[4][0]));
     if (value[ST_LOCK_LOST] != lock_lost_expected)
       fail($sformatf("%s: LOCK_LOST %0d after cir_last, expected %0d", what, value[ST_LOCK_LOST], lock_lost_expected));
+    if (value[ST_CIR_BAD] != bad)
+      fail($sformatf("%s: CIR_BAD %0d after cir_last, expected %0d (underrun %0d, loss %0d, lock %0d, BAD_UNLOCKED %0d at the updates and %0d at combining)",
+                     what, value[ST_CIR_BAD], bad, expected[4][0], lost, expected[3][0], unlocked_at_updates,
+                     unlocked_at_combine));
 
     // Samples per cycle from the rate that the loop reports: STS cycle c takes
     // 4 + P_c 2^-28 samples, with P_c = PPM_INIT until u_0 and P' of update s
@@ -1386,6 +1435,7 @@
     int offset;
     watchdog_ns = 150000.0;
     start_up(0.73, 7.12, 19.4, offset);
+    sts_bad_unlocked = 1'b1;
     load_case("spacing", ok);
     if (ok)
       select_sts(0, ok);
@@ -1415,7 +1465,8 @@
   endtask
 
   // S2: three STSs at +50 ppm with the tracker left armed and the FIFOs
-  // centred again after every cir_last, the last two started in lock
+  // centred again after every cir_last, the last two started in lock. All
+  // run at BAD_UNLOCKED 1 and end in lock with no loss, so no CIR is marked.
   task automatic run_restart();
     bit ok;
     int offset;
@@ -1423,6 +1474,7 @@
     logic [31:0] level;
     watchdog_ns = 400000.0;
     start_up(4.41, 1.58, 7.7, offset);
+    sts_bad_unlocked = 1'b1;
     load_case("restart", ok);
     if (ok)
       select_sts(0, ok);
@@ -1467,7 +1519,9 @@
   endtask
 
   // R6 with sts_start twice in one STS and once while the CIR is sent, and
-  // S3: bytes offered around the ignored start are not taken
+  // S3: bytes offered around the ignored start are not taken. At
+  // BAD_UNLOCKED 1 the STS, which never locks, is marked bad as combining
+  // starts, and the ignored start while the CIR is sent keeps the mark.
   task automatic run_busy();
     bit ok;
     int offset;
@@ -1477,6 +1531,7 @@
     logic [31:0] ignored;
     watchdog_ns = 120000.0;
     start_up(2.66, 6.04, 23.0, offset);
+    sts_bad_unlocked = 1'b1;
     load_case("short", ok);
     if (ok)
       select_sts(1, ok);
@@ -1498,7 +1553,10 @@
     while (cycle < t0 + START_LATENCY + longint'(sts_cycles()) + 30)
       @(negedge clk_core);
     wait (feed_done);
-    status_expect((32'h1 << ST_ARMED) | (32'h1 << ST_CIR_BUSY), 32'h1 << ST_STS_BUSY, "while the CIR waits");
+    if (trk_lock)
+      fail("trk_lock high as combining starts, so the CIR is not marked");
+    status_expect((32'h1 << ST_ARMED) | (32'h1 << ST_CIR_BUSY) | (32'h1 << ST_CIR_BAD), 32'h1 << ST_STS_BUSY,
+                  "while the CIR waits");
 
     // start while combining, with a byte on offer
     @(negedge clk_core);
@@ -1542,6 +1600,8 @@
     start = cycle + 40;
     play_streams(start);
     launch_sts(start, t0);
+    if (host_lead < 0)
+      find_host_lead(t0, 10);
     deadline = cycle + longint'(sts_budget());
     while (trk_cycles.size() < 12 && cycle < deadline)
       @(negedge clk_core);
@@ -1558,6 +1618,18 @@
       if (trk_cycles.size() != updates_before)
         fail($sformatf("LOCK_MIN not written before update %0d", updates_before));
       update_edge = t0 + START_LATENCY + longint'(last_chip_cycle(updates_before) + UPDATE_DELAY);
+
+      // STATUS read at the update's edge, which returns the state before it.
+      // At BAD_UNLOCKED 1 the update sets no LOCK_LOST and so marks nothing,
+      // and CIR_BAD already reads 1 from the lane's stream error.
+      fork
+        begin
+          logic [31:0] at_update;
+          host_at(1'b0, REG_STATUS, '0, update_edge - host_lead, at_update);
+          if (!at_update[ST_CIR_BAD] || !at_update[ST_LOCK] || at_update[ST_LOCK_LOST] || !at_update[ST_STS_BUSY])
+            fail($sformatf("STATUS %h at the edge of the update that meets the lane event", at_update));
+        end
+      join_none
       while (cycle < update_edge - 4)
         @(negedge clk_core);
     end
@@ -1632,7 +1704,7 @@
     if (cir_words.size() != taps || trk_cycles.size() != snapshots())
       fail("the STS after re-arming did not run");
     reg_read(REG_STATUS, value);
-    if (value[ST_CIR_BAD] || !value[ST_ARMED])
+    if (value[ST_CIR_BAD] != cir_bad_expected(1'b0, seen_loss(-1), trk_lock) || !value[ST_ARMED])
       fail($sformatf("STATUS %h after the STS that followed re-arming", value));
     note_seen_losses(-1);
     if (value[ST_LOCK_LOST] != lock_lost_expected)
@@ -1663,6 +1735,9 @@
     program_sts(offset);
     reg_write(REG_STS_CFG, sts.sts_cfg);
     lane_reset_in_sts(0, 1'b0);
+
+    // The lane event that meets an update comes at BAD_UNLOCKED 1
+    reg_write(REG_STS_CFG, sts.sts_cfg | (32'h1 << CFG_BAD_UNLOCKED));
     lane_reset_in_sts(1, 1'b1);
 
     // Lane reset between arming and sts_start, with the lock of the STS
@@ -1715,13 +1790,14 @@
                          index, round, value, levels[index]));
       end
       status_expect(32'h0, 32'h0000_1FFF, "STATUS after a core reset with the lanes running");
+      reg_expect(REG_STS_CFG, STS_CFG_RESET, "STS_CFG after a core reset with the lanes running");
     end
   endtask
 
   // R9 with sts_start and a register access in the first cycle after a core
   // reset that struck in mid-STS with polarity bytes owed, then the same
   // core reset at several phases of the read side's centring, the first
-  // after a loss of lock
+  // after a loss of lock. BAD_UNLOCKED is 1 before every core reset.
   task automatic run_core_reset();
     bit ok;
     int offset;
@@ -1731,12 +1807,15 @@
     watchdog_ns = 150000.0;
     start_up(7.49, 4.83, 5.1, offset);
     status_expect(32'h0, 32'h1 << ST_LOCK_LOST, "LOCK_LOST after power-up");
+    reg_expect(REG_STS_CFG, STS_CFG_RESET, "STS_CFG after power-up");
+    sts_bad_unlocked = 1'b1;
     load_case("reset", ok);
     if (ok)
       select_sts(0, ok);
     if (!ok)
       return;
     program_sts(offset);
+    reg_expect(REG_STS_CFG, sts.sts_cfg | (32'h1 << CFG_BAD_UNLOCKED), "STS_CFG with BAD_UNLOCKED before the core reset");
     arm_tracker();
 
     // Core reset in mid-STS, with a write waiting on the host port. Only
@@ -1771,7 +1850,7 @@
     reg_write(REG_CHANNEL, 32'd9);
     reg_expect(REG_LOCK_MIN, 32'h1357, "write held over the core reset");
     reg_expect(REG_CHANNEL, 32'd9, "write in the first cycle after the core reset");
-    reg_expect(REG_STS_CFG, STS_CFG_RESET, "STS_CFG after the core reset");
+    reg_expect(REG_STS_CFG, STS_CFG_RESET, "STS_CFG after the core reset, BAD_UNLOCKED written 1 before it");
     reg_expect(REG_Q_OFFSET, 32'h0, "Q_OFFSET after the core reset");
     reg_expect(REG_IGNORED, 32'h0, "start sampled while the core reset was still synchronized");
     status_expect(32'h0, 32'h0000_1FFF, "after the core reset");
@@ -1812,6 +1891,10 @@
     if (!lock_lost_expected)
       fail("no loss of lock seen at trk_lock before the repeated core resets");
     lock_lost_expect("after a loss of lock");
+    status_expect(bad_ones(cir_bad_expected(1'b0, seen_loss(-1), trk_lock)),
+                  bad_zeros(cir_bad_expected(1'b0, seen_loss(-1), trk_lock)), "CIR_BAD after a loss of lock");
+    if (!bad_unlocked)
+      fail("BAD_UNLOCKED not 1 before the repeated core resets");
     core_reset_repeats();
   endtask
 
@@ -2046,7 +2129,7 @@
     status_expect(32'h0, 32'h1 << ST_ARM_REFUSED, "CLEAR of ARM_REFUSED");
 
     // RW registers
-    check_rw(REG_STS_CFG,   32'h00007FFF, STS_CFG_RESET);
+    check_rw(REG_STS_CFG,   32'h0000FFFF, STS_CFG_RESET);
     check_rw(REG_CHANNEL,   32'h0000001F, CHANNEL_RESET);
     check_rw(REG_LOOP_GAIN, 32'h00000FFF, LOOP_GAIN_RESET);
     check_rw(REG_PPM_INIT,  32'h00FFFFFF, 32'h0);
@@ -2188,6 +2271,12 @@
         break;
       if (sts.q_shift != offset)
         fail($sformatf("the lanes need Q_OFFSET %0d, so the case's Q_OFFSET of %0d cannot be tried", offset, sts.q_offset));
+
+      // LOCK_MIN above every magnitude never locks, so at BAD_UNLOCKED 1
+      // the start of combining marks the CIR
+      sts_bad_unlocked = index == 1;
+      if (index == 1 && sts.lock_min != 32'hFFFF)
+        fail($sformatf("registers STS 1 has LOCK_MIN %h, not above every magnitude", sts.lock_min));
       program_sts(offset);
       if (index == 0)
         arm_tracker();
@@ -2230,7 +2319,25 @@
     if (low != high)
       fail($sformatf("host access edge not found, %0d to %0d edges after the restart", low, high));
     host_lead = low;
-    $display("control: an access reaches the core %0d edges after the host clock restarts", host_lead);
+    $display("%s: an access reaches the core %0d edges after the host clock restarts", test_name, host_lead);
+  endtask
+
+  // The case's writes during STS 0, each between the update before its
+  // snapshot's and that update
+  task automatic sts_writes(input longint t0);
+    int snapshot;
+    longint deadline;
+    for (int entry = 0; change_words[4 * entry] != 32'hFFFFFFFF; entry++) begin
+      if (change_words[4 * entry] != 32'd0)
+        continue;
+      snapshot = int'(change_words[4 * entry + 1]);
+      deadline = t0 + START_LATENCY + longint'(last_chip_cycle(snapshot));
+      while (trk_cycles.size() < snapshot && cycle < deadline)
+        @(negedge clk_core);
+      reg_write(change_words[4 * entry + 2][7:0], change_words[4 * entry + 3]);
+      if (trk_cycles.size() != snapshot || cycle >= deadline)
+        fail($sformatf("write for update %0d not made between updates %0d and %0d", snapshot, snapshot - 1, snapshot));
+    end
   endtask
 
   // Requests that meet an STS, then P' at both limits. Writes during the
@@ -2238,16 +2345,17 @@
   // the next update on, PPM_INIT, which reads back at once and waits for the
   // next start, and DISARM, after which the STS runs to cir_last and the
   // next start is ignored. The LOCK_MIN write ends the lock, and a CLEAR
-  // meets that update. At the lower limit the FIFOs overflow, which marks
-  // the CIR bad, and the STS after it is clean.
+  // meets that update. The same STS then runs at BAD_UNLOCKED 1, and the
+  // upper limit, which never locks, gets the bit as combining starts. At
+  // the lower limit the FIFOs overflow, which marks the CIR bad, and the
+  // STS after it is clean.
   task automatic run_control();
     bit ok;
     int offset;
-    int snapshot;
     longint start;
     longint t0;
     longint dummy;
-    longint deadline;
+    longint combine_edge;
     logic [31:0] next_ppm_init;
     logic [31:0] ignored;
     logic [31:0] value;
@@ -2255,7 +2363,7 @@
     logic [64:0] previous;
     int lost_at;
     longint lost_edge;
-    watchdog_ns = 250000.0;
+    watchdog_ns = 300000.0;
     start_up(3.58, 6.47, 8.8, offset);
     load_case("control", ok);
     if (ok)
@@ -2275,23 +2383,13 @@
       return;
     end
 
-    // writes during the STS
+    // writes during the STS, at BAD_UNLOCKED 0
     next_ppm_init = case_words[CASE_HEADER + CASE_STS + 3];
     start = cycle + 40;
     play_streams(start);
     launch_sts(start, t0);
     find_host_lead(t0, lost_at);
-    for (int entry = 0; change_words[4 * entry] != 32'hFFFFFFFF; entry++) begin
-      if (change_words[4 * entry] != 32'd0)
-        continue;
-      snapshot = int'(change_words[4 * entry + 1]);
-      deadline = t0 + START_LATENCY + longint'(last_chip_cycle(snapshot));
-      while (trk_cycles.size() < snapshot && cycle < deadline)
-        @(negedge clk_core);
-      reg_write(change_words[4 * entry + 2][7:0], change_words[4 * entry + 3]);
-      if (trk_cycles.size() != snapshot || cycle >= deadline)
-        fail($sformatf("write for update %0d not made between updates %0d and %0d", snapshot, snapshot - 1, snapshot));
-    end
+    sts_writes(t0);
 
     // CLEAR at the edge of the update that loses lock, where the set wins
     lost_edge = t0 + START_LATENCY + longint'(last_chip_cycle(lost_at) + UPDATE_DELAY);
@@ -2312,6 +2410,8 @@
     update = expected[6 + taps + lost_at];
     if (!previous[16] || update[16])
       fail($sformatf("the model loses no lock at update %0d, so the CLEAR met no set", lost_at));
+    if (expected[3][0])
+      fail("the model ends STS 0 in lock, so its start of combining marks nothing");
 
     reg_read(REG_IGNORED, ignored);
     clear_observations();
@@ -2321,13 +2421,53 @@
     if (trk_cycles.size() != 0 || pol_first_ready >= 0)
       fail("an STS started after DISARM");
 
-    // upper limit
+    // STS 0 again at BAD_UNLOCKED 1. A write of 0 at the edge of the update
+    // that loses lock is not seen by that update, so CIR_BAD is set by the
+    // loss alone and not at the start of combining.
+    select_sts(0, ok);
+    if (!ok)
+      return;
+    sts_bad_unlocked = 1'b1;
+    program_sts(offset);
+    arm_tracker();
+    start = cycle + 40;
+    play_streams(start);
+    launch_sts(start, t0);
+    sts_writes(t0);
+    lost_edge = t0 + START_LATENCY + longint'(last_chip_cycle(lost_at) + UPDATE_DELAY);
+    host_at(1'b1, REG_STS_CFG, sts.sts_cfg, lost_edge - host_lead, value);
+    bad_unlocked = 1'b0;
+    unlocked_at_combine = 1'b0;
+    wait_cir_last(1, sts_budget());
+    wait (feed_done);
+    compare_with_model(t0, 1'b1, "STS with a loss, BAD_UNLOCKED written 0 at the loss");
+    reg_write(REG_CTRL, CTRL_CLEAR);
+    status_expect(32'h1 << ST_CIR_BAD, 32'h1 << ST_LOCK_LOST, "CLEAR after a CIR marked for a loss of lock");
+
+    // The upper limit never locks. It starts at BAD_UNLOCKED 0, and the
+    // start clears CIR_BAD. A write of 1 at the edge that starts the first
+    // combining cycle is seen in that cycle.
     select_sts(1, ok);
     if (!ok)
       return;
+    sts_bad_unlocked = 1'b0;
     program_sts(offset);
     arm_tracker();
-    model_sts("P' at the upper limit");
+    status_expect(32'h1 << ST_CIR_BAD, 32'h0, "CIR_BAD held until the next accepted start");
+    start = cycle + 40;
+    play_streams(start);
+    launch_sts(start, t0);
+    status_expect(32'h1 << ST_STS_BUSY, 32'h1 << ST_CIR_BAD, "CIR_BAD after the accepted start");
+    combine_edge = t0 + START_LATENCY + longint'(sts_cycles()) + 2;
+    host_at(1'b1, REG_STS_CFG, sts.sts_cfg | (32'h1 << CFG_BAD_UNLOCKED), combine_edge - 1 - host_lead, value);
+    bad_unlocked = 1'b1;
+    unlocked_at_combine = 1'b1;
+    wait_cir_last(1, sts_budget());
+    wait (feed_done);
+    compare_with_model(t0, 1'b1, "P' at the upper limit, BAD_UNLOCKED written 1 as combining starts");
+    if (expected[3][0] || trk_locks.size() == 0 || trk_locks[trk_locks.size() - 1])
+      fail("the upper limit locks, so it does not show a CIR combined out of lock");
+    sts_bad_unlocked = 1'b0;
 
     // Lower limit: the FIFOs gain one word in 128 cycles and overflow near
     // STS cycle 900, so only the first four updates follow the model. The
@@ -2359,14 +2499,26 @@
                   (32'h1 << ST_STS_BUSY) | (32'h1 << ST_CIR_BUSY) | lost_zeros(),
                   "after an STS whose FIFOs overflowed");
 
-    // clean again
+    // Clean again at BAD_UNLOCKED 0, though it never locks. A write of 1 at
+    // the edge that ends the first combining cycle comes too late for it,
+    // and later combining cycles mark nothing.
     reg_write(REG_CTRL, CTRL_CLEAR);
     select_sts(3, ok);
     if (!ok)
       return;
     program_sts(offset);
     arm_tracker();
-    model_sts("STS after the overflow");
+    start = cycle + 40;
+    play_streams(start);
+    launch_sts(start, t0);
+    combine_edge = t0 + START_LATENCY + longint'(sts_cycles()) + 2;
+    host_at(1'b1, REG_STS_CFG, sts.sts_cfg | (32'h1 << CFG_BAD_UNLOCKED), combine_edge - host_lead, value);
+    bad_unlocked = 1'b1;
+    wait_cir_last(1, sts_budget());
+    wait (feed_done);
+    compare_with_model(t0, 1'b1, "STS after the overflow, BAD_UNLOCKED written 1 as combining starts");
+    if (expected[3][0])
+      fail("the STS after the overflow locks, so it does not show a CIR combined out of lock");
   endtask
 
   // RUN SELECTION
