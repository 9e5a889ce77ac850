import math

import numpy as np


TAPS = 32
SUBBLOCK_CHIPS = 512
SUBBLOCK_CYCLES = 128
START_LATENCY = 32
UPDATE_DELAY = 36
LOCK_PHASE = 4096
LOCK_COUNT = 4

REGISTER_RESET = {
    "STS_CFG": 0x31FF,
    "CHANNEL": 13,
    "LOOP_GAIN": 0x0F41,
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
        "taps": taps,
    }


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


def lock_step(count, phi, prompt_magnitude, lock_min):
    if abs(phi) < LOCK_PHASE and prompt_magnitude >= lock_min:
        return min(count + 1, 15)
    return 0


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
