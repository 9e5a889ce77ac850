import argparse
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))

import havel_model as hm


def sample(words, n):
    return hm.sample6(words[n // 4], n % 4)


def pack(values, bits):
    word = 0
    for k, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * k)
    return word


# Runs of 31, -32, -32, 31 give the largest outputs, about 96 in magnitude
def random_word(rng, extreme):
    if extreme and rng.random() < 0.5:
        return pack([31, -32, -32, 31], 6)
    if extreme:
        return pack([rng.choice([-32, -31, 30, 31]) for _ in range(4)], 6)
    return rng.getrandbits(24)


# RESAMPLER
# The feed is a lane stream that moves by the popped words. While no STS runs
# it also skips or repeats a word at random, as centring does, up to the last
# cycle before STS cycle 0.

def resampler_vectors(rng, path):
    stream_words = 2400
    extreme_from = 900
    i_words = [random_word(rng, extreme_from <= w < extreme_from + 300) for w in range(stream_words)]
    q_words = [random_word(rng, extreme_from + 100 <= w < extreme_from + 400) for w in range(stream_words)]
    index_base = 0xFFFF - 40

    rates = [
        ("fast", 300, lambda c: (1 << 23) - 1),
        ("slow", 300, lambda c: -(1 << 23)),
        ("mixed", 900, lambda c: rng.choice([(1 << 23) - 1, -(1 << 23), 0, rng.randrange(-(1 << 23), 1 << 23)])),
        ("small", 200, lambda c: rng.randrange(-64, 64)),
    ]

    schedule = []
    for name, length, rate in rates:
        schedule.append(("idle", rng.randrange(12, 30), None))
        schedule.append(("sts", length, rate))
    schedule.append(("idle", 8, None))

    position = 40
    chip0 = 0
    lines = []
    expected = {}
    counts = {"adv3": 0, "adv5": 0, "largest": 0}
    ofs_seen = set()
    cycle = 0
    for kind, length, rate in schedule:
        if kind == "sts":
            mu = 0
            ofs = 0
            word = position
        for c in range(length):
            fields = {
                "feed_i0": i_words[position],
                "feed_i1": i_words[position + 1],
                "feed_q0": q_words[position],
                "feed_q1": q_words[position + 1],
                "feed_index": (index_base + position) & 0xFFFF,
            }
            if kind == "idle":
                run = 0
                value = rng.randrange(-(1 << 23), 1 << 23)
                pop = 1
                position += 1
                if rng.random() < 0.3 or c == length - 1:
                    position += rng.choice([-1, 1])
            else:
                run = 1
                value = rate(c)
                fraction = mu >> 20
                out_i = []
                out_q = []
                for k in range(4):
                    base = 4 * word + ofs + k
                    for words, out in ((i_words, out_i), (q_words, out_q)):
                        points = [sample(words, base + d) for d in (-1, 0, 1, 2)]
                        y = hm.farrow(*points, fraction)
                        counts["largest"] = max(counts["largest"], abs(y))
                        out.append(y)
                expected[cycle + 3] = (pack(out_i, 8), pack(out_q, 8))
                if c > 0:
                    ofs_seen.add(ofs)
                mu, advance = hm.rate_step(mu, value)
                if advance == 3:
                    counts["adv3"] += 1
                if advance == 5:
                    counts["adv5"] += 1
                words_read = (ofs + advance) // 4
                pop = words_read + (1 if c == 0 else 0)
                word += words_read
                ofs = (ofs + advance) % 4
                position += pop
            lines.append([run, value & 0xFFFFFF, fields["feed_i0"], fields["feed_i1"], fields["feed_q0"],
                          fields["feed_q1"], fields["feed_index"], pop, chip0])
            if kind == "sts" and c == 0:
                chip0 = fields["feed_index"]
            cycle += 1

    with open(path, "w") as handle:
        for t, line in enumerate(lines):
            check = 1 if t in expected else 0
            out_i, out_q = expected.get(t, (0, 0))
            run, value, i0, i1, q0, q1, index, pop, chip0_word = line
            handle.write(f"{run:x} {value:06x} {i0:06x} {i1:06x} {q0:06x} {q1:06x} {index:04x} "
                         f"{pop:x} {check:x} {out_i:08x} {out_q:08x} {chip0_word:04x}\n")

    if counts["adv3"] == 0 or counts["adv5"] == 0 or counts["largest"] < 90 or ofs_seen != {0, 1, 2, 3}:
        sys.exit(f"resampler vectors miss a case: {counts}, ofs {sorted(ofs_seen)}")
    print(f"resampler: {len(lines)} cycles, {len(expected)} checked, {counts}, ofs {sorted(ofs_seen)}")


# ROTATOR
# ppm, Nc and the correction change at random every cycle, which is harsher
# than the tracker, to show that each is taken in the cycle the timing names.

def rotator_vectors(rng, path):
    stories = [
        (13, 400, 0.02),
        (16, 300, 0.3),
        (None, 300, 0.5),
    ]
    lines = []
    expected = {}
    samples = {}
    for nc_fixed, length, correction_rate in stories:
        gap = rng.randrange(8, 20)
        for _ in range(gap):
            lines.append({"run": 0, "ppm": rng.getrandbits(24), "nc": rng.getrandbits(5),
                          "dtheta": rng.getrandbits(16), "en": rng.getrandbits(1)})
        theta = 0
        start = len(lines)
        for c in range(length):
            ppm = rng.choice([(1 << 23) - 1, 1 << 23, rng.getrandbits(24), rng.getrandbits(12)])
            nc = nc_fixed if nc_fixed is not None else rng.getrandbits(5)
            en = 1 if rng.random() < correction_rate else 0
            dtheta = rng.getrandbits(16)
            lines.append({"run": 1, "ppm": ppm, "nc": nc, "dtheta": dtheta, "en": en})
            d_step = hm.phase_step(nc, hm.wrap(ppm, 24))
            x = [rng.choice([-128, 127, rng.randrange(-128, 128)]) for _ in range(4)]
            y = [rng.choice([-128, 127, rng.randrange(-128, 128)]) for _ in range(4)]
            samples[start + c + 3] = (pack(x, 8), pack(y, 8))
            chips = [hm.rotate(x[k], y[k], hm.rotator_index(theta, d_step, k)) for k in range(4)]
            expected[start + c + 6] = (pack([i for i, _ in chips], 9), pack([q for _, q in chips], 9))
            theta = hm.theta_next(theta, d_step, dtheta if en else None)
    for _ in range(10):
        lines.append({"run": 0, "ppm": 0, "nc": 0, "dtheta": 0, "en": 0})

    with open(path, "w") as handle:
        for t, line in enumerate(lines):
            in_i, in_q = samples.get(t, (rng.getrandbits(32), rng.getrandbits(32)))
            check = 1 if t in expected else 0
            out_i, out_q = expected.get(t, (0, 0))
            handle.write(f"{line['run']:x} {line['ppm']:06x} {line['nc']:02x} {line['dtheta']:04x} {line['en']:x} "
                         f"{in_i:08x} {in_q:08x} {check:x} {out_i:09x} {out_q:09x}\n")
    print(f"rotator: {len(lines)} cycles, {len(expected)} checked")


# SINE TABLE

def sine_vectors(path):
    with open(path, "w") as handle:
        for p in range(1024):
            sine, cosine = hm.sin_cos(p)
            handle.write(f"{p:03x} {sine & 0xFF:02x} {cosine & 0xFF:02x}\n")
    print("sine table: 1024 indices")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    resampler_vectors(rng, os.path.join(arguments.work, "resampler.txt"))
    rotator_vectors(rng, os.path.join(arguments.work, "rotator.txt"))
    sine_vectors(os.path.join(arguments.work, "sine_table.txt"))


if __name__ == "__main__":
    main()
