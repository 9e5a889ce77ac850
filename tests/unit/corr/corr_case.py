import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import havel_model as hm  # noqa: E402


LAT_SNAP = 8

# spacing code, NSEG, NSB, GAP, missing byte, cycles from its due cycle to its arrival, seed
# The byte of the first case is taken at the pins one cycle before it is due, too late.
CASES = {
    "spacing4": (2, 2, 2, 1, 20, 5, 1),
    "spacing8": (3, 2, 2, 0, 9, 7, 2),
    "spacing16": (4, 3, 1, 2, 5, 20, 3),
}


def config(case, taps):
    code, nseg, nsb, gap = CASES[case][:4]
    sts_cfg = (nseg - 1) | ((nsb - 1) << 2) | (gap << 8) | (code << 12)
    return hm.decode_config({"STS_CFG": sts_cfg}, taps=taps)


def last_correlated_cycle(cfg):
    return hm.snapshot_cycle(cfg, hm.snapshot_count(cfg) - 1)


def stimulus(case, taps):
    """Chips of every STS cycle and the polarity bytes, as the testbench takes them."""
    missing, seed = CASES[case][4], CASES[case][6]
    cfg = config(case, taps)
    rng = random.Random(seed)
    cycles = last_correlated_cycle(cfg) + 1 + 8
    chips = [[(rng.randint(-256, 255), rng.randint(-256, 255)) for _ in range(4)] for _ in range(cycles)]
    pol = [rng.randint(0, 255) for _ in range(hm.polarity_bytes(cfg))]
    return cfg, chips, pol, missing


def cycle_flags(cfg, c):
    """corr_en, corr_seg_first, corr_sb_last, corr_snap_index, corr_snap_last of STS cycle c."""
    period = hm.SUBBLOCK_CYCLES * (cfg["nsb"] + cfg["gap"])
    g, offset = divmod(c, period)
    if g >= cfg["nseg"] or offset >= hm.SUBBLOCK_CYCLES * cfg["nsb"]:
        return 0, 0, 0, 0, 0
    b, within = divmod(offset, hm.SUBBLOCK_CYCLES)
    s = g * cfg["nsb"] + b
    return 1, int(offset == 0), int(within == hm.SUBBLOCK_CYCLES - 1), s, int(s == hm.snapshot_count(cfg) - 1)


def pack(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0x1FF) << (9 * k)
    return word


def write(case, path, taps):
    cfg, chips, pol, missing = stimulus(case, taps)
    code = CASES[case][0]
    release = hm.byte_due_cycle(cfg, missing) + CASES[case][5]
    with open(path, "w") as out:
        out.write(f"{len(chips):x} {len(pol):x} {code:x} {missing:x} {release:x}\n")
        for byte in pol:
            out.write(f"{byte:02x}\n")
        for c, group in enumerate(chips):
            en, first, last, s, snap_last = cycle_flags(cfg, c)
            word_i = pack([x for x, _ in group])
            word_q = pack([y for _, y in group])
            out.write(f"{en} {first} {last} {s:02x} {snap_last} {word_i:09x} {word_q:09x}\n")


def expected(case, taps):
    """Snapshots of the model, with the missing byte's pulses at 0."""
    cfg, chips, pol, missing = stimulus(case, taps)
    pol_bytes = list(pol)
    pol_bytes[missing] = None
    weights = hm.pulse_weights(cfg, pol_bytes)
    snapshots = []
    for g in range(cfg["nseg"]):
        start = hm.segment_start(cfg, g)
        span = range(start, start + hm.SUBBLOCK_CYCLES * cfg["nsb"])
        chip_i = [chips[c][j][0] for c in span for j in range(4)]
        chip_q = [chips[c][j][1] for c in span for j in range(4)]
        for b in range(cfg["nsb"]):
            snapshots.append(hm.correlate_subblock(chip_i, chip_q, weights[g], b, taps=taps))
    return cfg, snapshots, missing


def signed16(value):
    return hm.wrap(value, 16)


def check(case, path, taps):
    cfg, snapshots, missing = expected(case, taps)
    count = len(snapshots)
    errors = []
    seen_snaps = []
    seen_writes = []
    underruns = []
    ready_late = []
    done = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SNAP":
            seen_snaps.append((int(words[1]), int(words[2], 16), int(words[3]), int(words[4], 16)))
        elif words[0] == "WRITE":
            seen_writes.append((int(words[1]), int(words[2], 16), int(words[3], 16)))
        elif words[0] == "UNDERRUN":
            underruns.append(int(words[1]))
        elif words[0] == "READY_AFTER_END":
            ready_late.append(int(words[1]))
        elif words[0] == "DONE":
            done = True
        else:
            errors.append(f"unparsed line: {line.strip()}")

    if not done:
        errors.append("the testbench stopped before its end")

    # snapshot strobe, index and taps
    if len(seen_snaps) != count:
        errors.append(f"{len(seen_snaps)} snapshots, expected {count}")
    for s, (cycle, index, last, taps_word) in enumerate(seen_snaps[:count]):
        due = hm.snapshot_cycle(cfg, s) + LAT_SNAP
        if cycle != due:
            errors.append(f"snapshot {s} in STS cycle {cycle} + t0 + 32, expected {due}")
        if index != s or last != int(s == count - 1):
            errors.append(f"snapshot {s} has index {index} last {last}")
        for k, (tap_i, tap_q) in enumerate(snapshots[s]):
            got_i = signed16(taps_word >> (32 * k))
            got_q = signed16(taps_word >> (32 * k + 16))
            if (got_i, got_q) != (tap_i, tap_q):
                errors.append(f"snapshot {s} tap {k}: ({got_i}, {got_q}), model ({tap_i}, {tap_q})")

    # snapshot memory words
    if len(seen_writes) != 2 * count:
        errors.append(f"{len(seen_writes)} memory writes, expected {2 * count}")
    for n, (cycle, addr, data) in enumerate(seen_writes[:2 * count]):
        s, odd = divmod(n, 2)
        due = hm.snapshot_cycle(cfg, s) + LAT_SNAP + 1 + odd
        if cycle != due or addr != 2 * s + odd:
            errors.append(f"write {n} at cycle {cycle} address {addr}, expected {due} and {2 * s + odd}")
        words = hm.snapshot_memory_words(snapshots[s])
        for macro, pair in words.items():
            got = (data >> (64 * macro)) & ((1 << 64) - 1)
            if got != pair[odd]:
                errors.append(f"write {n} macro {macro}: {got:016x}, model {pair[odd]:016x}")

    # underrun of the missing byte, one cycle after it was due
    due = hm.byte_due_cycle(cfg, missing) + 7
    if underruns != [due]:
        errors.append(f"underrun in cycles {underruns}, expected [{due}]")
    if ready_late:
        errors.append(f"sts_ready high after the last correlated cycle, in cycles {ready_late[:4]}")

    for error in errors[:20]:
        print(f"FAIL {case} at {taps} taps: {error}")
    if errors:
        print(f"FAIL {case} at {taps} taps: {len(errors)} mismatches")
        return 1
    print(f"PASS {case}: {count} snapshots of {taps} taps, {2 * count} memory writes, one missing byte")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("case", choices=list(CASES))
    parser.add_argument("path")
    parser.add_argument("--taps", type=int, choices=[24, 28, 32], default=32)
    args = parser.parse_args()
    if args.action == "write":
        write(args.case, args.path, args.taps)
        sys.exit(0)
    sys.exit(check(args.case, args.path, args.taps))
