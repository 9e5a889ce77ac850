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


def random_word(rng, extreme):
    if extreme:
        return pack([rng.choice([-32, -31, 30, 31]) for _ in range(4)], 6)
    return rng.getrandbits(24)


# RESAMPLER
# The feed is a lane stream that moves by the popped words. While no STS runs
# it also skips or repeats a word at random, as centring does, up to the last
# cycle before STS cycle 0.

def resampler_vectors(rng, path):
    stream_words = 6000
    extreme_from = 2000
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    resampler_vectors(rng, os.path.join(arguments.work, "resampler.txt"))


if __name__ == "__main__":
    main()
