import math
import os

# Four threads at most on the shared machine
os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np


TAPS = 24
SUBBLOCK_CHIPS = 512
SUBBLOCK_CYCLES = 128
START_LATENCY = 32
UPDATE_DELAY = 36
LOCK_PHASE = 4096
LOCK_COUNT = 4
STS_CFG_MASK = 0xFFFF  # BAD_UNLOCKED at bit 15 from release 1.4

REGISTER_RESET = {
    "STS_CFG": 0x31FF,
    "CHANNEL": 13,
    "LOOP_GAIN": 0x0F71,
    "PPM_INIT": 0,
    "PROMPT": 8,
    "Q_OFFSET": 0,
    "LOCK_MIN": 256,
}


# FIXED-POINT HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sample6(word, k):
    return wrap(word >> (6 * k), 6)


# REGISTER DECODE

def decode_config(registers, taps=TAPS):
    regs = dict(REGISTER_RESET)
    regs.update(registers)
    sts_cfg = regs["STS_CFG"]
    spacing = (sts_cfg >> 12) & 0x7
    if spacing < 2 or spacing > 6:
        spacing = 3
    prompt = regs["PROMPT"] & 0x1F
    if prompt < 1 or prompt > taps - 2:
        prompt = 8
    q_offset = wrap(regs["Q_OFFSET"] & 0x3, 2)
    if q_offset == -2:
        q_offset = 0
    gain = regs["LOOP_GAIN"]
    return {
        "nseg": (sts_cfg & 0x3) + 1,
        "nsb": ((sts_cfg >> 2) & 0x3F) + 1,
        "gap": (sts_cfg >> 8) & 0xF,
        "spacing": 1 << spacing,
        "nc": regs["CHANNEL"] & 0x1F,
        "k_theta": gain & 0xF,
        "k_freq": (gain >> 4) & 0xF,
        "k_time": (gain >> 8) & 0xF,
        "ppm_init": wrap(regs["PPM_INIT"], 24),
        "prompt": prompt,
        "q_offset": q_offset,
        "lock_min": regs["LOCK_MIN"] & 0xFFFF,
        "bad_unlocked": bool((sts_cfg >> 15) & 1),
        "taps": taps,
    }


def sts_cfg_read(written):
    """STS_CFG as read back after a write of the 32-bit value written."""
    return written & STS_CFG_MASK


# STS TIMELINE

def segment_start(cfg, g):
    return SUBBLOCK_CYCLES * g * (cfg["nsb"] + cfg["gap"])


def snapshot_cycle(cfg, s):
    g, b = divmod(s, cfg["nsb"])
    return segment_start(cfg, g) + SUBBLOCK_CYCLES * b + SUBBLOCK_CYCLES - 1


def update_cycle(cfg, s):
    return snapshot_cycle(cfg, s) + UPDATE_DELAY


def snapshot_count(cfg):
    return cfg["nseg"] * cfg["nsb"]


def sts_cycles(cfg):
    return update_cycle(cfg, snapshot_count(cfg) - 1) + 1


def pulses_per_segment(cfg):
    return SUBBLOCK_CHIPS * cfg["nsb"] // cfg["spacing"]


def polarity_bytes(cfg):
    return cfg["nseg"] * pulses_per_segment(cfg) // 8


def byte_due_cycle(cfg, j):
    g, pulse = divmod(8 * j, pulses_per_segment(cfg))
    return segment_start(cfg, g) + pulse * cfg["spacing"] // 4


# SINE TABLE AND ROTATOR

def sine_quarter_table():
    return [int(math.floor(127 * math.sin(math.pi * i / 512) + 0.5)) for i in range(257)]


_QUARTER = sine_quarter_table()


def _sine(p):
    p &= 1023
    if p >= 512:
        return -_sine(p - 512)
    if p <= 256:
        return _QUARTER[p]
    return _QUARTER[512 - p]


SINE = [_sine(p) for p in range(1024)]
COSINE = [SINE[(p + 256) & 1023] for p in range(1024)]


def sin_cos(p):
    return SINE[p & 1023], COSINE[p & 1023]


def rotate(x, y, p):
    sine, cosine = sin_cos(p)
    return (x * cosine + y * sine) >> 7, (y * cosine - x * sine) >> 7


def rotator_index(theta, d_step, k):
    return ((theta + k * d_step) & 0xFFFFFFFF) >> 22


def phase_step(nc, ppm):
    return (4 * nc * ppm) & 0xFFFFFFFF


def theta_next(theta, d_step, dtheta=None):
    theta = theta + 4 * d_step
    if dtheta is not None:
        theta += (dtheta & 0xFFFF) << 16
    return theta & 0xFFFFFFFF


# RESAMPLER

def farrow(xm1, x0, x1, x2, m):
    a2 = x2 - x1 - x0 + xm1
    a1 = -x2 + 3 * x1 - x0 - xm1
    t = (a2 * m) >> 8
    w = ((t + a1) * m) >> 8
    return saturate(w + 2 * x0, 8)


def rate_step(mu, rate):
    total = mu + wrap(rate, 24)
    if total >= 1 << 28:
        return total - (1 << 28), 5
    if total < 0:
        return total + (1 << 28), 3
    return total, 4


# CORRELATOR

def pulse_weights(cfg, pol_bytes):
    """Weights of every segment, one array of 512 NSB chips each; None marks a missing byte."""
    spacing = cfg["spacing"]
    per_segment = pulses_per_segment(cfg)
    segments = []
    for g in range(cfg["nseg"]):
        weights = np.zeros(SUBBLOCK_CHIPS * cfg["nsb"], dtype=np.int64)
        for n_pulse in range(per_segment):
            pulse = g * per_segment + n_pulse
            byte = pol_bytes[pulse // 8] if pulse // 8 < len(pol_bytes) else None
            if byte is None:
                continue
            weights[n_pulse * spacing] = 1 if (byte >> (pulse % 8)) & 1 else -1
        segments.append(weights)
    return segments


def correlate_subblock(chip_i, chip_q, weights, b, taps=TAPS):
    """Taps of sub-block b from the rotator outputs and weights of its segment."""
    result = []
    base = SUBBLOCK_CHIPS * b
    for k in range(taps):
        acc_i = 0
        acc_q = 0
        for n in range(base, base + SUBBLOCK_CHIPS):
            if n - k < 0:
                continue
            weight = int(weights[n - k])
            acc_i += int(chip_i[n]) * weight
            acc_q += int(chip_q[n]) * weight
        result.append((wrap(acc_i, 16), wrap(acc_q, 16)))
    return result


def correlator_step(acc, chips, history):
    """One STS cycle of the tap accumulators.

    acc holds (I, Q) per tap, chips the four rotator outputs (I, Q) of the
    cycle in chip order, and history[d] the weight of chip n0 + 3 - d, where
    n0 is the first chip of the cycle (d = 0 to TAPS + 2).
    """
    result = []
    for k, (acc_i, acc_q) in enumerate(acc):
        for j, (x, y) in enumerate(chips):
            weight = history[3 - j + k]
            acc_i += x * weight
            acc_q += y * weight
        result.append((wrap(acc_i, 16), wrap(acc_q, 16)))
    return result


# TRACKER

ATAN = [int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)) for i in range(14)]


def magnitude(i, q):
    big = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    return big + (small >> 1)


def cordic_phase(i, q):
    x = wrap(i, 19)
    y = wrap(q, 19)
    z = 0
    if x < 0:
        x = wrap(-x, 19)
        y = wrap(-y, 19)
        z = 32768
    for step in range(14):
        if y >= 0:
            x, y, z = wrap(x + (y >> step), 19), wrap(y - (x >> step), 19), z + ATAN[step]
        else:
            x, y, z = wrap(x - (y >> step), 19), wrap(y + (x >> step), 19), z - ATAN[step]
    return wrap(z, 16)


def timing_error(early, late):
    return magnitude(*late) - magnitude(*early)


def loop_update(ppm, phi, tau, k_theta, k_freq, k_time):
    dtheta = phi >> k_theta
    step = 0
    if k_time != 15:
        step = (tau > 0) - (tau < 0)
        step <<= k_time
    ppm_next = saturate(ppm + ((phi * 32) >> k_freq) + step, 24)
    return ppm_next, dtheta


def lock_test(phi, prompt_magnitude, lock_min):
    return abs(phi) < LOCK_PHASE and prompt_magnitude >= lock_min


def lock_step(count, phi, prompt_magnitude, lock_min):
    if lock_test(phi, prompt_magnitude, lock_min):
        return min(count + 1, 15)
    return 0


# LOCK_LOST (from release 1.2)

def lock_lost_set(update, lock_hit, lock_count, lane_event, sts_accept):
    """Set of STATUS.LOCK_LOST in one core cycle, with lock_count as it was before the update."""
    return bool(update and not lock_hit and lock_count >= LOCK_COUNT and not lane_event and not sts_accept)


def lock_lost_next(lock_lost, set_lost, clear, core_reset=False):
    """STATUS.LOCK_LOST after one core edge. A set in the cycle of CLEAR wins."""
    if core_reset:
        return False
    return bool((lock_lost and not clear) or set_lost)


# CIR_BAD (from release 1.4)

def unlocked_set(bad_unlocked, lock_lost_set, comb_start, trk_lock):
    """Set of STATUS.CIR_BAD by STS_CFG.BAD_UNLOCKED in one core cycle of an STS or its combining.

    bad_unlocked is the bit as it is in that cycle, so a write at the cycle's
    closing edge is not seen. comb_start is the first cycle of combining.
    """
    return bool(bad_unlocked and (lock_lost_set or (comb_start and not trk_lock)))


def cir_bad_next(cir_bad, accept, busy, stream_error, unlocked, core_reset=False):
    """STATUS.CIR_BAD after one core edge. busy is sts_busy or cir_busy; CLEAR has no part in it."""
    if core_reset:
        return False
    if accept:
        return bool(stream_error)
    if busy:
        return bool(cir_bad or stream_error or unlocked)
    return bool(cir_bad)


def sts_cir_bad(stream_error, updates, unlocked_at_combine):
    """CIR_BAD after cir_last of an STS whose only stream error is given.

    Each update carries its own BAD_UNLOCKED; unlocked_at_combine is the bit
    at the start of combining, where trk_lock still holds the last update's
    lock.
    """
    lost = any(u["bad_unlocked"] and u["lock_lost"] for u in updates)
    return bool(stream_error or lost or (unlocked_at_combine and not updates[-1]["lock"]))


def tracker_update(taps, ppm, count, cfg):
    """Loop update from one snapshot: (P', dtheta, phi, new lock count)."""
    k = cfg["prompt"]
    prompt = taps[k]
    phi = cordic_phase(*prompt)
    tau = timing_error(taps[k - 1], taps[k + 1])
    ppm_next, dtheta = loop_update(ppm, phi, tau, cfg["k_theta"], cfg["k_freq"], cfg["k_time"])
    count = lock_step(count, phi, magnitude(*prompt), cfg["lock_min"])
    return ppm_next, dtheta, phi, count


# COMBINER

def derotate_accumulate(acc_i, acc_q, x, y, phi):
    sine, cosine = sin_cos((phi & 0xFFFF) >> 6)
    acc_i = wrap(acc_i + x * cosine + y * sine, 34)
    acc_q = wrap(acc_q + y * cosine - x * sine, 34)
    return acc_i, acc_q


def cir_word(acc_i, acc_q):
    return (((acc_q >> 2) & 0xFFFFFFFF) << 32) | ((acc_i >> 2) & 0xFFFFFFFF)


def combine(snapshots, phases):
    words = []
    for t in range(len(snapshots[0])):
        acc_i = 0
        acc_q = 0
        for s, phi in enumerate(phases):
            x, y = snapshots[s][t]
            acc_i, acc_q = derotate_accumulate(acc_i, acc_q, x, y, phi)
        words.append(cir_word(acc_i, acc_q))
    return words


def snapshot_memory_words(taps):
    """Words 2s and 2s + 1 of every macro for one snapshot, as {macro: (low, high)}."""
    def tap_bits(tap):
        return (taps[tap][0] & 0xFFFF) | ((taps[tap][1] & 0xFFFF) << 16)
    words = {}
    for macro in range(len(taps) // 4):
        low = tap_bits(4 * macro) | (tap_bits(4 * macro + 1) << 32)
        high = tap_bits(4 * macro + 2) | (tap_bits(4 * macro + 3) << 32)
        words[macro] = (low, high)
    return words


# LANE WORDS

def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    samples = np.empty((len(words), 4), dtype=np.int64)
    for k in range(4):
        field = (words >> (6 * k)) & 0x3F
        samples[:, k] = np.where(field >= 32, field - 64, field)
    return samples.reshape(-1)


def pack_samples(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4) & 0x3F
    return samples[:, 0] | (samples[:, 1] << 6) | (samples[:, 2] << 12) | (samples[:, 3] << 18)


# WHOLE STS, VECTORIZED

_SINE_ARRAY = np.array(SINE, dtype=np.int64)
_COSINE_ARRAY = np.array(COSINE, dtype=np.int64)
_PAD = 64


class _Front:
    """Resampler and rotator over runs of STS cycles with a constant offset."""

    def __init__(self, cfg, i_samples, q_samples, chip0_word, cycles):
        self.nc = cfg["nc"]
        self.q_shift = 4 * cfg["q_offset"]
        self.i_samples = np.concatenate([np.zeros(_PAD, np.int64), i_samples, np.zeros(_PAD, np.int64)])
        self.q_samples = np.concatenate([np.zeros(_PAD, np.int64), q_samples, np.zeros(_PAD, np.int64)])
        self.position = (4 * chip0_word) << 28
        self.theta = 0
        self.cycle = 0
        self.chip_i = np.zeros(4 * cycles, np.int64)
        self.chip_q = np.zeros(4 * cycles, np.int64)
        self.lowest = None
        self.highest = None

    def _fetch(self, samples, index):
        index = index + _PAD
        if index.min() < 0 or index.max() >= len(samples):
            raise ValueError("STS reads lane words outside the stream")
        return samples[index]

    def _interpolate(self, samples, base, fraction):
        xm1 = self._fetch(samples, base - 1)
        x0 = self._fetch(samples, base)
        x1 = self._fetch(samples, base + 1)
        x2 = self._fetch(samples, base + 2)
        a2 = x2 - x1 - x0 + xm1
        a1 = -x2 + 3 * x1 - x0 - xm1
        t = (a2 * fraction) >> 8
        w = ((t + a1) * fraction) >> 8
        return np.clip(w + 2 * x0, -128, 127)

    def run(self, end, ppm, dtheta=None):
        """Advance to STS cycle end (exclusive) at offset ppm; dtheta enters theta first."""
        if dtheta is not None:
            self.theta = (self.theta + ((dtheta & 0xFFFF) << 16)) & 0xFFFFFFFF
        count = end - self.cycle
        if count <= 0:
            return
        step = (4 << 28) + ppm
        offsets = np.arange(count, dtype=np.int64)
        position = self.position + offsets * step
        base = (position >> 28)[:, None] + np.arange(4)
        fraction = ((position & ((1 << 28) - 1)) >> 20)[:, None]
        d_step = phase_step(self.nc, ppm)
        theta = (self.theta + offsets * ((4 * d_step) & 0xFFFFFFFF)) & 0xFFFFFFFF
        index = ((theta[:, None] + np.arange(4) * d_step) & 0xFFFFFFFF) >> 22

        x = self._interpolate(self.i_samples, base, fraction)
        y = self._interpolate(self.q_samples, base + self.q_shift, fraction)
        sine = _SINE_ARRAY[index]
        cosine = _COSINE_ARRAY[index]
        rotated_i = (x * cosine + y * sine) >> 7
        rotated_q = (y * cosine - x * sine) >> 7

        first = 4 * self.cycle
        self.chip_i[first:first + 4 * count] = rotated_i.reshape(-1)
        self.chip_q[first:first + 4 * count] = rotated_q.reshape(-1)
        low = int(base.min()) - 1
        high = int(base.max()) + 2
        self.lowest = low if self.lowest is None else min(self.lowest, low)
        self.highest = high if self.highest is None else max(self.highest, high)
        self.position += count * step
        self.theta = (self.theta + count * 4 * d_step) & 0xFFFFFFFF
        self.cycle = end


def _correlate(front, cfg, weights, s):
    g, b = divmod(s, cfg["nsb"])
    taps = cfg["taps"]
    first_chip = 4 * segment_start(cfg, g) + SUBBLOCK_CHIPS * b
    chip_i = front.chip_i[first_chip:first_chip + SUBBLOCK_CHIPS]
    chip_q = front.chip_q[first_chip:first_chip + SUBBLOCK_CHIPS]
    padded = np.concatenate([np.zeros(taps, np.int64), weights[g]])
    base = taps + SUBBLOCK_CHIPS * b
    matrix = np.stack([padded[base - k:base - k + SUBBLOCK_CHIPS] for k in range(taps)])
    tap_i = matrix @ chip_i
    tap_q = matrix @ chip_q
    return [(wrap(int(tap_i[k]), 16), wrap(int(tap_q[k]), 16)) for k in range(taps)]


def run_sts(registers, i_words, q_words, chip0_word, pol_bytes, taps=TAPS, changes=None):
    """One STS at the core side.

    registers maps register names to raw values (missing ones take their
    reset values), i_words and q_words are lane words by lane word index,
    chip0_word is the I word of chip 0, and pol_bytes lists the polarity
    bytes with None for a byte missing when due. changes maps a snapshot
    index to register writes that the tracker sees from that snapshot's
    update on, for writes made during the STS.
    """
    cfg = decode_config(registers, taps)
    loop_registers = dict(registers)
    loop_cfg = cfg
    count = snapshot_count(cfg)
    cycles = sts_cycles(cfg)
    front = _Front(cfg, unpack_words(i_words), unpack_words(q_words), chip0_word, cycles)
    weights = pulse_weights(cfg, pol_bytes)

    ppm = cfg["ppm_init"]
    lock_count = 0
    pending = None
    snapshots = []
    phases = []
    updates = []
    for s in range(count):
        last = snapshot_cycle(cfg, s)
        if pending is not None:
            front.run(pending["cycle"], ppm)
            ppm = pending["ppm"]
            front.run(last + 1, ppm, pending["dtheta"])
        else:
            front.run(last + 1, ppm)

        snapshot = _correlate(front, cfg, weights, s)
        if changes and s in changes:
            loop_registers.update(changes[s])
            loop_cfg = decode_config(loop_registers, taps)
        ppm_next, dtheta, phi, count_next = tracker_update(snapshot, ppm, lock_count, loop_cfg)
        lost = lock_lost_set(True, count_next > 0, lock_count, False, False)
        lock_count = count_next
        snapshots.append(snapshot)
        phases.append(phi)
        pending = {
            "snapshot": s,
            "cycle": update_cycle(cfg, s),
            "ppm": ppm_next,
            "trk_ppm": wrap(ppm_next >> 8, 16),
            "dtheta": dtheta,
            "phi": phi,
            "lock": lock_count >= LOCK_COUNT,
            "lock_lost": lost,
            "bad_unlocked": loop_cfg["bad_unlocked"],
        }
        updates.append(pending)

    front.run(pending["cycle"], ppm)
    front.run(cycles, pending["ppm"], pending["dtheta"])
    underrun = any(byte is None for byte in pol_bytes[:polarity_bytes(cfg)])

    return {
        "config": cfg,
        "snapshots": snapshots,
        "phases": phases,
        "updates": updates,
        "lock": updates[-1]["lock"],
        "lock_lost": any(u["lock_lost"] for u in updates),
        "cir_bad": sts_cir_bad(underrun, updates, loop_cfg["bad_unlocked"]),
        "cir": combine(snapshots, phases),
        "underrun": underrun,
        "cycles": cycles,
        "sample_range": (front.lowest, front.highest),
        "chip_i": front.chip_i,
        "chip_q": front.chip_q,
    }


# WHOLE STS, CYCLE BY CYCLE

def run_sts_cycles(registers, i_words, q_words, chip0_word, pol_bytes, taps=TAPS, trace=None):
    """The same STS one STS cycle at a time from the unit functions, for cross-checks and traces."""
    cfg = decode_config(registers, taps)
    count = snapshot_count(cfg)
    cycles = sts_cycles(cfg)
    weights = pulse_weights(cfg, pol_bytes)
    offset = cfg["q_offset"]

    def sample(words, index):
        word, k = divmod(index, 4)
        if word < 0 or word >= len(words):
            raise ValueError("STS reads lane words outside the stream")
        return sample6(int(words[word]), k)

    def interpolate(words, base, fraction):
        points = [sample(words, base + d) for d in (-1, 0, 1, 2)]
        return farrow(*points, fraction)

    mu = 0
    ofs = 0
    word = chip0_word
    theta = 0
    ppm = cfg["ppm_init"]
    lock_count = 0
    pending = {}
    acc = [(0, 0)] * taps
    snapshots = []
    phases = []
    updates = []
    for c in range(cycles):
        if c in pending:
            ppm = pending[c]["ppm"]

        # RESAMPLER AND ROTATOR
        d_step = phase_step(cfg["nc"], ppm)
        chips = []
        for k in range(4):
            base = 4 * word + ofs + k
            x = interpolate(i_words, base, mu >> 20)
            y = interpolate(q_words, base + 4 * offset, mu >> 20)
            chips.append(rotate(x, y, rotator_index(theta, d_step, k)))
        if trace is not None:
            trace.append({"cycle": c, "word": word, "ofs": ofs, "mu": mu, "theta": theta, "ppm": ppm, "chips": chips})

        # CORRELATOR
        g = c // (SUBBLOCK_CYCLES * (cfg["nsb"] + cfg["gap"]))
        in_segment = c - segment_start(cfg, g)
        if g < cfg["nseg"] and in_segment < SUBBLOCK_CYCLES * cfg["nsb"]:
            n0 = 4 * in_segment
            history = [int(weights[g][n0 + 3 - d]) if n0 + 3 - d >= 0 else 0 for d in range(taps + 3)]
            acc = correlator_step(acc, chips, history)
            if in_segment % SUBBLOCK_CYCLES == SUBBLOCK_CYCLES - 1:
                snapshots.append(acc)
                acc = [(0, 0)] * taps

                # TRACKER
                s = len(snapshots) - 1
                ppm_next, dtheta, phi, count_next = tracker_update(snapshots[-1], ppm, lock_count, cfg)
                lost = lock_lost_set(True, count_next > 0, lock_count, False, False)
                lock_count = count_next
                phases.append(phi)
                update = {
                    "snapshot": s,
                    "cycle": update_cycle(cfg, s),
                    "ppm": ppm_next,
                    "trk_ppm": wrap(ppm_next >> 8, 16),
                    "dtheta": dtheta,
                    "phi": phi,
                    "lock": lock_count >= LOCK_COUNT,
                    "lock_lost": lost,
                    "bad_unlocked": cfg["bad_unlocked"],
                }
                updates.append(update)
                pending[update["cycle"]] = update

        # NEXT CYCLE
        mu, advance = rate_step(mu, ppm)
        word += (ofs + advance) // 4
        ofs = (ofs + advance) % 4
        update = pending.get(c + 1)
        theta = theta_next(theta, d_step, update["dtheta"] if update else None)

    assert len(snapshots) == count
    underrun = any(byte is None for byte in pol_bytes[:polarity_bytes(cfg)])
    return {
        "config": cfg,
        "snapshots": snapshots,
        "phases": phases,
        "updates": updates,
        "lock": updates[-1]["lock"],
        "lock_lost": any(u["lock_lost"] for u in updates),
        "cir_bad": sts_cir_bad(underrun, updates, cfg["bad_unlocked"]),
        "cir": combine(snapshots, phases),
        "cycles": cycles,
    }
