#!/usr/bin/env python3
import argparse
import collections
import json
import re
from pathlib import Path

from power_breakdown import (CLOCK_PORTS, cell_kind, clock_network, fail, group_of, is_outside, read_activity,
                             read_netlist, read_power, unit_of)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "A_BIST_DOUT"}
CORE_HZ = CLOCK_PORTS["clk_core"]
CHIP_REGISTER = re.compile(r"u_correlator\.chip_[iq](_neg)?\[\d+\]\[\d+\](\$|$)")
SNAPSHOT_PORT_FLOP = re.compile(r"u_snap_mem\.u_snap\[\d+\]\.u_sram\.macro_(din|addr|wen|ren|men)\[?")
SNAPSHOT_CAPTURE = re.compile(r"u_snap_mem\.(u_snap\[\d+\]\.u_sram\.rdata|macro_sel_)")
RESET_ROOT = re.compile(r"(^|\.)u_(rst|reset_sync)")
RESET_PINS = {"RESET_B", "SET_B"}
TEST_PINS = {"SCE", "SCD", "RESET_B", "SET_B", "CLK"}
GROUPS = ["chip bus", "snapshot writes", "snapshot reads", "register bus", "reset nets", "hold repair"]


# PORTS AND CONNECTIVITY
def read_ports(path):
    text = Path(path).read_text()
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                text, re.M):
        bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
        for bit in bits:
            ports[bit] = direction
    assigns = {}
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        if port not in ports:
            fail(f"assign to {port}, which is not a port of {path}")
        assigns[port] = net.lstrip("\\")
    if not ports:
        fail(f"no ports read from {path}")
    return ports, assigns


def pin_bits(pin, net):
    if not net.startswith("{"):
        return [(pin, net)]
    nets = [part.strip() for part in net.strip("{}").split(",")]
    return [(f"{pin}[{len(nets) - 1 - index}]", bit) for index, bit in enumerate(nets)]


def connectivity(instances, ports, assigns):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            for bit, bit_net in pin_bits(pin, net):
                if not bit_net:
                    continue
                if pin in OUTPUT_PINS:
                    if bit_net in drivers:
                        fail(f"net {bit_net} has two drivers, {drivers[bit_net][0]} and {name}")
                    drivers[bit_net] = (name, bit)
                else:
                    loads[bit_net].append((name, bit))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[assigns.get(port, port)].append(("port", port))
    return drivers, loads


# ROUTED WIRE
def read_wire(path):
    wire = {}
    units = None
    in_nets = False
    ended = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                if units is None:
                    fail(f"no distance units before the nets of {path}")
                name, length = net_length(" ".join(statement))
                if name is not None:
                    wire[name] = length / units
                statement = []
    if not ended or not wire:
        fail(f"no complete NETS section in {path}")
    return wire


def net_length(text):
    head = re.match(r"\s*-\s+(\S+)", text)
    if head is None:
        fail(f"unparsed net statement: {text[:80]}")
    if re.search(r"\+ USE (POWER|GROUND)", text):
        return None, 0.0
    name = head.group(1).replace("\\", "")
    length = 0
    for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        previous = None
        for virtual, x, y, rect in re.findall(r"(VIRTUAL\s+)?\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(RECT\s*\([^)]*\))",
                                              path):
            if rect:
                continue
            try:
                point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            except (ValueError, TypeError):
                fail(f"unparsed point ( {x} {y} ) in net {name}")
            if previous is not None and not virtual:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return name, length


# BUFFER TREES
def output_net(pins):
    return pins.get("X", pins.get("Y", pins.get("GCLK")))


def buffer_trees(instances, drivers, loads, clock_cells):
    def is_buffer(name):
        return name in instances and name not in clock_cells and cell_kind(instances[name][0]) == "buffer"

    roots = set()
    for name, (cell, pins) in instances.items():
        if not is_buffer(name):
            continue
        net = pins.get("A")
        seen = set()
        while True:
            if net is None or net not in drivers:
                fail(f"buffer {name} has an undriven input net {net}")
            if net in seen:
                fail(f"buffer loop through net {net}")
            seen.add(net)
            driver = drivers[net][0]
            if not is_buffer(driver):
                break
            net = instances[driver][1]["A"]
        roots.add(net)

    trees = {}
    for root in roots:
        buffers, nets, sinks = [], [root], []
        stack = [root]
        while stack:
            net = stack.pop()
            for load, pin in loads.get(net, []):
                if is_buffer(load):
                    buffers.append(load)
                    out = output_net(instances[load][1])
                    nets.append(out)
                    stack.append(out)
                else:
                    sinks.append((load, pin))
        trees[root] = {"root": drivers[root], "buffers": buffers, "nets": nets, "loads": sinks}
    return trees


def root_label(root, instances):
    name, pin = root
    if name == "port":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    if name.startswith("remap"):
        return "remapped gates"
    return unit_of(name) or "top"


def tree_group(tree, instances):
    name, pin = tree["root"]
    root_unit = unit_of(name) if name != "port" else None
    load_pins = [pin for _, pin in tree["loads"]]
    writes = any(SNAPSHOT_PORT_FLOP.match(load) and pin == "D" for load, pin in tree["loads"])
    if name != "port" and cell_kind(instances[name][0]) == "passive":
        return "other, spare cell ties" if name.startswith("spare_") else "other, constants"
    if CHIP_REGISTER.match(name):
        return "chip bus"
    if name == "port" and pin.startswith("rst_") or RESET_ROOT.search(name):
        return "reset nets"
    if load_pins and all(pin in RESET_PINS for pin in load_pins):
        return "reset nets"
    if writes and root_unit in ("u_combiner", "u_tracker"):
        return "snapshot reads"
    if writes or SNAPSHOT_PORT_FLOP.match(name):
        return "snapshot writes"
    if SNAPSHOT_CAPTURE.match(name) or root_unit == "u_snap_mem":
        return "snapshot reads"
    if root_unit == "u_regs" or any(unit_of(load) == "u_regs" and pin not in TEST_PINS for load, pin in tree["loads"]):
        return "register bus"
    if all(pin == "SCD" or pin.startswith("scan_out") for pin in load_pins):
        return "other, scan links"
    return "other, " + root_label(tree["root"], instances)


def is_hold(name, cell):
    return name.startswith("hold") or "dlygate" in cell


# CLOCK TREE LEVELS
def clock_levels(instances, loads, tree, gates):
    levels = {}
    for port in CLOCK_PORTS:
        stack = [(port, 0)]
        while stack:
            net, level = stack.pop()
            for load, pin in loads.get(net, []):
                if load in levels or (load not in tree and not (load in gates and pin == "CLK")):
                    continue
                levels[load] = (port, level + 1)
                stack.append((output_net(instances[load][1]), level + 1))
    missing = (tree | gates) - set(levels)
    if missing:
        fail(f"{len(missing)} clock cells not reached from a clock port, first {sorted(missing)[0]}")
    return levels


def print_table(title, note, columns, rows, text_columns=1):
    if title:
        print(title)
    for line in note:
        print("  " + line)
    widths = [max([len(column)] + [len(row[index]) for row in rows]) + 2 for index, column in enumerate(columns)]
    for row in [columns] + rows:
        print("  " + "".join(f"{cell:<{width}}" if index < text_columns else f"{cell:>{width}}"
                             for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()


def milliwatts(values):
    return [f"{values[0] * 1e3:.3f}", f"{values[1] * 1e3:.3f}", f"{values[2] * 1e3:.4f}", f"{sum(values) * 1e3:.3f}"]


def main():
    parser = argparse.ArgumentParser(description="Sign-off's power of the buffers outside the units by the "
                                     "net group that they drive, the chip bus, and the clock tree by level.")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the design")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the same layout")
    parser.add_argument("--run", required=True, help="name of the run, for the heading")
    parser.add_argument("--roots", type=int, default=15, help="register groups listed among the other trees")
    args = parser.parse_args()

    folder = Path(args.signoff)
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} not found")
    figures = json.loads(report_path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"power_mw missing from {report_path}")
    power = read_power(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    instances = read_netlist(args.netlist)
    ports, assigns = read_ports(args.netlist)
    wire = read_wire(args.layout)

    missing = [name for name, (cell, _) in instances.items() if name not in power and cell_kind(cell) != "passive"]
    if missing:
        fail(f"{len(missing)} netlist instances have no sign-off power, first {missing[0]}")
    missing = [name for name, row in power.items() if name not in instances and cell_kind(row[0]) != "passive"]
    if missing:
        fail(f"{len(missing)} powered instances not in the netlist, first {missing[0]}")
    chip_registers = sorted(name for name in instances if CHIP_REGISTER.match(name))
    if not chip_registers:
        fail(f"no chip registers (u_correlator.chip_i, chip_q, chip_i_neg, chip_q_neg) in {args.netlist}")

    drivers, loads = connectivity(instances, ports, assigns)
    tree, gates, sinks, _, _ = clock_network(instances)
    trees = buffer_trees(instances, drivers, loads, tree | gates)
    for info in trees.values():
        info["group"] = tree_group(info, instances)
    tree_of_buffer = {name: root for root, info in trees.items() for name in info["buffers"]}

    # A spare's output is left unconnected, so it has neither wire nor activity.
    def length(net):
        if net is None:
            return 0.0
        if net not in wire:
            fail(f"net {net} not found in {args.layout}")
        return wire[net] / 1e3

    def driven(name):
        return output_net(instances[name][1]) or instances[name][1].get("Q")

    def toggles(name):
        pins = instances[name][1]
        pin = next((pin for pin in ("X", "Y", "Q", "GCLK") if pins.get(pin)), None)
        if pin is None:
            return 0.0
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity on {key}")
        return activity[key][0] / CORE_HZ

    def watts(names):
        return [sum(power[name][column] for name in names) for column in (1, 2, 3)]

    def mean(values):
        return sum(values) / len(values) if values else 0.0

    # OUTSIDE CELLS BY GROUP
    members = collections.defaultdict(list)
    hold_on = collections.defaultdict(list)
    for name, (cell, *_) in power.items():
        kind = cell_kind(cell)
        if kind in ("passive", "flop", "macro") or name in tree or name in gates or not is_outside(name, kind):
            continue
        if kind != "buffer":
            label = "spare gates" if name.startswith("spare_") else "remapped gates" if name.startswith("remap") else "gates"
            members[f"{label} (not buffers)"].append(name)
            continue
        group = trees[tree_of_buffer[name]]["group"]
        if is_hold(name, cell):
            hold_on[group].append(name)
            group = "hold repair"
        members[group].append(name)

    def group_figures(names, roots):
        nets = [net for root in roots for net in trees[root]["nets"]]
        sink_count = sum(len(trees[root]["loads"]) for root in roots)
        return [len(names), sink_count, sum(length(driven(name)) for name in names), sum(length(net) for net in nets),
                mean([toggles(name) for name in names]), watts(names)]

    def group_row(label, figures, whole=True):
        cells, sink_count, driven_mm, whole_mm, rate, values = figures
        return [label, str(cells), str(sink_count) if whole else "-", f"{driven_mm:.1f}",
                f"{whole_mm:.1f}" if whole else "-", f"{rate:.3f}", *milliwatts(values)]

    results = {}
    for group, names in members.items():
        in_trees = group != "hold repair" and not group.endswith("(not buffers)")
        results[group] = group_figures(names, {tree_of_buffer[name] for name in names} if in_trees else set())
    empty = [0, 0, 0.0, 0.0, 0.0, [0.0, 0.0, 0.0]]
    named = [group_row(group, results.get(group, empty), group != "hold repair") for group in GROUPS]
    others = sorted((group for group in results if group not in GROUPS), key=lambda group: -sum(results[group][5]))
    rest = [group_row(group, results[group], "not buffers" not in group) for group in others]
    outside = [sum(results[group][5][column] for group in results) for column in range(3)]
    outside_cells = sum(results[group][0] for group in results)
    all_row = ["all outside cells", str(outside_cells), "-", f"{sum(results[group][2] for group in results):.1f}", "-", "-",
               *milliwatts(outside)]

    total_mw = sum(row[4] for row in power.values()) * 1e3
    all_wire = sum(wire.values()) / 1e3
    print(f"Power by net group of run {args.run}, written by scripts/power_net_groups.py from sign-off's instance")
    print("power (power/instances.tsv), the workload's pin activity (activity/activity.tcl), the final netlist and")
    print("the routed wire of the final DEF. Powers in mW at the typical corner over the whole workload run. Toggles")
    print(f"are per core cycle at {CORE_HZ / 1e6:.1f} MHz, two a cycle on an ungated clock.")
    print()
    print(f"power_mw {figures['power_mw']:.3f}  sum of instances {total_mw:.3f}  outside class {sum(outside) * 1e3:.3f}  "
          f"routed wire {all_wire:.1f} mm in {len(wire)} nets")
    print()

    columns = ["group", "cells", "loads", "driven mm", "tree mm", "toggles", "internal", "switching", "leakage", "total"]
    print_table("OUTSIDE CLASS BY NET GROUP",
                ["Outside cells are those whose names carry no unit prefix, clock tree excluded. A group holds the",
                 "buffers of the trees whose root driver (first cell or port upstream that is not a buffer) and",
                 "final loads the group names. Driven is the wire of the nets that the group's cells drive, tree",
                 "the wire of every net of their trees, root net and buffers inside the units included, loads the",
                 "trees' final loads, toggles the mean over the cells' outputs. Hold buffers form their own row."],
                columns, named + rest + [all_row])

    hold_rows = [group_row(group, group_figures(names, set()), False)
                 for group, names in sorted(hold_on.items(), key=lambda item: (-len(item[1]), item[0]))]
    print_table("HOLD BUFFERS BY THE TREE THAT THEY SIT IN", [], columns, hold_rows)

    # OTHER TREES BY ROOT
    by_root = collections.defaultdict(list)
    for root, info in trees.items():
        if info["group"].startswith("other") and info["buffers"]:
            driver = info["root"]
            label = f"port {group_of(driver[1])}" if driver[0] == "port" else group_of(driver[0])
            by_root[label].append(root)
    root_rows = []
    for label, roots in by_root.items():
        names = [name for root in roots for name in trees[root]["buffers"]]
        figures_row = group_figures(names, roots)
        root_rows.append((sum(figures_row[5]), [label, str(len(roots))] + group_row("", figures_row)[1:]))
    root_rows.sort(key=lambda item: -item[0])
    print_table(f"OTHER TREES BY ROOT REGISTER OR NET, the {args.roots} of most power (every buffer of the trees counted)", [],
                ["root", "trees"] + columns[1:], [row for _, row in root_rows[:args.roots]])

    # CHIP BUS
    chip_roots = [instances[name][1]["Q"] for name in chip_registers]
    chip_trees = [trees[net] for net in chip_roots if net in trees]
    unbuffered = [net for net in chip_roots if net not in trees]
    chip_buffers = [name for info in chip_trees for name in info["buffers"]]
    chip_loads = [load for info in chip_trees for load in info["loads"]] + [load for net in unbuffered for load in loads[net]]
    root_wire = sum(length(net) for net in chip_roots)
    buffer_wire = sum(length(driven(name)) for name in chip_buffers)
    register_power = watts(chip_registers)
    buffer_power = watts(chip_buffers)
    outside_buffers = [name for name in chip_buffers if is_outside(name, "buffer")]
    hold_buffers = [name for name in chip_buffers if is_hold(name, instances[name][0])]
    load_units = collections.Counter(unit_of(load) or "top" for load, _ in chip_loads if load != "port")
    buffer_cells = collections.Counter(instances[name][0].removeprefix("sg13g2_") for name in chip_buffers)
    print("CHIP BUS (the correlator's chip registers chip_i, chip_q, chip_i_neg and chip_q_neg, and every buffer after them)")
    print(f"  registers {len(chip_registers)}, buffers {len(chip_buffers)} ({len(outside_buffers)} outside the units, "
          f"{len(hold_buffers)} for hold), loads {len(chip_loads)}, register outputs without a buffer {len(unbuffered)}")
    print("  buffer cells " + ", ".join(f"{count} {cell}" for cell, count in buffer_cells.most_common()))
    print("  loads by unit " + ", ".join(f"{count} {unit}" for unit, count in load_units.most_common()))
    print(f"  wire {root_wire + buffer_wire:.1f} mm ({(root_wire + buffer_wire) / all_wire * 100:.1f}% of all routed wire), "
          f"of which register outputs {root_wire:.1f} mm and buffer outputs {buffer_wire:.1f} mm")
    print(f"  toggles a cycle, mean: registers {mean([toggles(name) for name in chip_registers]):.3f}, "
          f"buffers {mean([toggles(name) for name in chip_buffers]):.3f}")
    print_table("", [], ["part", "cells", "internal", "switching", "leakage", "total"],
                [["registers", str(len(chip_registers)), *milliwatts(register_power)],
                 ["buffers", str(len(chip_buffers)), *milliwatts(buffer_power)],
                 ["registers and buffers", str(len(chip_registers) + len(chip_buffers)),
                  *milliwatts([a + b for a, b in zip(register_power, buffer_power)])]])

    # CLOCK TREE
    levels = clock_levels(instances, loads, tree, gates)
    clock_rows = []
    cell_totals = collections.defaultdict(lambda: [0, 0.0, [0.0, 0.0, 0.0]])
    for port in CLOCK_PORTS:
        rows = collections.defaultdict(list)
        for name, (root, level) in levels.items():
            if root == port:
                rows[(level, instances[name][0].removeprefix("sg13g2_"))].append(name)
        clock_wire = length(port)
        clock_power = [0.0, 0.0, 0.0]
        clock_rows.append([port, "0", "(port net)", "", f"{clock_wire:.2f}", "", "", "", "", ""])
        for (level, cell), names in sorted(rows.items()):
            cell_wire = sum(length(driven(name)) for name in names)
            values = watts(names)
            clock_wire += cell_wire
            clock_power = [a + b for a, b in zip(clock_power, values)]
            totals = cell_totals[cell]
            totals[0] += len(names)
            totals[1] += cell_wire
            totals[2] = [a + b for a, b in zip(totals[2], values)]
            clock_rows.append([port, str(level), cell, str(len(names)), f"{cell_wire:.2f}",
                               f"{mean([toggles(name) for name in names]):.3f}", *milliwatts(values)])
        sink_count = sum(1 for root, _ in sinks.values() if root == port)
        clock_rows.append([port, "all", f"{sink_count} sinks", str(sum(len(names) for names in rows.values())),
                           f"{clock_wire:.2f}", "", *milliwatts(clock_power)])
    print_table("CLOCK TREE BY LEVEL AND CELL",
                ["Level 1 is driven by the clock port, and a clock gate counts as a level. Wire is that of the nets",
                 "that the row's cells drive, toggles the mean over their outputs."],
                ["clock", "level", "cell", "count", "wire mm", "toggles", "internal", "switching", "leakage", "total"],
                clock_rows, 3)
    print_table("CLOCK TREE BY CELL, every clock", [], ["cell", "count", "wire mm", "internal", "switching", "leakage", "total"],
                [[cell, str(count), f"{cell_wire:.2f}", *milliwatts(values)]
                 for cell, (count, cell_wire, values) in sorted(cell_totals.items(), key=lambda item: -sum(item[1][2]))])


if __name__ == "__main__":
    main()
