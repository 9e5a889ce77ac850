import sys

import numpy as np

import havel_model as hm
import stimulus


failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got}, expected {expected}")


def check_near(name, got, expected, tolerance):
    if abs(got - expected) > tolerance:
        failures.append(f"{name}: got {got}, expected {expected} +/- {tolerance}")


# SINE TABLE
table = hm.sine_quarter_table()
check("table length", len(table), 257)
check("T[0]", table[0], 0)
check("T[128]", table[128], 90)
check("T[256]", table[256], 127)
check("T[1]", table[1], 1)
check("sin_cos(0)", hm.sin_cos(0), (0, 127))
check("sin_cos(256)", hm.sin_cos(256), (127, 0))
check("sin_cos(384)", hm.sin_cos(384), (90, -90))
check("sin_cos(512)", hm.sin_cos(512), (0, -127))
check("sin_cos(768)", hm.sin_cos(768), (-127, 0))
check("sin_cos(1023)", hm.sin_cos(1023), (-1, 127))

# RESAMPLER
check("farrow at M 0", hm.farrow(0, 10, 20, 30, 0), 20)
check("farrow ramp half", hm.farrow(0, 10, 20, 30, 128), 30)
check("farrow curve", hm.farrow(-32, 31, 31, 31, 255), 62)
check("farrow negative", hm.farrow(31, -32, -32, 31, 128), -96)
check("farrow floor", hm.farrow(1, 0, 0, 0, 1), -1)
check("saturate high", hm.saturate(200, 8), 127)
check("saturate low", hm.saturate(-200, 8), -128)
check("rate no wrap", hm.rate_step(0, 0), (0, 4))
check("rate wrap up", hm.rate_step((1 << 28) - 10, 20), (10, 5))
check("rate wrap down", hm.rate_step(5, -10), ((1 << 28) - 5, 3))
check("rate negative P", hm.rate_step(100, 0xFFFFFF), (99, 4))

# ROTATOR
check("rotate zero", hm.rotate(100, 0, 0), (99, 0))
check("rotate quarter", hm.rotate(0, 100, 256), (99, 0))
check("rotate floor", hm.rotate(-1, 0, 0), (-1, 0))
check("rotate corner", hm.rotate(-128, -128, 640), (180, 0))
check("rotate eighth", hm.rotate(-128, -128, 384), (0, 180))
check("phase step", hm.phase_step(13, 53687), 2791724)
check("phase step wrap", hm.phase_step(31, -1), 0xFFFFFF84)
check("rotator index", hm.rotator_index(0xFFC00000, 0x00400000, 1), 0)
check("theta with dtheta", hm.theta_next(0, 0x100, -1), 0xFFFF0400)

# CORRELATOR
chips = [(10, -3), (0, 0), (5, 5), (-7, 2)]
history = [1, 0, -1, 1] + [0] * 31
acc = hm.correlator_step([(0, 0)] * 32, chips, history)
check("corr tap 0", acc[0], (10 - 0 + 0 - 7, -3 - 0 + 0 + 2))
check("corr tap 1", acc[1], (0 + 0 - 5 + 0, 0 + 0 - 5 + 0))
check("corr tap 2", acc[2], (0 + 0 + 5 + 7, 0 + 0 + 5 - 2))
check("corr wrap", hm.correlator_step([(32767, -32768)], [(1, -1)] * 4, [0, 0, 0, 1])[0], (-32768, 32767))

# TRACKER
check("magnitude", hm.magnitude(3, -4), 5)
check("magnitude max", hm.magnitude(-32768, -32768), 49152)
check("ATAN[0]", hm.ATAN[0], 8192)
check("ATAN[1]", hm.ATAN[1], 4836)
check("ATAN[13]", hm.ATAN[13], 1)
check_near("cordic 0", hm.cordic_phase(30000, 0), 0, 2)
check_near("cordic 90", hm.cordic_phase(0, 30000), 16384, 2)
check_near("cordic 45", hm.cordic_phase(20000, 20000), 8192, 2)
check_near("cordic -135", hm.cordic_phase(-20000, -20000), -24576, 2)
check("cordic 180", hm.cordic_phase(-30000, 0), -32767)
check("cordic zero input", hm.cordic_phase(0, 0), sum(hm.ATAN))
check("cordic zero sum", sum(hm.ATAN), 18181)
check("cordic extreme", hm.cordic_phase(-32768, -32768), -24577)
check("loop update", hm.loop_update(0, 1000, 5, 1, 4, 15), (2000, 500))
check("loop timing", hm.loop_update(0, 1000, 5, 1, 4, 8), (2256, 500))
check("loop timing down", hm.loop_update(0, -1000, -5, 2, 4, 8), (-2256, -250))
check("loop saturate", hm.loop_update(8388600, 32767, 0, 1, 0, 15), (8388607, 16383))
check("loop floor", hm.loop_update(0, -1, 0, 3, 6, 15), (-1, -1))
check("lock count", hm.lock_step(3, 4095, 256, 256), 4)
check("lock phase", hm.lock_step(3, -4096, 256, 256), 0)
check("lock magnitude", hm.lock_step(3, 0, 255, 256), 0)
check("lock saturate", hm.lock_step(15, 0, 300, 256), 15)

# LOCK_LOST
check("lost at count 4", hm.lock_lost_set(True, False, 4, False, False), True)
check("lost at count 15", hm.lock_lost_set(True, False, 15, False, False), True)
check("lost at count 3", hm.lock_lost_set(True, False, 3, False, False), False)
check("lost on a hit", hm.lock_lost_set(True, True, 4, False, False), False)
check("lost without update", hm.lock_lost_set(False, False, 4, False, False), False)
check("lost with lane event", hm.lock_lost_set(True, False, 4, True, False), False)
check("lost with sts accept", hm.lock_lost_set(True, False, 4, False, True), False)
check("sticky set", hm.lock_lost_next(False, True, False), True)
check("sticky hold", hm.lock_lost_next(True, False, False), True)
check("sticky clear", hm.lock_lost_next(True, False, True), False)
check("set wins over CLEAR", hm.lock_lost_next(True, True, True), True)
check("set wins over CLEAR from 0", hm.lock_lost_next(False, True, True), True)
check("core reset", hm.lock_lost_next(True, True, False, core_reset=True), False)


def lost_after(hits, lane_at=None, accept_at=None):
    """LOCK_LOST after a run of updates, each a lock hit or miss; a lane event or accept may meet one."""
    count = 0
    lost = False
    for n, hit in enumerate(hits):
        lane_event = n == lane_at
        sts_accept = n == accept_at
        lost = hm.lock_lost_next(lost, hm.lock_lost_set(True, hit, count, lane_event, sts_accept), False)
        if lane_event or sts_accept:
            count = 0
        else:
            count = hm.lock_step(count, 0 if hit else hm.LOCK_PHASE, 1, 1)
    return lost


check("loss after 3 hits", lost_after([True] * 3 + [False]), False)
check("loss after 4 hits", lost_after([True] * 4 + [False]), True)
check("loss after 20 hits", lost_after([True] * 20 + [False]), True)
check("loss kept", lost_after([True] * 4 + [False, False, True]), True)
check("loss with lane event", lost_after([True] * 4 + [False], lane_at=4), False)
check("loss with sts accept", lost_after([True] * 4 + [False], accept_at=4), False)
check("loss after lane event", lost_after([True] * 5 + [False], lane_at=2), False)
check("loss after accept", lost_after([True] * 5 + [False], accept_at=2), False)
check("hit with lane event", lost_after([True] * 5, lane_at=4), False)

# CIR_BAD FROM BAD_UNLOCKED
for bit in (False, True):
    name = f"BAD_UNLOCKED {int(bit)}"
    check(name + " loss", hm.unlocked_set(bit, True, False, True), bit)
    check(name + " loss out of lock", hm.unlocked_set(bit, True, False, False), bit)
    check(name + " combine out of lock", hm.unlocked_set(bit, False, True, False), bit)
    check(name + " combine in lock", hm.unlocked_set(bit, False, True, True), False)
    check(name + " out of lock before combining", hm.unlocked_set(bit, False, False, False), False)
    check(name + " both terms", hm.unlocked_set(bit, True, True, False), bit)
check("CIR_BAD set while busy", hm.cir_bad_next(False, False, True, False, True), True)
check("CIR_BAD stream error while busy", hm.cir_bad_next(False, False, True, True, False), True)
check("CIR_BAD held while busy", hm.cir_bad_next(True, False, True, False, False), True)
check("CIR_BAD no set while idle", hm.cir_bad_next(False, False, False, True, True), False)
check("CIR_BAD held while idle", hm.cir_bad_next(True, False, False, False, False), True)
check("CIR_BAD cleared by accept", hm.cir_bad_next(True, True, False, False, True), False)
check("CIR_BAD accept with stream error", hm.cir_bad_next(True, True, False, True, False), True)
check("CIR_BAD core reset", hm.cir_bad_next(True, False, True, True, True, core_reset=True), False)


def bad_after(phases, bit, lost_in=None, unlocked_in=None, lock_at_start=False):
    """CIR_BAD over a run of phases from an idle, clean start.

    Each phase is one cycle, ACCEPT the cycle in which sts_start is accepted.
    A loss of lock meets the phase named lost_in, and trk_lock is low in the
    phase named unlocked_in and high elsewhere.
    """
    bad = False
    trace = []
    for n, phase in enumerate(phases):
        comb_start = phase == "COMBINE" and phases[n - 1] != "COMBINE"
        unlocked = hm.unlocked_set(bit, phase == lost_in, comb_start, phase != unlocked_in)
        busy = phase in ("LEAD", "RUN", "TAIL", "COMBINE")
        bad = hm.cir_bad_next(bad, phase == "ACCEPT", busy, False, unlocked)
        trace.append(bad)
    return trace


sts_phases = ["IDLE", "ACCEPT", "LEAD", "RUN", "TAIL", "COMBINE", "COMBINE", "IDLE", "IDLE"]
for bit in (False, True):
    for phase in ("IDLE", "LEAD", "RUN", "TAIL", "COMBINE"):
        busy = phase != "IDLE"
        first = sts_phases.index(phase)
        trace = bad_after(sts_phases, bit, lost_in=phase)
        check(f"loss in {phase} at BAD_UNLOCKED {int(bit)}", trace[-1], bit and busy)
        check(f"loss in {phase} at BAD_UNLOCKED {int(bit)}, edge", trace[first], bit and busy)
        trace = bad_after(sts_phases, bit, unlocked_in=phase)
        check(f"trk_lock low in {phase} at BAD_UNLOCKED {int(bit)}", trace[-1], bit and phase == "COMBINE")
held = bad_after(sts_phases + ["ACCEPT", "LEAD"], True, unlocked_in="COMBINE")
check("CIR_BAD held until the next accept", held[5:], [True] * 4 + [False, False])

cfg = hm.decode_config({"STS_CFG": 0xB1FF})
check("BAD_UNLOCKED reset", hm.decode_config({})["bad_unlocked"], False)
check("BAD_UNLOCKED decode", cfg["bad_unlocked"], True)
check("BAD_UNLOCKED leaves the timeline", {k: cfg[k] for k in ("nseg", "nsb", "gap", "spacing")},
      {k: hm.decode_config({})[k] for k in ("nseg", "nsb", "gap", "spacing")})
check("STS_CFG reset value", hm.REGISTER_RESET["STS_CFG"], 0x31FF)
check("STS_CFG read-back of ones", hm.sts_cfg_read(0xFFFFFFFF), 0xFFFF)
check("STS_CFG read-back of bit 15", hm.sts_cfg_read(0x00008000), 0x8000)
check("STS_CFG read-back above bit 15", hm.sts_cfg_read(0xFFFF0000), 0)

# COMBINER
check("derotate", hm.derotate_accumulate(0, 0, 100, 0, 0), (12700, 0))
check("derotate quarter", hm.derotate_accumulate(5, 5, 0, 100, 256 << 6), (12705, 5))
check("derotate wrap", hm.derotate_accumulate((1 << 33) - 1, 0, 1, 0, 0), (-(1 << 33) + 126, 0))
check("cir word", hm.cir_word(12700, 0), 3175)
check("cir word signs", hm.cir_word(-4, 4), (1 << 32) | 0xFFFFFFFF)

# REGISTER DECODE
cfg = hm.decode_config({})
check("reset nseg", (cfg["nseg"], cfg["nsb"], cfg["gap"], cfg["spacing"]), (4, 64, 1, 8))
check("reset gains", (cfg["k_theta"], cfg["k_freq"], cfg["k_time"]), (1, 7, 15))
check("spacing default", hm.decode_config({"STS_CFG": 0x7000})["spacing"], 8)
check("prompt default", hm.decode_config({"PROMPT": 31})["prompt"], 8)
check("q offset 2", hm.decode_config({"Q_OFFSET": 2})["q_offset"], 0)
check("q offset -1", hm.decode_config({"Q_OFFSET": 3})["q_offset"], -1)
check("ppm init sign", hm.decode_config({"PPM_INIT": 0xFFFFFF})["ppm_init"], -1)

# TIMELINE
check("c_0", hm.snapshot_cycle(cfg, 0), 127)
check("c_64", hm.snapshot_cycle(cfg, 64), 128 * 65 + 127)
check("u_last", hm.sts_cycles(cfg), 128 * (3 * 65 + 64) - 1 + 36 + 1)
check("bytes", hm.polarity_bytes(cfg), 2048)
check("byte due", hm.byte_due_cycle(cfg, 512), 128 * 65)
check("byte due 1", hm.byte_due_cycle(cfg, 1), 16)

# WHOLE STS AGAINST THE CYCLE MODEL
generator = np.random.default_rng(7)
i_words = hm.pack_samples(generator.integers(-32, 32, 4 * 2000))
q_words = hm.pack_samples(generator.integers(-32, 32, 4 * 2000))
for registers in (
    {"STS_CFG": 0x3105, "PPM_INIT": 53687, "Q_OFFSET": 3, "LOOP_GAIN": 0x841},
    {"STS_CFG": 0x2004, "PPM_INIT": -60000, "Q_OFFSET": 1, "CHANNEL": 16, "PROMPT": 30},
):
    cfg = hm.decode_config(registers)
    pol_bytes = [int(b) for b in generator.integers(0, 256, hm.polarity_bytes(cfg))]
    pol_bytes[3] = None
    fast = hm.run_sts(registers, i_words, q_words, 100, pol_bytes)
    slow = hm.run_sts_cycles(registers, i_words, q_words, 100, pol_bytes)
    name = f"STS_CFG {registers['STS_CFG']:04x}"
    check(name + " snapshots", fast["snapshots"], slow["snapshots"])
    check(name + " updates", [(u["ppm"], u["dtheta"], u["lock"], u["lock_lost"]) for u in fast["updates"]],
          [(u["ppm"], u["dtheta"], u["lock"], u["lock_lost"]) for u in slow["updates"]])
    check(name + " CIR", fast["cir"], slow["cir"])

# LOCK AND CHANNEL AT BOTH ENDS OF THE OFFSET RANGE
for ppm, start_ppm, nc, seed in ((50, 47, 13, 11), (-50, -52, 16, 12)):
    registers = {"CHANNEL": nc, "LOOP_GAIN": 0x0F71, "PPM_INIT": stimulus.offset_from_ppm(start_ppm) & 0xFFFFFF}
    cfg = hm.decode_config(registers)
    pol_bytes = stimulus.polarities(seed, hm.polarity_bytes(cfg))
    channel = stimulus.Channel([8, 11, 15], [1.0, 0.6, 0.4], [0.1, 0.45, 0.8])
    sts = stimulus.Transmission(registers, pol_bytes, 4 * 500, 0.3, channel)
    signal = stimulus.received(4 * 34000, [sts], ppm * 1e-6, 11.0, 2.5, seed)
    i_words, q_words = stimulus.lane_words(signal, 0, 256)
    result = hm.run_sts(registers, i_words, q_words, 500, pol_bytes)
    name = f"{ppm:+d} ppm"
    check(name + " lock", result["lock"], True)
    check(name + " channel", stimulus.channel_errors(result, channel), [])
    check_near(name + " offset", result["updates"][-1]["ppm"], stimulus.offset_from_ppm(ppm), 1100)

# CYCLE MODEL WITH A LOCKING SIGNAL
registers = {"STS_CFG": 0x2007, "LOOP_GAIN": 0x0871, "PPM_INIT": stimulus.offset_from_ppm(45)}
cfg = hm.decode_config(registers)
pol_bytes = stimulus.polarities(21, hm.polarity_bytes(cfg))
channel = stimulus.Channel([8, 11, 15], [1.0, 0.6, 0.4], [0.6, 0.2, 0.9])
sts = stimulus.Transmission(registers, pol_bytes, 4 * 200, 0.7, channel)
signal = stimulus.received(4 * 2600, [sts], 50e-6, 11.0, 2.5, 22)
i_words, q_words = stimulus.lane_words(signal, 0, 64)
fast = hm.run_sts(registers, i_words, q_words, 200, pol_bytes)
slow = hm.run_sts_cycles(registers, i_words, q_words, 200, pol_bytes)
check("signal snapshots", fast["snapshots"], slow["snapshots"])
check("signal updates", [(u["ppm"], u["dtheta"], u["lock"], u["lock_lost"]) for u in fast["updates"]],
      [(u["ppm"], u["dtheta"], u["lock"], u["lock_lost"]) for u in slow["updates"]])
check("signal CIR", fast["cir"], slow["cir"])
check("signal lock", fast["lock"], True)
check("signal no loss", fast["lock_lost"], False)

# LOCK LOST DURING AN STS
# LOCK_MIN at its maximum fails the lock test from the given update on. The
# signal above locks at update 6, so update 7 loses the lock and update 6
# fails at a count of 3.
lost = hm.run_sts(registers, i_words, q_words, 200, pol_bytes, changes={7: {"LOCK_MIN": 0xFFFF}})
check("loss at update 7", [u["lock_lost"] for u in lost["updates"]], [False] * 7 + [True])
check("loss at update 7 sticky", (lost["lock"], lost["lock_lost"]), (False, True))
early = hm.run_sts(registers, i_words, q_words, 200, pol_bytes, changes={6: {"LOCK_MIN": 0xFFFF}})
check("loss at count 3", (early["lock"], early["lock_lost"]), (False, False))

# Prompt magnitudes of updates 3 to 7 are 2700, 2802, 2846, 2741 and 2684,
# so LOCK_MIN 2700 loses the lock at update 7 in both models.
low_registers = dict(registers, LOCK_MIN=2700)
low_fast = hm.run_sts(low_registers, i_words, q_words, 200, pol_bytes)
low_slow = hm.run_sts_cycles(low_registers, i_words, q_words, 200, pol_bytes)
check("LOCK_MIN loss", [u["lock_lost"] for u in low_fast["updates"]], [False] * 7 + [True])
check("LOCK_MIN loss updates", [(u["ppm"], u["lock"], u["lock_lost"]) for u in low_fast["updates"]],
      [(u["ppm"], u["lock"], u["lock_lost"]) for u in low_slow["updates"]])

# CIR_BAD OF WHOLE STSS
# Every STS of the signal above at BAD_UNLOCKED 0 and 1: in lock with no loss,
# a loss with lock low at the end, and never locked after update 6.
for name, result, changes, lost_expected, locked in (
        ("signal", fast, None, False, True),
        ("loss at update 7", lost, {7: {"LOCK_MIN": 0xFFFF}}, True, False),
        ("loss at count 3", early, {6: {"LOCK_MIN": 0xFFFF}}, False, False)):
    check(name + " cir_bad at 0", result["cir_bad"], False)
    check(name + " shape", (result["lock_lost"], result["lock"]), (lost_expected, locked))
    marked = hm.run_sts(dict(registers, STS_CFG=0xA007), i_words, q_words, 200, pol_bytes, changes=changes)
    check(name + " cir_bad at 1", marked["cir_bad"], lost_expected or not locked)
    check(name + " updates at 1", [(u["ppm"], u["lock"], u["lock_lost"]) for u in marked["updates"]],
          [(u["ppm"], u["lock"], u["lock_lost"]) for u in result["updates"]])
    check(name + " CIR at 1", marked["cir"], result["cir"])
marked_slow = hm.run_sts_cycles(dict(registers, STS_CFG=0xA007), i_words, q_words, 200, pol_bytes)
check("signal cir_bad at 1, cycle model", marked_slow["cir_bad"], False)
marked_slow = hm.run_sts_cycles(dict(low_registers, STS_CFG=0xA007), i_words, q_words, 200, pol_bytes)
check("LOCK_MIN loss cir_bad at 1, cycle model", marked_slow["cir_bad"], True)
check("underrun cir_bad at 0", hm.run_sts(registers, i_words, q_words, 200, [None] + pol_bytes[1:])["cir_bad"], True)

# A loss that the loop recovers from before the end sets CIR_BAD by the loss
# term alone, and a write that clears BAD_UNLOCKED before the loss's update
# is seen by it.
long_registers = dict(registers, STS_CFG=0xA03C)
long_cfg = hm.decode_config(long_registers)
long_bytes = stimulus.polarities(23, hm.polarity_bytes(long_cfg))
long_sts = stimulus.Transmission(long_registers, long_bytes, 4 * 200, 0.7, channel)
long_signal = stimulus.received(4 * 2600, [long_sts], 50e-6, 11.0, 2.5, 24)
long_i, long_q = stimulus.lane_words(long_signal, 0, 64)
relock = {8: {"LOCK_MIN": 0xFFFF}, 9: {"LOCK_MIN": 256}}
recovered = hm.run_sts(long_registers, long_i, long_q, 200, long_bytes, changes=relock)
check("relock loss", [u["snapshot"] for u in recovered["updates"] if u["lock_lost"]], [8])
check("relock lock at the end", recovered["lock"], True)
check("relock cir_bad at 1", recovered["cir_bad"], True)
plain = hm.run_sts(dict(long_registers, STS_CFG=0x203C), long_i, long_q, 200, long_bytes, changes=relock)
check("relock cir_bad at 0", plain["cir_bad"], False)
cleared = hm.run_sts(long_registers, long_i, long_q, 200, long_bytes,
                     changes={8: {"LOCK_MIN": 0xFFFF, "STS_CFG": 0x203C}, 9: {"LOCK_MIN": 256}})
check("relock with BAD_UNLOCKED cleared first", (cleared["lock_lost"], cleared["cir_bad"]), (True, False))
kept = hm.run_sts(long_registers, long_i, long_q, 200, long_bytes,
                  changes={8: {"LOCK_MIN": 0xFFFF}, 9: {"LOCK_MIN": 256, "STS_CFG": 0x203C}})
check("relock with BAD_UNLOCKED cleared after", kept["cir_bad"], True)

# A set is exactly a fall of the per-update lock bit within one STS
for name, result in (("signal", fast), ("loss at update 7", lost), ("loss at count 3", early),
                     ("LOCK_MIN loss", low_fast)):
    locks = [False] + [u["lock"] for u in result["updates"]]
    check(name + " lock falls", [u["lock_lost"] for u in result["updates"]],
          [before and not after for before, after in zip(locks, locks[1:])])

for line in failures:
    print("FAIL", line)
print(f"{'FAIL' if failures else 'PASS'} model unit checks, {len(failures)} failing")
sys.exit(1 if failures else 0)
