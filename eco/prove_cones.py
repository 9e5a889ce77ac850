#!/usr/bin/env python3
"""Proves that the changed registers' next states in the ECO layout's netlist
equal those of the patched netlist.

    python3 eco/prove_cones.py NEW.v LAYOUT.v LIBERTY REGISTERS.txt WORK

REGISTERS.txt names one register a line, by its name in the patched netlist,
followed by its name in the layout where a spare holds it. Each register's data cone is cut out of both netlists at the same named
start points (register and macro outputs, ports), written as two modules of
kit cells, and compared by a SAT miter in Yosys, with the cells' functions
read from the Liberty file. Exit 0 only if every miter is proved.
"""

import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone import Netlist, read_functions, read_liberty, read_netlist  # noqa: E402


def cone_cells(netlist, root):
    cells = set()
    starts = set()
    pending = [root]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        key, _ = netlist.start(net)
        if key is not None or net in ("1'b0", "1'b1"):
            starts.add(net)
            continue
        cells.add(netlist.drivers[net][0])
        pending.extend(netlist.sources(net).values())
    return cells, starts


def module(name, netlist, root, keys, renamed=None):
    renamed = renamed or {}
    cells, starts = cone_cells(netlist, root)
    names = {}

    def wire(net):
        if net in ("1'b0", "1'b1"):
            return net
        return names.setdefault(net, f"n{len(names)}")

    lines = [f"module {name} ({', '.join(f'k{index}' for index in range(len(keys)))}, y);"]
    lines += [f"  input k{index};" for index in range(len(keys))]
    lines.append("  output y;")
    body = []
    for net in sorted(starts):
        key, inverted = netlist.start(net)
        if key is None:
            continue
        key = renamed.get(key, key)
        body.append(f"  assign {wire(net)} = {'~' if inverted else ''}k{keys.index(key)};")
    for cell in sorted(cells):
        master, pins = netlist.cells[cell]
        used = {pin: net for pin, net in pins.items() if netlist.directions[master].get(pin) in ("input", "output")}
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(used.items()))
        body.append(f"  {master} c{len(body)} ({connections});")
    body.append(f"  assign y = {wire(root)};")
    lines += [f"  wire {net};" for net in sorted(names.values())]
    return "\n".join(lines + body + ["endmodule", ""]), len(cells)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: prove_cones.py NEW.v LAYOUT.v LIBERTY REGISTERS.txt WORK")
    new_path, layout_path, liberty, register_file, work = sys.argv[1:6]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    directions = read_liberty(liberty)
    functions = read_functions(liberty)
    new = Netlist(*read_netlist(new_path), directions, functions)
    layout = Netlist(*read_netlist(layout_path), directions, functions)
    registers = []
    for line in Path(register_file).read_text().splitlines():
        words = line.split()
        if len(words) not in (0, 1, 2):
            sys.exit(f"prove_cones.py: cannot read '{line}' in {register_file}")
        if words:
            registers.append((words[0], words[-1]))
    if not registers:
        sys.exit(f"prove_cones.py: no register in {register_file}")
    for register, held_by in registers:
        for netlist, name, path in ((new, register, new_path), (layout, held_by, layout_path)):
            if name not in netlist.cells:
                sys.exit(f"prove_cones.py: no register {name} in {path}")

    # A spare's output is the same start point as the patched register's
    renamed = {f"{held_by}/Q": f"{register}/Q" for register, held_by in registers if held_by != register}

    failed = 0
    for index, (register, held_by) in enumerate(registers):
        new_root = new.cells[register][1]["D"]
        layout_root = layout.cells[held_by][1]["D"]
        layout_keys = {layout.start(net)[0] for net in cone_cells(layout, layout_root)[1] if layout.start(net)[0]}
        keys = sorted({new.start(net)[0] for net in cone_cells(new, new_root)[1] if new.start(net)[0]}
                      | {renamed.get(key, key) for key in layout_keys})
        new_text, new_count = module("cone_new", new, new_root, keys)
        layout_text, layout_count = module("cone_layout", layout, layout_root, keys, renamed)
        folder = work / f"register{index}"
        folder.mkdir(exist_ok=True)
        (folder / "cones.v").write_text(new_text + layout_text)
        (folder / "prove.ys").write_text(
            f"read_liberty -ignore_miss_func {liberty}\n"
            "read_verilog cones.v\n"
            "hierarchy -check\n"
            "flatten\n"
            "miter -equiv -flatten -make_assert cone_new cone_layout miter\n"
            "hierarchy -top miter\n"
            "sat -verify -prove-asserts -show-inputs miter\n")
        result = subprocess.run(["yosys", "-q", "-l", "prove.log", "prove.ys"], cwd=folder,
                                capture_output=True, text=True)
        log = (folder / "prove.log").read_text() if (folder / "prove.log").exists() else ""
        proved = result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log
        print(f"{register}: {new_count} cells against {layout_count} over {len(keys)} start points, "
              f"{'proved equal' if proved else 'NOT PROVED'} ({folder / 'prove.log'})")
        failed += not proved
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
