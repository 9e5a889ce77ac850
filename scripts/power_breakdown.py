#!/usr/bin/env python3
"""Break sign-off's or the flow's instance power down by unit and class, with register and clock-gate activity."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path
from types import SimpleNamespace

CLOCK_PORTS = {"clk_core": 124.8e6, "clk_lane_i": 124.8e6, "clk_lane_q": 124.8e6, "clk_host": 32.0e6}
CLASSES = ["flop clock", "flop data", "tree", "gates", "combinational", "macros", "outside"]


def fail(message):
    print(f"{Path(sys.argv[0]).stem}: {message}", file=sys.stderr)
    sys.exit(1)


def cell_kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    name = cell.removeprefix("sg13g2_")
    if re.match(r"(s?dfrbp|dfrbpq|sdfrbpq|dllrq|dlhq|dfrbpq|sdfbbp|dfbbp|dlhr|dllr)", name):
        return "flop"
    if re.match(r"s?lgcp", name):
        return "gate"
    if re.match(r"(fill|decap|antennanp|tiehi|tielo)", name):
        return "passive"
    if re.match(r"(buf|inv|dlygate)", name):
        return "buffer"
    return "logic"


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and "." in name else None


def is_outside(name, kind):
    return unit_of(name) is None or (kind == "buffer" and not name.startswith("u_"))


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.find(");", text.find("module ")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, ports = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports, re.S):
            pins[pin] = net.replace("\\", "").strip()
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no cell instances read from {path}")
    return instances


# ACTIVITY
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            key = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def read_pin_activity(path):
    activity = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["pin", "density_per_s", "duty", "origin"]:
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"unparsed line in {path}: {line.strip()}")
            activity[fields[0]] = (float(fields[1]), float(fields[2]))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


# CLOCK NETWORK
def clock_network(instances):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "A_BIST_DOUT"):
                loads[net].append((name, pin))
    tree, gates, sinks, root_of = set(), set(), {}, {}
    for port in CLOCK_PORTS:
        nets = [port]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                kind = cell_kind(cell)
                if kind == "buffer":
                    tree.add(name)
                    root_of[name] = port
                    nets.append(pins.get("X", pins.get("Y")))
                elif kind == "gate" and pin == "CLK":
                    gates.add(name)
                    root_of[name] = port
                    nets.append(pins["GCLK"])
                elif kind in ("flop", "macro") and pin in ("CLK", "GATE_N", "GATE", "A_CLK"):
                    sinks[name] = (port, net)
    drivers = {}
    for name in tree | gates:
        cell, pins = instances[name]
        drivers[pins.get("X", pins.get("Y", pins.get("GCLK")))] = name
    return tree, gates, sinks, loads, drivers


def downstream_units(instances, tree, gates, loads):
    memo = {}

    def units(name):
        if name in memo:
            return memo[name]
        memo[name] = set()
        cell, pins = instances[name]
        found = set()
        for load, pin in loads.get(pins.get("X", pins.get("Y", pins.get("GCLK"))), []):
            if load in tree or load in gates:
                found |= units(load)
            else:
                found.add(unit_of(load) or "top")
        memo[name] = found
        return found

    return {name: units(name) for name in tree | gates}


# FLOP CLOCK SHARE
# Internal power of each flop type is fitted as a x (clock pin transitions) +
# b x (output transitions), so the clock pin's part can be told from the data's.
def fit_clock_energy(flops):
    fits = {}
    by_cell = collections.defaultdict(list)
    for cell, clock_rate, q_rate, internal in flops:
        by_cell[cell].append((clock_rate, q_rate, internal))
    for cell, rows in by_cell.items():
        sxx = sum(c * c for c, q, p in rows)
        sxy = sum(c * q for c, q, p in rows)
        syy = sum(q * q for c, q, p in rows)
        sxp = sum(c * p for c, q, p in rows)
        syp = sum(q * p for c, q, p in rows)
        det = sxx * syy - sxy * sxy
        if len(rows) < 8 or abs(det) < 1e-30 * max(sxx * syy, 1e-300):
            a = sxp / sxx if sxx else 0.0
            b = 0.0
        else:
            a = (sxp * syy - syp * sxy) / det
            b = (syp * sxx - sxp * sxy) / det
        fits[cell] = (a, b, len(rows))
    return fits


def group_of(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"_reg$", "", base)
    return re.sub(r"\[\d+\]$", "", re.sub(r"\[\d+\]$", "", base))


# SIGN-OFF RUN
def read_signoff_figures(run):
    folder = Path(run)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns", "workload_energy_nj"):
        if key not in figures:
            fail(f"{key} missing from {folder / 'report.json'}")
    return figures


def read_signoff_power(run):
    folder = Path(run)
    return read_power(folder / "power" / "instances.tsv"), read_activity(folder / "activity" / "activity.tcl")


def check_instances(power, instances, netlist):
    missing = [name for name, row in power.items() if name not in instances and cell_kind(row[0]) != "passive"]
    if missing:
        fail(f"{len(missing)} powered instances of {netlist} not in the netlist, first {missing[0]}")


# AGAINST SIGN-OFF
# The flow's classes and units beside those of a sign-off run, each side split
# by its own layout's netlist, since a stage before routing lacks the later
# stages' cells.
def print_against(flow, run, netlist):
    if not netlist:
        fail("--against takes --against-netlist, the final netlist of the layout that it measured")
    figures = read_signoff_figures(run)
    power, activity = read_signoff_power(run)
    instances = read_netlist(netlist)
    check_instances(power, instances, netlist)
    signoff = classify(power, activity, instances)
    flow_mw = sum(flow.table["all"].values()) * 1e3
    signoff_mw = sum(signoff.table["all"].values()) * 1e3
    print(f"AGAINST SIGN-OFF ({run}, power_mw {figures['power_mw']:.3f}; difference is the flow's less sign-off's)")
    print(f"  {'class':<15}{'flow':>9}{'sign-off':>10}{'difference':>11}")
    for klass in CLASSES:
        ours, theirs = flow.table["all"][klass] * 1e3, signoff.table["all"][klass] * 1e3
        print(f"  {klass:<15}{ours:9.3f}{theirs:10.3f}{ours - theirs:11.3f}")
    print(f"  {'total':<15}{flow_mw:9.3f}{signoff_mw:10.3f}{flow_mw - signoff_mw:11.3f}")
    print()
    print(f"  {'unit':<15}{'flow':>9}{'sign-off':>10}{'difference':>11}")
    units = sorted(set(flow.table) | set(signoff.table), key=lambda unit: -sum(signoff.table[unit].values()))
    for unit in units:
        if unit == "all":
            continue
        ours, theirs = sum(flow.table[unit].values()) * 1e3, sum(signoff.table[unit].values()) * 1e3
        print(f"  {unit:<15}{ours:9.3f}{theirs:10.3f}{ours - theirs:11.3f}")
    print()


# CLASSES
def classify(power, activity, instances):
    tree, gates, sinks, loads, drivers = clock_network(instances)
    tree_units = downstream_units(instances, tree, gates, loads)

    def rate(pin):
        return activity.get(pin, (math.nan, math.nan))

    # Flops
    flops = []
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell_kind(cell) == "flop":
            clock_pin = "CLK" if f"{name}.CLK" in activity else "GATE_N"
            clock_rate = rate(f"{name}.{clock_pin}")[0]
            q_rate = rate(f"{name}.Q")[0]
            if math.isnan(clock_rate) or math.isnan(q_rate):
                fail(f"no activity on the clock or output pin of {name}")
            flops.append((cell, clock_rate, q_rate, internal))
    fits = fit_clock_energy(flops)

    # Classes by unit
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": 0.0, "clock_rate": [], "shares": [], "root": None})
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = cell_kind(cell)
        unit = unit_of(name)
        if kind == "passive":
            continue
        if name in tree:
            owners = tree_units[name]
            table["tree" if len(owners) != 1 else next(iter(owners))]["tree"] += total
            table["all"]["tree"] += total
            continue
        if name in gates:
            table[unit or "top"]["gates"] += total
            table["all"]["gates"] += total
            continue
        unit = unit or "top"
        if kind == "flop":
            clock_pin = "CLK" if f"{name}.CLK" in activity else "GATE_N"
            clock_rate = rate(f"{name}.{clock_pin}")[0]
            a, b, count = fits[cell]
            clock_part = min(max(a * clock_rate, 0.0), internal)
            table[unit]["flop clock"] += clock_part
            table[unit]["flop data"] += total - clock_part
            table["all"]["flop clock"] += clock_part
            table["all"]["flop data"] += total - clock_part
            root = sinks.get(name, ("unclocked", None))[0]
            group = groups[group_of(name)]
            group["flops"] += 1
            group["power"] += total
            group["clock"] += clock_part
            frequency = CLOCK_PORTS.get(root, 124.8e6)
            group["clock_rate"].append(clock_rate / (2 * frequency))
            group["shares"].append(rate(f"{name}.Q")[0] / frequency)
            group["root"] = root
        elif kind == "macro":
            table[unit]["macros"] += total
            table["all"]["macros"] += total
        elif is_outside(name, kind):
            table["outside"]["outside"] += total
            table["all"]["outside"] += total
        else:
            table[unit]["combinational"] += total
            table["all"]["combinational"] += total

    return SimpleNamespace(table=table, groups=groups, fits=fits, tree=tree, gates=gates, sinks=sinks,
                           loads=loads, rate=rate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", help="sign-off run folder of the design")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout, or the stage's with --table")
    parser.add_argument("--table", help="the flow's instance power of one stage, in place of sign-off's")
    parser.add_argument("--pins", help="the flow's pin activity of the same stage, with --table")
    parser.add_argument("--against", help="sign-off run folder whose classes are set beside the flow's, with --table")
    parser.add_argument("--against-netlist", help="final netlist of the layout that --against measured")
    parser.add_argument("--run", required=True, help="name of the run, for the heading")
    parser.add_argument("--groups", type=int, default=60, help="register groups listed")
    args = parser.parse_args()

    if args.table:
        if args.signoff or not args.pins:
            fail("--table takes --pins and no --signoff")
        figures = None
        power = read_power(args.table)
        activity = read_pin_activity(args.pins)
    else:
        if not args.signoff or args.pins or args.against:
            fail("--signoff, or --table with --pins, names the instance power")
        figures = read_signoff_figures(args.signoff)
        power, activity = read_signoff_power(args.signoff)
    instances = read_netlist(args.netlist)
    check_instances(power, instances, args.netlist)

    result = classify(power, activity, instances)
    table, groups, fits, rate = result.table, result.groups, result.fits, result.rate
    tree, gates, sinks, loads = result.tree, result.gates, result.sinks, result.loads

    total_mw = sum(table["all"].values()) * 1e3
    if figures is None:
        print(f"Power breakdown of {args.run}, written by scripts/power_breakdown.py from the flow's")
        print(f"instance power ({Path(args.table).name}), its pin activity ({Path(args.pins).name}) and the")
        print("stage's netlist. Powers in mW at the typical corner over the whole workload run.")
        print()
        print(f"sum of instances {total_mw:.3f}")
    else:
        print(f"Power breakdown of run {args.run}, written by scripts/power_breakdown.py from sign-off's")
        print("instance power (power/instances.tsv), the workload's pin activity (activity/activity.tcl)")
        print("and the final netlist. Powers in mW at the typical corner over the whole workload run.")
        print()
        print(f"power_mw {figures['power_mw']:.3f}  workload_ns {figures['workload_ns']:.1f}  "
              f"workload_energy_nj {figures['workload_energy_nj']:.1f}  sum of instances {total_mw:.3f}")
    print()

    if args.against:
        print_against(result, args.against, args.against_netlist)

    # By class
    print("BY CLASS")
    for klass in CLASSES:
        print(f"  {klass:<15} {table['all'][klass] * 1e3:8.3f}")
    tree_cells = collections.Counter(instances[name][0] for name in tree)
    cell_counts = ", ".join(f"{count} {cell.removeprefix('sg13g2_')}" for cell, count in tree_cells.most_common())
    print(f"  tree cells {len(tree)} ({cell_counts}), clock gates {len(gates)}, clock sinks {len(sinks)}")
    print("  flop clock is the clock pin's part of each flop's internal power, fitted per flop type as")
    print("  a x clock pin transitions + b x output transitions:")
    for cell, (a, b, count) in sorted(fits.items()):
        print(f"    {cell:<20} {count:5d} flops  {a * 1e15:7.2f} fJ a clock transition, {b * 1e15:7.2f} fJ an output transition")
    print()

    # By unit
    print("BY UNIT (tree cells whose sinks all lie in one unit count there; 'tree' is the shared tree)")
    header = "  " + f"{'unit':<14}" + "".join(f"{klass:>14}" for klass in CLASSES if klass != "outside") + f"{'total':>10}"
    print(header)
    units = sorted((unit for unit in table if unit not in ("all",)), key=lambda unit: -sum(table[unit].values()))
    for unit in units:
        row = table[unit]
        print("  " + f"{unit:<14}" + "".join(f"{row[klass] * 1e3:14.3f}" for klass in CLASSES if klass != "outside")
              + f"{sum(row.values()) * 1e3:10.3f}")
    print()

    # Clock gates
    print("CLOCK GATES (copies of one gate are one row; enabled is the share of cycles that GCLK pulses)")
    print(f"  {'gate':<44}{'copies':>7}{'sinks':>7}{'enable duty':>13}{'enabled':>9}{'gate mW':>9}{'tree mW':>9}{'flops mW':>10}")
    by_gate = collections.defaultdict(list)
    for name in gates:
        by_gate[re.sub(r"_copy\d+$", "", name)].append(name)
    gate_rows = []
    for gate, copies in by_gate.items():
        nets = {instances[name][1]["GCLK"] for name in copies}
        sink_count, tree_power, flop_power = 0, 0.0, 0.0
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if load in tree:
                    tree_power += power[load][4]
                    stack.append(instances[load][1].get("X", instances[load][1].get("Y")))
                elif load in sinks:
                    sink_count += 1
                    if load in power:
                        flop_power += power[load][4]
        first = copies[0]
        duty = rate(f"{first}.GATE")[1]
        clock = rate(f"{first}.CLK")[0]
        enabled = rate(f"{first}.GCLK")[0] / clock if clock else math.nan
        gate_power = sum(power[name][4] for name in copies)
        gate_rows.append((gate, len(copies), sink_count, duty, enabled, gate_power, tree_power, flop_power))
    for row in sorted(gate_rows, key=lambda row: -(row[5] + row[6] + row[7])):
        print(f"  {row[0]:<44}{row[1]:7d}{row[2]:7d}{row[3]:13.4f}{row[4]:9.4f}{row[5] * 1e3:9.3f}{row[6] * 1e3:9.3f}{row[7] * 1e3:10.3f}")
    print()

    # Register groups
    print(f"REGISTER GROUPS, the {args.groups} of most power (clocked is the share of cycles with a clock")
    print("edge at the group; new value is the share of cycles in which a bit changes, mean and most")
    print("over the bits, so the group as a whole changes in at least the larger share)")
    print(f"  {'group':<52}{'clock':>11}{'flops':>6}{'clocked':>9}{'new mean':>9}{'new max':>9}{'mW':>8}{'clock mW':>9}")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    for name, group in ranked[:args.groups]:
        clocked = max(group["clock_rate"])
        print(f"  {name:<52}{group['root']:>11}{group['flops']:6d}{clocked:9.4f}"
              f"{sum(group['shares']) / len(group['shares']):9.4f}{max(group['shares']):9.4f}"
              f"{group['power'] * 1e3:8.3f}{group['clock'] * 1e3:9.3f}")
    quiet = [group for group in groups.values() if max(group["clock_rate"]) > 0.9 and max(group["shares"]) < 0.04]
    print()
    print(f"  ungated groups whose bits change in under 4% of cycles: {len(quiet)} groups, "
          f"{sum(group['flops'] for group in quiet)} flops, {sum(group['power'] for group in quiet) * 1e3:.3f} mW, "
          f"of which clock pins {sum(group['clock'] for group in quiet) * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
