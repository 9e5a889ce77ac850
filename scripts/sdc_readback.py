#!/usr/bin/env python3
"""Holds the slack of the hand-off views' constraints, read back a mode and corner a session, to the final stage's own."""

import argparse
import math
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
CORNERS = ("slow", "typ", "fast")
STAGE_SLACK = re.compile(r"^final, extracted\s+(\S+) setup WNS\s+(\S+) TNS\s+(\S+)\s+hold WNS\s+(\S+) TNS\s+(\S+)$")
WORST_TITLE = re.compile(r"^Worst (setup|hold) paths, (\S+) mode, (\S+) corner, final layout with extracted parasitics$")
WORST_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+\S+\s+\S+\s+\S+\s+\S")


class ReadbackError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise ReadbackError(f"{where}: {text} is not a number")
    return value


def reference_order(reference):
    (mode, corner, check), _, report = reference
    corner_rank = CORNERS.index(corner) if corner in CORNERS else len(CORNERS)
    return mode, corner_rank, corner, CHECKS.index(check), report


def lines_of(path):
    if not path.is_file():
        raise ReadbackError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReadbackError(f"{path} is empty")
    return lines


def read_views(path):
    """{(mode, corner, check): slack} and {corner: view corner name} of one session's report."""
    lines = lines_of(path)
    head = lines[0].split("\t")
    if len(head) != 4 or head[0] != "run":
        raise ReadbackError(f"{path}:1: unread line: {lines[0]}")
    mode, corner, corner_name = head[1:]
    figures = {}
    for index, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) == 2 and words[0] in ("netlist", "constraints", "parasitics"):
            continue
        if len(words) == 2 and words[0] in CHECKS:
            key = (mode, corner, words[0])
            if key in figures:
                raise ReadbackError(f"{path}:{index}: {words[0]} given twice")
            figures[key] = number(words[1], f"{path}:{index}")
            continue
        raise ReadbackError(f"{path}:{index}: unread line: {line}")
    if not figures:
        raise ReadbackError(f"{path} holds no slack")
    return figures, {corner: corner_name}


def read_stage_slack(mode, path):
    """Setup and hold of each corner of the final stage's slack report, which times one mode."""
    figures = {}
    for index, line in enumerate(lines_of(path), 1):
        match = STAGE_SLACK.match(line.rstrip())
        if not match:
            raise ReadbackError(f"{path}:{index}: unread line: {line}")
        corner, setup, _, hold, _ = match.groups()
        for check, text in (("setup", setup), ("hold", hold)):
            figures[(mode, corner, check)] = number(text, f"{path}:{index}")
    return figures


def read_worst_paths(path):
    """The worst slack of a worst-path report, with the mode, corner and check of its title."""
    lines = lines_of(path)
    title = WORST_TITLE.match(lines[0])
    if not title:
        raise ReadbackError(f"{path}:1: unread line: {lines[0]}")
    check, mode, corner = title.groups()
    if len(lines) < 4 or not lines[1].startswith("Written by ") or not lines[2].split()[:1] == ["slack"]:
        raise ReadbackError(f"{path}: no header or no paths")
    slacks = []
    for index, line in enumerate(lines[3:], 4):
        row = WORST_ROW.match(line)
        if not row:
            raise ReadbackError(f"{path}:{index}: unread line: {line}")
        slacks.append(number(row.group(1), f"{path}:{index}"))
    return {(mode, corner, check): min(slacks)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", action="append", required=True, metavar="[CORNER=]NS",
                        help="largest difference that matches, for every corner or for one")
    parser.add_argument("--final-slack", action="append", default=[], metavar="MODE=FILE",
                        help="the final stage's slack report and the mode that it times")
    parser.add_argument("--worst", action="append", default=[], type=Path, metavar="FILE",
                        help="a worst-path report of the final stage")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("readback", nargs="+", type=Path, help="a session's report of the views' slack")
    args = parser.parse_args()
    args.out.unlink(missing_ok=True)

    try:
        tolerances = {}
        for item in args.tolerance:
            corner, _, value = item.rpartition("=")
            tolerances[corner] = number(value, f"--tolerance {item}")
        if "" not in tolerances:
            raise ReadbackError("--tolerance needs a value for every corner")
        views = {}
        corner_names = {}
        for path in args.readback:
            figures, names = read_views(path)
            for key in figures:
                if key in views:
                    raise ReadbackError(f"{path}: {' '.join(key)} is also in another session's report")
            views.update(figures)
            corner_names.update(names)

        references = []
        for item in args.final_slack:
            mode, _, name = item.partition("=")
            if not mode or not name:
                raise ReadbackError(f"--final-slack takes MODE=FILE, not {item}")
            references += [(key, value, Path(name).name) for key, value in read_stage_slack(mode, Path(name)).items()]
        for path in args.worst:
            references += [(key, value, path.name) for key, value in read_worst_paths(path).items()]
        if not references:
            raise ReadbackError("no report of the final stage given")
    except ReadbackError as error:
        sys.exit(f"sdc_readback.py: {error}")

    # FIGURES
    failures = []
    compared = set()
    rows = []
    for key, final, report in sorted(references, key=reference_order):
        mode, corner, check = key
        if key not in views:
            failures.append(f"{report} gives {mode} {check} at {corner}, which no session read back")
            continue
        compared.add(key)
        difference = views[key] - final
        tolerance = tolerances.get(corner, tolerances[""])
        verdict = "match" if abs(difference) <= tolerance + 1e-9 else "MISMATCH"
        if verdict != "match":
            failures.append(f"{mode} {check} at {corner}: views {views[key]:.4f} ns, {report} {final:.3f} ns")
        rows.append((mode, corner_names[corner], check, f"{views[key]:.4f}", f"{final:.3f}",
                     f"{round(difference, 4) + 0.0:+.4f}", verdict, report))
    for key in sorted(set(views) - compared):
        failures.append(f"no final report gives {key[0]} {key[2]} at {key[1]}, which the views were read back for")

    # REPORT
    header = ("mode", "corner", "check", "views SDC", "final", "difference", "verdict", "final report")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    allowed = ", ".join(f"{corner or 'other corners'} {value:g}" for corner, value in sorted(tolerances.items(), reverse=True))
    text = [f"Slack of the hand-off views' constraints against the final stage's own, in ns, tolerance {allowed} ns",
            ""]
    for row in [header] + rows:
        cells = [cell.rjust(width) if 3 <= column <= 5 else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        text.append("  ".join(cells).rstrip())
    text.append("")
    if failures:
        text += [f"FAIL: {failure}" for failure in failures]
        print("\n".join(text))
        sys.exit(1)
    text.append(f"PASS: {len(rows)} figures within tolerance")
    args.out.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
