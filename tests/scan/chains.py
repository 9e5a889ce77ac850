#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# LIBERTY
# Buffers and inverters are told by their function, scan flops by the SCD pin.
def read_liberty(path):
    kinds = {}
    cell = None
    pin = None
    inputs = {}
    outputs = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                inputs[cell] = []
                outputs[cell] = {}
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
            if found and cell and pin:
                if found.group(1) == "input":
                    inputs[cell].append(pin)
                elif found.group(1) == "output":
                    outputs[cell].setdefault(pin, None)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
            if found and cell and pin in outputs.get(cell, {}):
                outputs[cell][pin] = found.group(1).replace(" ", "")
    for cell in inputs:
        if "SCD" in inputs[cell]:
            if "Q" not in outputs[cell]:
                fail(f"scan flop {cell} has no Q pin")
            kinds[cell] = ("flop", "SCD", "Q", 0)
        elif len(inputs[cell]) == 1 and len(outputs[cell]) == 1:
            (source,) = inputs[cell]
            ((output, function),) = outputs[cell].items()
            function = (function or "").replace("(", "").replace(")", "")
            if function == source:
                kinds[cell] = ("buffer", source, output, 0)
            elif function == f"!{source}":
                kinds[cell] = ("buffer", source, output, 1)
    if not any(kind[0] == "flop" for kind in kinds.values()):
        fail(f"no scan flop in {path}")
    return kinds


# NETLIST
# A flat netlist as the router writes it: declarations, assigns and cells with
# named connections. A concatenation on a macro pin is read but never traced.
def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for escaped, word, number, symbol in TOKEN.findall(text):
        yield escaped or word or number or symbol


def read_netlist(path):
    stream = tokens(path)
    cells = {}
    aliases = []
    token = next(stream, None)

    def reference(first):
        name = first
        following = next(stream)
        if following == "[":
            index = next(stream)
            if next(stream) != "]":
                fail(f"unread bit select after {name}")
            name = f"{name}[{index}]"
            following = next(stream)
        elif following == "'":
            name = None
            next(stream)
            following = next(stream)
        return name, following

    def expression(first):
        if first == "{":
            while True:
                _, following = expression(next(stream))
                if following == "}":
                    return None, next(stream)
                if following != ",":
                    fail(f"unread concatenation near {following}")
        return reference(first)

    while token is not None:
        if token in ("module", "input", "output", "inout", "wire"):
            while token != ";":
                token = next(stream)
        elif token == "endmodule":
            pass
        elif token == "assign":
            left, equals = reference(next(stream))
            if equals != "=":
                fail(f"unread assign to {left}")
            right, end = expression(next(stream))
            if end != ";":
                fail(f"unread assign to {left}")
            aliases.append((left, right))
        else:
            master = token
            name = next(stream)
            if next(stream) != "(":
                fail(f"unread statement at {master} {name}")
            pins = {}
            following = next(stream)
            while following != ")":
                if following != ".":
                    fail(f"unread connection of {name} near {following}")
                pin = next(stream)
                if next(stream) != "(":
                    fail(f"unread connection {name}/{pin}")
                first = next(stream)
                if first == ")":
                    net, following = None, ")"
                else:
                    net, following = expression(first)
                if following != ")":
                    fail(f"unread connection {name}/{pin}")
                if net is not None:
                    pins[pin] = net
                following = next(stream)
                if following == ",":
                    following = next(stream)
            if next(stream) != ";":
                fail(f"unread end of cell {name}")
            cells[name] = (master, pins)
        token = next(stream, None)
    if not cells:
        fail(f"no cells in {path}")
    return cells, aliases


# CONNECTIVITY
# Assigns join nets, so each net is named by one representative.
def connectivity(cells, aliases):
    parent = {}

    def root(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        if right is not None:
            parent[root(left)] = root(right)
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(root(net), []).append((name, pin))
    return root, loads


# Scan data pins and the chain's output port, reached through buffers and inverters
def next_in_chain(start_net, root, loads, cells, kinds, scan_out):
    found = []
    seen = set()
    pending = [(root(start_net), 0, 0)]
    while pending:
        net, inversions, passed = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == root(scan_out):
            found.append((scan_out, inversions, passed))
        for name, pin in loads.get(net, []):
            kind = kinds.get(cells[name][0])
            if kind is None:
                continue
            if kind[0] == "flop" and pin == kind[1]:
                found.append((name, inversions, passed))
            elif kind[0] == "buffer" and pin == kind[1]:
                output = cells[name][1].get(kind[2])
                if output is not None:
                    pending.append((root(output), inversions + kind[3], passed + 1))
    return found


def trace(index, root, loads, cells, kinds):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    chain = []
    link_cells = 0
    net = scan_in
    while True:
        found = next_in_chain(net, root, loads, cells, kinds, scan_out)
        if len(found) != 1:
            places = ", ".join(entry[0] for entry in found) or "nothing"
            where = chain[-1] if chain else scan_in
            fail(f"chain {index} forks or breaks after {where}: it reaches {places}")
        name, inversions, passed = found[0]
        if inversions % 2:
            fail(f"chain {index} inverts on its way to {name}")
        link_cells += passed
        if name == scan_out:
            return chain, link_cells
        if name in chain:
            fail(f"chain {index} loops back to {name}")
        chain.append(name)
        master, pins = cells[name]
        net = pins.get(kinds[master][2])
        if net is None:
            fail(f"chain {index}: {name} has no output")


# STITCHING REPORT
def read_report(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"chain (\d+)\s+(\S+)\s+(\d+) flops,\s+(\d+) falling-edge,\s+\d+ um of links, last (\S+)$",
                             line.strip())
            if not found:
                fail(f"unread line of {path}: {line.strip()}")
            chains[int(found.group(1))] = (int(found.group(3)), found.group(5).replace("\\", ""))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path} does not list chains 0 to {len(chains) - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("liberty")
    arguments = parser.parse_args()

    kinds = read_liberty(arguments.liberty)
    cells, aliases = read_netlist(arguments.netlist)
    root, loads = connectivity(cells, aliases)
    reported = read_report(arguments.report)

    faults = []
    traced = 0
    print(f"Scan chains of {arguments.netlist}, traced by tests/scan/chains.py")
    print(f"{'chain':<6} {'flops':>6} {'link cells':>11}  last flop")
    for index in sorted(reported):
        chain, link_cells = trace(index, root, loads, cells, kinds)
        traced += len(chain)
        length, last = reported[index]
        print(f"{index:<6} {len(chain):>6} {link_cells:>11}  {chain[-1] if chain else '-'}")
        if len(chain) != length:
            faults.append(f"chain {index} has {len(chain)} flops in the netlist, {length} in the stitching report")
        elif chain[-1] != last:
            faults.append(f"chain {index} ends on {chain[-1]} in the netlist, on {last} in the stitching report")

    flops = sum(1 for master, _ in cells.values() if kinds.get(master, ("",))[0] == "flop")
    print(f"{traced} of {flops} scan flops on the chains")
    if traced != flops:
        faults.append(f"{flops - traced} scan flops are on no chain")
    for fault in faults:
        print(f"ERROR: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
