#!/usr/bin/env python3
"""Splits timing reports of one recovery path from the core reset synchronizer into segments, side by side."""

import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:[\d.]+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)")
ADJUST = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library recovery time)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def first_path(path, endpoint):
    """Points and adjustments of the first path in the file that ends at the endpoint."""
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Endpoint: ") and endpoint.rsplit("/", 1)[0] in line]
    if not starts:
        sys.exit(f"path_segments.py: {path} has no path to {endpoint}")
    points, adjust, slack = [], {}, None
    for line in lines[starts[0]:]:
        match = POINT.match(line)
        if match:
            points.append((match.group(4), float(match.group(2))))
            continue
        match = ADJUST.match(line)
        if match:
            adjust[match.group(3)] = float(match.group(1))
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            break
    if slack is None or len(adjust) != 3:
        sys.exit(f"path_segments.py: the path to {endpoint} in {path} is not complete")
    return points, adjust, slack


def at(points, pattern, occurrence=0):
    found = [time for name, time in points if re.search(pattern, name)]
    if len(found) <= occurrence:
        sys.exit(f"path_segments.py: no point matches {pattern}")
    return found[occurrence]


def segments(path, endpoint, half_period):
    points, adjust, slack = first_path(path, endpoint)
    launch = at(points, r"u_rst_core\.stage2.*/CLK$")
    mux = at(points, r"u_rst_core\._\w+_/X$")
    leaf = at(points, re.escape(endpoint) + "$")
    capture = at(points, re.escape(endpoint.rsplit("/", 1)[0]) + "/CLK$")
    rows = [
        ("launch clock at the synchronizer", launch),
        ("clock to Q and bypass mux", mux - launch),
        ("distribution to the leaf", leaf - mux),
        ("capture clock after the falling edge", capture - half_period),
        ("uncertainty", adjust["clock uncertainty"]),
        ("reconvergence pessimism", adjust["clock reconvergence pessimism"]),
        ("recovery time", adjust["library recovery time"]),
        ("slack", slack),
    ]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoint", required=True, help="the RESET_B pin of the worst leaf")
    parser.add_argument("--half-period", type=float, default=4.0064)
    parser.add_argument("report", nargs="+", metavar="LABEL=FILE")
    args = parser.parse_args()
    columns = []
    for item in args.report:
        label, _, name = item.partition("=")
        columns.append((label, segments(name, args.endpoint, args.half_period)))
    width = max(len(name) for name, _ in columns[0][1])
    print(f"{'segment (ns)':<{width}}  " + "  ".join(f"{label:>10}" for label, _ in columns))
    for index, (name, _) in enumerate(columns[0][1]):
        print(f"{name:<{width}}  " + "  ".join(f"{rows[index][1]:>10.4f}" for _, rows in columns))


if __name__ == "__main__":
    main()
