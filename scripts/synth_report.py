#!/usr/bin/env python3
"""Cells by unit and standard-cell area of a flat synthesized netlist."""

import re
import sys
from collections import defaultdict
from pathlib import Path


def cell_areas(liberty):
    text = Path(liberty).read_text()
    areas = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)', text, re.S):
        areas[match[1]] = float(match[3])
    if not areas:
        sys.exit(f"{liberty}: no cell areas found")
    return areas


def instances(netlist):
    text = Path(netlist).read_text()
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    found = [(master, name.lstrip("\\")) for master, name in found if master != "module"]
    if not found:
        sys.exit(f"{netlist}: no cell instances found")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: synth_report.py NETLIST CELL_LIBERTY OUT_DIR")
    netlist, liberty, out_dir = sys.argv[1:]
    areas = cell_areas(liberty)

    cells = defaultdict(int)
    flops = defaultdict(int)
    buffers = defaultdict(int)
    area = defaultdict(float)
    macros = 0
    for master, name in instances(netlist):
        if not master.startswith("sg13g2_"):
            macros += 1
            continue
        if master not in areas:
            sys.exit(f"{netlist}: {master} ({name}) is not in {liberty}")
        unit = name.split(".")[0] if "." in name else "top"
        area[unit] += areas[master]
        if master.startswith("sg13g2_buf_"):
            buffers[unit] += 1
            continue
        cells[unit] += 1
        if re.match(r"sg13g2_s?df", master):
            flops[unit] += 1

    # CELLS BY UNIT
    units = sorted(set(cells) | set(buffers), key=lambda unit: -cells[unit])
    rows = [f"{'unit':<16}{'cells':>8}{'flops':>8}{'buffers':>9}{'area_um2':>12}"]
    for unit in units:
        rows.append(f"{unit:<16}{cells[unit]:>8}{flops[unit]:>8}{buffers[unit]:>9}{area[unit]:>12.1f}")
    rows.append(f"{'total':<16}{sum(cells.values()):>8}{sum(flops.values()):>8}{sum(buffers.values()):>9}{sum(area.values()):>12.1f}")
    rows.append(f"macros {macros}")
    Path(out_dir, "cells_by_unit.txt").write_text("\n".join(rows) + "\n")

    # STANDARD-CELL AREA
    # The first number of this file is the area that the floorplan reads.
    Path(out_dir, "area.txt").write_text(f"{sum(area.values()):.3f} um2\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
