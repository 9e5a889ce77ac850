#!/usr/bin/env python3
"""Compares the next state of every register of the patched netlist with the
ECO layout's netlist on random words and on words biased to mostly ones and
mostly zeros, as eco/cone.py pairs nets.

    python3 eco/check_cones.py NEW.v LAYOUT.v LIBERTY

Fails on any register whose data pin differs, and on a register of NEW.v
that the layout lacks. Sign-off's equivalence check proves what this only
samples.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone import BIASED, MASK, Netlist, biased, random_word, read_functions, read_liberty, read_netlist, sequential  # noqa: E402


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_cones.py NEW.v LAYOUT.v LIBERTY")
    netlist, layout, liberty = sys.argv[1:4]
    directions = read_liberty(liberty)
    functions = read_functions(liberty)
    cells, inputs = read_netlist(netlist)
    layout_cells, layout_inputs = read_netlist(layout)
    new = Netlist(cells, inputs, directions, functions)
    layout = Netlist(layout_cells, layout_inputs, directions, functions)
    evaluations = [(new.evaluator(word_of, MASK), layout.evaluator(word_of, MASK))
                   for word_of in [random_word] + [biased(density) for density in BIASED]]

    registers = sorted(name for name, (master, pins) in cells.items()
                       if master in directions and sequential(directions, master) and "D" in pins)
    faults = []
    for name in registers:
        if name not in layout_cells:
            faults.append(f"{name} is not in the layout")
            continue
        data = layout_cells[name][1].get("D")
        if data is None or any(first(cells[name][1]["D"]) != second(data) for first, second in evaluations):
            faults.append(f"{name}: next state differs")
    print(f"{len(registers)} registers compared on {len(evaluations)} sets of random words, {len(faults)} differ")
    for fault in faults:
        print(f"ERROR: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
