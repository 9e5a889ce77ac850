#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import havel_model as hm  # noqa: E402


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
def tracker_taps(rng, prompt, tap_count):
    taps = [random_tap(rng) for _ in range(tap_count)]
    if rng.random() < 0.15 and 1 <= prompt <= tap_count - 2:
        taps[prompt + 1] = taps[prompt - 1]
    if rng.random() < 0.1 and 1 <= prompt <= tap_count - 2:
        i, q = taps[prompt - 1]
        taps[prompt + 1] = (-q, i)
    return taps


UPDATE_STEP = 27  # bench step of the update cycle, counted from snap_valid


def snapshot_record(state, gap, index, prompt, gain, lock_min, taps, lane_at=-1, accept_at=-1):
    """One snapshot record and the loop state after it.

    A lane event before the update cycle clears the lock count first. A lane
    event or an accepted sts_start in the update cycle meets the update, and
    a later one clears the count after it. An accept is only placed at or
    after the update cycle, and the next record is always an accept record.
    """
    ppm, count = state
    cfg = hm.decode_config({"PROMPT": prompt, "LOOP_GAIN": gain, "LOCK_MIN": lock_min}, len(taps))
    if 0 <= lane_at < UPDATE_STEP:
        count = 0
    ppm_next, dtheta, phi, count_next = hm.tracker_update(taps, ppm, count, cfg)
    lost = hm.lock_lost_set(True, count_next > 0, count, lane_at == UPDATE_STEP, accept_at == UPDATE_STEP)
    if UPDATE_STEP in (lane_at, accept_at):
        count_next = 0
    lock = int(count_next >= hm.LOCK_COUNT)
    if lane_at > UPDATE_STEP or accept_at > UPDATE_STEP:
        count_next = 0
    word = 0
    for k, tap in enumerate(taps):
        word |= tap_bits(tap) << (32 * k)
    record = (f"S {gap} {index:02x} {prompt:02x} {gain:03x} {lock_min:04x} {lane_at & 0xFF:02x} "
              f"{accept_at & 0xFF:02x} {phi & 0xFFFF:04x} {dtheta & 0xFFFF:04x} {ppm_next & 0xFFFFFF:06x} "
              f"{lock} {int(lost)} {word:0256x}")
    return record, (ppm_next, count_next), lost


def write_tracker(path, sts_count, rng, lock_rng, tap_count):
    records = []
    state = (0, 0)
    for _ in range(sts_count):
        ppm_init = rng.choice([0, 0x7FFFF0, 0x800010, rng.randint(0, (1 << 24) - 1)])
        records.append(f"A {rng.randint(2, 40)} {ppm_init:06x}")
        state = (hm.wrap(ppm_init, 24), 0)
        for _ in range(rng.randint(1, 40)):
            prompt = rng.choice([0, 31, rng.randint(1, 30), 8, 30, 1])
            gain = (rng.choice([15, rng.randint(0, 15)]) << 8) | (rng.randint(0, 15) << 4) | rng.randint(0, 15)
            lock_min = rng.choice([0, 256, rng.randint(0, 0xFFFF)])
            index = rng.randint(0, 255)
            lane_at = rng.choice([-1] * 12 + [rng.randint(1, 32), 27, 28])
            cfg = hm.decode_config({"PROMPT": prompt, "LOOP_GAIN": gain, "LOCK_MIN": lock_min}, tap_count)
            taps = tracker_taps(rng, cfg["prompt"], tap_count)
            gap = max(rng.randint(29, 60), lane_at + 1)
            record, state, _ = snapshot_record(state, gap, index, prompt, gain, lock_min, taps, lane_at)
            records.append(record)
    records += lock_records(lock_rng, tap_count)
    with open(path, "w") as out:
        out.write(f"{len(records)}\n")
        out.write("\n".join(records) + "\n")


# LOCK SEQUENCES
# Each entry is one STS after an accept. A step is "hit" (lock test passes),
# "phase" or "small" (fails on the phase or on LOCK_MIN), optionally with the
# bench step of a lane event and of an accepted sts_start, or "A" for an
# accept between updates.
LOCK_SEQUENCES = [
    ["hit"] * 3 + ["phase"],
    ["hit"] * 4 + ["phase"],
    ["hit"] * 4 + ["small"],
    ["hit"] * 4 + [("phase", 27, -1)],
    ["hit"] * 5 + [("small", -1, 27)],
    ["hit"] * 4 + [("phase", 27, 27)],
    ["hit"] * 6 + [("phase", 10, -1)],
    ["hit"] * 4 + [("hit", 27, -1)] + ["hit"] * 3 + ["phase"],
    ["hit"] * 4 + [("hit", 27, -1)] + ["hit"] * 4 + ["small"],
    ["hit"] * 4 + [("hit", 28, -1), "phase"],
    ["hit"] * 17 + ["phase", "phase"] + ["hit"] * 4 + ["small"],
    ["hit"] * 4 + [("hit", -1, 28), "A", "phase"],
    ["hit"] * 5 + ["A", "phase"],
    ["hit"] * 4 + [("phase", -1, 28)],
]


def lock_snapshot(rng, kind, tap_count):
    """Prompt, LOCK_MIN and taps whose lock test gives the outcome of kind."""
    while True:
        prompt = rng.randint(1, tap_count - 2)
        if kind == "phase":
            angle = rng.choice([-1, 1]) * rng.uniform(30, 180)
        else:
            angle = rng.uniform(-18, 18)
        radius = rng.uniform(1000, 30000)
        tap = (int(radius * math.cos(math.radians(angle))), int(radius * math.sin(math.radians(angle))))
        magnitude = hm.magnitude(*tap)
        if kind == "small":
            lock_min = rng.randint(magnitude + 1, 0xFFFF)
        else:
            lock_min = rng.choice([0, rng.randint(0, magnitude)])
        if hm.lock_test(hm.cordic_phase(*tap), magnitude, lock_min) == (kind == "hit"):
            taps = tracker_taps(rng, prompt, tap_count)
            taps[prompt] = tap
            return prompt, lock_min, taps


def lock_records(rng, tap_count):
    records = []
    losses = 0
    for sequence in LOCK_SEQUENCES:
        steps = ["A"] + sequence
        for n, step in enumerate(steps):
            if step == "A":
                ppm_init = rng.randint(0, (1 << 24) - 1)
                records.append(f"A {rng.randint(2, 10)} {ppm_init:06x}")
                state = (hm.wrap(ppm_init, 24), 0)
                continue
            kind, lane_at, accept_at = (step, -1, -1) if isinstance(step, str) else step
            if accept_at >= 0 and n + 1 < len(steps) and steps[n + 1] != "A":
                raise ValueError("an accept inside a record must be followed by an accept record")
            prompt, lock_min, taps = lock_snapshot(rng, kind, tap_count)
            gain = (rng.randint(0, 15) << 8) | (rng.randint(0, 15) << 4) | rng.randint(0, 15)
            gap = rng.randint(29, 40)
            record, state, lost = snapshot_record(state, gap, rng.randint(0, 255), prompt, gain, lock_min, taps,
                                                  lane_at, accept_at)
            records.append(record)
            losses += lost
    if losses != 6:
        raise ValueError(f"lock sequences give {losses} losses, 6 expected")
    return records


# COMBINER SETS
def write_combiner(path, rng, sets, tap_count):
    with open(path, "w") as out:
        out.write(f"{len(sets)}\n")
        for count, stall in sets:
            snapshots = [[random_tap(rng) for _ in range(tap_count)] for _ in range(count)]
            phases = [rng.randint(-32768, 32767) for _ in range(count)]
            words = hm.combine(snapshots, phases)
            out.write(f"{count} {stall}\n")
            for s in range(count):
                memory = hm.snapshot_memory_words(snapshots[s])
                out.write(f"{phases[s] & 0xFFFF:04x}")
                for macro in range(tap_count // 4):
                    low, high = memory[macro]
                    out.write(f" {low:016x} {high:016x}")
                out.write("\n")
            out.write(" ".join(f"{word:016x}" for word in words) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, choices=[24, 28, 32], default=32)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    write_cordic(os.path.join(args.folder, "cordic.txt"), 100000, rng)
    write_tracker(os.path.join(args.folder, "tracker.txt"), 60, rng, random.Random(args.seed + 1000), args.taps)
    write_combiner(os.path.join(args.folder, "combiner.txt"), rng,
                   [(1, 0), (2, 1), (3, 2), (5, 0), (7, 0), (256, 0), (256, 2), (37, 1), (1, 2), (130, 0), (6, 1), (37, 3), (256, 3)],
                   args.taps)


if __name__ == "__main__":
    main()
