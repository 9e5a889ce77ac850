#!/usr/bin/env python3
import argparse
import os
import sys


def fail(message):
    print(f"worst_paths.py: {message}", file=sys.stderr)
    sys.exit(1)


# PATHS FROM THE TIMER
def read_paths(path):
    run = None
    paths = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "run" and len(fields) == 5 and run is None:
                run = dict(zip(("mode", "check", "corner", "stage"), fields[1:]))
            elif fields[0] == "path" and len(fields) == 4 and run is not None:
                paths.append({"slack": float(fields[1]), "start": fields[2], "end": fields[3], "points": []})
            elif fields[0] == "pin" and len(fields) == 4 and paths:
                instance, _, pin = fields[1].rpartition("/")
                if instance != fields[2]:
                    fail(f"{path}:{number}: pin {fields[1]} is not on cell {fields[2]}")
                paths[-1]["points"].append((fields[2], pin, fields[3]))
            elif fields[0] == "port" and len(fields) == 2 and paths:
                paths[-1]["points"].append(("PIN", fields[1], None))
            else:
                fail(f"{path}:{number}: unread line: {line.rstrip()}")
    if run is None or not paths:
        fail(f"{path} holds no paths")
    for entry in paths:
        if len(entry["points"]) < 2:
            fail(f"{path}: the path to {entry['end']} has fewer than two points")
    return run, paths


# Cells with their masters, and the wires between consecutive points of different cells
def path_items(entry):
    cells = {}
    links = []
    previous = None
    for instance, pin, master in entry["points"]:
        if master is not None:
            cells[instance] = master
        if previous is not None and previous[0] != instance:
            links.append((previous, (instance, pin)))
        previous = (instance, pin)
    return cells, links


# STAGE LAYOUTS
# Only the components and the pin lists of the nets are read. DEF escapes
# brackets in names, which the timer does not.
def read_def(path, instances, pins):
    masters = {}
    net_of = {}
    section = None
    collecting = False
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "NETS") and section is None:
                section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                collecting = False
                continue
            if section == "COMPONENTS" and head == "-":
                name = words[1].replace("\\", "")
                if name in instances:
                    masters[name] = words[2]
            elif section == "NETS":
                if head == "-":
                    net = words[1]
                    collecting = True
                    words = words[2:]
                if not collecting:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        collecting = False
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        key = (words[index + 1].replace("\\", ""), words[index + 2].replace("\\", ""))
                        if key in pins:
                            net_of[key] = net
                        index += 4
                    else:
                        fail(f"{path}: unread connection of net {net}: {' '.join(words[index:index + 4])}")
    if not masters and instances:
        fail(f"{path} has none of the path cells; is it a layout of this design?")
    return masters, net_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("stages", nargs="+", help="stage DEFs, earliest first")
    arguments = parser.parse_args()

    run, paths = read_paths(arguments.paths)
    instances = set()
    pins = set()
    for entry in paths:
        cells, links = path_items(entry)
        entry["cells"] = cells
        entry["links"] = links
        instances.update(cells)
        for driver, load in links:
            pins.update((driver, load))

    names = []
    layouts = []
    for path in arguments.stages:
        if not os.path.isfile(path):
            fail(f"missing stage layout {path}")
        names.append(os.path.basename(path).removesuffix(".def"))
        layouts.append(read_def(path, instances, pins))

    # DATING
    # A path dates from the last stage that added or resized one of its cells
    # or changed a wire between them. The last stage must agree with the timer.
    rows = []
    for entry in paths:
        events = []
        for instance, master in entry["cells"].items():
            states = [layout[0].get(instance) for layout in layouts]
            if states[-1] != master:
                fail(f"{instance} is {master} in the timed layout but {states[-1] or 'missing'} in {names[-1]}")
            for index in range(1, len(states)):
                if states[index] != states[index - 1]:
                    if states[index - 1] is None:
                        change = f"{instance} added as {states[index]}"
                    elif states[index] is None:
                        change = f"{instance} taken out"
                    else:
                        change = f"{instance} resized from {states[index - 1]} to {states[index]}"
                    events.append((index, 0, change))
        for driver, load in entry["links"]:
            states = []
            for layout in layouts:
                net = layout[1].get(driver)
                states.append(net is not None and net == layout[1].get(load))
            if not states[-1]:
                fail(f"{'/'.join(driver)} does not drive {'/'.join(load)} in {names[-1]}")
            for index in range(1, len(states)):
                if states[index] != states[index - 1]:
                    events.append((index, 1, f"wire {'/'.join(driver)} to {'/'.join(load)} changed"))
        if events:
            index, _, cause = min(events, key=lambda event: (-event[0], event[1]))
        else:
            index, cause = 0, "no change after placement"
        rows.append((entry["slack"], names[index], entry["start"], entry["end"], cause))

    # TABLE
    print(f"Worst {run['check']} paths, {run['mode']} mode, {run['corner']} corner, "
          f"{run['stage']} layout with extracted parasitics")
    print(f"Written by scripts/worst_paths.py from {os.path.basename(arguments.paths)}, dated by the cells and wires "
          f"of each data path in the stages {', '.join(names)}")
    start_width = max(len(row[2]) for row in rows)
    end_width = max(len(row[3]) for row in rows)
    stage_width = max(len(name) for name in names + ["changed in"])
    print(f"{'slack':>8}  {'changed in':<{stage_width}}  {'start point':<{start_width}}  {'end point':<{end_width}}  change")
    for slack, stage, start, end, cause in rows:
        print(f"{slack:8.3f}  {stage:<{stage_width}}  {start:<{start_width}}  {end:<{end_width}}  {cause}")


if __name__ == "__main__":
    main()
