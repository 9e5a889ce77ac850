#!/usr/bin/env python3
"""Derive the spare-cell mix, island pitch and island count from the placed design and the slow Liberty."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy

REPO = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
SLOW_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
LEFS = [PLATFORM / "lef/sg13g2_stdcell.lef",
        PLATFORM / "lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
        PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"]

KINDS = ["nand", "nor", "and", "or", "aoi", "xor", "mux", "inv", "buf", "bufx", "flop"]

# Drives tried for each kind, weakest first
LADDERS = {
    "nand": ["sg13g2_nand2_1", "sg13g2_nand2_2"],
    "nor": ["sg13g2_nor2_1", "sg13g2_nor2_2"],
    "and": ["sg13g2_and2_1", "sg13g2_and2_2"],
    "or": ["sg13g2_or2_1", "sg13g2_or2_2"],
    "aoi": ["sg13g2_a21oi_1", "sg13g2_a21oi_2"],
    "xor": ["sg13g2_xor2_1"],
    "mux": ["sg13g2_mux2_1", "sg13g2_mux2_2"],
    "inv": ["sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8"],
    "buf": ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"],
}

# Profile families, by master name without the sg13g2_ prefix and drive
FAMILIES = [
    ("nand", r"nand[234]b?"),
    ("nor", r"nor[234]b?"),
    ("and", r"and[234]"),
    ("or", r"or[234]"),
    ("aoi", r"a21oi|a22oi|a221oi|o21ai|a21o"),
    ("xor", r"xn?or2"),
    ("mux", r"mux[24]"),
    ("inv", r"inv"),
    ("buf", r"buf"),
]
REPAIR_NAME = re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|hold|input|output|clkbuf|clkload|cts)_?\d")
SPARE_NAME = re.compile(r"spare_")
LEFT_OUT = re.compile(r"(tie|fill|decap|antenna|lgcp|slgcp|sighold)")

SIGNAL_WIRE = re.compile(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
RC_SCALE = re.compile(r"set\s+corner_rc_scale\s+\{[^}]*\bslow\s+([\d.]+)")
CLOCK_SLEW = re.compile(r"^set\s+clock_slew\s+([\d.]+)", re.M)
MACRO_HALO = re.compile(r"^set\s+macro_halo\s+([\d.]+)", re.M)
ROW_WIDTH = re.compile(r"^set spare_row_width\s+([0-9.]+)", re.M)
SIGNOFF_CAP_SCALE = 1.12                # sign-off extracts the slow corner with maximum RC
LIMIT_MARGIN = 0.2                      # repair keeps a fifth of the load and slew limits in hand
TIE_FANOUT = 8
CHECK_DRIVER = "sg13g2_a22oi_1"
MODEL_TOLERANCE = 0.04                  # ns, lumped driver load and Elmore wires against the timer's own reduction


def fail(message):
    print(f"spare_plan: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail(f"unbalanced '}}' at token {position}")
            stack.pop()
            position += 1
            continue
        if position + 1 >= count:
            fail(f"Liberty ends inside a statement at '{token}'")
        follower = tokens[position + 1]
        if follower == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attrs[token] = " ".join(unquote(item) for item in tokens[position + 2:end])
            position = end + 1 if end < count and tokens[end] == ";" else end
        elif follower == "(":
            end = position + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
                position = end + 1 if end < count and tokens[end] == ";" else end
        else:
            fail(f"cannot read Liberty statement at '{token} {follower}'")
    if len(stack) != 1:
        fail("Liberty ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail("no single library group in the Liberty file")
    return libraries[0]


def axis_position(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    low = 0
    while low < len(axis) - 2 and value > axis[low + 1]:
        low += 1
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.axes = []
        for number in (1, 2, 3):
            index = group.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
            if not index:
                break
            variable = template.attrs.get(f"variable_{number}") if template else None
            if variable is None:
                fail(f"table {group.kind} has index_{number} without a template variable")
            self.variables.append(variable)
            self.axes.append([float(item) for item in ",".join(index[0]).split(",")])
        rows = group.complex.get("values")
        if not rows:
            fail(f"table {group.kind} has no values")
        self.values = [[float(item) for item in row.split(",")] for row in rows[0]]
        if len(self.axes) == 1:
            self.values = [[value] for value in self.values[0]]
        if len(self.axes) > 2:
            fail(f"table {group.kind} has more than two axes")
        shape = [len(axis) for axis in self.axes] + [1] * (2 - len(self.axes))
        if len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values):
            fail(f"table {group.kind} values do not match its indices {shape}")

    def lookup(self, **named):
        points = []
        for variable in self.variables:
            if variable not in named:
                fail(f"table needs {variable}, got {sorted(named)}")
            points.append(named[variable])
        if not self.axes:
            return self.values[0][0]
        row, row_part = axis_position(self.axes[0], points[0])
        if len(self.axes) == 1:
            first = self.values[row][0]
            second = self.values[min(row + 1, len(self.values) - 1)][0]
            return first + row_part * (second - first)
        column, column_part = axis_position(self.axes[1], points[1])
        next_row = min(row + 1, len(self.values) - 1)
        next_column = min(column + 1, len(self.values[0]) - 1)
        low = self.values[row][column] + column_part * (self.values[row][next_column] - self.values[row][column])
        high = self.values[next_row][column] + column_part * (self.values[next_row][next_column] - self.values[next_row][column])
        return low + row_part * (high - low)


class Arc:
    def __init__(self, group, templates):
        self.related = group.attrs.get("related_pin", "")
        self.sense = group.attrs.get("timing_sense", "non_unate")
        self.type = group.attrs.get("timing_type", "combinational")
        self.tables = {table.kind: Table(table, templates) for table in group.groups
                       if table.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                         "rise_constraint", "fall_constraint")}


class Pin:
    def __init__(self, group, templates, library):
        self.name = group.args[0]
        self.direction = group.attrs.get("direction", "")
        self.function = group.attrs.get("function")
        caps = [float(group.attrs[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in group.attrs]
        self.capacitance = max(caps) if caps else float(library.attrs.get("default_input_pin_cap", 0.0))
        self.max_capacitance = float(group.attrs.get("max_capacitance", library.attrs.get("default_max_capacitance", "inf")))
        self.max_transition = float(group.attrs.get("max_transition", library.attrs.get("default_max_transition", "inf")))
        self.arcs = [Arc(timing, templates) for timing in group.children("timing")]


class Cell:
    def __init__(self, group, templates, library):
        self.name = group.args[0]
        self.pins = {}
        for pin in group.children("pin"):
            self.pins[pin.args[0]] = Pin(pin, templates, library)
        self.sequential = bool(group.children("ff") or group.children("latch"))

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def output(self):
        outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        if len(outputs) != 1:
            fail(f"{self.name} has {len(outputs)} outputs")
        return outputs[0]


class Library:
    def __init__(self, path):
        group = parse_liberty(Path(path).read_text())
        self.path = path
        for unit, expected in (("time_unit", "1ns"), ("capacitive_load_unit", ["1", "pf"])):
            value = group.attrs.get(unit) or (group.complex.get(unit) or [None])[0]
            if value != expected:
                fail(f"{path}: {unit} is {value}, expected {expected}")
        lower = float(group.attrs["slew_lower_threshold_pct_rise"]) / 100
        upper = float(group.attrs["slew_upper_threshold_pct_rise"]) / 100
        derate = float(group.attrs.get("slew_derate_from_library", 1.0))
        # A single-pole ramp crosses the slew thresholds ln((1-lower)/(1-upper)) time constants apart.
        self.wire_slew_factor = math.log((1 - lower) / (1 - upper)) / derate
        templates = {template.args[0]: template for template in group.children("lu_table_template")}
        self.cells = {cell.args[0]: Cell(cell, templates, group) for cell in group.children("cell")}

    def cell(self, name):
        if name not in self.cells:
            fail(f"{name} is not in {self.path}")
        return self.cells[name]


EDGES = ("rise", "fall")
OTHER = {"rise": "fall", "fall": "rise"}


def arc_response(cell, from_pin, to_pin, in_edge, slew, load):
    """Worst delay and output slew per output edge over the arcs from from_pin to to_pin."""
    result = {}
    for arc in cell.pins[to_pin].arcs:
        if arc.related != from_pin:
            continue
        if arc.type == "combinational":
            outs = {"positive_unate": [in_edge], "negative_unate": [OTHER[in_edge]]}.get(arc.sense, list(EDGES))
        elif arc.type == "rising_edge":
            outs = list(EDGES) if in_edge == "rise" else []
        else:
            continue
        for edge in outs:
            delay_table = arc.tables.get(f"cell_{edge}")
            slew_table = arc.tables.get(f"{edge}_transition")
            if delay_table is None or slew_table is None:
                continue
            point = {"input_net_transition": slew, "total_output_net_capacitance": load}
            delay = delay_table.lookup(**point)
            out_slew = slew_table.lookup(**point)
            if edge not in result or delay > result[edge][0]:
                result[edge] = (delay, max(out_slew, result.get(edge, (0, 0))[1]))
    return result


def setup_time(cell, data_pin, clock_pin, data_edge, data_slew, clock_slew):
    times = []
    for arc in cell.pins[data_pin].arcs:
        if arc.related == clock_pin and arc.type == "setup_rising" and f"{data_edge}_constraint" in arc.tables:
            times.append(arc.tables[f"{data_edge}_constraint"].lookup(
                constrained_pin_transition=data_slew, related_pin_transition=clock_slew))
    if not times:
        fail(f"{cell.name} has no setup arc from {clock_pin} to {data_pin}")
    return max(times)


def function_inputs(cell):
    out = cell.output().name
    related = {arc.related for arc in cell.pins[out].arcs if arc.type == "combinational"}
    return [pin.name for pin in cell.inputs() if pin.name in related]


# NETLIST
def read_profile(path, library):
    text = Path(path).read_text()
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    masters = collections.Counter()
    repair = collections.Counter()
    spares = 0
    for cell, name in pattern.findall(text):
        if cell not in library.cells:
            fail(f"{path}: {cell} is not in the Liberty")
        name = name.lstrip("\\")
        base = cell.removeprefix("sg13g2_")
        if SPARE_NAME.match(name):
            spares += 1
        elif re.match(r"(buf|inv)_", base) and REPAIR_NAME.match(name):
            repair[cell] += 1
        else:
            masters[cell] += 1
    if not masters:
        fail(f"no cells read from {path}")
    families = collections.OrderedDict((family, collections.Counter()) for family, _ in FAMILIES)
    flops = collections.Counter()
    left_out = collections.Counter()
    for cell, count in masters.items():
        base = re.sub(r"_\d+$", "", cell.removeprefix("sg13g2_"))
        if LEFT_OUT.match(base):
            left_out[cell] += count
        elif library.cells[cell].sequential:
            flops[cell] += count
        else:
            for family, rule in FAMILIES:
                if re.fullmatch(rule, base):
                    families[family][cell] += count
                    break
            else:
                fail(f"{cell} fits no family of the profile")
    return families, flops, left_out, repair, spares


# LEF AND DEF
def read_lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
        match = re.search(r"^SITE\s+CoreSite\b(.*?)^END\s+CoreSite", text, re.M | re.S)
        if match:
            site = tuple(float(item) for item in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1)).groups())
    return sizes, site


class Layout:
    def __init__(self, path, sizes, site, halo):
        text = Path(path).read_text()
        units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        box = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        self.die = tuple(int(item) / units for item in re.search(r"DIEAREA\s+" + box, text).groups())
        row_pattern = r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)"
        rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
                for x, y, count, step in re.findall(row_pattern, text, re.M)]
        if not rows or site is None:
            fail(f"{path}: no rows, or no CoreSite in the LEF")
        self.core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
                     max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + site[1])
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            fail(f"{path}: no COMPONENTS")
        self.macros = []
        self.logic = []
        unknown = set()
        for name, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if not place:
                fail(f"{path}: {name} is not placed")
            if master not in sizes:
                unknown.add(master)
                continue
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            width, height = sizes[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master.startswith("RM_"):
                self.macros.append((name, master, (x, y, x + width, y + height)))
            elif not re.match(r"sg13g2_(fill|decap|antenna|tap)", master) and not SPARE_NAME.match(name):
                self.logic.append((x + width / 2, y + height / 2))
        if unknown:
            fail(f"{path}: no LEF size for {', '.join(sorted(unknown))}")
        self.blockages = []
        blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
        if blockages:
            for coords in re.findall(r"-\s+PLACEMENT[^;]*?RECT\s+" + box, blockages.group(1)):
                self.blockages.append(tuple(int(item) / units for item in coords))
        corner = [box for box in self.blockages if abs(box[2] - self.die[2]) < 0.01 and abs(box[3] - self.die[3]) < 0.01]
        if len(corner) != 1:
            fail(f"{path}: expected one placement blockage at the north-east die corner, found {len(corner)}")
        self.keepout = corner[0]
        self.blocked = [self.clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for _, _, box in self.macros]
        self.blocked += [self.clip(box) for box in self.blockages]

    def clip(self, box):
        x0, y0, x1, y1 = self.core
        return (max(box[0], x0), max(box[1], y0), min(box[2], x1), min(box[3], y1))

    def free(self, x, y):
        x0, y0, x1, y1 = self.core
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            return False
        return not any(box[0] < x < box[2] and box[1] < y < box[3] for box in self.blocked)


def union_area(boxes):
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# TIMING MODEL
def worse(worst, parts):
    total = sum(parts.values())
    return (total, parts) if worst is None or total > worst[0] else worst


class Wire:
    def __init__(self, resistance, capacitance, scale):
        self.resistance = resistance * scale
        self.capacitance = capacitance * scale

    def cap(self, length):
        return self.capacitance * length

    def elmore(self, length, load):
        return self.resistance * length * (self.capacitance * length / 2 + load)


class Model:
    def __init__(self, library, wire, driver, budget, derate, clock_slew, sinks=2):
        self.library = library
        self.wire = wire
        self.driver = library.cell(driver)
        self.driver_out = self.driver.output().name
        self.driver_pins = function_inputs(self.driver)
        self.pin_load = sum(self.driver.pins[pin].capacitance for pin in self.driver_pins) / len(self.driver_pins)
        self.sink_load = 2 * self.pin_load
        self.old_load = sinks * self.pin_load
        self.budget = budget
        self.derate = derate
        self.clock_slew = clock_slew
        self.input_slew = {"rise": 0.1, "fall": 0.1}
        for _ in range(20):
            previous = self.input_slew
            self.input_slew = self.driver_slews(self.sink_load, previous)
            if all(abs(self.input_slew[edge] - previous[edge]) < 1e-6 for edge in EDGES):
                break
        else:
            fail("typical slew does not settle")
        self.old_slew = self.driver_slews(self.old_load, self.input_slew)

    def driver_slews(self, load, slews):
        out = {"rise": 0.0, "fall": 0.0}
        for pin in self.driver_pins:
            for edge in EDGES:
                for out_edge, (_, slew) in arc_response(self.driver, pin, self.driver_out, edge, slews[edge], load).items():
                    out[out_edge] = max(out[out_edge], slew)
        return out

    def far_slew(self, slew, elmore):
        return math.hypot(slew, self.library.wire_slew_factor * elmore)

    def sink_penalty(self, edge, slew):
        """Delay a typical sink loses to a slower input edge than its old driver gave it."""
        worst = 0.0
        for pin in self.driver_pins:
            new = arc_response(self.driver, pin, self.driver_out, edge, slew, self.sink_load)
            old = arc_response(self.driver, pin, self.driver_out, edge, self.old_slew[edge], self.sink_load)
            for out_edge in new:
                worst = max(worst, new[out_edge][0] - old[out_edge][0])
        return worst

    def driver_steps(self, load, pins=None):
        """Old driver's delay increase, output slew and edge for every input pin and edge."""
        for pin in pins or self.driver_pins:
            for edge in EDGES:
                old = arc_response(self.driver, pin, self.driver_out, edge, self.input_slew[edge], self.old_load)
                new = arc_response(self.driver, pin, self.driver_out, edge, self.input_slew[edge], load)
                for out_edge, (delay, slew) in new.items():
                    yield delay - old[out_edge][0], slew, out_edge

    def gate_delay(self, spare, length, spare_pins=None, driver_pins=None):
        out = spare.output().name
        load = self.wire.cap(length) + self.old_load
        back = self.wire.elmore(length, self.old_load)
        worst = None
        for pin in spare_pins or function_inputs(spare):
            pin_cap = spare.pins[pin].capacitance
            there = self.wire.elmore(length, pin_cap)
            for step, slew, edge in self.driver_steps(self.wire.cap(length) + pin_cap, driver_pins):
                arrive = self.far_slew(slew, there)
                for out_edge, (delay, out_slew) in arc_response(spare, pin, out, edge, arrive, load).items():
                    parts = {"driver": step, "spare": delay, "wires": there + back,
                             "sinks": self.sink_penalty(out_edge, self.far_slew(out_slew, back))}
                    worst = worse(worst, parts)
        return worst

    def flop_delay(self, spare, length):
        out = spare.output().name
        data_cap = spare.pins["D"].capacitance
        there = self.wire.elmore(length, data_cap)
        worst = None

        # Data side: the old driver keeps its sinks and gains the wire to the spare's D
        for step, slew, edge in self.driver_steps(self.old_load + self.wire.cap(length) + data_cap):
            arrive = self.far_slew(slew, there)
            setup = (setup_time(spare, "D", "CLK", edge, arrive, self.clock_slew)
                     - setup_time(spare, "D", "CLK", edge, self.old_slew[edge], self.clock_slew))
            parts = {"driver": step, "spare": setup, "wires": there, "sinks": 0.0}
            worst = worse(worst, parts)

        # Output side: the spare's Q drives the wire back to the old sinks
        back = self.wire.elmore(length, self.old_load)
        old = arc_response(spare, "CLK", out, "rise", self.clock_slew, self.old_load)
        new = arc_response(spare, "CLK", out, "rise", self.clock_slew, self.wire.cap(length) + self.old_load)
        for edge, (delay, slew) in new.items():
            parts = {"driver": 0.0, "spare": delay - old[edge][0], "wires": back,
                     "sinks": self.sink_penalty(edge, self.far_slew(slew, back))}
            worst = worse(worst, parts)
        return worst

    def added(self, spare, length):
        total, parts = self.flop_delay(spare, length) if spare.sequential else self.gate_delay(spare, length)
        return total * self.derate, parts

    def within_limits(self, spare, length):
        keep = 1 - LIMIT_MARGIN
        driver_pin = self.driver.pins[self.driver_out]
        driver_load = self.old_load + self.wire.cap(length) + max(pin.capacitance for pin in spare.inputs())
        spare_load = self.old_load + self.wire.cap(length)
        if driver_load > keep * driver_pin.max_capacitance or spare_load > keep * spare.output().max_capacitance:
            return False
        return max(self.driver_slews(driver_load, self.input_slew).values()) <= keep * driver_pin.max_transition

    def reach(self, spare):
        """Largest distance at which the added delay stays within the budget, and what limits it."""
        low, high = 0.0, 4000.0
        reason = "search range"
        if not self.within_limits(spare, high):
            while high - low > 0.5:
                middle = (low + high) / 2
                low, high = (middle, high) if self.within_limits(spare, middle) else (low, middle)
            high, reason = low, "load limit"
        if self.added(spare, high)[0] <= self.budget:
            return high, reason
        low = 0.0
        if self.added(spare, low)[0] > self.budget:
            return 0.0, "budget"
        while high - low > 0.05:
            middle = (low + high) / 2
            low, high = (middle, high) if self.added(spare, middle)[0] <= self.budget else (low, middle)
        return low, "budget"


# MIX
def apportion(total, shares, floor):
    ideal = {kind: total * share for kind, share in shares.items()}
    counts = {kind: max(floor, int(value)) for kind, value in ideal.items()}
    while sum(counts.values()) < total:
        kind = max(ideal, key=lambda name: ideal[name] - counts[name])
        counts[kind] += 1
    while sum(counts.values()) > total:
        kind = min((name for name in counts if counts[name] > floor), key=lambda name: ideal[name] - counts[name])
        counts[kind] -= 1
    return counts


def island_ties(library, mix):
    """Gate inputs and flop data tied low, flop clears tied high; scan pins go on the chain, clocks on the tree."""
    low = high = 0
    for cell_name, count in mix.values():
        cell = library.cell(cell_name)
        if cell.sequential:
            low += count
            high += count
        else:
            low += count * len(function_inputs(cell))
    return low, high, math.ceil(low / TIE_FANOUT), math.ceil(high / TIE_FANOUT)


# GRID
def grid_islands(layout, spacing, diamond):
    """Islands at square centres, or on a diamond grid: the grid points whose column and row add up to an even number."""
    x0, y0 = layout.core[:2]
    points = numpy.array(layout.logic)
    if diamond:
        column = numpy.floor((points[:, 0] - x0) / spacing).astype(int)
        row = numpy.floor((points[:, 1] - y0) / spacing).astype(int)
        corners = []
        for step_x, step_y in ((0, 0), (1, 0), (0, 1), (1, 1)):
            corner_column, corner_row = column + step_x, row + step_y
            distance = (numpy.abs(x0 + corner_column * spacing - points[:, 0])
                        + numpy.abs(y0 + corner_row * spacing - points[:, 1]))
            distance[(corner_column + corner_row) % 2 != 0] = numpy.inf
            corners.append((distance, corner_column, corner_row))
        best = numpy.argmin(numpy.stack([distance for distance, _, _ in corners]), axis=0)
        columns = numpy.choose(best, [corner_column for _, corner_column, _ in corners])
        rows = numpy.choose(best, [corner_row for _, _, corner_row in corners])
        aims = numpy.stack([x0 + columns * spacing, y0 + rows * spacing], axis=1)
    else:
        columns = ((points[:, 0] - x0) // spacing).astype(int)
        rows = ((points[:, 1] - y0) // spacing).astype(int)
        aims = numpy.stack([x0 + (columns + 0.5) * spacing, y0 + (rows + 0.5) * spacing], axis=1)
    keys = columns * 100000 + rows
    islands = []
    moved = 0
    for key in numpy.unique(keys):
        members = points[keys == key]
        aim = aims[keys == key][0]
        if layout.free(*aim):
            islands.append(tuple(aim))
            continue
        nearest = numpy.argmin(numpy.abs(members[:, 0] - aim[0]) + numpy.abs(members[:, 1] - aim[1]))
        islands.append(tuple(members[nearest]))
        moved += 1
    sites = numpy.array(islands)
    worst = 0.0
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = numpy.abs(chunk[:, None, 0] - sites[None, :, 0]) + numpy.abs(chunk[:, None, 1] - sites[None, :, 1])
        worst = max(worst, float(distance.min(axis=1).max()))
    return len(islands), moved, worst


def island_extent(sizes, mix, ties, row_width, row_height):
    widths = [sizes[cell][0] for cell, count in list(mix.values()) + list(ties.values()) for _ in range(count)]
    rows = 1
    filled = 0.0
    for width in sorted(widths, reverse=True):
        if filled + width > row_width and filled > 0:
            rows += 1
            filled = 0.0
        filled += width
    return min(row_width, sum(widths)), rows * row_height


def island_plan(layout, spacing, diamond, library, sizes, site, chosen, shares, target, row_width):
    islands, moved, worst = grid_islands(layout, spacing, diamond)
    per_island = max(len(KINDS), round(target / islands))
    counts = apportion(per_island, {kind: shares[kind] for kind in KINDS}, 1)
    mix = {kind: (chosen[kind][0], counts[kind]) for kind in KINDS}
    low_inputs, high_inputs, low_ties, high_ties = island_ties(library, mix)
    ties = {"tielo": ("sg13g2_tielo", low_ties), "tiehi": ("sg13g2_tiehi", high_ties)}
    width, height = island_extent(sizes, mix, ties, row_width, site[1])
    return {"spacing": spacing, "islands": islands, "moved": moved, "worst": worst,
            "per_island": per_island, "mix": mix, "ties": ties, "inputs": (low_inputs, high_inputs),
            "extent": (width, height), "farthest": worst + (width + height) / 2}


# CROSS-CHECK
def run_timer(sta, liberty, verilog, commands, spef=None):
    """Run the timer on a probe netlist and return its output split at each PROBE mark."""
    with tempfile.TemporaryDirectory() as folder:
        Path(folder, "probe.v").write_text(verilog)
        script = [f"read_liberty {liberty}", "read_verilog probe.v", "link_design probe"]
        if spef:
            Path(folder, "probe.spef").write_text(spef)
            script.append("read_spef probe.spef")
        Path(folder, "probe.tcl").write_text("\n".join(script + commands) + "\nexit\n")
        try:
            run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", "probe.tcl"], cwd=folder,
                                 capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"cannot run {sta}: {error}")
    if run.returncode != 0 or re.search(r"^(Error|Warning)", run.stdout + run.stderr, re.M):
        fail(f"{sta} exited {run.returncode}: {(run.stdout + run.stderr).strip()[-400:]}")
    return re.split(r"^PROBE \S+$", run.stdout, flags=re.M)[1:]


def check_liberty(library, sta):
    delays = [("sg13g2_nand2_1", "A", "Y", 0.15, 0.05), ("sg13g2_a22oi_1", "B2", "Y", 0.31, 0.02),
              ("sg13g2_mux2_1", "S", "X", 0.08, 0.2), ("sg13g2_buf_8", "A", "X", 0.01, 2.8),
              ("sg13g2_inv_1", "A", "Y", 3.0, 0.0005), ("sg13g2_sdfrbpq_1", "CLK", "Q", 0.18, 0.037)]
    setups = [("sg13g2_sdfrbpq_1", "D", "CLK", 0.4, 0.18), ("sg13g2_sdfrbpq_1", "D", "CLK", 0.05, 0.3)]
    ports = []
    lines = []
    commands = []
    probes = [("delay",) + point for point in delays] + [("setup",) + point for point in setups]
    for index, (kind, cell_name, pin, other, first, second) in enumerate(probes):
        cell = library.cell(cell_name)
        inputs = sorted(name for name in cell.pins if cell.pins[name].direction == "input")
        out = cell.output().name
        ports += [f"i{index}_{name}" for name in inputs] + [f"o{index}"]
        lines.append(f" input {', '.join(f'i{index}_{name}' for name in inputs)};")
        lines.append(f" output o{index};")
        connections = [f".{name}(i{index}_{name})" for name in inputs] + [f".{out}(o{index})"]
        lines.append(f" {cell_name} u{index} ({', '.join(connections)});")
        commands.append(f"puts \"PROBE {index}\"")
        if kind == "delay":
            commands.append(f"set_input_transition {first} [get_ports i{index}_{pin}]")
            commands.append(f"set_load {second} [get_ports o{index}]")
            commands.append(f"report_dcalc -from u{index}/{pin} -to u{index}/{other} -digits 6")
        else:
            commands.append(f"set_input_transition {first} [get_ports i{index}_{pin}]")
            commands.append(f"set_input_transition {second} [get_ports i{index}_{other}]")
            commands.append(f"report_dcalc -from u{index}/{other} -to u{index}/{pin} -digits 6")
    lines.insert(0, f"module probe ({', '.join(ports)});")
    lines.append("endmodule")
    reports = run_timer(sta, library.path, "\n".join(lines) + "\n", commands)
    if len(reports) != len(probes):
        fail(f"{sta} gave {len(reports)} reports for {len(probes)} probes")
    failures = 0
    for (kind, cell_name, pin, other, first, second), report in zip(probes, reports):
        cell = library.cell(cell_name)
        start, end, word = (pin, other, "Delay") if kind == "delay" else (other, pin, "Check")
        if kind == "setup" and set(re.findall(r"^Arc type: (.*)$", report, re.M)) != {"setup"}:
            fail(f"unexpected check arcs for {cell_name} {other}->{pin}")
        timer = {}
        for block in re.split(r"^\.{10,}$", report, flags=re.M):
            head = re.search(rf"^{start} ([\^v]) -> {end} ([\^v])$", block, re.M)
            if not head:
                continue
            value = re.search(rf"^{word} = (\S+)", block, re.M)
            slew = re.search(r"^Slew = (\S+)", block, re.M)
            if not value or (kind == "delay" and not slew):
                fail(f"unreadable report for {cell_name} {start}->{end}")
            key = ("rise" if head.group(1) == "^" else "fall", "rise" if head.group(2) == "^" else "fall")
            found = (float(value.group(1)), float(slew.group(1)) if slew else 0.0)
            timer[key] = tuple(max(pair) for pair in zip(timer.get(key, found), found))
        if not timer:
            fail(f"no arcs in the report for {cell_name} {start}->{end}")
        for (in_edge, out_edge), theirs in sorted(timer.items()):
            if kind == "delay":
                ours = arc_response(cell, pin, other, in_edge, first, second).get(out_edge)
                if ours is None:
                    fail(f"reader has no {cell_name} {pin} {in_edge} -> {other} {out_edge}")
                label = f"{pin} {in_edge} -> {other} {out_edge}, slew {first} ns, load {second} pF"
            else:
                ours = (setup_time(cell, pin, other, out_edge, first, second), 0.0)
                label = f"setup {pin} {out_edge} to {other}, slews {first} and {second} ns"
            good = all(abs(mine - value) <= 1e-4 + 1e-3 * abs(value) for mine, value in zip(ours, theirs))
            failures += not good
            print(f"{'ok  ' if good else 'FAIL'} {cell_name} {label}: {ours[0]:.6f} against {theirs[0]:.6f}"
                  + (f", slew {ours[1]:.6f} against {theirs[1]:.6f}" if kind == "delay" else ""))
    if failures:
        fail(f"{failures} arcs differ from the timer")
    print("Liberty reader agrees with the timer")


def spef_net(name, wire, driver, loads, length, segments=20):
    piece = length / segments
    nodes = [driver] + [f"{name}:{index}" for index in range(1, segments + 1)]
    lines = [f"*D_NET {name} {wire.capacitance * length:.8f}", "*CONN", f"*I {driver} O"] + [f"*I {pin} I" for pin in loads]
    lines.append("*CAP")
    for index, node in enumerate(nodes):
        share = 0.5 if index in (0, segments) else 1.0
        lines.append(f"{index + 1} {node} {wire.capacitance * piece * share:.8f}")
    lines.append("*RES")
    for index in range(segments):
        lines.append(f"{index + 1} {nodes[index]} {nodes[index + 1]} {wire.resistance * piece:.8f}")
    for offset, pin in enumerate(loads):
        lines.append(f"{segments + offset + 1} {nodes[-1]} {pin} 0.00000001")
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def check_model(model, sta):
    """Hold the added delay of a spare against the timer, with the wires as distributed RC."""
    library = model.library
    driver = model.driver.name
    driver_pin = model.driver_pins[0]
    side = [pin for pin in model.driver_pins if pin != driver_pin]
    cases = [(spare, pin, length) for spare, pin in (("sg13g2_nand2_2", "A"), ("sg13g2_inv_4", "A"),
                                                      ("sg13g2_a21oi_2", "B1"), ("sg13g2_xor2_1", "A"))
             for length in (50.0, 150.0)]
    ports = ["side"]
    lines = []
    commands = ["create_clock -name probe -period 100", "set_input_delay 0 -clock probe [all_inputs]",
                "set_output_delay 0 -clock probe [all_outputs]",
                f"set_input_transition {max(model.input_slew.values()):.6f} [all_inputs]",
                f"set_load {model.pin_load:.8f} [all_outputs]"]
    spef = ("*SPEF \"IEEE 1481-1998\"\n*DESIGN \"probe\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n"
            "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n"
            "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n")

    def gate(cell_name, name, pin, net, out):
        cell = library.cell(cell_name)
        tied = [f".{other}(side)" for other in function_inputs(cell) if other != pin]
        return f" {cell_name} {name} ({', '.join([f'.{pin}({net})'] + tied + [f'.{cell.output().name}({out})'])});"

    for index, (spare, pin, length) in enumerate(cases):
        for variant in ("old", "new"):
            tag = f"{variant}{index}"
            ports += [f"in_{tag}", f"out_{tag}", f"spare_{tag}"]
            first = f"n1_{tag}"
            lines.append(gate(driver, f"driver_{tag}", driver_pin, f"in_{tag}", first))
            if variant == "new":
                spare_out = library.cell(spare).output().name
                lines.append(gate(spare, f"spare_{tag}", pin, first, f"n2_{tag}"))
                spef += spef_net(first, model.wire, f"driver_{tag}:{model.driver_out}", [f"spare_{tag}:{pin}"], length)
                spef += spef_net(f"n2_{tag}", model.wire, f"spare_{tag}:{spare_out}",
                                 [f"sink_{tag}:{driver_pin}", f"other_{tag}:{driver_pin}"], length)
                first = f"n2_{tag}"
            lines.append(gate(driver, f"sink_{tag}", driver_pin, first, f"out_{tag}"))
            lines.append(gate(driver, f"other_{tag}", driver_pin, first, f"spare_{tag}"))
            commands.append(f"puts \"PROBE {tag}\"")
            commands.append(f"report_checks -from [get_ports in_{tag}] -to [get_ports out_{tag}] -digits 6")
    inputs = [port for port in ports if port == "side" or port.startswith("in_")]
    outputs = [port for port in ports if port not in inputs]
    verilog = (f"module probe ({', '.join(ports)});\n input {', '.join(inputs)};\n output {', '.join(outputs)};\n"
               + "\n".join(lines) + "\nendmodule\n")
    reports = run_timer(sta, library.path, verilog, commands, spef)
    if len(reports) != 2 * len(cases):
        fail(f"{sta} gave {len(reports)} reports for {2 * len(cases)} paths")
    failures = 0
    for index, (spare, pin, length) in enumerate(cases):
        arrivals = []
        for report in reports[2 * index:2 * index + 2]:
            match = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", report, re.M)
            if not match:
                fail(f"no arrival in the timer's report for {spare} at {length:.0f} um")
            arrivals.append(float(match.group(1)))
        timer = arrivals[1] - arrivals[0]
        ours = model.gate_delay(library.cell(spare), length, [pin], [driver_pin])[0]
        good = abs(ours - timer) <= MODEL_TOLERANCE
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} {spare} {pin} at {length:.0f} um behind {driver} {driver_pin}:"
              f" added {ours:.3f} ns against {timer:.3f} ns")
    if failures:
        fail(f"{failures} added delays differ from the timer by more than {MODEL_TOLERANCE} ns")
    print(f"Spare model agrees with the timer within {MODEL_TOLERANCE} ns")


# REPORT
def table(title, header, rows):
    out = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out) + "\n"


def short(cell):
    return cell.removeprefix("sg13g2_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="placed netlist, for the cell profile")
    parser.add_argument("def_file", nargs="?", help="placed DEF, for macros, blockages and logic positions")
    parser.add_argument("--liberty", default=str(SLOW_LIB))
    parser.add_argument("--lef", action="append", help="LEF with cell and macro sizes (repeat)")
    parser.add_argument("--set-rc", default=str(PLATFORM / "setRC.tcl"))
    parser.add_argument("--settings", default=str(REPO / "flow/3_0_settings.tcl"))
    parser.add_argument("--config", default=str(REPO / "flow/config.tcl"))
    parser.add_argument("--slack", type=float, default=0.613, help="worst read-capture setup slack of release 1.2, ns")
    parser.add_argument("--margin", type=float, default=0.1, help="setup margin kept after repair, ns")
    parser.add_argument("--derate", type=float, default=1.05)
    parser.add_argument("--driver", help="old driver cell, default the most common gate of the profile")
    parser.add_argument("--shortest", type=float, default=150.0, help="reach below which a stronger drive is tried, um")
    parser.add_argument("--free-kinds", default="xor,mux", help="kinds that do not set the grid")
    parser.add_argument("--share", type=float, default=0.02, help="spare cells over logic cells")
    parser.add_argument("--row-width", type=float, help="island width before it wraps, um, default the flow's")
    parser.add_argument("--source", help="name of the input to print in the generated text")
    parser.add_argument("--tcl", action="store_true", help="print the flow settings instead of the plan text")
    parser.add_argument("--check", action="store_true", help="hold the Liberty reader and the spare model against the timer")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    library = Library(args.liberty)

    # WIRE
    match = SIGNAL_WIRE.search(Path(args.set_rc).read_text())
    if not match:
        fail(f"{args.set_rc}: no set_wire_rc -signal")
    resistance, capacitance = float(match.group(1)), float(match.group(2))
    settings = Path(args.settings).read_text()
    match = RC_SCALE.search(settings)
    if not match:
        fail(f"{args.settings}: no slow corner in corner_rc_scale")
    flow_scale = float(match.group(1))
    match = CLOCK_SLEW.search(settings)
    if not match:
        fail(f"{args.settings}: no clock_slew")
    clock_slew = float(match.group(1))
    match = MACRO_HALO.search(Path(args.config).read_text())
    if not match:
        fail(f"{args.config}: no macro_halo")
    halo = float(match.group(1))
    if args.row_width is None:
        match = ROW_WIDTH.search(Path(args.config).read_text())
        if not match:
            fail(f"{args.config}: no spare_row_width")
        args.row_width = float(match.group(1))
    scale = max(flow_scale, SIGNOFF_CAP_SCALE)
    wire = Wire(resistance, capacitance, scale)
    budget = args.slack - args.margin

    if args.check:
        check_liberty(library, args.sta)
        check_model(Model(library, wire, args.driver or CHECK_DRIVER, budget, args.derate, clock_slew), args.sta)
        return
    if not args.netlist or not args.def_file:
        fail("a placed netlist and its DEF are needed")
    free_kinds = [kind for kind in args.free_kinds.split(",") if kind]
    if any(kind not in KINDS for kind in free_kinds):
        fail(f"unknown kind in --free-kinds {args.free_kinds}")

    # PROFILE
    families, flops, left_out, repair, placed_spares = read_profile(args.netlist, library)
    family_totals = {family: sum(counter.values()) for family, counter in families.items()}
    logic = sum(family_totals.values()) + sum(flops.values())
    flop_cell = flops.most_common(1)[0][0]
    gates = collections.Counter()
    for counter in families.values():
        gates.update(counter)
    driver = args.driver or max((cell for cell in gates if not re.match(r"sg13g2_(inv|buf)_", cell)), key=gates.get)
    shares = {kind: family_totals.get(kind, 0) / logic for kind in KINDS}
    shares["flop"] = sum(flops.values()) / logic
    shares["bufx"] = 0.0

    # REACH PER KIND
    model = Model(library, wire, driver, budget, args.derate, clock_slew)
    heavy = Model(library, wire, driver, budget, args.derate, clock_slew, sinks=TIE_FANOUT)
    ladders = dict(LADDERS)
    ladders["flop"] = [flop_cell]
    reach = {kind: [(cell, *model.reach(library.cell(cell))) for cell in ladder] for kind, ladder in ladders.items()}
    chosen = {}
    for kind, options in reach.items():
        enough = [option for option in options if option[1] >= args.shortest]
        longest = max(option[1] for option in options)
        # A stronger drive has to buy a twentieth more reach to be worth its area.
        chosen[kind] = enough[0] if enough else next(option for option in options if option[1] >= 0.95 * longest)

    # The strong buffer serves a net that carries the fanout limit, where a larger drive pays off.
    stronger = LADDERS["buf"][LADDERS["buf"].index(chosen["buf"][0]) + 1:]
    if not stronger:
        fail("no buffer stronger than the plain spare buffer")
    heavy_reach = {cell: heavy.reach(library.cell(cell)) for cell in stronger}
    strong = max(stronger, key=lambda cell: heavy_reach[cell][0])
    reach["bufx"] = [(cell, *model.reach(library.cell(cell))) for cell in stronger]
    chosen["bufx"] = next(option for option in reach["bufx"] if option[0] == strong)
    bounding = [kind for kind in KINDS if kind not in free_kinds]
    shortest = min(chosen[kind][1] for kind in bounding)
    limiting = min(bounding, key=lambda kind: chosen[kind][1])

    # GRID AND COUNT
    lefs = args.lef or [str(path) for path in LEFS]
    sizes, site = read_lef_sizes(lefs)
    layout = Layout(args.def_file, sizes, site, halo)
    target = args.share * logic
    step = 5.0

    def covering(diamond):
        candidate = math.floor(shortest / step) * step
        while candidate >= step:
            trial = island_plan(layout, candidate, diamond, library, sizes, site, chosen, shares, target, args.row_width)
            if trial["farthest"] <= shortest:
                return trial
            candidate -= step
        fail(f"no grid covers the logic within {shortest:.0f} um")

    plan = covering(True)
    square = covering(False)
    share_plan = plan
    while share_plan["islands"] * share_plan["per_island"] > target * 1.05:
        share_plan = island_plan(layout, share_plan["spacing"] + step, True, library, sizes, site, chosen, shares,
                                 target, args.row_width)

    mix = plan["mix"]
    islands = plan["islands"]
    spares = islands * plan["per_island"]
    low_ties, high_ties = plan["ties"]["tielo"][1], plan["ties"]["tiehi"][1]
    farthest = plan["farthest"]
    limits = {kind: chosen[kind][1] if kind in bounding else farthest for kind in KINDS}

    source = args.source or args.netlist
    if args.tcl:
        print(f"# Written by scripts/spare_plan.py --tcl from {source}")
        print(f"set spare_pitch {plan['spacing']:.1f}")
        print("set spare_mix {")
        for kind in KINDS:
            print(f"  {kind:<4} {mix[kind][0]:<16} {mix[kind][1]}")
        print("}")
        print(f"set spare_ties {{tielo sg13g2_tielo {low_ties} tiehi sg13g2_tiehi {high_ties}}}")
        print("set spare_max_distance {%s}" % " ".join(f"{kind} {math.floor(limits[kind])}" for kind in KINDS))
        print(f"set spare_islands {islands}")
        return

    out = [".. Generated by scripts/spare_plan.py. Do not edit by hand.\n",
           f"The tables below are generated by ``scripts/spare_plan.py`` from ``{source}``, its DEF and the slow"
           " Liberty.\n"]

    # Profile
    rows = []
    for family, counter in families.items():
        names = []
        for cell, _ in counter.most_common():
            base = re.sub(r"_\d+$", "", short(cell))
            if base not in names:
                names.append(base)
        rows.append([family, ", ".join(names), f"{family_totals[family]:,}", f"{100 * family_totals[family] / logic:.1f}%"])
    for cell, count in flops.most_common():
        rows.append(["flop", short(cell), f"{count:,}", f"{100 * count / logic:.1f}%"])
    rows.append(["logic cells", "", f"{logic:,}", "100%"])
    out.append(table("Logic cells of the placed netlist by function", ["Family", "Cells", "Count", "Share"], rows))
    tie_cells = sum(count for cell, count in left_out.items() if "tie" in cell)
    clock_gates = sum(count for cell, count in left_out.items() if "gcp" in cell)
    other = sum(left_out.values()) - tie_cells - clock_gates
    repair_buffers = sum(count for cell, count in repair.items() if "_buf_" in cell)
    repair_inverters = sum(count for cell, count in repair.items() if "_inv_" in cell)
    out.append(f"The profile leaves out {tie_cells:,} tie cells, {clock_gates:,} clock gates"
               + (f", {other:,} other cells" if other else "")
               + f" and the {repair_buffers:,} buffers and {repair_inverters:,} inverters that repair inserted,"
               " which are told apart by their instance names"
               + (f", and {placed_spares:,} spare and tie cells of islands already placed" if placed_spares else "")
               + ". The placed netlist holds no clock tree.\n")

    # Model
    out.append(table("Timing of one spare put into an existing net", ["Quantity", "Value"], [
        ["old driver and its sinks", f"``{driver}``, the most common gate"],
        ["old load, two input pins", f"{model.old_load * 1000:.2f} fF, no wire"],
        ["driver's input slew (rise, fall)", f"{model.input_slew['rise']:.3f}, {model.input_slew['fall']:.3f} ns"],
        [f"wire per um, nominal x {scale:.2f}", f"{wire.resistance * 1000:.3f} ohm, {wire.capacitance * 1000:.4f} fF"],
        ["spare flop's clock pin slew", f"{clock_slew:.2f} ns"],
        ["budget", f"{args.slack:.3f} - {args.margin:.3f} = {budget:.3f} ns for the added delay x {args.derate:.2f}"],
    ]))

    # Reach
    rows = []
    for kind in KINDS:
        cell, distance, limit = chosen[kind]
        tried = ", ".join(f"{short(name)} {reach_um:.0f}" for name, reach_um, _ in reach[kind])
        delay, parts = model.added(library.cell(cell), farthest)
        rows.append([kind, f"``{short(cell)}``", f"{distance:.0f}" + ("" if limit == "budget" else f" ({limit})"),
                     "yes" if kind in bounding else "no", f"{delay:.3f}",
                     " / ".join(f"{parts[name] * args.derate:.3f}" for name in ("driver", "spare", "wires", "sinks")),
                     f"{delay + args.margin:.3f}", tried])
    out.append(table(f"Reach of each spare kind, and its added delay at the farthest spare ({farthest:.0f} um)",
                     ["Kind", "Cell", "Reach (um)", "Sets the grid", "Added (ns)", "Driver / spare / wires / sinks (ns)",
                      "Slack needed (ns)", "Reach by drive (um)"], rows))
    out.append(f"The strong buffer is the one that reaches farthest into a net of {TIE_FANOUT} input pins: "
               + ", ".join(f"{short(cell)} {heavy_reach[cell][0]:.0f} um" for cell in stronger) + ".\n")

    # Island
    rows = [[kind, f"``{mix[kind][0]}``", f"{100 * shares[kind]:.1f}%", str(mix[kind][1]), f"{islands * mix[kind][1]:,}",
             f"{islands * mix[kind][1] * sizes[mix[kind][0]][0] * sizes[mix[kind][0]][1]:,.0f}"] for kind in KINDS]
    spare_area = sum(islands * cell_count * sizes[cell][0] * sizes[cell][1] for cell, cell_count in mix.values())
    rows.append(["spares", "", "", str(plan["per_island"]), f"{spares:,}", f"{spare_area:,.0f}"])
    for kind in ("tielo", "tiehi"):
        inputs = plan["inputs"][0 if kind == "tielo" else 1]
        cell, count = plan["ties"][kind]
        rows.append([kind, f"``{cell}``", f"{inputs} inputs", str(count), f"{islands * count:,}",
                     f"{islands * count * sizes[cell][0] * sizes[cell][1]:,.0f}"])
    out.append(table("Spare island", ["Kind", "Cell", "Profile share", "Per island", "All islands", "Area (um2)"], rows))

    # Grid
    x0, y0, x1, y1 = layout.core
    core_area = (x1 - x0) * (y1 - y0)
    blocked_area = union_area(layout.blocked)
    macro_names = collections.Counter(master for _, master, _ in layout.macros)
    macros = " and ".join(f"{count} {name}" for name, count in sorted(macro_names.items(), key=lambda item: -item[1]))
    width, height = plan["extent"]
    needed = max(model.added(library.cell(chosen[kind][0]), share_plan["farthest"])[0] for kind in bounding)
    out.append(table("Island grid", ["Quantity", "Value"], [
        ["core", f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um, {core_area:,.0f} um2"],
        ["closed to logic", f"{macros} with {halo:g} um halos, {len(layout.blockages)} placement blockages"
                            f" (keep-out side {layout.keepout[2] - layout.keepout[0]:.3f} um), {blocked_area:,.0f} um2"],
        ["open to logic", f"{core_area - blocked_area:,.0f} um2"],
        ["shortest reach that sets the grid", f"{shortest:.0f} um ({limiting}, ``{short(chosen[limiting][0])}``)"],
        ["island extent", f"{width:.1f} x {height:.2f} um, half its perimeter {(width + height) / 2:.0f} um"],
        ["grid spacing", f"{plan['spacing']:.0f} um"],
        ["islands", f"{islands} ({plan['moved']} off their grid point)"],
        ["farthest logic cell from an island", f"{plan['worst']:.0f} um"],
        ["spare cells", f"{spares:,}, {100 * spares / logic:.2f}% of {logic:,} logic cells"],
        ["tie cells", f"{islands * (low_ties + high_ties):,}"],
        ["square grid of the same reach", f"{square['spacing']:.0f} um pitch, {square['islands']} islands,"
                                          f" {square['islands'] * square['per_island']:,} spare cells"],
        [f"diamond grid for {100 * args.share:g}% of logic cells",
         f"{share_plan['spacing']:.0f} um, {share_plan['islands']} islands of {share_plan['per_island']},"
         f" {share_plan['islands'] * share_plan['per_island']:,} spare cells, farthest spare {share_plan['farthest']:.0f} um,"
         f" slack needed {needed + args.margin:.3f} ns"],
    ]))
    print("\n".join(out), end="")


if __name__ == "__main__":
    main()
