#!/usr/bin/env python3
"""Holds the hand-off abstract and timing views to the final layout and to each other."""

import argparse
import re
import sys
from pathlib import Path

from pin_table import DefError, absolute_shapes, read_def

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CLOCKS = ["clk_core", "clk_lane_i", "clk_lane_q", "clk_host"]

# Corner names against the Liberty's nominal voltage and temperature
CORNERS = {"slow_1p08V_125C": (1.08, 125.0), "typ_1p20V_25C": (1.20, 25.0), "fast_1p32V_m40C": (1.32, -40.0)}

# Inputs without arcs in the functional mode: held by case analysis, cut to
# the scan data pins, or not stored (host_wdata above bit 23)
NO_ARCS = re.compile(r"scan_en|test_mode|scan_in\[\d\]|host_wdata\[(2[4-9]|3[01])\]")

SCAN_CLOCKS = ["clk_core"] * 5 + ["clk_lane_i", "clk_lane_q", "clk_host"]


class ViewError(Exception):
    pass


def port_clock(name):
    scan = re.fullmatch(r"scan_out\[(\d)\]", name)
    if scan:
        return SCAN_CLOCKS[int(scan.group(1))]
    for prefix, clock in (("lane_i_", "clk_lane_i"), ("rst_lane_i_n", "clk_lane_i"),
                          ("lane_q_", "clk_lane_q"), ("rst_lane_q_n", "clk_lane_q"),
                          ("host_", "clk_host"), ("rst_host_n", "clk_host"),
                          ("sts_", "clk_core"), ("cir_", "clk_core"), ("trk_", "clk_core"),
                          ("rst_core_n", "clk_core")):
        if name.startswith(prefix):
            return clock
    raise ViewError(f"no clock known for port {name}")


# LAYOUT

def read_blockages(path):
    blockages = {}
    in_section = False
    with path.open() as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("BLOCKAGES "):
                in_section = True
            elif text == "END BLOCKAGES":
                break
            elif in_section:
                match = re.fullmatch(r"- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text)
                if match:
                    box = tuple(int(value) for value in match.groups()[1:])
                    blockages.setdefault(match.group(1), []).append(box)
                elif not re.fullmatch(r"- PLACEMENT RECT \( \d+ \d+ \) \( \d+ \d+ \) ;", text):
                    raise ViewError(f"line of the BLOCKAGES section not understood: {text}")
    return blockages


def keepout_of(die, blockages):
    """The routing blockage in the die's north-east corner, alike on every block layer."""
    corners = {layer: [box for box in boxes if box[2] == die[2] and box[3] == die[3]]
               for layer, boxes in blockages.items()}
    found = {layer: boxes[0] for layer, boxes in corners.items() if len(boxes) == 1}
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        if layer not in found:
            raise ViewError(f"the layout has no keep-out blockage on {layer}")
    if len(set(found.values())) != 1:
        raise ViewError(f"the keep-out differs between layers: {found}")
    return next(iter(found.values()))


# ABSTRACT

def read_lef(path, units):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ViewError(f"{path}:{number}: the origin is not at the die's corner")
            elif key == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif key == "PIN":
                pin = {"shapes": [], "direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif key in ("DIRECTION", "USE") and pin is not None:
                pin[key.lower()] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(round(float(value) * units) for value in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, set()).add(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    raise ViewError(f"{path}:{number}: RECT outside a pin or OBS")
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    if "name" not in macro or "size" not in macro:
        raise ViewError(f"{path}: no MACRO or SIZE")
    return macro


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_abstract(lef_path, design, die, units, pins, keepout):
    macro = read_lef(lef_path, units)
    problems = []
    if macro["name"] != design:
        problems.append(f"macro is {macro['name']}, not {design}")
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"SIZE {macro['size']} against the die {die}")

    # Pins, their sides and layers, shape for shape
    layout_pins = {pin["name"]: pin for pin in pins}
    for name in sorted(set(layout_pins) ^ set(macro["pins"])):
        problems.append(f"pin {name} only in {'the layout' if name in layout_pins else 'the abstract'}")
    for name in sorted(set(layout_pins) & set(macro["pins"])):
        layout, abstract = layout_pins[name], macro["pins"][name]
        if layout["direction"] != abstract["direction"] or layout["use"] != abstract["use"]:
            problems.append(f"pin {name}: {abstract['direction']} {abstract['use']} in the abstract, "
                            f"{layout['direction']} {layout['use']} in the layout")
        if sorted(absolute_shapes(layout)) != sorted(abstract["shapes"]):
            problems.append(f"pin {name}: shapes differ from the layout")
        for layer, box in abstract["shapes"]:
            if overlaps(box, keepout):
                problems.append(f"pin {name} reaches into the keep-out")
            if abstract["use"] in ("POWER", "GROUND") and layer != SUPPLY_LAYER:
                problems.append(f"supply pin {name} has a shape on {layer}")
    supplies = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(supplies) != ["VDD", "VSS"]:
        problems.append(f"supply pins are {supplies}")

    # Obstruction: the die less the keep-out on every block layer, nothing on the chip's
    expected = {(die[0], die[1], die[2], keepout[1]), (die[0], keepout[1], keepout[0], die[3])}
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER, "OVERLAP"]:
        if macro["obs"].get(layer) != expected:
            problems.append(f"obstruction on {layer} is {sorted(macro['obs'].get(layer, []))}, "
                            f"not the die less the keep-out")
    for layer in sorted(set(macro["obs"]) - set(SIGNAL_LAYERS + [SUPPLY_LAYER, "OVERLAP"])):
        problems.append(f"obstruction on {layer}, which belongs to the chip")
    return problems


# TIMING

def read_liberty(path):
    library = {"pins": {}}
    pin = None
    arc = None
    table = None
    with path.open() as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'library \((\S+)\)', text)
            if match:
                library["name"] = match.group(1)
            match = re.match(r'cell \("?([^")]+)"?\)', text)
            if match:
                library.setdefault("cells", []).append(match.group(1))
            for key in ("nom_voltage", "nom_temperature"):
                if text.startswith(key + " :"):
                    library[key] = float(text.split(":")[1].strip(" ;"))
            if re.match(r'(bus|pg_pin|cell) ?\(', text):
                pin = None
                arc = None
                continue
            match = re.match(r'pin\("(.+)"\)', text)
            if match:
                pin = {"direction": None, "clock": False, "arcs": []}
                library["pins"][match.group(1)] = pin
                arc = None
                continue
            if pin is None:
                continue
            if text.startswith("direction :"):
                pin["direction"] = text.split(":")[1].strip(" ;")
            elif text.startswith("clock : true"):
                pin["clock"] = True
            elif text.startswith("timing()"):
                arc = {"related": None, "type": None, "delay": None}
                pin["arcs"].append(arc)
            elif arc is not None and text.startswith("related_pin :"):
                arc["related"] = text.split(":")[1].strip(' ;"')
            elif arc is not None and text.startswith("timing_type :"):
                arc["type"] = text.split(":")[1].strip(" ;")
            elif arc is not None and text.startswith("cell_rise("):
                table = arc
            elif table is not None and text.startswith("values("):
                table["delay"] = float(re.match(r'values\("([-0-9.e]+)', text).group(1))
                table = None
    if "name" not in library or not library["pins"]:
        raise ViewError(f"{path}: no library name or no pins")
    return library


def check_library(library, design, corner, pins):
    problems = []
    voltage, temperature = CORNERS[corner]
    if library["name"] != f"{design}_{corner}":
        problems.append(f"library is named {library['name']}, not {design}_{corner}")
    if library.get("cells") != [design]:
        problems.append(f"cells {library.get('cells', [])}, not {design} alone")
    if library.get("nom_voltage") != voltage or library.get("nom_temperature") != temperature:
        problems.append(f"nominal {library.get('nom_voltage')} V {library.get('nom_temperature')} C")

    signal = {pin["name"]: pin["direction"].lower() for pin in pins if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) ^ set(library["pins"])):
        problems.append(f"pin {name} only in {'the layout' if name in signal else 'the Liberty'}")
    for name in sorted(set(signal) & set(library["pins"])):
        pin = library["pins"][name]
        kinds = {(arc["type"], arc["related"]) for arc in pin["arcs"]}
        if pin["direction"] != signal[name]:
            problems.append(f"pin {name} is {pin['direction']}, {signal[name]} in the layout")
        if name in CLOCKS:
            if not pin["clock"] or ("max_clock_tree_path", None) not in kinds:
                problems.append(f"clock {name} is no clock or has no insertion arc")
        elif NO_ARCS.fullmatch(name):
            if pin["arcs"]:
                problems.append(f"pin {name} has arcs, which the functional mode cuts")
        elif signal[name] == "output":
            if ("rising_edge", port_clock(name)) not in kinds:
                problems.append(f"output {name} has no arc from {port_clock(name)}")
        elif name.startswith("rst_"):
            if kinds != {("setup_rising", port_clock(name))}:
                problems.append(f"reset {name} has {sorted(kinds)}, not one bound against {port_clock(name)}")
        elif not {("setup_rising", port_clock(name)), ("hold_rising", port_clock(name))} <= kinds:
            problems.append(f"input {name} lacks setup or hold against {port_clock(name)}")
    return problems


def first_delays(library):
    """Clock-to-output of each output and insertion of each clock, at the tables' first entry."""
    delays = {}
    for name, pin in library["pins"].items():
        for arc in pin["arcs"]:
            if arc["type"] in ("rising_edge", "max_clock_tree_path") and arc["delay"] is not None:
                delays[name] = max(delays.get(name, arc["delay"]), arc["delay"])
    return delays


def check_corner_order(libraries):
    """Every clock-to-output and insertion must fall from slow through typical to fast."""
    problems = []
    slow, typical, fast = (first_delays(libraries[corner]) for corner in CORNERS)
    if not slow:
        return ["no clock-to-output or insertion arcs to compare"]
    for name in sorted(slow):
        if name not in typical or name not in fast:
            problems.append(f"{name}: arc missing at a corner")
        elif not slow[name] > typical[name] > fast[name]:
            problems.append(f"{name}: {slow[name]} slow, {typical[name]} typical, {fast[name]} fast")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="cell name of every view")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--lib", type=Path, action="append", required=True, help="one per corner, named by it")
    args = parser.parse_args()

    problems = []
    try:
        units, die, pins = read_def(args.def_file)
        keepout = keepout_of(die, read_blockages(args.def_file))
        problems += [f"abstract: {problem}" for problem in check_abstract(args.lef, args.design, die, units, pins, keepout)]

        libraries = {}
        for path in args.lib:
            corner = next((corner for corner in CORNERS if path.name == f"{args.design}_{corner}.lib"), None)
            if corner is None:
                raise ViewError(f"{path} is named for no corner of {args.design}")
            libraries[corner] = read_liberty(path)
            problems += [f"{path.name}: {problem}" for problem in check_library(libraries[corner], args.design, corner, pins)]
        if sorted(libraries) != sorted(CORNERS):
            raise ViewError(f"Liberty for {sorted(libraries)}, not for every corner")
        problems += [f"corners: {problem}" for problem in check_corner_order(libraries)]
    except (DefError, ViewError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        sys.exit(f"check_views.py: cannot check: {error}")

    for problem in problems[:40]:
        print(problem)
    if problems:
        sys.exit(f"check_views.py: {len(problems)} faults in the views")
    outputs = sum(1 for pin in pins if pin["direction"] == "OUTPUT")
    print(f"views agree with {args.def_file.name}: {len(pins)} pins in the abstract and "
          f"{len(CORNERS)} Liberty files, keep-out open on {len(SIGNAL_LAYERS) + 1} layers, "
          f"{outputs} outputs slower at each slower corner")


if __name__ == "__main__":
    main()
