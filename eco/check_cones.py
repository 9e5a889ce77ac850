#!/usr/bin/env python3
"""Compares the next state of every register of the patched netlist with the
ECO layout's netlist on random words and on words biased to mostly ones and
mostly zeros, as eco/cone.py pairs nets.

    python3 eco/check_cones.py NEW.v LAYOUT.v LIBERTY [REGISTERS.txt]

A line of REGISTERS.txt with two names pairs a register of NEW.v with the
spare that holds it in the layout, as for eco/prove_cones.py. Fails on any register whose data pin differs, and on a register of NEW.v
that the layout lacks. Sign-off's equivalence check proves what this only
samples.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone import BIASED, MASK, Netlist, biased, random_word, read_functions, read_liberty, read_netlist, sequential  # noqa: E402


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: check_cones.py NEW.v LAYOUT.v LIBERTY [REGISTERS.txt]")
    netlist, layout, liberty = sys.argv[1:4]
    held_by = {}
    if len(sys.argv) == 5:
        for line in Path(sys.argv[4]).read_text().splitlines():
            words = line.split()
            if len(words) not in (0, 1, 2):
                sys.exit(f"check_cones.py: cannot read '{line}' in {sys.argv[4]}")
            if len(words) == 2:
                held_by[words[0]] = words[1]
    renamed = {f"{spare}/Q": f"{register}/Q" for register, spare in held_by.items()}
    directions = read_liberty(liberty)
    functions = read_functions(liberty)
    cells, inputs = read_netlist(netlist)
    layout_cells, layout_inputs = read_netlist(layout)
    new = Netlist(cells, inputs, directions, functions)
    layout = Netlist(layout_cells, layout_inputs, directions, functions)
    def layout_words(word_of):
        return lambda key: word_of(renamed.get(key, key))

    evaluations = [(new.evaluator(word_of, MASK), layout.evaluator(layout_words(word_of), MASK))
                   for word_of in [random_word] + [biased(density) for density in BIASED]]

    registers = sorted(name for name, (master, pins) in cells.items()
                       if master in directions and sequential(directions, master) and "D" in pins)
    faults = []
    for name in registers:
        layout_name = held_by.get(name, name)
        if layout_name not in layout_cells:
            faults.append(f"{name} is not in the layout")
            continue
        data = layout_cells[layout_name][1].get("D")
        if data is None or any(first(cells[name][1]["D"]) != second(data) for first, second in evaluations):
            faults.append(f"{name}: next state differs")
    print(f"{len(registers)} registers compared on {len(evaluations)} sets of random words, {len(faults)} differ")
    for fault in faults:
        print(f"ERROR: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
