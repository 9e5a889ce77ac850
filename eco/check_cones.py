#!/usr/bin/env python3
"""Compares the next state of every register of the patched netlist with the
ECO layout's netlist on random words, as eco/cone.py pairs nets.

    python3 eco/check_cones.py NEW.v LAYOUT.v LIBERTY

Fails on any register whose data pin differs, and on a register of NEW.v
that the layout lacks. Sign-off's equivalence check proves what this only
samples.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone import read_functions, read_liberty, read_netlist, sequential, signatures  # noqa: E402


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_cones.py NEW.v LAYOUT.v LIBERTY")
    netlist, layout, liberty = sys.argv[1:4]
    directions = read_liberty(liberty)
    functions = read_functions(liberty)
    cells, inputs = read_netlist(netlist)
    layout_cells, layout_inputs = read_netlist(layout)
    signature, _ = signatures(cells, inputs, directions, functions)
    layout_signature, _ = signatures(layout_cells, layout_inputs, directions, functions)

    registers = sorted(name for name, (master, pins) in cells.items()
                       if master in directions and sequential(directions, master) and "D" in pins)
    faults = []
    for name in registers:
        if name not in layout_cells:
            faults.append(f"{name} is not in the layout")
            continue
        data = layout_cells[name][1].get("D")
        if data is None or signature(cells[name][1]["D"]) != layout_signature(data):
            faults.append(f"{name}: next state differs")
    print(f"{len(registers)} registers compared on random words, {len(faults)} differ")
    for fault in faults:
        print(f"ERROR: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
