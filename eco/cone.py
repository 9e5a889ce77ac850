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
# Every net of both netlists is simulated on the same words: start points by
# name (register and macro outputs, ports), cells by their Liberty functions.
# Random words pick the candidates. A pair whose two cones depend on at most
# 22 start points between them is then simulated on every combination of
# those, which proves it. A wider pair is taken on 4096 random words, and
# only where neither value is rare, since rare decodes can meet on every
# random word and still differ, and only if it also holds on words biased
# to mostly ones and mostly zeros. Sign-off's equivalence checks prove the
# result.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXHAUSTIVE = 22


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


def truth_word(index, count):
    """Bit k of the word is bit index of k, over all 2**count combinations."""
    half = 1 << index
    period = half << 1
    unit = ((1 << half) - 1) << half
    repeats = (1 << count) // period
    return unit * (((1 << (repeats * period)) - 1) // ((1 << period) - 1))


class Netlist:
    def __init__(self, cells, inputs, directions, functions):
        self.cells = cells
        self.inputs = inputs
        self.directions = directions
        self.functions = functions
        self.drivers = output_drivers(cells, directions)
        self.supports = {}
        self.random = self.evaluator(random_word, MASK)

    # A start point is a port, or an output of a register, macro or cell
    # without a function, named by instance and pin. A complemented output
    # is the same start point inverted.
    def start(self, net):
        if net in ("1'b0", "1'b1"):
            return None, False
        if net not in self.drivers:
            return ("port " + net if net in self.inputs else "open " + net), False
        name, pin = self.drivers[net]
        master = self.cells[name][0]
        if sequential(self.directions, master) or (master, pin) not in self.functions:
            inverted = pin.endswith("_N")
            return f"{name}/{pin[:-2] if inverted else pin}", inverted
        return None, False

    def sources(self, net):
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        return {p: n for p, n in pins.items() if self.directions[master].get(p) == "input"}

    def evaluator(self, word_of, mask):
        values = {"1'b0": 0, "1'b1": mask}
        compiled = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key, inverted = self.start(current)
                if key is not None:
                    word = 0 if key.startswith("open ") else word_of(key)
                    values[current] = word ^ mask if inverted else word
                    stack.pop()
                    continue
                sources = self.sources(current)
                waiting = [n for n in sources.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                name, pin = self.drivers[current]
                master = self.cells[name][0]
                code = compiled.setdefault((master, pin), compile(self.functions[(master, pin)], master, "eval"))
                values[current] = eval(code, {}, {"v": {p: values[n] for p, n in sources.items()}}) & mask
                stack.pop()
            return values[net]

        return value

    # Start points that a net depends on, or None past the exhaustive limit
    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key, _ = self.start(current)
            if key is not None or current in ("1'b0", "1'b1"):
                self.supports[current] = frozenset([key] if key else [])
                stack.pop()
                continue
            sources = list(self.sources(current).values())
            waiting = [n for n in sources if n not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            union = set()
            for source in sources:
                if self.supports[source] is None:
                    union = None
                    break
                union |= self.supports[source]
            self.supports[current] = None if union is None or len(union) > EXHAUSTIVE else frozenset(union)
            stack.pop()
        return self.supports[net]


def same_function(first, first_net, second, second_net):
    """Exhaustive where the two supports allow, else on the random words."""
    first_support = first.support(first_net)
    second_support = second.support(second_net)
    if first_support is not None and second_support is not None:
        keys = sorted(first_support | second_support)
        if len(keys) <= EXHAUSTIVE:
            count = len(keys)
            mask = (1 << (1 << count)) - 1
            words = {key: truth_word(index, count) for index, key in enumerate(keys)}
            first_value = first.evaluator(lambda key: words[key], mask)(first_net)
            second_value = second.evaluator(lambda key: words[key], mask)(second_net)
            return first_value == second_value, "proved"
    word = first.random(first_net)
    ones = bin(word).count("1")
    if ones < WIDTH // 64 or ones > WIDTH - WIDTH // 64 or word != second.random(second_net):
        return False, "rare"
    for density in BIASED:
        word_of = biased(density)
        if first.evaluator(word_of, MASK)(first_net) != second.evaluator(word_of, MASK)(second_net):
            return False, "biased"
    return True, "sampled"


# Words whose bits are mostly ones or mostly zeros reach the corners of wide
# cones (a FIFO level at 1, say) that even random words miss.
BIASED = [(operator, depth, salt) for operator in ("and", "or") for depth in (3, 6) for salt in (1, 2)]


def biased(density):
    operator, depth, salt = density
    cache = {}

    def word_of(key):
        if key not in cache:
            words = [random_word(f"{key}#{salt}#{index}") for index in range(depth)]
            value = words[0]
            for word in words[1:]:
                value = value & word if operator == "and" else value | word
            cache[key] = value
        return cache[key]

    return word_of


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
    new = Netlist(cells, inputs, directions, functions)
    old = Netlist(layout_cells, layout_inputs, directions, functions)
    drivers = new.drivers
    candidates = {}
    for net in sorted(old.drivers):
        word = old.random(net)
        if word not in (0, MASK):
            candidates.setdefault(word, []).append(net)
    pairing = {"proved": 0, "sampled": 0, "refused": 0}
    refused = []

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
            twin = None
            for candidate in candidates.get(new.random(net), []):
                equal, how = same_function(new, net, old, candidate)
                if equal:
                    twin = candidate
                    pairing[how] += 1
                    break
                pairing["refused"] += 1
                refused.append(f"{net} ~ {candidate}: {how}")
            if twin is not None:
                starts[net] = ("pin", *old.drivers[twin])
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
    for line in refused:
        print(f"refused {line}")
    print(f"{len(cone)} cells, {len(starts)} start points, {len(roots)} registers; "
          f"layout nets taken: {pairing['proved']} proved on every input, {pairing['sampled']} on random words, "
          f"{pairing['refused']} candidates refused")


if __name__ == "__main__":
    main()
