#!/usr/bin/env python3
"""Writes the fan-in cones of named registers of the patched netlist as a Tcl
list for the ECO stage.

    python3 eco/cone.py NEW.v LAYOUT.v LIBERTY OUT.tcl REGISTERS.txt

REGISTERS.txt names the changed registers of NEW.v, one a line. A cone runs
from a register's data pin back to registers, macros and ports. Gate and net
names of NEW.v differ from those of LAYOUT.v, the released layout's netlist,
and repair has re-cut some of its gates under their old names, so nets are
paired by their values on random words instead. A net of NEW.v whose
signature a net of LAYOUT.v also has is taken from the layout at that net's
driving pin. Only the cells above those nets are copied, each input naming
another copied cell's net or a start point: a layout instance and pin, or a
port.
"""

import hashlib
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def fail(message):
    sys.exit(f"cone.py: {message}")


def read_liberty(path):
    directions = {}
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                pin = None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
    return directions


def plain(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module"):]
    inputs = set()
    for direction, high, low, name in PORT.findall(module):
        if direction != "input":
            continue
        if high:
            for bit in range(int(low), int(high) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    cells = {}
    for master, name, body in CELL.findall(module):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(body)})
    if not cells:
        fail(f"no cells in {path}")
    return cells, inputs


def sequential(directions, master):
    return master not in directions or any(pin in directions[master] for pin in ("CLK", "A_CLK", "GATE", "GATE_N"))


def output_drivers(cells, directions):
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (name, pin)
    return drivers


# SIGNATURES
# Every net of both netlists is simulated on the same random words: start
# points by name (register and macro outputs, ports), cells by their Liberty
# functions. Nets of equal signature are taken as equal; the equivalence
# checks after the ECO prove it. A signature that is all zeros or all ones
# matches nothing, since rare decodes would otherwise meet.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                pin = None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                if re.fullmatch(r"[\w\s~&|^()01]+", text) and "IQ" not in text and "int_" not in text:
                    functions[(cell, pin)] = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", text)
    return functions


def random_word(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{name}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def signatures(cells, inputs, directions, functions):
    drivers = output_drivers(cells, directions)
    values = {"1'b0": 0, "1'b1": MASK}
    compiled = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = random_word("port " + current) if current in inputs else 0
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = cells[name]
            if sequential(directions, master) or (master, pin) not in functions:
                base = pin[:-2] if pin.endswith("_N") else pin
                word = random_word(f"{name}/{base}")
                values[current] = word ^ MASK if pin.endswith("_N") else word
                stack.pop()
                continue
            sources = {p: n for p, n in pins.items() if directions[master].get(p) == "input"}
            waiting = [n for n in sources.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            code = compiled.setdefault((master, pin), compile(functions[(master, pin)], master, "eval"))
            values[current] = eval(code, {}, {"v": {p: values[n] for p, n in sources.items()}}) & MASK
            stack.pop()
        return values[net]

    return value, drivers


def main():
    if len(sys.argv) != 6:
        fail("usage: cone.py NEW.v LAYOUT.v LIBERTY OUT.tcl REGISTERS.txt")
    netlist, layout, liberty, out = sys.argv[1:5]
    registers = open(sys.argv[5]).read().split()
    if not registers:
        fail(f"no register in {sys.argv[5]}")
    directions = read_liberty(liberty)
    functions = read_functions(liberty)
    cells, inputs = read_netlist(netlist)
    layout_cells, layout_inputs = read_netlist(layout)
    layout_instances = set(layout_cells)

    signature, drivers = signatures(cells, inputs, directions, functions)
    layout_signature, layout_drivers = signatures(layout_cells, layout_inputs, directions, functions)
    old_nets = {}
    for net, (name, pin) in sorted(layout_drivers.items()):
        word = layout_signature(net)
        if word not in (0, MASK):
            old_nets.setdefault(word, (name, pin))

    # CONES
    cone = {}
    starts = {}
    pending = []
    roots = []
    for register in registers:
        if register not in cells:
            fail(f"no register {register} in {netlist}")
        master, pins = cells[register]
        if "D" not in pins:
            fail(f"{register} has no data pin")
        roots.append((register, pins["D"]))
        pending.append(pins["D"])
    while pending:
        net = pending.pop()
        if net in cone or net in starts:
            continue
        if net in ("1'b0", "1'b1"):
            fail(f"constant {net} in a cone")
        if net in drivers:
            name, pin = drivers[net]
            master, pins = cells[name]
            if sequential(directions, master):
                starts[net] = ("pin", name, pin)
                continue
            old = old_nets.get(signature(net))
            if old is not None:
                starts[net] = ("pin", old[0], old[1])
                continue
            cone[net] = name
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "input":
                    pending.append(input_net)
        elif net in inputs:
            starts[net] = ("port", net, "")
        else:
            fail(f"net {net} has no driver")

    # TCL LIST
    # One entry a cell: name, master, then pin and net pairs. Nets inside the
    # cone keep the new netlist's names; start points are marked.
    with open(out, "w") as stream:
        stream.write(f"# written by eco/cone.py from {netlist}\n")
        stream.write("set cone_cells {\n")
        for net, name in sorted(cone.items(), key=lambda item: item[1]):
            master, pins = cells[name]
            pairs = " ".join(f"{pin} {{{pins[pin]}}}" for pin in sorted(pins))
            stream.write(f"  {{{{{name}}} {master} {{{pairs}}}}}\n")
        stream.write("}\n")
        stream.write("set cone_starts {\n")
        for net, (kind, name, pin) in sorted(starts.items()):
            stream.write(f"  {{{{{net}}} {kind} {{{name}}} {{{pin}}}}}\n")
        stream.write("}\n")
        stream.write("set cone_roots {\n")
        for register, net in roots:
            stream.write(f"  {{{{{register}}} {{{net}}}}}\n")
        stream.write("}\n")
        stream.write("set new_registers {\n")
        for register, _ in roots:
            if register not in layout_instances:
                master, pins = cells[register]
                stream.write(f"  {{{register}}} {{{master} {{{pins['Q']}}}}}\n")
        stream.write("}\n")
    print(f"{len(cone)} cells, {len(starts)} start points, {len(roots)} registers")


if __name__ == "__main__":
    main()
