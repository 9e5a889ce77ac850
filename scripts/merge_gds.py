#!/usr/bin/env python3
"""Stream a routed DEF to GDS and put the drawn cells in place of their LEF views."""

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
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


def via_layer_numbers(lyt):
    """GDS layer numbers of the cut layers, from the platform's layer map."""
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    map_file = options.lefdef_config.map_file
    if not os.path.isabs(map_file):
        map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), map_file)
    numbers = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and "VIA" in fields[1].split(",") and fields[0].lower().startswith(("via", "topvia")):
                numbers.add(int(fields[2]))
    return numbers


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
    # Vias that did not survive the stream leave the routing layers unjoined.
    via_numbers = via_layer_numbers(arguments.lyt)
    via_shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in via_numbers:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end() and via_shapes < 1000:
                via_shapes += 1
                iterator.next()
    if via_shapes < 1000:
        sys.exit(f"the streamed DEF holds only {via_shapes} via shapes")

    layout.write(arguments.out)
    print(f"{arguments.out}: {len(masters)} masters replaced, top cell {top.name}, "
          f"{len(layout.layer_infos())} layers")


if __name__ == "__main__":
    main()
