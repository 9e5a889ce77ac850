--- a/model/havel_model.py
+++ b/model/havel_model.py
@@ -274,12 +274,30 @@
     return ppm_next, dtheta
 
 
+def lock_test(phi, prompt_magnitude, lock_min):
+    return abs(phi) < LOCK_PHASE and prompt_magnitude >= lock_min
+
+
 def lock_step(count, phi, prompt_magnitude, lock_min):
-    if abs(phi) < LOCK_PHASE and prompt_magnitude >= lock_min:
+    if lock_test(phi, prompt_magnitude, lock_min):
         return min(count + 1, 15)
     return 0
 
 
+# LOCK_LOST (from release 1.2)
+
+def lock_lost_set(update, lock_hit, lock_count, lane_event, sts_accept):
+    """Set of STATUS.LOCK_LOST in one core cycle, with lock_count as it was before the update."""
+    return bool(update and not lock_hit and lock_count >= LOCK_COUNT and not lane_event and not sts_accept)
+
+
+def lock_lost_next(lock_lost, set_lost, clear, core_reset=False):
+    """STATUS.LOCK_LOST after one core edge. A set in the cycle of CLEAR wins."""
+    if core_reset:
+        return False
+    return bool((lock_lost and not clear) or set_lost)
+
+
 def tracker_update(taps, ppm, count, cfg):
     """Loop update from one snapshot: (P', dtheta, phi, new lock count)."""
     k = cfg["prompt"]
@@ -470,7 +488,9 @@
         if changes and s in changes:
             loop_registers.update(changes[s])
             loop_cfg = decode_config(loop_registers, taps)
-        ppm_next, dtheta, phi, lock_count = tracker_update(snapshot, ppm, lock_count, loop_cfg)
+        ppm_next, dtheta, phi, count_next = tracker_update(snapshot, ppm, lock_count, loop_cfg)
+        lost = lock_lost_set(True, count_next > 0, lock_count, False, False)
+        lock_count = count_next
         snapshots.append(snapshot)
         phases.append(phi)
         pending = {
@@ -481,6 +501,7 @@
             "dtheta": dtheta,
             "phi": phi,
             "lock": lock_count >= LOCK_COUNT,
+            "lock_lost": lost,
         }
         updates.append(pending)
 
@@ -493,6 +514,7 @@
         "phases": phases,
         "updates": updates,
         "lock": updates[-1]["lock"],
+        "lock_lost": any(u["lock_lost"] for u in updates),
         "cir": combine(snapshots, phases),
         "underrun": any(byte is None for byte in pol_bytes[:polarity_bytes(cfg)]),
         "cycles": cycles,
@@ -561,7 +583,9 @@
 
                 # TRACKER
                 s = len(snapshots) - 1
-                ppm_next, dtheta, phi, lock_count = tracker_update(snapshots[-1], ppm, lock_count, cfg)
+                ppm_next, dtheta, phi, count_next = tracker_update(snapshots[-1], ppm, lock_count, cfg)
+                lost = lock_lost_set(True, count_next > 0, lock_count, False, False)
+                lock_count = count_next
                 phases.append(phi)
                 update = {
                     "snapshot": s,
@@ -571,6 +595,7 @@
                     "dtheta": dtheta,
                     "phi": phi,
                     "lock": lock_count >= LOCK_COUNT,
+                    "lock_lost": lost,
                 }
                 updates.append(update)
                 pending[update["cycle"]] = update
@@ -589,6 +614,7 @@
         "phases": phases,
         "updates": updates,
         "lock": updates[-1]["lock"],
+        "lock_lost": any(u["lock_lost"] for u in updates),
         "cir": combine(snapshots, phases),
         "cycles": cycles,
     }
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -90,6 +90,47 @@
 check("lock magnitude", hm.lock_step(3, 0, 255, 256), 0)
 check("lock saturate", hm.lock_step(15, 0, 300, 256), 15)
 
+# LOCK_LOST
+check("lost at count 4", hm.lock_lost_set(True, False, 4, False, False), True)
+check("lost at count 15", hm.lock_lost_set(True, False, 15, False, False), True)
+check("lost at count 3", hm.lock_lost_set(True, False, 3, False, False), False)
+check("lost on a hit", hm.lock_lost_set(True, True, 4, False, False), False)
+check("lost without update", hm.lock_lost_set(False, False, 4, False, False), False)
+check("lost with lane event", hm.lock_lost_set(True, False, 4, True, False), False)
+check("lost with sts accept", hm.lock_lost_set(True, False, 4, False, True), False)
+check("sticky set", hm.lock_lost_next(False, True, False), True)
+check("sticky hold", hm.lock_lost_next(True, False, False), True)
+check("sticky clear", hm.lock_lost_next(True, False, True), False)
+check("set wins over CLEAR", hm.lock_lost_next(True, True, True), True)
+check("set wins over CLEAR from 0", hm.lock_lost_next(False, True, True), True)
+check("core reset", hm.lock_lost_next(True, True, False, core_reset=True), False)
+
+
+def lost_after(hits, lane_at=None, accept_at=None):
+    """LOCK_LOST after a run of updates, each a lock hit or miss; a lane event or accept may meet one."""
+    count = 0
+    lost = False
+    for n, hit in enumerate(hits):
+        lane_event = n == lane_at
+        sts_accept = n == accept_at
+        lost = hm.lock_lost_next(lost, hm.lock_lost_set(True, hit, count, lane_event, sts_accept), False)
+        if lane_event or sts_accept:
+            count = 0
+        else:
+            count = hm.lock_step(count, 0 if hit else hm.LOCK_PHASE, 1, 1)
+    return lost
+
+
+check("loss after 3 hits", lost_after([True] * 3 + [False]), False)
+check("loss after 4 hits", lost_after([True] * 4 + [False]), True)
+check("loss after 20 hits", lost_after([True] * 20 + [False]), True)
+check("loss kept", lost_after([True] * 4 + [False, False, True]), True)
+check("loss with lane event", lost_after([True] * 4 + [False], lane_at=4), False)
+check("loss with sts accept", lost_after([True] * 4 + [False], accept_at=4), False)
+check("loss after lane event", lost_after([True] * 5 + [False], lane_at=2), False)
+check("loss after accept", lost_after([True] * 5 + [False], accept_at=2), False)
+check("hit with lane event", lost_after([True] * 5, lane_at=4), False)
+
 # COMBINER
 check("derotate", hm.derotate_accumulate(0, 0, 100, 0, 0), (12700, 0))
 check("derotate quarter", hm.derotate_accumulate(5, 5, 0, 100, 256 << 6), (12705, 5))
@@ -130,8 +171,8 @@
     slow = hm.run_sts_cycles(registers, i_words, q_words, 100, pol_bytes)
     name = f"STS_CFG {registers['STS_CFG']:04x}"
     check(name + " snapshots", fast["snapshots"], slow["snapshots"])
-    check(name + " updates", [(u["ppm"], u["dtheta"], u["lock"]) for u in fast["updates"]],
-          [(u["ppm"], u["dtheta"], u["lock"]) for u in slow["updates"]])
+    check(name + " updates", [(u["ppm"], u["dtheta"], u["lock"], u["lock_lost"]) for u in fast["updates"]],
+          [(u["ppm"], u["dtheta"], u["lock"], u["lock_lost"]) for u in slow["updates"]])
     check(name + " CIR", fast["cir"], slow["cir"])
 
 # LOCK AND CHANNEL AT BOTH ENDS OF THE OFFSET RANGE
@@ -160,10 +201,37 @@
 fast = hm.run_sts(registers, i_words, q_words, 200, pol_bytes)
 slow = hm.run_sts_cycles(registers, i_words, q_words, 200, pol_bytes)
 check("signal snapshots", fast["snapshots"], slow["snapshots"])
-check("signal updates", [(u["ppm"], u["dtheta"], u["lock"]) for u in fast["updates"]],
-      [(u["ppm"], u["dtheta"], u["lock"]) for u in slow["updates"]])
+check("signal updates", [(u["ppm"], u["dtheta"], u["lock"], u["lock_lost"]) for u in fast["updates"]],
+      [(u["ppm"], u["dtheta"], u["lock"], u["lock_lost"]) for u in slow["updates"]])
 check("signal CIR", fast["cir"], slow["cir"])
 check("signal lock", fast["lock"], True)
+check("signal no loss", fast["lock_lost"], False)
+
+# LOCK LOST DURING AN STS
+# LOCK_MIN at its maximum fails the lock test from the given update on. The
+# signal above locks at update 6, so update 7 loses the lock and update 6
+# fails at a count of 3.
+lost = hm.run_sts(registers, i_words, q_words, 200, pol_bytes, changes={7: {"LOCK_MIN": 0xFFFF}})
+check("loss at update 7", [u["lock_lost"] for u in lost["updates"]], [False] * 7 + [True])
+check("loss at update 7 sticky", (lost["lock"], lost["lock_lost"]), (False, True))
+early = hm.run_sts(registers, i_words, q_words, 200, pol_bytes, changes={6: {"LOCK_MIN": 0xFFFF}})
+check("loss at count 3", (early["lock"], early["lock_lost"]), (False, False))
+
+# Prompt magnitudes of updates 3 to 7 are 2700, 2802, 2846, 2741 and 2684,
+# so LOCK_MIN 2700 loses the lock at update 7 in both models.
+low_registers = dict(registers, LOCK_MIN=2700)
+low_fast = hm.run_sts(low_registers, i_words, q_words, 200, pol_bytes)
+low_slow = hm.run_sts_cycles(low_registers, i_words, q_words, 200, pol_bytes)
+check("LOCK_MIN loss", [u["lock_lost"] for u in low_fast["updates"]], [False] * 7 + [True])
+check("LOCK_MIN loss updates", [(u["ppm"], u["lock"], u["lock_lost"]) for u in low_fast["updates"]],
+      [(u["ppm"], u["lock"], u["lock_lost"]) for u in low_slow["updates"]])
+
+# A set is exactly a fall of the per-update lock bit within one STS
+for name, result in (("signal", fast), ("loss at update 7", lost), ("loss at count 3", early),
+                     ("LOCK_MIN loss", low_fast)):
+    locks = [False] + [u["lock"] for u in result["updates"]]
+    check(name + " lock falls", [u["lock_lost"] for u in result["updates"]],
+          [before and not after for before, after in zip(locks, locks[1:])])
 
 for line in failures:
     print("FAIL", line)
