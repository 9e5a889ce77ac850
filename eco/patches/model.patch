--- a/model/havel_model.py
+++ b/model/havel_model.py
@@ -15,6 +15,7 @@
 UPDATE_DELAY = 36
 LOCK_PHASE = 4096
 LOCK_COUNT = 4
+STS_CFG_MASK = 0xFFFF  # BAD_UNLOCKED at bit 15 from release 1.4
 
 REGISTER_RESET = {
     "STS_CFG": 0x31FF,
@@ -75,10 +76,16 @@
         "prompt": prompt,
         "q_offset": q_offset,
         "lock_min": regs["LOCK_MIN"] & 0xFFFF,
+        "bad_unlocked": bool((sts_cfg >> 15) & 1),
         "taps": taps,
     }
 
 
+def sts_cfg_read(written):
+    """STS_CFG as read back after a write of the 32-bit value written."""
+    return written & STS_CFG_MASK
+
+
 # STS TIMELINE
 
 def segment_start(cfg, g):
@@ -298,6 +305,39 @@
     return bool((lock_lost and not clear) or set_lost)
 
 
+# CIR_BAD (from release 1.4)
+
+def unlocked_set(bad_unlocked, lock_lost_set, comb_start, trk_lock):
+    """Set of STATUS.CIR_BAD by STS_CFG.BAD_UNLOCKED in one core cycle of an STS or its combining.
+
+    bad_unlocked is the bit as it is in that cycle, so a write at the cycle's
+    closing edge is not seen. comb_start is the first cycle of combining.
+    """
+    return bool(bad_unlocked and (lock_lost_set or (comb_start and not trk_lock)))
+
+
+def cir_bad_next(cir_bad, accept, busy, stream_error, unlocked, core_reset=False):
+    """STATUS.CIR_BAD after one core edge. busy is sts_busy or cir_busy; CLEAR has no part in it."""
+    if core_reset:
+        return False
+    if accept:
+        return bool(stream_error)
+    if busy:
+        return bool(cir_bad or stream_error or unlocked)
+    return bool(cir_bad)
+
+
+def sts_cir_bad(stream_error, updates, unlocked_at_combine):
+    """CIR_BAD after cir_last of an STS whose only stream error is given.
+
+    Each update carries its own BAD_UNLOCKED; unlocked_at_combine is the bit
+    at the start of combining, where trk_lock still holds the last update's
+    lock.
+    """
+    lost = any(u["bad_unlocked"] and u["lock_lost"] for u in updates)
+    return bool(stream_error or lost or (unlocked_at_combine and not updates[-1]["lock"]))
+
+
 def tracker_update(taps, ppm, count, cfg):
     """Loop update from one snapshot: (P', dtheta, phi, new lock count)."""
     k = cfg["prompt"]
@@ -502,11 +542,13 @@
             "phi": phi,
             "lock": lock_count >= LOCK_COUNT,
             "lock_lost": lost,
+            "bad_unlocked": loop_cfg["bad_unlocked"],
         }
         updates.append(pending)
 
     front.run(pending["cycle"], ppm)
     front.run(cycles, pending["ppm"], pending["dtheta"])
+    underrun = any(byte is None for byte in pol_bytes[:polarity_bytes(cfg)])
 
     return {
         "config": cfg,
@@ -515,8 +557,9 @@
         "updates": updates,
         "lock": updates[-1]["lock"],
         "lock_lost": any(u["lock_lost"] for u in updates),
+        "cir_bad": sts_cir_bad(underrun, updates, loop_cfg["bad_unlocked"]),
         "cir": combine(snapshots, phases),
-        "underrun": any(byte is None for byte in pol_bytes[:polarity_bytes(cfg)]),
+        "underrun": underrun,
         "cycles": cycles,
         "sample_range": (front.lowest, front.highest),
         "chip_i": front.chip_i,
@@ -596,6 +639,7 @@
                     "phi": phi,
                     "lock": lock_count >= LOCK_COUNT,
                     "lock_lost": lost,
+                    "bad_unlocked": cfg["bad_unlocked"],
                 }
                 updates.append(update)
                 pending[update["cycle"]] = update
@@ -608,6 +652,7 @@
         theta = theta_next(theta, d_step, update["dtheta"] if update else None)
 
     assert len(snapshots) == count
+    underrun = any(byte is None for byte in pol_bytes[:polarity_bytes(cfg)])
     return {
         "config": cfg,
         "snapshots": snapshots,
@@ -615,6 +660,7 @@
         "updates": updates,
         "lock": updates[-1]["lock"],
         "lock_lost": any(u["lock_lost"] for u in updates),
+        "cir_bad": sts_cir_bad(underrun, updates, cfg["bad_unlocked"]),
         "cir": combine(snapshots, phases),
         "cycles": cycles,
     }
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -131,6 +131,66 @@
 check("loss after accept", lost_after([True] * 5 + [False], accept_at=2), False)
 check("hit with lane event", lost_after([True] * 5, lane_at=4), False)
 
+# CIR_BAD FROM BAD_UNLOCKED
+for bit in (False, True):
+    name = f"BAD_UNLOCKED {int(bit)}"
+    check(name + " loss", hm.unlocked_set(bit, True, False, True), bit)
+    check(name + " loss out of lock", hm.unlocked_set(bit, True, False, False), bit)
+    check(name + " combine out of lock", hm.unlocked_set(bit, False, True, False), bit)
+    check(name + " combine in lock", hm.unlocked_set(bit, False, True, True), False)
+    check(name + " out of lock before combining", hm.unlocked_set(bit, False, False, False), False)
+    check(name + " both terms", hm.unlocked_set(bit, True, True, False), bit)
+check("CIR_BAD set while busy", hm.cir_bad_next(False, False, True, False, True), True)
+check("CIR_BAD stream error while busy", hm.cir_bad_next(False, False, True, True, False), True)
+check("CIR_BAD held while busy", hm.cir_bad_next(True, False, True, False, False), True)
+check("CIR_BAD no set while idle", hm.cir_bad_next(False, False, False, True, True), False)
+check("CIR_BAD held while idle", hm.cir_bad_next(True, False, False, False, False), True)
+check("CIR_BAD cleared by accept", hm.cir_bad_next(True, True, False, False, True), False)
+check("CIR_BAD accept with stream error", hm.cir_bad_next(True, True, False, True, False), True)
+check("CIR_BAD core reset", hm.cir_bad_next(True, False, True, True, True, core_reset=True), False)
+
+
+def bad_after(phases, bit, lost_in=None, unlocked_in=None, lock_at_start=False):
+    """CIR_BAD over a run of phases from an idle, clean start.
+
+    Each phase is one cycle, ACCEPT the cycle in which sts_start is accepted.
+    A loss of lock meets the phase named lost_in, and trk_lock is low in the
+    phase named unlocked_in and high elsewhere.
+    """
+    bad = False
+    trace = []
+    for n, phase in enumerate(phases):
+        comb_start = phase == "COMBINE" and phases[n - 1] != "COMBINE"
+        unlocked = hm.unlocked_set(bit, phase == lost_in, comb_start, phase != unlocked_in)
+        busy = phase in ("LEAD", "RUN", "TAIL", "COMBINE")
+        bad = hm.cir_bad_next(bad, phase == "ACCEPT", busy, False, unlocked)
+        trace.append(bad)
+    return trace
+
+
+sts_phases = ["IDLE", "ACCEPT", "LEAD", "RUN", "TAIL", "COMBINE", "COMBINE", "IDLE", "IDLE"]
+for bit in (False, True):
+    for phase in ("IDLE", "LEAD", "RUN", "TAIL", "COMBINE"):
+        busy = phase != "IDLE"
+        first = sts_phases.index(phase)
+        trace = bad_after(sts_phases, bit, lost_in=phase)
+        check(f"loss in {phase} at BAD_UNLOCKED {int(bit)}", trace[-1], bit and busy)
+        check(f"loss in {phase} at BAD_UNLOCKED {int(bit)}, edge", trace[first], bit and busy)
+        trace = bad_after(sts_phases, bit, unlocked_in=phase)
+        check(f"trk_lock low in {phase} at BAD_UNLOCKED {int(bit)}", trace[-1], bit and phase == "COMBINE")
+held = bad_after(sts_phases + ["ACCEPT", "LEAD"], True, unlocked_in="COMBINE")
+check("CIR_BAD held until the next accept", held[5:], [True] * 4 + [False, False])
+
+cfg = hm.decode_config({"STS_CFG": 0xB1FF})
+check("BAD_UNLOCKED reset", hm.decode_config({})["bad_unlocked"], False)
+check("BAD_UNLOCKED decode", cfg["bad_unlocked"], True)
+check("BAD_UNLOCKED leaves the timeline", {k: cfg[k] for k in ("nseg", "nsb", "gap", "spacing")},
+      {k: hm.decode_config({})[k] for k in ("nseg", "nsb", "gap", "spacing")})
+check("STS_CFG reset value", hm.REGISTER_RESET["STS_CFG"], 0x31FF)
+check("STS_CFG read-back of ones", hm.sts_cfg_read(0xFFFFFFFF), 0xFFFF)
+check("STS_CFG read-back of bit 15", hm.sts_cfg_read(0x00008000), 0x8000)
+check("STS_CFG read-back above bit 15", hm.sts_cfg_read(0xFFFF0000), 0)
+
 # COMBINER
 check("derotate", hm.derotate_accumulate(0, 0, 100, 0, 0), (12700, 0))
 check("derotate quarter", hm.derotate_accumulate(5, 5, 0, 100, 256 << 6), (12705, 5))
@@ -226,6 +286,49 @@
 check("LOCK_MIN loss updates", [(u["ppm"], u["lock"], u["lock_lost"]) for u in low_fast["updates"]],
       [(u["ppm"], u["lock"], u["lock_lost"]) for u in low_slow["updates"]])
 
+# CIR_BAD OF WHOLE STSS
+# Every STS of the signal above at BAD_UNLOCKED 0 and 1: in lock with no loss,
+# a loss with lock low at the end, and never locked after update 6.
+for name, result, changes, lost_expected, locked in (
+        ("signal", fast, None, False, True),
+        ("loss at update 7", lost, {7: {"LOCK_MIN": 0xFFFF}}, True, False),
+        ("loss at count 3", early, {6: {"LOCK_MIN": 0xFFFF}}, False, False)):
+    check(name + " cir_bad at 0", result["cir_bad"], False)
+    check(name + " shape", (result["lock_lost"], result["lock"]), (lost_expected, locked))
+    marked = hm.run_sts(dict(registers, STS_CFG=0xA007), i_words, q_words, 200, pol_bytes, changes=changes)
+    check(name + " cir_bad at 1", marked["cir_bad"], lost_expected or not locked)
+    check(name + " updates at 1", [(u["ppm"], u["lock"], u["lock_lost"]) for u in marked["updates"]],
+          [(u["ppm"], u["lock"], u["lock_lost"]) for u in result["updates"]])
+    check(name + " CIR at 1", marked["cir"], result["cir"])
+marked_slow = hm.run_sts_cycles(dict(registers, STS_CFG=0xA007), i_words, q_words, 200, pol_bytes)
+check("signal cir_bad at 1, cycle model", marked_slow["cir_bad"], False)
+marked_slow = hm.run_sts_cycles(dict(low_registers, STS_CFG=0xA007), i_words, q_words, 200, pol_bytes)
+check("LOCK_MIN loss cir_bad at 1, cycle model", marked_slow["cir_bad"], True)
+check("underrun cir_bad at 0", hm.run_sts(registers, i_words, q_words, 200, [None] + pol_bytes[1:])["cir_bad"], True)
+
+# A loss that the loop recovers from before the end sets CIR_BAD by the loss
+# term alone, and a write that clears BAD_UNLOCKED before the loss's update
+# is seen by it.
+long_registers = dict(registers, STS_CFG=0xA03C)
+long_cfg = hm.decode_config(long_registers)
+long_bytes = stimulus.polarities(23, hm.polarity_bytes(long_cfg))
+long_sts = stimulus.Transmission(long_registers, long_bytes, 4 * 200, 0.7, channel)
+long_signal = stimulus.received(4 * 2600, [long_sts], 50e-6, 11.0, 2.5, 24)
+long_i, long_q = stimulus.lane_words(long_signal, 0, 64)
+relock = {8: {"LOCK_MIN": 0xFFFF}, 9: {"LOCK_MIN": 256}}
+recovered = hm.run_sts(long_registers, long_i, long_q, 200, long_bytes, changes=relock)
+check("relock loss", [u["snapshot"] for u in recovered["updates"] if u["lock_lost"]], [8])
+check("relock lock at the end", recovered["lock"], True)
+check("relock cir_bad at 1", recovered["cir_bad"], True)
+plain = hm.run_sts(dict(long_registers, STS_CFG=0x203C), long_i, long_q, 200, long_bytes, changes=relock)
+check("relock cir_bad at 0", plain["cir_bad"], False)
+cleared = hm.run_sts(long_registers, long_i, long_q, 200, long_bytes,
+                     changes={8: {"LOCK_MIN": 0xFFFF, "STS_CFG": 0x203C}, 9: {"LOCK_MIN": 256}})
+check("relock with BAD_UNLOCKED cleared first", (cleared["lock_lost"], cleared["cir_bad"]), (True, False))
+kept = hm.run_sts(long_registers, long_i, long_q, 200, long_bytes,
+                  changes={8: {"LOCK_MIN": 0xFFFF}, 9: {"LOCK_MIN": 256, "STS_CFG": 0x203C}})
+check("relock with BAD_UNLOCKED cleared after", kept["cir_bad"], True)
+
 # A set is exactly a fall of the per-update lock bit within one STS
 for name, result in (("signal", fast), ("loss at update 7", lost), ("loss at count 3", early),
                      ("LOCK_MIN loss", low_fast)):
