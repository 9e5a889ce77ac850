--- a/tb/havel_trk_tb.sv
+++ b/tb/havel_trk_tb.sv
@@ -52,6 +52,7 @@
   localparam int ST_FIFO_ERR     = 9;
   localparam int ST_LANE_I_RESET = 10;
   localparam int ST_LANE_Q_RESET = 11;
+  localparam int ST_LOCK_LOST    = 12;
 
   localparam logic [23:0] ID_NAME         = 24'h485452;   // "HTR"
   localparam logic [31:0] STS_CFG_RESET   = 32'h31FF;
@@ -370,6 +371,43 @@
       cir_ready <= ($urandom_range(99) >= cir_stall_percent);
   end
 
+  // LOCK_LOST EXPECTATION
+  // The bench's own copy of STATUS bit 12. Losses are found in the lock bits
+  // of every update, so the bit follows the chip-0 word that was read.
+  bit     lock_lost_expected   = 1'b0;
+  longint lock_lost_clear_edge = 0;      // core edge of the latest CLEAR or core reset
+
+  function automatic void note_clear();
+    lock_lost_expected = 1'b0;
+    lock_lost_clear_edge = cycle;
+  endfunction
+
+  always @(negedge rst_core_n)
+    note_clear();
+
+  // A loss is an update whose lock bit is 0 after one whose bit was 1. The
+  // first update of an STS, and the first after a lane event, start from a
+  // cleared count and lose nothing.
+  function automatic void note_loss(bit locked_before, bit locked_after, longint update_edge);
+    if (locked_before && !locked_after && update_edge >= lock_lost_clear_edge)
+      lock_lost_expected = 1'b1;
+  endfunction
+
+  // Losses seen at trk_lock, for an STS that the model does not cover
+  function automatic void note_seen_losses(int cleared_at);
+    for (int s = 1; s < trk_locks.size(); s++)
+      if (s != cleared_at)
+        note_loss(trk_locks[s - 1], trk_locks[s], trk_cycles[s]);
+  endfunction
+
+  function automatic logic [31:0] lost_ones();
+    return 32'(lock_lost_expected) << ST_LOCK_LOST;
+  endfunction
+
+  function automatic logic [31:0] lost_zeros();
+    return 32'(!lock_lost_expected) << ST_LOCK_LOST;
+  endfunction
+
   // HOST PORT
   bit host_busy = 1'b0;
 
@@ -458,6 +496,8 @@
 
   task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
     host_op(1'b1, addr, data, '0, '0, 1'b1, "write");
+    if (addr == REG_CTRL && data[2])
+      note_clear();
   endtask
 
   task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
@@ -473,11 +513,45 @@
     host_op(1'b0, REG_STATUS, '0, ones | zeros, ones, 1'b1, what);
   endtask
 
+  task automatic lock_lost_expect(input string what);
+    status_expect(lost_ones(), lost_zeros(), what);
+  endtask
+
   // CORE CYCLES
   task automatic core_cycles(input int count);
     repeat (count) @(negedge clk_core);
   endtask
 
+  // ACCESS AT A CHOSEN CORE EDGE
+  // An access posted while the host clock is stopped waits for its next
+  // falling edge. With the clock restarted at the core falling edge of cycle
+  // 'restart', the access reaches the core host_lead edges later.
+  int host_lead = -1;
+
+  task automatic host_at(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
+                         input longint restart, output logic [31:0] rdata);
+    wait (!host_busy);
+    host_busy = 1'b1;
+    host_hold = 1'b1;
+    wait (host_stopped);
+    if (cycle >= restart)
+      fail($sformatf("host clock stopped too late for a restart in cycle %0d", restart));
+    access_write    = write;
+    access_addr     = addr;
+    access_wdata    = wdata;
+    access_mask     = '0;
+    access_expect   = '0;
+    access_need_ack = 1'b1;
+    access_what     = "access at a chosen edge";
+    access_posted++;
+    while (cycle < restart)
+      @(negedge clk_core);
+    host_hold = 1'b0;
+    wait (access_done == access_posted);
+    rdata = access_rdata;
+    host_busy = 1'b0;
+  endtask
+
   // POWER-UP
   task automatic set_clocks(input real delay_i, input real delay_q, input real delay_host);
     lane_delay[0] = delay_i;
@@ -549,7 +623,7 @@
   task automatic do_arm_tracker();
     reg_write(REG_CTRL, CTRL_CLEAR);
     reg_write(REG_CTRL, CTRL_ARM);
-    status_expect(32'h1 << ST_ARMED, 32'h1 << ST_ARM_REFUSED, "arming");
+    status_expect(32'h1 << ST_ARMED, (32'h1 << ST_ARM_REFUSED) | (32'h1 << ST_LOCK_LOST), "arming");
   endtask
 
   // MODEL CASES
@@ -927,6 +1001,9 @@
     end
     if (trk_lock != expected[3][0])
       fail($sformatf("%s: trk_lock %0d after the STS, model %0d", what, trk_lock, expected[3][0]));
+    for (int s = 1; s < count; s++)
+      note_loss(expected[6 + taps + s - 1][16], expected[6 + taps + s][16],
+                t0 + START_LATENCY + longint'(last_chip_cycle(s) + UPDATE_DELAY));
 
     // cir
     cir_matches = cir_words.size() == taps;
@@ -950,6 +1027,8 @@
         value[ST_UNDERRUN] != expected[4][0] || value[ST_CIR_BAD] != expected[4][0] || value[ST_FIFO_ERR] ||
         value[ST_LANE_I_ERR] || value[ST_LANE_Q_ERR] || value[ST_ARM_REFUSED])
       fail($sformatf("%s: STATUS %h after cir_last (model lock %0d, underrun %0d)", what, value, expected[3][0], expected[4][0]));
+    if (value[ST_LOCK_LOST] != lock_lost_expected)
+      fail($sformatf("%s: LOCK_LOST %0d after cir_last, expected %0d", what, value[ST_LOCK_LOST], lock_lost_expected));
 
     // Samples per cycle from the rate that the loop reports: STS cycle c takes
     // 4 + P_c 2^-28 samples, with P_c = PPM_INIT until u_0 and P' of update s
@@ -1336,7 +1415,7 @@
   endtask
 
   // S2: three STSs at +50 ppm with the tracker left armed and the FIFOs
-  // centred again after every cir_last
+  // centred again after every cir_last, the last two started in lock
   task automatic run_restart();
     bit ok;
     int offset;
@@ -1360,6 +1439,17 @@
           return;
         program_sts(offset);
         core_cycles(150 * index);
+
+        // The start clears the lock of the STS before and sets nothing
+        if (!trk_lock)
+          fail($sformatf("trk_lock low before STS %0d, so its start clears no lock", index));
+        fork
+          begin
+            wait (sts_start);
+            core_cycles(4);
+            status_expect(lost_ones(), lost_zeros() | (32'h1 << ST_LOCK), "start accepted in lock");
+          end
+        join_none
       end
       model_sts($sformatf("STS %0d without re-arming", index));
       if (!status_after[ST_ARMED])
@@ -1432,11 +1522,13 @@
   endtask
 
   // R7 with each lane reset alone in mid-STS and ARM in the first cycle
-  // after it ends
-  task automatic lane_reset_in_sts(input int lane);
+  // after it ends. With at_update set, the lane event meets an update whose
+  // lock test fails.
+  task automatic lane_reset_in_sts(input int lane, input bit at_update);
     longint start;
     longint t0;
     longint deadline;
+    longint update_edge;
     int updates_before;
     int offset;
     logic [31:0] ignored;
@@ -1458,6 +1550,18 @@
       fail("the loop is not in lock after twelve updates, so the lock drop cannot be seen");
     updates_before = trk_cycles.size();
 
+    // LOCK_MIN above any magnitude fails the next lock test, and the pin
+    // falls in the fourth cycle before that update, so the lane event
+    // clears the lock at the update's own edge.
+    if (at_update) begin
+      reg_write(REG_LOCK_MIN, 32'hFFFF);
+      if (trk_cycles.size() != updates_before)
+        fail($sformatf("LOCK_MIN not written before update %0d", updates_before));
+      update_edge = t0 + START_LATENCY + longint'(last_chip_cycle(updates_before) + UPDATE_DELAY);
+      while (cycle < update_edge - 4)
+        @(negedge clk_core);
+    end
+
     // Reset, and ARM as it ends. The reset crosses two core stages and
     // then clears the lock through the lane event and the output flop, so
     // trk_lock is low after the fourth core edge.
@@ -1466,9 +1570,15 @@
       rst_lane_i_n = 1'b0;
     else
       rst_lane_q_n = 1'b0;
-    repeat (4)
+    repeat (3)
       @(posedge clk_core);
     #(0.5);
+    if (at_update && !trk_lock)
+      fail("trk_lock fell before the fourth core edge after the lane reset");
+    @(posedge clk_core);
+    #(0.5);
+    if (at_update && !trk_valid)
+      fail($sformatf("update %0d is not at the fourth core edge after the lane reset", updates_before));
     if (trk_lock)
       fail("trk_lock still high four core edges after the lane reset asserted");
     core_cycles(2);
@@ -1493,7 +1603,11 @@
     for (int s = updates_before; s < updates_before + 3 && s < trk_locks.size(); s++)
       if (trk_locks[s])
         fail($sformatf("trk_lock high at update %0d, within three updates of the lane reset", s));
-    status_expect((32'h1 << ST_CIR_BAD) | own_error, other_error | (32'h1 << ST_ARMED), "after cir_last");
+    note_seen_losses(updates_before);
+    status_expect((32'h1 << ST_CIR_BAD) | own_error | lost_ones(), other_error | (32'h1 << ST_ARMED) | lost_zeros(),
+                  "after cir_last");
+    if (at_update)
+      reg_write(REG_LOCK_MIN, sts.lock_min);
 
     // disarmed, so a start is ignored
     reg_read(REG_IGNORED, ignored);
@@ -1520,6 +1634,10 @@
     reg_read(REG_STATUS, value);
     if (value[ST_CIR_BAD] || !value[ST_ARMED])
       fail($sformatf("STATUS %h after the STS that followed re-arming", value));
+    note_seen_losses(-1);
+    if (value[ST_LOCK_LOST] != lock_lost_expected)
+      fail($sformatf("LOCK_LOST %0d after the STS that followed re-arming, expected %0d",
+                     value[ST_LOCK_LOST], lock_lost_expected));
   endtask
 
   // R7 in both lanes, and S4: a lane reset between arming and sts_start
@@ -1544,16 +1662,19 @@
     sts.bytes = snapshots() * 512 / (1 << sts.spacing) / 8;
     program_sts(offset);
     reg_write(REG_STS_CFG, sts.sts_cfg);
-    lane_reset_in_sts(0);
-    lane_reset_in_sts(1);
+    lane_reset_in_sts(0, 1'b0);
+    lane_reset_in_sts(1, 1'b1);
 
-    // lane reset between arming and sts_start
+    // Lane reset between arming and sts_start, with the lock of the STS
+    // before still held
     arm_tracker();
     core_cycles(10);
+    if (!trk_lock)
+      fail("trk_lock low after the STS before, so the lane reset clears no lock");
     #(2.1);
     lane_reset(1, 30.0);
     core_cycles(20);
-    status_expect(32'h1 << ST_LANE_Q_ERR, 32'h1 << ST_ARMED, "lane reset after arming");
+    status_expect(32'h1 << ST_LANE_Q_ERR, (32'h1 << ST_ARMED) | (32'h1 << ST_LOCK_LOST), "lane reset after arming");
     reg_read(REG_IGNORED, ignored);
     clear_observations();
     pulse_start(t0);
@@ -1593,20 +1714,23 @@
           fail($sformatf("LEVEL read %0d after core reset %0d is %h, after the first %h",
                          index, round, value, levels[index]));
       end
-      status_expect(32'h0, 32'h0000_0FFF, "STATUS after a core reset with the lanes running");
+      status_expect(32'h0, 32'h0000_1FFF, "STATUS after a core reset with the lanes running");
     end
   endtask
 
   // R9 with sts_start and a register access in the first cycle after a core
   // reset that struck in mid-STS with polarity bytes owed, then the same
-  // core reset at several phases of the read side's centring
+  // core reset at several phases of the read side's centring, the first
+  // after a loss of lock
   task automatic run_core_reset();
     bit ok;
     int offset;
     longint start;
     longint t0;
+    longint deadline;
     watchdog_ns = 150000.0;
     start_up(7.49, 4.83, 5.1, offset);
+    status_expect(32'h0, 32'h1 << ST_LOCK_LOST, "LOCK_LOST after power-up");
     load_case("reset", ok);
     if (ok)
       select_sts(0, ok);
@@ -1650,7 +1774,7 @@
     reg_expect(REG_STS_CFG, STS_CFG_RESET, "STS_CFG after the core reset");
     reg_expect(REG_Q_OFFSET, 32'h0, "Q_OFFSET after the core reset");
     reg_expect(REG_IGNORED, 32'h0, "start sampled while the core reset was still synchronized");
-    status_expect(32'h0, 32'h0000_0FFF, "after the core reset");
+    status_expect(32'h0, 32'h0000_1FFF, "after the core reset");
     pulse_start(t0);
     core_cycles(300);
     reg_expect(REG_IGNORED, 32'h1, "sts_start while disarmed after the core reset");
@@ -1665,6 +1789,29 @@
     program_sts(offset);
     arm_tracker();
     model_sts("STS after the core reset");
+
+    // A loss of lock before the repeated core resets, so the first of them
+    // is seen to clear LOCK_LOST. LOCK_MIN above any magnitude fails the
+    // lock test of the update after the first one in lock.
+    load_case("spacing", ok);
+    if (ok)
+      select_sts(0, ok);
+    if (!ok)
+      return;
+    program_sts(offset);
+    start = cycle + 40;
+    play_streams(start);
+    launch_sts(start, t0);
+    deadline = cycle + longint'(sts_budget());
+    while (!trk_lock && cycle < deadline)
+      @(negedge clk_core);
+    reg_write(REG_LOCK_MIN, 32'hFFFF);
+    wait_cir_last(1, sts_budget());
+    wait (feed_done);
+    note_seen_losses(-1);
+    if (!lock_lost_expected)
+      fail("no loss of lock seen at trk_lock before the repeated core resets");
+    lock_lost_expect("after a loss of lock");
     core_reset_repeats();
   endtask
 
@@ -1801,6 +1948,8 @@
         differs = 1'b1;
     if (ok && !differs)
       fail("a Q word offset one word off still gives the model's CIR");
+    note_seen_losses(-1);
+    lock_lost_expect("LOCK_LOST after the STS one word off");
 
     // arming again keeps the pairing
     reg_write(REG_Q_OFFSET, 32'(offset) & 32'h3);
@@ -2046,12 +2195,51 @@
     end
   endtask
 
+  // host_lead by reads of PPM aimed at the edges of the first updates of an
+  // STS, halving the candidates each time. A read at the edge that changes P
+  // still returns the old P, so it returns the new P only when host_lead is
+  // at least the candidate tried. An update that leaves P[23:8] as it was
+  // tells nothing.
+  task automatic find_host_lead(input longint t0, input int updates);
+    int low;
+    int high;
+    int middle;
+    longint update_edge;
+    logic [15:0] old_ppm;
+    logic [31:0] value;
+    low = 6;
+    high = 21;
+    for (int s = 0; s < updates && low < high; s++) begin
+      middle = (low + high + 1) / 2;
+      update_edge = t0 + START_LATENCY + longint'(last_chip_cycle(s) + UPDATE_DELAY);
+      host_at(1'b0, REG_PPM, '0, update_edge + 1 - middle, value);
+      while (trk_values.size() <= s && cycle <= update_edge)
+        @(negedge clk_core);
+      if (trk_values.size() <= s)
+        break;
+      old_ppm = s == 0 ? sts.ppm_init[23:8] : trk_values[s - 1];
+      if (trk_values[s] == old_ppm)
+        continue;
+      if (value[23:8] == trk_values[s])
+        low = middle;
+      else if (value[23:8] == old_ppm)
+        high = middle - 1;
+      else
+        fail($sformatf("PPM read about update %0d gives %h, neither %h nor %h", s, value, old_ppm, trk_values[s]));
+    end
+    if (low != high)
+      fail($sformatf("host access edge not found, %0d to %0d edges after the restart", low, high));
+    host_lead = low;
+    $display("control: an access reaches the core %0d edges after the host clock restarts", host_lead);
+  endtask
+
   // Requests that meet an STS, then P' at both limits. Writes during the
   // first STS: the case's gains and LOCK_MIN between two updates, taken from
   // the next update on, PPM_INIT, which reads back at once and waits for the
   // next start, and DISARM, after which the STS runs to cir_last and the
-  // next start is ignored. At the lower limit the FIFOs overflow, which
-  // marks the CIR bad, and the STS after it is clean.
+  // next start is ignored. The LOCK_MIN write ends the lock, and a CLEAR
+  // meets that update. At the lower limit the FIFOs overflow, which marks
+  // the CIR bad, and the STS after it is clean.
   task automatic run_control();
     bit ok;
     int offset;
@@ -2064,6 +2252,9 @@
     logic [31:0] ignored;
     logic [31:0] value;
     logic [64:0] update;
+    logic [64:0] previous;
+    int lost_at;
+    longint lost_edge;
     watchdog_ns = 250000.0;
     start_up(3.58, 6.47, 8.8, offset);
     load_case("control", ok);
@@ -2074,11 +2265,22 @@
     program_sts(offset);
     arm_tracker();
 
+    // The LOCK_MIN write makes the update of its snapshot lose lock
+    lost_at = -1;
+    for (int entry = 0; change_words[4 * entry] != 32'hFFFFFFFF; entry++)
+      if (change_words[4 * entry] == 32'd0 && change_words[4 * entry + 2][7:0] == REG_LOCK_MIN)
+        lost_at = int'(change_words[4 * entry + 1]);
+    if (lost_at < 1) begin
+      fail("the control case raises no LOCK_MIN in its first STS");
+      return;
+    end
+
     // writes during the STS
     next_ppm_init = case_words[CASE_HEADER + CASE_STS + 3];
     start = cycle + 40;
     play_streams(start);
     launch_sts(start, t0);
+    find_host_lead(t0, lost_at);
     for (int entry = 0; change_words[4 * entry] != 32'hFFFFFFFF; entry++) begin
       if (change_words[4 * entry] != 32'd0)
         continue;
@@ -2090,6 +2292,13 @@
       if (trk_cycles.size() != snapshot || cycle >= deadline)
         fail($sformatf("write for update %0d not made between updates %0d and %0d", snapshot, snapshot - 1, snapshot));
     end
+
+    // CLEAR at the edge of the update that loses lock, where the set wins
+    lost_edge = t0 + START_LATENCY + longint'(last_chip_cycle(lost_at) + UPDATE_DELAY);
+    host_at(1'b1, REG_CTRL, CTRL_CLEAR, lost_edge - host_lead, value);
+    lock_lost_expected = 1'b0;
+    lock_lost_clear_edge = lost_edge;
+
     reg_write(REG_PPM_INIT, next_ppm_init);
     reg_expect(REG_PPM_INIT, next_ppm_init, "PPM_INIT written during an STS");
     reg_write(REG_CTRL, CTRL_DISARM);
@@ -2099,6 +2308,10 @@
     compare_with_model(t0, 1'b1, "STS with writes during it");
     if (status_after[ST_ARMED])
       fail("armed after an STS during which DISARM was written");
+    previous = expected[6 + taps + lost_at - 1];
+    update = expected[6 + taps + lost_at];
+    if (!previous[16] || update[16])
+      fail($sformatf("the model loses no lock at update %0d, so the CLEAR met no set", lost_at));
 
     reg_read(REG_IGNORED, ignored);
     clear_observations();
@@ -2141,7 +2354,9 @@
         fail($sformatf("P' at the lower limit: update %0d gives trk_ppm %h lock %0d, model %h lock %0d",
                        s, trk_values[s], trk_locks[s], update[15:0], update[16]));
     end
-    status_expect((32'h1 << ST_FIFO_ERR) | (32'h1 << ST_CIR_BAD), (32'h1 << ST_STS_BUSY) | (32'h1 << ST_CIR_BUSY),
+    note_seen_losses(-1);
+    status_expect((32'h1 << ST_FIFO_ERR) | (32'h1 << ST_CIR_BAD) | lost_ones(),
+                  (32'h1 << ST_STS_BUSY) | (32'h1 << ST_CIR_BUSY) | lost_zeros(),
                   "after an STS whose FIFOs overflowed");
 
     // clean again
