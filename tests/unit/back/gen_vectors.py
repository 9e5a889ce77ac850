#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import havel_model as hm  # noqa: E402

TAPS = 32


def random_component(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice([-32768, 32767, 0, -1, 1])
    if kind < 0.35:
        return rng.randint(-300, 300)
    return rng.randint(-32768, 32767)


def random_tap(rng):
    return (random_component(rng), random_component(rng))


def tap_bits(tap):
    return (tap[0] & 0xFFFF) | ((tap[1] & 0xFFFF) << 16)


# CORDIC VECTORS
def write_cordic(path, count, rng):
    edges = [(-32768, -32768), (-32768, 32767), (32767, -32768), (-32768, 0), (0, -32768),
             (0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (32767, 32767), (-1, -1), (-32768, 1)]
    vectors = edges + [random_tap(rng) for _ in range(count - len(edges))]
    with open(path, "w") as out:
        out.write(f"{len(vectors)}\n")
        for i, q in vectors:
            phase = hm.cordic_phase(i, q) & 0xFFFF
            out.write(f"{i & 0xFFFF:04x} {q & 0xFFFF:04x} {phase:04x}\n")


# TRACKER SEQUENCE
def tracker_taps(rng, prompt):
    taps = [random_tap(rng) for _ in range(TAPS)]
    if rng.random() < 0.15 and 1 <= prompt <= TAPS - 2:
        taps[prompt + 1] = taps[prompt - 1]
    if rng.random() < 0.1 and 1 <= prompt <= TAPS - 2:
        i, q = taps[prompt - 1]
        taps[prompt + 1] = (-q, i)
    return taps


def write_tracker(path, sts_count, rng):
    records = []
    ppm = 0
    count = 0
    for _ in range(sts_count):
        ppm_init = rng.choice([0, 0x7FFFF0, 0x800010, rng.randint(0, (1 << 24) - 1)])
        records.append(f"A {rng.randint(2, 40)} {ppm_init:06x}")
        ppm = hm.wrap(ppm_init, 24)
        count = 0
        for _ in range(rng.randint(1, 40)):
            prompt = rng.choice([0, 31, rng.randint(1, 30), 8, 30, 1])
            gain = (rng.choice([15, rng.randint(0, 15)]) << 8) | (rng.randint(0, 15) << 4) | rng.randint(0, 15)
            lock_min = rng.choice([0, 256, rng.randint(0, 0xFFFF)])
            index = rng.randint(0, 255)
            lane_at = rng.choice([-1] * 12 + [rng.randint(1, 32), 27, 28])
            cfg = hm.decode_config({"PROMPT": prompt, "LOOP_GAIN": gain, "LOCK_MIN": lock_min}, TAPS)
            taps = tracker_taps(rng, cfg["prompt"])
            if 0 <= lane_at < 27:
                count = 0
            ppm, dtheta, phi, count = hm.tracker_update(taps, ppm, count, cfg)
            if lane_at == 27:
                count = 0
            lock = int(count >= hm.LOCK_COUNT)
            if lane_at > 27:
                count = 0
            word = 0
            for k, tap in enumerate(taps):
                word |= tap_bits(tap) << (32 * k)
            gap = max(rng.randint(29, 60), lane_at + 1)
            records.append(
                f"S {gap} {index:02x} {prompt:02x} {gain:03x} {lock_min:04x} {lane_at & 0xFF:02x} "
                f"{phi & 0xFFFF:04x} {dtheta & 0xFFFF:04x} {ppm & 0xFFFFFF:06x} {lock} {word:0256x}")
    with open(path, "w") as out:
        out.write(f"{len(records)}\n")
        out.write("\n".join(records) + "\n")


# COMBINER SETS
def write_combiner(path, rng, sets):
    with open(path, "w") as out:
        out.write(f"{len(sets)}\n")
        for count, stall in sets:
            snapshots = [[random_tap(rng) for _ in range(TAPS)] for _ in range(count)]
            phases = [rng.randint(-32768, 32767) for _ in range(count)]
            words = hm.combine(snapshots, phases)
            out.write(f"{count} {stall}\n")
            for s in range(count):
                memory = hm.snapshot_memory_words(snapshots[s])
                out.write(f"{phases[s] & 0xFFFF:04x}")
                for macro in range(TAPS // 4):
                    low, high = memory[macro]
                    out.write(f" {low:016x} {high:016x}")
                out.write("\n")
            out.write(" ".join(f"{word:016x}" for word in words) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    write_cordic(os.path.join(args.folder, "cordic.txt"), 100000, rng)
    write_tracker(os.path.join(args.folder, "tracker.txt"), 60, rng)
    write_combiner(os.path.join(args.folder, "combiner.txt"), rng,
                   [(1, 0), (2, 1), (3, 2), (5, 0), (7, 0), (256, 0), (256, 2), (37, 1), (1, 2), (130, 0), (6, 1), (37, 3), (256, 3)])


if __name__ == "__main__":
    main()
