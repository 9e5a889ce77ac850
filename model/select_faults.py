"""Select bits of the tracker that a case reaches, by the model with one bit held at 0.

A select fault holds bit ``b`` of tap ``t`` at 0 where the tracker reads the
hold register, so the snapshot memory and the CIR keep the true tap. Bits 0
to 15 are the tap's I, 16 to 31 its Q. A fault is reached when some STS of
the case, at the nominal chip-0 word where the bench places chip 0, gives
other updates, lock, PPM or CIR than the model without it. The run up to the
first snapshot whose loop update the fault changes is the fault-free one, so
only faults that change an update of the fault-free run are run again.

``python3 model/select_faults.py upper_taps tap_select --taps 32`` prints the
bits that no STS of the named cases reaches, tap by tap. The RTL's own
answer comes from tests/select/run.sh.
"""

import argparse
import sys

import havel_model as hm
import generate_cases as gc


TRACKER_UPDATE = hm.tracker_update


def held_at_zero(taps, tap, bit):
    i, q = taps[tap]
    if bit < 16:
        i = hm.wrap(i & ~(1 << bit), 16)
    else:
        q = hm.wrap(q & ~(1 << (bit - 16)), 16)
    changed = list(taps)
    changed[tap] = (i, q)
    return changed


def read_taps(plan):
    """Taps that the tracker reads in an STS, for the prompt written first and every change of it."""
    registers = dict(plan["registers"])
    prompts = {plan["cfg"]["prompt"]}
    for snapshot in sorted(plan["changes"]):
        registers.update(plan["changes"][snapshot])
        prompts.add(hm.decode_config(registers, plan["cfg"]["taps"])["prompt"])
    return sorted({tap for prompt in prompts for tap in (prompt - 1, prompt, prompt + 1)})


def observed(result):
    updates = [(u["trk_ppm"], u["lock"]) for u in result["updates"]]
    return updates, result["lock"], result["updates"][-1]["ppm"] & 0xFFFFFF, result["cir"]


def run_with_fault(arguments, fault):
    tap, bit = fault

    def faulty_update(taps, ppm, count, cfg):
        return TRACKER_UPDATE(held_at_zero(taps, tap, bit), ppm, count, cfg)

    hm.tracker_update = faulty_update
    try:
        return hm.run_sts(*arguments[0], **arguments[1])
    finally:
        hm.tracker_update = TRACKER_UPDATE


def changes_an_update(result, fault, changes):
    """True when the fault changes the loop update of some snapshot of the fault-free run."""
    tap, bit = fault
    cfg = result["config"]
    loop_registers = {}
    ppm = cfg["ppm_init"]
    count = 0
    for s, snapshot in enumerate(result["snapshots"]):
        loop_cfg = cfg
        if changes:
            for index in sorted(changes):
                if index <= s:
                    loop_registers.update(changes[index])
            if loop_registers:
                loop_cfg = hm.decode_config({**result["registers"], **loop_registers}, cfg["taps"])
        good = TRACKER_UPDATE(snapshot, ppm, count, loop_cfg)
        bad = TRACKER_UPDATE(held_at_zero(snapshot, tap, bit), ppm, count, loop_cfg)
        if good != bad:
            return True
        ppm, count = good[0], good[3]
    return False


def case_reach(name, taps, quick=False):
    """Faults reached by the STSs of a case: {(tap, bit): {(STS index, chip-0 word)}}.

    quick counts a fault that changes a loop update without running the STS
    again, for a first look at a new case.
    """
    case = gc.CASES[name]
    plans, _, i_words, q_words = gc.case_stimulus(case, taps)
    reached = {}
    for k, plan in enumerate(plans):
        pol = [None if j in plan["withheld"] else b for j, b in enumerate(plan["pol_bytes"])]
        for word in [plan["w_nom"]]:
            arguments = ((plan["registers"], i_words, q_words, word, pol),
                         {"taps": taps, "changes": plan["changes"]})
            good = hm.run_sts(*arguments[0], **arguments[1])
            good["registers"] = plan["registers"]
            expected = observed(good)
            for tap in read_taps(plan):
                for bit in range(32):
                    fault = (tap, bit)
                    if not changes_an_update(good, fault, plan["changes"]):
                        continue
                    if quick or observed(run_with_fault(arguments, fault)) != expected:
                        reached.setdefault(fault, set()).add((k, word))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--taps", type=int, default=32)
    parser.add_argument("--quick", action="store_true", help="count a changed loop update as reached")
    args = parser.parse_args()
    reached = {}
    for name in args.cases:
        for fault, where in case_reach(name, args.taps, quick=args.quick).items():
            reached.setdefault(fault, set()).update((name, k, w) for k, w in where)

    missed = 0
    for tap in range(args.taps):
        bits = [bit for bit in range(32) if (tap, bit) not in reached]
        missed += len(bits)
        if bits:
            print(f"tap {tap:2d}: bits {' '.join(str(b) for b in bits)} not reached")
    print(f"{args.taps * 32 - missed} of {args.taps * 32} select bits reached at {args.taps} taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
