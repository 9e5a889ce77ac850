#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF and put drawn cells in place of their LEF views.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the flow platform")
    parser.add_argument("--views", required=True, help="list of 'lef PATH' and 'gds PATH' lines, technology LEF first")
    parser.add_argument("--out", required=True, help="merged GDS")
    arguments = parser.parse_args()
    arguments.lef = []
    arguments.gds = []
    with open(arguments.views) as lines:
        for line in lines:
            kind, path = line.split()
            getattr(arguments, kind).append(path)
    return arguments


def read_def(def_file, lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Absolute paths, because the technology counts relative ones from the
    # DEF's folder and a miss drops every via with only a warning.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    if config.map_file and not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), config.map_file)
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.technology_name = technology.name
    layout.read(def_file, options)
    return layout


def placed_vias(def_file):
    """Names of the vias that the DEF's wiring places."""
    names = set()
    wiring = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith(("NETS", "SPECIALNETS")):
                wiring = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                wiring = False
            elif wiring and ("ROUTED" in line or "NEW" in line):
                names.update(re.findall(r"\)\s+([A-Za-z][\w\-]*)(?=\s|$)", line))
    return names - {"RECT", "MASK", "VIRTUAL", "NEW"}


def defined_vias(files):
    """Names of the vias that LEF VIA statements or the DEF's VIAS section define."""
    names = set()
    for path in files:
        if not os.path.exists(path):
            sys.exit(f"missing view {path}")
        in_vias = False
        with open(path) as lines:
            for line in lines:
                if path.endswith(".def"):
                    if line.startswith("VIAS"):
                        in_vias = True
                    elif line.startswith("END VIAS"):
                        break
                    elif in_vias and line.lstrip().startswith("- "):
                        names.add(line.split()[1])
                else:
                    found = re.match(r"\s*VIA\s+(\S+)", line, re.IGNORECASE)
                    if found:
                        names.add(found.group(1))
    return names


def main():
    arguments = parse_arguments()
    layout = read_def(arguments.def_file, arguments.lyt, arguments.lef)
    top = layout.top_cell()

    # CELLS TO REPLACE
    # Every master placed in the top cell, except the vias that the DEF defines.
    masters = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.name.startswith("VIA_"):
            masters[cell.name] = cell

    # DRAWN CELLS
    replaced = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        for drawn in library.each_cell():
            target = masters.get(drawn.name)
            if target is None or drawn.name in replaced:
                continue
            target.clear()
            target.copy_tree(drawn)
            replaced.add(drawn.name)

    missing = sorted(set(masters) - replaced)
    if missing:
        sys.exit(f"no drawn layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # CHECKS
    # A via that the reader can't resolve is dropped with only a warning, which
    # leaves the routing layers unjoined, so every via that the DEF places must
    # be defined in a LEF or in the DEF itself.
    unknown = sorted(placed_vias(arguments.def_file) - defined_vias(arguments.lef + [arguments.def_file]))
    if unknown:
        sys.exit(f"{len(unknown)} vias of the DEF are defined nowhere, such as {', '.join(unknown[:5])}")

    layout.write(arguments.out)
    print(f"{arguments.out}: {len(masters)} masters replaced, top cell {top.name}")


if __name__ == "__main__":
    main()
