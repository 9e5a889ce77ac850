--- a/tests/unit/back/gen_vectors.py
+++ b/tests/unit/back/gen_vectors.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import math
 import os
 import random
 import sys
@@ -50,15 +51,44 @@
     return taps
 
 
-def write_tracker(path, sts_count, rng):
+UPDATE_STEP = 27  # bench step of the update cycle, counted from snap_valid
+
+
+def snapshot_record(state, gap, index, prompt, gain, lock_min, taps, lane_at=-1, accept_at=-1):
+    """One snapshot record and the loop state after it.
+
+    A lane event before the update cycle clears the lock count first. A lane
+    event or an accepted sts_start in the update cycle meets the update, and
+    a later one clears the count after it. An accept is only placed at or
+    after the update cycle, and the next record is always an accept record.
+    """
+    ppm, count = state
+    cfg = hm.decode_config({"PROMPT": prompt, "LOOP_GAIN": gain, "LOCK_MIN": lock_min}, TAPS)
+    if 0 <= lane_at < UPDATE_STEP:
+        count = 0
+    ppm_next, dtheta, phi, count_next = hm.tracker_update(taps, ppm, count, cfg)
+    lost = hm.lock_lost_set(True, count_next > 0, count, lane_at == UPDATE_STEP, accept_at == UPDATE_STEP)
+    if UPDATE_STEP in (lane_at, accept_at):
+        count_next = 0
+    lock = int(count_next >= hm.LOCK_COUNT)
+    if lane_at > UPDATE_STEP or accept_at > UPDATE_STEP:
+        count_next = 0
+    word = 0
+    for k, tap in enumerate(taps):
+        word |= tap_bits(tap) << (32 * k)
+    record = (f"S {gap} {index:02x} {prompt:02x} {gain:03x} {lock_min:04x} {lane_at & 0xFF:02x} "
+              f"{accept_at & 0xFF:02x} {phi & 0xFFFF:04x} {dtheta & 0xFFFF:04x} {ppm_next & 0xFFFFFF:06x} "
+              f"{lock} {int(lost)} {word:0256x}")
+    return record, (ppm_next, count_next), lost
+
+
+def write_tracker(path, sts_count, rng, lock_rng):
     records = []
-    ppm = 0
-    count = 0
+    state = (0, 0)
     for _ in range(sts_count):
         ppm_init = rng.choice([0, 0x7FFFF0, 0x800010, rng.randint(0, (1 << 24) - 1)])
         records.append(f"A {rng.randint(2, 40)} {ppm_init:06x}")
-        ppm = hm.wrap(ppm_init, 24)
-        count = 0
+        state = (hm.wrap(ppm_init, 24), 0)
         for _ in range(rng.randint(1, 40)):
             prompt = rng.choice([0, 31, rng.randint(1, 30), 8, 30, 1])
             gain = (rng.choice([15, rng.randint(0, 15)]) << 8) | (rng.randint(0, 15) << 4) | rng.randint(0, 15)
@@ -67,26 +97,85 @@
             lane_at = rng.choice([-1] * 12 + [rng.randint(1, 32), 27, 28])
             cfg = hm.decode_config({"PROMPT": prompt, "LOOP_GAIN": gain, "LOCK_MIN": lock_min}, TAPS)
             taps = tracker_taps(rng, cfg["prompt"])
-            if 0 <= lane_at < 27:
-                count = 0
-            ppm, dtheta, phi, count = hm.tracker_update(taps, ppm, count, cfg)
-            if lane_at == 27:
-                count = 0
-            lock = int(count >= hm.LOCK_COUNT)
-            if lane_at > 27:
-                count = 0
-            word = 0
-            for k, tap in enumerate(taps):
-                word |= tap_bits(tap) << (32 * k)
             gap = max(rng.randint(29, 60), lane_at + 1)
-            records.append(
-                f"S {gap} {index:02x} {prompt:02x} {gain:03x} {lock_min:04x} {lane_at & 0xFF:02x} "
-                f"{phi & 0xFFFF:04x} {dtheta & 0xFFFF:04x} {ppm & 0xFFFFFF:06x} {lock} {word:0256x}")
+            record, state, _ = snapshot_record(state, gap, index, prompt, gain, lock_min, taps, lane_at)
+            records.append(record)
+    records += lock_records(lock_rng)
     with open(path, "w") as out:
         out.write(f"{len(records)}\n")
         out.write("\n".join(records) + "\n")
 
 
+# LOCK SEQUENCES
+# Each entry is one STS after an accept. A step is "hit" (lock test passes),
+# "phase" or "small" (fails on the phase or on LOCK_MIN), optionally with the
+# bench step of a lane event and of an accepted sts_start, or "A" for an
+# accept between updates.
+LOCK_SEQUENCES = [
+    ["hit"] * 3 + ["phase"],
+    ["hit"] * 4 + ["phase"],
+    ["hit"] * 4 + ["small"],
+    ["hit"] * 4 + [("phase", 27, -1)],
+    ["hit"] * 5 + [("small", -1, 27)],
+    ["hit"] * 4 + [("phase", 27, 27)],
+    ["hit"] * 6 + [("phase", 10, -1)],
+    ["hit"] * 4 + [("hit", 27, -1)] + ["hit"] * 3 + ["phase"],
+    ["hit"] * 4 + [("hit", 27, -1)] + ["hit"] * 4 + ["small"],
+    ["hit"] * 4 + [("hit", 28, -1), "phase"],
+    ["hit"] * 17 + ["phase", "phase"] + ["hit"] * 4 + ["small"],
+    ["hit"] * 4 + [("hit", -1, 28), "A", "phase"],
+    ["hit"] * 5 + ["A", "phase"],
+    ["hit"] * 4 + [("phase", -1, 28)],
+]
+
+
+def lock_snapshot(rng, kind):
+    """Prompt, LOCK_MIN and taps whose lock test gives the outcome of kind."""
+    while True:
+        prompt = rng.randint(1, TAPS - 2)
+        if kind == "phase":
+            angle = rng.choice([-1, 1]) * rng.uniform(30, 180)
+        else:
+            angle = rng.uniform(-18, 18)
+        radius = rng.uniform(1000, 30000)
+        tap = (int(radius * math.cos(math.radians(angle))), int(radius * math.sin(math.radians(angle))))
+        magnitude = hm.magnitude(*tap)
+        if kind == "small":
+            lock_min = rng.randint(magnitude + 1, 0xFFFF)
+        else:
+            lock_min = rng.choice([0, rng.randint(0, magnitude)])
+        if hm.lock_test(hm.cordic_phase(*tap), magnitude, lock_min) == (kind == "hit"):
+            taps = tracker_taps(rng, prompt)
+            taps[prompt] = tap
+            return prompt, lock_min, taps
+
+
+def lock_records(rng):
+    records = []
+    losses = 0
+    for sequence in LOCK_SEQUENCES:
+        steps = ["A"] + sequence
+        for n, step in enumerate(steps):
+            if step == "A":
+                ppm_init = rng.randint(0, (1 << 24) - 1)
+                records.append(f"A {rng.randint(2, 10)} {ppm_init:06x}")
+                state = (hm.wrap(ppm_init, 24), 0)
+                continue
+            kind, lane_at, accept_at = (step, -1, -1) if isinstance(step, str) else step
+            if accept_at >= 0 and n + 1 < len(steps) and steps[n + 1] != "A":
+                raise ValueError("an accept inside a record must be followed by an accept record")
+            prompt, lock_min, taps = lock_snapshot(rng, kind)
+            gain = (rng.randint(0, 15) << 8) | (rng.randint(0, 15) << 4) | rng.randint(0, 15)
+            gap = rng.randint(29, 40)
+            record, state, lost = snapshot_record(state, gap, rng.randint(0, 255), prompt, gain, lock_min, taps,
+                                                  lane_at, accept_at)
+            records.append(record)
+            losses += lost
+    if losses != 6:
+        raise ValueError(f"lock sequences give {losses} losses, 6 expected")
+    return records
+
+
 # COMBINER SETS
 def write_combiner(path, rng, sets):
     with open(path, "w") as out:
@@ -113,7 +202,7 @@
     args = parser.parse_args()
     rng = random.Random(args.seed)
     write_cordic(os.path.join(args.folder, "cordic.txt"), 100000, rng)
-    write_tracker(os.path.join(args.folder, "tracker.txt"), 60, rng)
+    write_tracker(os.path.join(args.folder, "tracker.txt"), 60, rng, random.Random(args.seed + 1000))
     write_combiner(os.path.join(args.folder, "combiner.txt"), rng,
                    [(1, 0), (2, 1), (3, 2), (5, 0), (7, 0), (256, 0), (256, 2), (37, 1), (1, 2), (130, 0), (6, 1), (37, 3), (256, 3)])
 
--- a/tests/unit/back/tb_tracker.sv
+++ b/tests/unit/back/tb_tracker.sv
@@ -22,6 +22,7 @@
   logic               trk_valid;
   logic [15:0]        trk_ppm;
   logic               trk_lock;
+  logic               lock_lost_set;
   logic               phase_we;
   logic [7:0]         phase_addr;
   logic [15:0]        phase_wdata;
@@ -50,6 +51,7 @@
     .trk_valid      (trk_valid),
     .trk_ppm        (trk_ppm),
     .trk_lock       (trk_lock),
+    .lock_lost_set  (lock_lost_set),
     .phase_we       (phase_we),
     .phase_addr     (phase_addr),
     .phase_wdata    (phase_wdata)
@@ -57,6 +59,13 @@
 
   int errors = 0;
   int updates = 0;
+  int losses = 0;
+
+  // The register block takes the set at the edge that ends its cycle
+  logic lost_seen = 1'b0;
+
+  always @(posedge clk)
+    lost_seen <= lock_lost_set;
 
   task automatic fail(input string what, input int record, input int step, input logic [31:0] got,
                       input logic [31:0] expected);
@@ -79,6 +88,8 @@
       fail("loop_dtheta_en outside an update", record, step, 1, 0);
     if (phase_we)
       fail("phase_we outside an update", record, step, 1, 0);
+    if (lost_seen)
+      fail("lock_lost_set outside an update", record, step, 1, 0);
     if (loop_ppm !== ppm)
       fail("loop_ppm held", record, step, 32'(loop_ppm), 32'(ppm));
   endtask
@@ -95,10 +106,13 @@
     logic [11:0]  gain_value;
     logic [15:0]  lock_min_value;
     logic [7:0]   lane_at;
+    logic [7:0]   accept_at;
     logic [15:0]  phi;
     logic [15:0]  dtheta;
     logic [23:0]  ppm_next;
     int           lock;
+    int           lost;
+    logic [23:0]  ppm_after;
     logic [1023:0] taps;
     int           writes;
 
@@ -136,14 +150,18 @@
           fail("loop_ppm after accept", record, 0, 32'(loop_ppm), 32'(ppm));
         if (trk_lock)
           fail("trk_lock after accept", record, 0, 1, 0);
+        if (lost_seen)
+          fail("lock_lost_set at accept", record, 0, 1, 0);
         ppm_init = $urandom();
         continue;
       end
 
       // SNAPSHOT
-      if ($fscanf(file, "%h %h %h %h %h %h %h %h %d %h\n", index, prompt_value, gain_value, lock_min_value,
-                  lane_at, phi, dtheta, ppm_next, lock, taps) != 10)
+      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %d %d %h\n", index, prompt_value, gain_value,
+                  lock_min_value, lane_at, accept_at, phi, dtheta, ppm_next, lock, lost, taps) != 12)
         $fatal(1, "unreadable snapshot record %0d", record);
+      if (accept_at != 8'hFF && int'(accept_at) < STEP_THETA)
+        $fatal(1, "record %0d: accept before the update cycle", record);
       prompt = prompt_value[4:0];
       gain = gain_value;
       lock_min = lock_min_value;
@@ -151,8 +169,12 @@
       snap_index = index;
       snap_valid = 1'b1;
       writes = 0;
+      ppm_after = ppm_next;
       for (int step = 0; step < gap; step++) begin
         lane_event = (lane_at != 8'hFF) && (step == int'(lane_at));
+        sts_accept = (accept_at != 8'hFF) && (step == int'(accept_at));
+        if (sts_accept)
+          ppm_after = ppm_init;
         if (step == 1)
           snap_valid = 1'b0;
         if (step == 3) begin
@@ -178,29 +200,48 @@
           fail("loop_dtheta", record, step, 32'(loop_dtheta), 32'(dtheta));
 
         // UPDATE
-        if (trk_valid !== (step == STEP_UPDATE))
-          fail("trk_valid timing", record, step, 32'(trk_valid), 32'(step == STEP_UPDATE));
-        if (step == STEP_UPDATE) begin
+        // An accept in the update cycle drops the update
+        if (trk_valid !== (step == STEP_UPDATE && accept_at != 8'(STEP_THETA)))
+          fail("trk_valid timing", record, step, 32'(trk_valid),
+               32'(step == STEP_UPDATE && accept_at != 8'(STEP_THETA)));
+        if (step == STEP_UPDATE && trk_valid) begin
           updates++;
           if (trk_ppm !== ppm_next[23:8])
             fail("trk_ppm", record, step, 32'(trk_ppm), 32'(ppm_next[23:8]));
-          if (trk_lock !== 1'(lock))
-            fail("trk_lock", record, step, 32'(trk_lock), 32'(lock));
         end
-        if (loop_ppm !== ((step < STEP_UPDATE) ? ppm : ppm_next))
+        if (step == STEP_UPDATE && trk_lock !== 1'(lock))
+          fail("trk_lock", record, step, 32'(trk_lock), 32'(lock));
+        if (accept_at != 8'hFF && step > int'(accept_at) && trk_lock)
+          fail("trk_lock after accept", record, step, 1, 0);
+
+        // LOCK LOST
+        if (lost_seen !== (step == STEP_UPDATE && lost != 0))
+          fail("lock_lost_set", record, step, 32'(lost_seen), 32'(step == STEP_UPDATE && lost != 0));
+        if (step == STEP_UPDATE && lost_seen)
+          losses++;
+
+        if (accept_at != 8'hFF && step > int'(accept_at)) begin
+          if (loop_ppm !== ppm_after)
+            fail("loop_ppm after accept", record, step, 32'(loop_ppm), 32'(ppm_after));
+        end else if (loop_ppm !== ((step < STEP_UPDATE) ? ppm : ppm_next))
           fail("loop_ppm", record, step, 32'(loop_ppm), 32'((step < STEP_UPDATE) ? ppm : ppm_next));
         next_cycle();
       end
       lane_event = 1'b0;
+      sts_accept = 1'b0;
+      if (accept_at != 8'hFF)
+        ppm_init = $urandom();
       if (writes != 1)
         fail("phase writes per update", record, 0, 32'(writes), 1);
-      ppm = ppm_next;
+      ppm = ppm_after;
     end
     $fclose(file);
 
-    $display("tracker: %0d updates checked, %0d mismatches", updates, errors);
+    $display("tracker: %0d updates checked, %0d lock losses, %0d mismatches", updates, losses, errors);
     if (updates == 0)
       $fatal(1, "no update was checked");
+    if (losses == 0)
+      $fatal(1, "no lock loss was checked");
     if (errors != 0)
       $fatal(1, "tracker differs from the model");
     $finish;
--- a/tests/unit/infra/regs_tb.sv
+++ b/tests/unit/infra/regs_tb.sv
@@ -58,6 +58,7 @@
   logic        set_underrun = 1'b0;
   logic        set_arm_refused = 1'b0;
   logic        set_fifo_err = 1'b0;
+  logic        set_lock_lost;
   logic        ignored_inc = 1'b0;
   logic [15:0] chip0_word = 16'hC0DE;
   logic [23:0] capture_i_word = 24'h123456;
@@ -71,6 +72,14 @@
     .*
   );
 
+  // LOCK_LOST SET
+  // set_in_clear raises the set in exactly the core cycle of a CLEAR, which
+  // only the block's own decode knows.
+  logic lock_lost_pulse = 1'b0;
+  logic set_in_clear = 1'b0;
+
+  assign set_lock_lost = lock_lost_pulse || (set_in_clear && dut.clear);
+
   // CHECK HELPERS
   int errors = 0;
 
@@ -184,6 +193,22 @@
     32'h3, 32'hFFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
   };
 
+  task automatic expect_status(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    read_reg(ADDR_STATUS, data);
+    if (data !== expected) begin
+      fail($sformatf("%s: STATUS read %h, expected %h", what, data, expected));
+    end
+  endtask
+
+  task automatic expect_map(input logic [31:0] values [16]);
+    for (int address = 0; address < 16; address++) begin
+      if (address != 1 && address != 2) begin
+        expect_reg(8'(address), values[address]);
+      end
+    end
+  endtask
+
   task automatic check_config_outputs(input logic [31:0] values [16]);
     if (cfg_sts !== values[3][14:0]) fail("cfg_sts");
     if (cfg_nc !== values[4][4:0]) fail("cfg_nc");
@@ -291,6 +316,58 @@
     write_reg(ADDR_CTRL, 32'h4);
     expect_reg(ADDR_STATUS, 32'h0);
 
+    // LOCK_LOST holds until CLEAR and changes no other bit or register
+    core_pulse(lock_lost_pulse);
+    expect_status(32'h1000, "LOCK_LOST set");
+    repeat (100) @(posedge clk_core);
+    expect_status(32'h1000, "LOCK_LOST held");
+    expect_map(shadow);
+    check_config_outputs(shadow);
+    if (arm_count != 2 || disarm_count != 2 || capture_count != 2) begin
+      fail("LOCK_LOST gave a CTRL action");
+    end
+    st_armed = 1'b1;
+    st_sts_busy = 1'b1;
+    st_cir_busy = 1'b1;
+    st_lock = 1'b1;
+    st_cir_bad = 1'b1;
+    st_lane_i_reset = 1'b1;
+    st_lane_q_reset = 1'b1;
+    core_pulse(set_lane_i_err);
+    core_pulse(set_lane_q_err);
+    core_pulse(set_underrun);
+    core_pulse(set_arm_refused);
+    core_pulse(set_fifo_err);
+    expect_status(32'h1FFF, "LOCK_LOST with every other bit");
+    st_armed = 1'b0;
+    st_sts_busy = 1'b0;
+    st_cir_busy = 1'b0;
+    st_lock = 1'b0;
+    st_cir_bad = 1'b0;
+    st_lane_i_reset = 1'b0;
+    st_lane_q_reset = 1'b0;
+    write_reg(ADDR_CTRL, 32'h4);
+    expect_status(32'h0, "CLEAR of LOCK_LOST");
+
+    // A set of LOCK_LOST in the CLEAR cycle wins, from 0 and from 1
+    set_in_clear = 1'b1;
+    write_reg(ADDR_CTRL, 32'h4);
+    set_in_clear = 1'b0;
+    expect_status(32'h1000, "LOCK_LOST set in the CLEAR cycle from 0");
+    set_in_clear = 1'b1;
+    write_reg(ADDR_CTRL, 32'h4);
+    set_in_clear = 1'b0;
+    expect_status(32'h1000, "LOCK_LOST set in the CLEAR cycle from 1");
+
+    // CLEAR while another sticky bit is set clears LOCK_LOST
+    set_underrun = 1'b1;
+    write_reg(ADDR_CTRL, 32'h4);
+    set_underrun = 1'b0;
+    expect_status(32'h40, "CLEAR of LOCK_LOST beside UNDERRUN");
+    write_reg(ADDR_CTRL, 32'h4);
+    expect_status(32'h0, "CLEAR of UNDERRUN");
+    expect_map(shadow);
+
     // IGNORED counts, clears and saturates
     repeat (5) core_pulse(ignored_inc);
     expect_reg(ADDR_IGNORED, 32'd5);
@@ -374,13 +451,18 @@
     end
     check_config_outputs(reset_values);
 
-    // An access in the first cycle after a core reset ends
+    // An access in the first cycle after a core reset ends, which also
+    // clears LOCK_LOST. The set waits for the last reset's synchronizer.
+    repeat (4) @(posedge clk_core);
+    core_pulse(lock_lost_pulse);
+    expect_status(32'h1000, "LOCK_LOST set before a core reset");
     @(posedge clk_core);
     rst_core_pin_n = 1'b0;
     #40;
     rst_core_pin_n = 1'b1;
     write_reg(ADDR_CHANNEL, 32'd16);
     expect_reg(ADDR_CHANNEL, 32'd16);
+    expect_status(32'h0, "LOCK_LOST after a core reset");
 
     // Both sides in reset together
     rst_core_pin_n = 1'b0;
