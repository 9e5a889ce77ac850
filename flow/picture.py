#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
# Cells are coloured by the top-level instance that their name starts with.
# Buffers from repair and the clock trees carry no unit and stay grey.
UNITS = [
    ("lanes, FIFO reader", ("u_lane_i", "u_lane_q", "u_lane_read"), 0x4fc3f7),
    ("resampler", ("u_resampler",), 0x81c784),
    ("rotator", ("u_rotator",), 0xfff176),
    ("correlator", ("u_correlator",), 0xff8a65),
    ("tracker", ("u_tracker",), 0xba68c8),
    ("combiner", ("u_combiner",), 0xf06292),
    ("memory wrappers", ("u_snap_mem", "u_phase_mem"), 0x4db6ac),
    ("registers and control", ("u_regs", "u_sequencer", "u_rst_core", "u_rst_host"), 0xe0e0e0),
    ("spare islands", (), 0xc6ff00),
    ("buffers, clock trees", (), 0x757575),
]
SPARE_UNIT = [label for label, _, _ in UNITS].index("spare islands")
USED_COLOUR = 0xff1744
MACRO_COLOUR = 0x37474f
KEEPOUT_COLOUR = 0xd84315
PIN_COLOUR = 0xffffff
SWAPPED = ("E", "W", "FE", "FW")


def fail(message):
    print(f"picture.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_views(path):
    lefs = []
    with open(path) as lines:
        for line in lines:
            kind, name = line.split()
            if kind == "lef":
                lefs.append(name)
    return lefs


# Sizes and classes of the LEF macros, in microns
def read_macros(lefs):
    macros = {}
    for lef in lefs:
        name = None
        with open(lef) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    if not macros:
        fail("no macros in the LEF views")
    return macros


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "blockages": []}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found:
                    name, master, x, y, orientation = found.groups()
                    design["components"].append((name.replace("\\", ""), master, int(x), int(y), orientation))
            elif section == "PINS" and "+ USE POWER" not in text and "+ USE GROUND" not in text:
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    design["pins"].append((int(found.group(1)), int(found.group(2))))
            elif section == "BLOCKAGES":
                found = re.match(r"- (PLACEMENT|LAYER \S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    design["blockages"].append((found.group(1), [int(value) for value in found.groups()[1:]]))
    if design["units"] is None or design["die"] is None or not design["components"]:
        fail(f"{path} has no units, die area or components")
    return design


# Spares that a metal-only change moved pins of, from its stage report's
# "cell/pin  old -> new" lines
def read_used(path):
    used = set()
    with open(path) as stream:
        for line in stream:
            found = re.match(r"(spare_(c\d+r\d+)_\w+)/\w+\s+\S+\s+->\s+\S+$", line.strip())
            if found:
                used.add(found.group(1))
    if not used:
        fail(f"no spare pin moves in {path}")
    return used


def unit_of(name):
    if name.startswith("spare_"):
        return SPARE_UNIT
    top = name.split(".", 1)[0]
    for index, (_, prefixes, _) in enumerate(UNITS):
        if top in prefixes:
            return index
    return len(UNITS) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True, help="'lef PATH' lines, as the final stage writes them")
    parser.add_argument("--width", type=int, default=680)
    parser.add_argument("--used", help="a metal-only stage report whose spares' islands are ringed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    used = read_used(arguments.used) if arguments.used else set()

    macros = read_macros(read_views(arguments.views))
    design = read_def(arguments.def_file)

    # LAYOUT
    # One layer a unit, then macros, keep-out, die and pins. Fill cells are left out.
    layout = db.Layout()
    layout.dbu = 1.0 / design["units"]
    top = layout.create_cell("picture")
    unit_layers = [layout.layer(index, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(100, 0)
    keepout_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    pin_layer = layout.layer(103, 0)
    label_layer = layout.layer(104, 0)
    used_layer = layout.layer(105, 0) if used else None
    scale = design["units"]
    used_islands = {}

    counts = [0] * len(UNITS)
    blocks = 0
    for name, master, x, y, orientation in design["components"]:
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF size for {master}")
        cell_class = macros[master]["class"]
        if cell_class.startswith("CORE SPACER"):
            continue
        width, height = (round(value * scale) for value in macros[master]["size"])
        if orientation in SWAPPED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if cell_class.startswith("BLOCK"):
            top.shapes(macro_layer).insert(box)
            blocks += 1
        else:
            unit = unit_of(name)
            top.shapes(unit_layers[unit]).insert(box)
            counts[unit] += 1
            if name in used:
                island = name.split("_")[1]
                used_islands[island] = used_islands.get(island, box) + box
    missing = used - {name for name, *_ in design["components"]}
    if missing:
        fail(f"used spares not in {arguments.def_file}: {' '.join(sorted(missing))}")

    # Used islands as rings 20 um outside the cells of each
    ring = round(20 * scale)
    for box in used_islands.values():
        outer = box.enlarged(ring, ring)
        top.shapes(used_layer).insert(db.Path([db.Point(outer.left, outer.bottom), db.Point(outer.left, outer.top),
                                               db.Point(outer.right, outer.top), db.Point(outer.right, outer.bottom),
                                               db.Point(outer.left, outer.bottom)], round(6 * scale)))

    x0, y0, x1, y1 = design["die"]
    die = db.Box(x0, y0, x1, y1)
    top.shapes(die_layer).insert(db.Path([db.Point(x0, y0), db.Point(x0, y1), db.Point(x1, y1),
                                          db.Point(x1, y0), db.Point(x0, y0)], round(3 * scale)))

    # The keep-out is the placement blockage that every routing layer shares.
    routing = {tuple(box) for kind, box in design["blockages"] if kind.startswith("LAYER")}
    keepouts = [box for kind, box in design["blockages"] if kind == "PLACEMENT" and tuple(box) in routing]
    if not keepouts:
        fail("no keep-out among the blockages")
    for box in keepouts:
        top.shapes(keepout_layer).insert(db.Box(*box))

    # Pins as ticks pointing out of their edge
    tick = round(24 * scale)
    half = round(3 * scale)
    for x, y in design["pins"]:
        edges = [(abs(x - x0), db.Box(x0 - tick, y - half, x0, y + half)),
                 (abs(x - x1), db.Box(x1, y - half, x1 + tick, y + half)),
                 (abs(y - y0), db.Box(x - half, y0 - tick, x + half, y0)),
                 (abs(y - y1), db.Box(x - half, y1, x + half, y1 + tick))]
        top.shapes(pin_layer).insert(min(edges, key=lambda edge: edge[0])[1])

    # LEGEND
    # A column of swatches east of the die
    swatch = round(45 * scale)
    legend_x = x1 + round(110 * scale)
    legend_y = y1 - round(40 * scale)
    legend = [(label, layer) for (label, _, _), layer in zip(UNITS, unit_layers)]
    legend += [("SRAM macros", macro_layer), ("keep-out", keepout_layer), ("pins", pin_layer)]
    if used:
        legend.append(("used islands", used_layer))
    text_layers = []
    for row, (label, layer) in enumerate(legend):
        y = legend_y - row * round(95 * scale)
        top.shapes(layer).insert(db.Box(legend_x, y - swatch, legend_x + swatch, y))
        top.shapes(label_layer).insert(db.Text(label, db.Trans(legend_x + swatch + round(25 * scale), y - swatch)))
    legend_box = db.Box(legend_x, y0, legend_x + round(640 * scale), y1)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "32")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    def style(layer, colour, dither, width=0, visible=True):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for layer, (_, _, colour) in reversed(list(zip(unit_layers, UNITS))):
        style(layer, colour, 0)
    style(macro_layer, MACRO_COLOUR, 0, 1)
    style(keepout_layer, KEEPOUT_COLOUR, 5, 1)
    style(die_layer, 0xbdbdbd, 0)
    style(pin_layer, PIN_COLOUR, 0)
    style(label_layer, 0xe0e0e0, 1)
    if used:
        style(used_layer, USED_COLOUR, 0)

    area = die.enlarged(round(40 * scale), round(40 * scale)) + legend_box
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0,
                                 area.to_dtype(layout.dbu), False)
    summary = ", ".join(f"{label} {count}" for (label, _, _), count in zip(UNITS, counts))
    marked = f", {len(used_islands)} used islands ringed" if used else ""
    print(f"{arguments.out}: {arguments.width} x {height} px, {blocks} macros, {len(design['pins'])} pins; {summary}{marked}")


if __name__ == "__main__":
    main()
