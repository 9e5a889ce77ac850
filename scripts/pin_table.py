#!/usr/bin/env python3
"""Writes the pin table of the integration notes from the DEF of the final layout."""

import argparse
import re
import sys
from pathlib import Path

SIDES = ("north", "east", "south", "west")


class DefError(Exception):
    pass


def read_def(path):
    """Die area, units and the PINS section of a DEF, each pin with its ports."""
    units = None
    die = None
    pins = []
    statement = ""
    in_pins = False
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) != 2:
                        raise DefError(f"line {number}: only a rectangular die is read: {text}")
                    die = [int(value) for point in points for value in point]
                elif re.match(r"PINS \d+ ;", text):
                    in_pins = True
                elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    break
                continue
            if text == "END PINS":
                break
            if not statement and not text.startswith("- "):
                raise DefError(f"line {number} of the PINS section not understood: {text}")
            statement += " " + text
            if text.endswith(";"):
                pins.append(parse_pin(statement, number))
                statement = ""
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA before the PINS section")
    if not in_pins or statement:
        raise DefError("PINS section missing or cut short")
    return units, die, pins


def parse_pin(statement, number):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-" or words[-1] != ";":
        raise DefError(f"pin ending at line {number} not understood")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words) - 1:
        if words[index] != "+":
            raise DefError(f"pin {pin['name']}: '{words[index]}' not understood")
        key = words[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pass
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "at": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            layer = words[index]
            box = words[index + 1:index + 9]
            if [box[0], box[3], box[4], box[7]] != ["(", ")", "(", ")"]:
                raise DefError(f"pin {pin['name']}: shape on {layer} not understood")
            port["shapes"].append((layer, [int(box[1]), int(box[2]), int(box[5]), int(box[6])]))
            index += 9
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None or words[index] != "(" or words[index + 3] != ")":
                raise DefError(f"pin {pin['name']}: placement not understood")
            orient = words[index + 4]
            if orient != "N":
                raise DefError(f"pin {pin['name']}: orientation {orient} is not read")
            port["at"] = (int(words[index + 1]), int(words[index + 2]))
            index += 5
        else:
            raise DefError(f"pin {pin['name']}: '+ {key}' not understood")
    if pin["direction"] is None or not pin["ports"]:
        raise DefError(f"pin {pin['name']} has no direction or no port")
    for port in pin["ports"]:
        if port["at"] is None or not port["shapes"]:
            raise DefError(f"pin {pin['name']} has a port without placement or shape")
    return pin


def absolute_shapes(pin):
    for port in pin["ports"]:
        x, y = port["at"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            yield layer, (x + x0, y + y0, x + x1, y + y1)


def side_of(pin, die):
    """The one die edge that every shape of a signal pin touches."""
    sides = set()
    for _, (x0, y0, x1, y1) in absolute_shapes(pin):
        touched = [side for side, hit in zip(SIDES, (y1 == die[3], x1 == die[2], y0 == die[1], x0 == die[0])) if hit]
        if len(touched) != 1:
            raise DefError(f"pin {pin['name']} cannot be placed on one side: it touches {touched or 'no edge'}")
        sides.add(touched[0])
    if len(sides) != 1:
        raise DefError(f"pin {pin['name']} has shapes on {sorted(sides)}")
    return sides.pop()


def microns(value, units):
    return f"{value / units:.2f}"


def bus_key(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_rows(entries, units):
    """Runs of one bus at an even pitch in bit order become one row. Their
    layer may alternate between two, as the pin placer does on narrow pitches."""
    rows = []
    index = 0
    while index < len(entries):
        base, bit, layer, position = entries[index]
        end = index + 1
        if bit is not None:
            step = None
            while end < len(entries):
                next_base, next_bit, next_layer, next_position = entries[end]
                if next_base != base or next_bit is None:
                    break
                if end - index >= 2 and next_layer != entries[end - 2][2]:
                    break
                bit_step = next_bit - entries[end - 1][1]
                pitch = next_position - entries[end - 1][3]
                if abs(bit_step) != 1 or (step is not None and (bit_step, pitch) != step):
                    break
                step = (bit_step, pitch)
                end += 1
        run = entries[index:end]
        if len(run) == 1:
            name = base if bit is None else f"{base}[{bit}]"
            rows.append((name, layer, microns(position, units), ""))
        else:
            first, last = run[0], run[-1]
            layers = layer if run[1][2] == layer else f"{layer}, {run[1][2]} alternating"
            rows.append((f"{base}[{first[1]}] to [{last[1]}]", layers,
                         f"{microns(first[3], units)} to {microns(last[3], units)}",
                         f"{microns(run[1][3] - first[3], units)}"))
        index = end
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.def_file)
        signal = {side: [] for side in SIDES}
        supplies = []
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append(pin)
                continue
            if pin["use"] not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
                raise DefError(f"pin {pin['name']} has use {pin['use']}")
            side = side_of(pin, die)
            layers = {layer for layer, _ in absolute_shapes(pin)}
            if len(layers) != 1:
                raise DefError(f"pin {pin['name']} lies on several layers: {sorted(layers)}")
            x0, y0, x1, y1 = next(shape for _, shape in absolute_shapes(pin))
            along = (x0 + x1) // 2 if side in ("north", "south") else (y0 + y1) // 2
            signal[side].append((*bus_key(pin["name"]), layers.pop(), along, pin["direction"]))
        if not supplies:
            raise DefError("no supply pins")
    except (DefError, ValueError, IndexError) as error:
        sys.exit(f"pin_table.py: {args.def_file}: {error}")

    source = f"{args.def_file.parent.name}/{args.def_file.name}"
    out = [f".. Generated by scripts/pin_table.py from {source} of the final layout. Do not edit.", ""]
    out.append(f"The die is {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um. "
               "Positions are pin centres in um from the die's south-west corner, x on the north "
               "and south sides and y on the east and west sides.")
    out.append("")
    for side in SIDES:
        entries = sorted(signal[side], key=lambda entry: (entry[3], entry[0]))
        if not entries:
            continue
        directions = {}
        for base, _, _, _, direction in entries:
            directions.setdefault(base, set()).add(direction.lower())
        rows = group_rows([entry[:4] for entry in entries], units)
        out += [f".. list-table:: {side.capitalize()} side, {len(entries)} pins",
                "   :header-rows: 1", "",
                "   * - Pin", "     - Dir", "     - Layer", "     - Position", "     - Pitch"]
        for name, layer, position, pitch in rows:
            direction = "/".join(sorted(directions[bus_key(name.split(" to ")[0])[0]]))
            out += [f"   * - ``{name}``", f"     - {direction}", f"     - {layer}",
                    f"     - {position}", f"     - {pitch}"]
        out.append("")

    out += [".. list-table:: Supply pins", "   :header-rows: 1", "",
            "   * - Pin", "     - Layer", "     - Straps", "     - Width",
            "     - x of the first and last", "     - Pitch"]
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        shapes = sorted(absolute_shapes(pin), key=lambda shape: shape[1][0])
        layers = sorted({layer for layer, _ in shapes})
        widths = sorted({box[2] - box[0] for _, box in shapes})
        centres = [(box[0] + box[2]) // 2 for _, box in shapes]
        pitches = sorted({b - a for a, b in zip(centres, centres[1:])})
        if len(layers) != 1 or len(widths) != 1 or len(pitches) > 1:
            sys.exit(f"pin_table.py: supply pin {pin['name']} is not one set of equal straps at one pitch")
        out += [f"   * - ``{pin['name']}``", f"     - {layers[0]}", f"     - {len(shapes)}",
                f"     - {microns(widths[0], units)}",
                f"     - {microns(centres[0], units)}, {microns(centres[-1], units)}",
                f"     - {microns(pitches[0], units) if pitches else ''}"]
    args.output.write_text("\n".join(out) + "\n")
    print(f"{args.output}: {sum(len(entries) for entries in signal.values())} signal pins, {len(supplies)} supply pins")


if __name__ == "__main__":
    main()
