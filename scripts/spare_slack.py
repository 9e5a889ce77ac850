#!/usr/bin/env python3
"""Hold each logic cell's setup slack on the final layout against the delay that a join of each spare kind at its nearest spare adds."""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_plan  # noqa: E402

STEP = 0.5                  # um, grid of the join model between exact evaluations
EXACT_BAND = 0.002          # ns, cells this close to fitting are judged by the model itself
WORST_NAMED = 5
SLACK_BINS = [0.0, 0.2, 0.4, 0.6, 0.8, 1.0, 1.5, 2.0]


def fail(message):
    print(f"spare_slack: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error}")


# SESSION TABLE
def read_table(path):
    header = {}
    plan = {}
    spares = []
    cells = []
    ended = None
    for number, line in enumerate(read_text(path, "the slack table").splitlines(), 1):
        words = line.split("\t")
        key = words[0]
        try:
            if key == "spare" and len(words) == 7:
                spares.append((words[1], words[2], words[3], words[4], int(words[5]), int(words[6])))
            elif key == "cell" and len(words) == 6:
                slack = None if words[5] == "-" else float(words[5])
                cells.append((words[1], words[2], int(words[3]), int(words[4]), slack))
            elif key == "plan" and len(words) == 4:
                plan[words[1]] = (words[2], float(words[3]))
            elif key == "end" and len(words) == 3:
                ended = (int(words[1]), int(words[2]))
            elif key in ("design", "database", "constraints", "dbu", "worst_slack", "parasitics", "left_out"):
                header[key] = words[1:]
            else:
                fail(f"{path} line {number}: unread line: {line}")
        except ValueError:
            fail(f"{path} line {number}: unread number: {line}")
    if ended is None:
        fail(f"{path} has no end line, so the session did not finish")
    if ended != (len(cells), len(spares)):
        fail(f"{path} ends with {ended[0]} cells and {ended[1]} spares but holds {len(cells)} and {len(spares)}")
    for key in ("design", "database", "parasitics", "constraints", "dbu", "worst_slack", "left_out"):
        if key not in header:
            fail(f"{path} has no {key} line")
    missing = [kind for kind in spare_plan.KINDS if kind not in plan]
    if missing:
        fail(f"{path}: the spare plan has no {', '.join(missing)}")
    return header, plan, spares, cells


# PLAN TABLES
def list_tables(text):
    """Rows of every list-table in a generated reStructuredText file, by title."""
    tables = {}
    title = None
    for line in text.splitlines():
        match = re.match(r"^\.\. list-table:: (.*)$", line)
        if match:
            title = match.group(1)
            tables[title] = []
        elif title is not None and line.startswith("   * - "):
            tables[title].append([line[7:]])
        elif title is not None and line.startswith("     - "):
            tables[title][-1].append(line[7:])
        elif title is not None and line.strip() and not line.startswith("   :"):
            title = None
    return tables


def read_plan_tables(path):
    tables = list_tables(read_text(path, "the spare plan's tables"))
    timing = next((rows for title, rows in tables.items() if title.startswith("Timing of one spare")), None)
    reach = next(((title, rows) for title, rows in tables.items() if title.startswith("Reach of each spare kind")), None)
    if timing is None or reach is None:
        fail(f"{path} has no timing or no reach table")
    quantities = {row[0]: row[1] for row in timing[1:] if len(row) == 2}
    budget = re.fullmatch(r"([\d.]+) - ([\d.]+) = ([\d.]+) ns for the added delay x ([\d.]+)", quantities.get("budget", ""))
    driver = re.fullmatch(r"``(sg13g2_\w+)``.*", quantities.get("old driver and its sinks", ""))
    farthest = re.search(r"farthest spare \(([\d.]+) um\)", reach[0])
    if not budget or not driver or not farthest:
        fail(f"{path}: cannot read the budget, the old driver or the farthest spare")
    header = reach[1][0]
    try:
        kind_column, cell_column, needed_column = header.index("Kind"), header.index("Cell"), header.index("Slack needed (ns)")
    except ValueError:
        fail(f"{path}: the reach table has columns {header}")
    needed = {}
    for row in reach[1][1:]:
        cell = "sg13g2_" + row[cell_column].strip("`")
        needed[row[kind_column]] = (cell, float(row[needed_column]))
    missing = [kind for kind in spare_plan.KINDS if kind not in needed]
    if missing:
        fail(f"{path}: the reach table has no {', '.join(missing)}")
    return {"slack": float(budget.group(1)), "margin": float(budget.group(2)), "derate": float(budget.group(4)),
            "driver": driver.group(1), "farthest": float(farthest.group(1)), "needed": needed,
            "quantities": quantities}


# CROSS-CHECKS
def read_spare_report(path):
    text = read_text(path, "the spare report")
    if not re.search(r"^RESULT: PASS$", text, re.M):
        fail(f"{path} does not end in RESULT: PASS")
    counts = re.search(r"^Measured between cell centres over (\d+) registers and logic gates, with (\d+) clock tree"
                       r" cells and (\d+) repair buffers", text, re.M)
    if not counts:
        fail(f"{path} has no line of the cells measured")
    largest = {}
    for kind, cell, spares, distance in re.findall(r"^(\w+)\s+(sg13g2_\w+)\s+(\d+)\s+([\d.]+)\s+[\d.]+\s+(?:pass|FAIL)\b",
                                                  text, re.M):
        largest[kind] = (cell, int(spares), float(distance))
    return tuple(int(item) for item in counts.groups()), largest


def read_final_slack(path):
    match = re.search(r"^final, extracted\s+slow setup WNS\s+(-?[\d.]+)", read_text(path, "the final slack report"), re.M)
    if not match:
        fail(f"{path} has no slow setup WNS of the final stage")
    return float(match.group(1))


# JOIN MODEL
def build_model(tables, library, set_rc, settings_file):
    match = spare_plan.SIGNAL_WIRE.search(read_text(set_rc, "the wire settings"))
    settings = read_text(settings_file, "the flow settings")
    scale = spare_plan.RC_SCALE.search(settings)
    clock_slew = spare_plan.CLOCK_SLEW.search(settings)
    if not match or not scale or not clock_slew:
        fail(f"no signal wire in {set_rc}, or no slow RC scale or clock slew in {settings_file}")
    wire = spare_plan.Wire(float(match.group(1)), float(match.group(2)),
                           max(float(scale.group(1)), spare_plan.SIGNOFF_CAP_SCALE))
    model = spare_plan.Model(library, wire, tables["driver"], tables["slack"] - tables["margin"], tables["derate"],
                             float(clock_slew.group(1)))

    # The model must give the plan's own figures, or the reach it set is not the one checked here.
    quantities = tables["quantities"]
    ours = {"old load, two input pins": f"{model.old_load * 1000:.2f} fF, no wire",
            "driver's input slew (rise, fall)": f"{model.input_slew['rise']:.3f}, {model.input_slew['fall']:.3f} ns",
            "spare flop's clock pin slew": f"{model.clock_slew:.2f} ns"}
    for name, value in ours.items():
        if quantities.get(name) != value:
            fail(f"the join model gives {name} {value}, the plan's tables {quantities.get(name)}")
    for kind, (cell, needed) in tables["needed"].items():
        # The table's farthest spare is rounded to the micron.
        ours = [model.added(library.cell(cell), tables["farthest"] + offset)[0] + tables["margin"] for offset in (-0.5, 0.5)]
        if not ours[0] - 0.0005 <= needed <= ours[1] + 0.0005:
            fail(f"the join model needs {ours[0]:.3f} to {ours[1]:.3f} ns for {kind} at {tables['farthest']:.0f} um,"
                 f" the plan's tables {needed:.3f} ns")
    return model


class Need:
    """Slack that a join of one spare cell needs, against distance: the model on a grid, exact near the edge."""

    def __init__(self, model, cell, margin, longest):
        self.model = model
        self.cell = cell
        self.margin = margin
        self.grid = numpy.arange(0.0, longest + 2 * STEP, STEP)
        self.values = numpy.array([self.exact(length) for length in self.grid])
        if numpy.any(numpy.diff(self.values) < 0):
            fail(f"the added delay of {cell.name} falls with distance somewhere below {longest:.0f} um")
        low, high = 0.0, 4000.0
        while high - low > STEP / 10:
            middle = (low + high) / 2
            low, high = (middle, high) if model.within_limits(cell, middle) else (low, middle)
        self.load_limit = low
        self.fitting = {}

    def exact(self, length):
        return self.model.added(self.cell, length)[0] + self.margin

    def at(self, lengths):
        return numpy.interp(lengths, self.grid, self.values)

    def fitting_length(self, slack):
        """Longest join whose need the slack covers, within the load limit; None if none does."""
        if slack < self.values[0]:
            return None
        if slack not in self.fitting:
            index = int(numpy.searchsorted(self.values, slack, side="right")) - 1
            if index >= len(self.grid) - 1:
                low = self.grid[-1]
            else:
                low, high = self.grid[index], self.grid[index + 1]
                while high - low > 0.05:
                    middle = (low + high) / 2
                    low, high = (middle, high) if self.exact(middle) <= slack else (low, middle)
            self.fitting[slack] = min(low, self.load_limit)
        return self.fitting[slack]


# NEAREST SPARE
def nearest(cells_xy, spares_xy):
    best = numpy.empty(len(cells_xy), dtype=numpy.int64)
    which = numpy.empty(len(cells_xy), dtype=numpy.int64)
    for start in range(0, len(cells_xy), 2048):
        chunk = cells_xy[start:start + 2048]
        distance = (numpy.abs(chunk[:, None, 0] - spares_xy[None, :, 0])
                    + numpy.abs(chunk[:, None, 1] - spares_xy[None, :, 1]))
        which[start:start + 2048] = distance.argmin(axis=1)
        best[start:start + 2048] = distance.min(axis=1)
    return best, which


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="cells, slacks and spares written by scripts/spare_slack.tcl")
    parser.add_argument("--plan-tables", required=True, help="the spare plan's generated tables")
    parser.add_argument("--spare-report", required=True, help="the spare report of the same layout")
    parser.add_argument("--final-slack", required=True, help="the final stage's slack report")
    parser.add_argument("--misses", required=True, help="file for every cell and kind that the nearest spare does not fit")
    parser.add_argument("--liberty", default=str(spare_plan.SLOW_LIB))
    parser.add_argument("--set-rc", default=str(spare_plan.PLATFORM / "setRC.tcl"))
    parser.add_argument("--settings", default=str(spare_plan.REPO / "flow/3_0_settings.tcl"))
    args = parser.parse_args()

    header, plan, spares, cells = read_table(args.table)
    tables = read_plan_tables(args.plan_tables)
    (measured, tree, repair), largest_reported = read_spare_report(args.spare_report)
    flow_worst = read_final_slack(args.final_slack)
    dbu = float(header["dbu"][0])
    worst_slack = float(header["worst_slack"][0])

    # SAME LAYOUT, SAME CELLS, SAME TIMING
    if (len(cells), *map(int, header["left_out"])) != (measured, tree, repair):
        fail(f"the session found {len(cells)} logic cells, {header['left_out'][0]} tree cells and"
             f" {header['left_out'][1]} repair cells, the spare report {measured}, {tree} and {repair}")
    if f"{worst_slack:.3f}" != f"{flow_worst:.3f}":
        fail(f"worst setup slack {worst_slack:.3f} ns in the session, {flow_worst:.3f} ns in {args.final_slack}")
    for kind in spare_plan.KINDS:
        if plan[kind][0] != tables["needed"][kind][0]:
            fail(f"the spare plan gives {plan[kind][0]} for {kind}, its tables {tables['needed'][kind][0]}")

    library = spare_plan.Library(args.liberty)
    model = build_model(tables, library, args.set_rc, args.settings)

    timed = [cell for cell in cells if cell[4] is not None]
    untimed = len(cells) - len(timed)
    names = [cell[0] for cell in timed]
    masters = [cell[1] for cell in timed]
    cells_xy = numpy.array([(cell[2], cell[3]) for cell in timed], dtype=numpy.int64)
    slack = numpy.array([cell[4] for cell in timed])

    # DISTANCES
    by_kind = collections.defaultdict(list)
    for name, island, kind, master, x, y in spares:
        by_kind[kind].append((name, island, master, x, y))
    distance = {}
    spare_name = {}
    all_xy = numpy.array([(cell[2], cell[3]) for cell in cells], dtype=numpy.int64)
    for kind in spare_plan.KINDS:
        members = by_kind.get(kind, [])
        if not members:
            fail(f"no {kind} spare in the layout")
        cell_names = {master for _, _, master, _, _ in members}
        if cell_names != {plan[kind][0]}:
            fail(f"{kind} spares are {', '.join(sorted(cell_names))}, the plan gives {plan[kind][0]}")
        spares_xy = numpy.array([(x, y) for _, _, _, x, y in members], dtype=numpy.int64)
        everywhere, _ = nearest(all_xy, spares_xy)
        reported = largest_reported.get(kind)
        ours = (plan[kind][0], len(members), float(f"{everywhere.max() / dbu:.1f}"))
        if reported != ours:
            fail(f"{kind}: {ours[1]} spares and a largest distance of {ours[2]} um here, the spare report {reported}")
        best, which = nearest(cells_xy, spares_xy)
        distance[kind] = best / dbu
        spare_name[kind] = [members[index][0] for index in which]

    # FIT AT THE NEAREST SPARE
    results = {}
    misses = []
    for kind in spare_plan.KINDS:
        cell = library.cell(plan[kind][0])
        need = Need(model, cell, tables["margin"], float(distance[kind].max()))
        needed = need.at(distance[kind])
        fits = slack >= needed
        for index in numpy.flatnonzero(numpy.abs(slack - needed) <= EXACT_BAND):
            needed[index] = need.exact(float(distance[kind][index]))
            fits[index] = slack[index] >= needed[index]
        rows = []
        for index in numpy.flatnonzero(~fits):
            length = need.fitting_length(float(slack[index]))
            rows.append((float(needed[index] - slack[index]), index, length))
        rows.sort(reverse=True)
        beyond = int(numpy.count_nonzero(distance[kind] > plan[kind][1]))
        results[kind] = {"cell": cell.name, "needed": needed, "fits": int(fits.sum()), "rows": rows, "need": need,
                         "beyond": beyond}
        for shortfall, index, length in rows:
            misses.append((kind, names[index], masters[index], slack[index], distance[kind][index],
                           needed[index], length, spare_name[kind][index]))

    # REPORT
    out = []
    out.append(f"Spare reach against the setup slack of {header['design'][0]} in {header['database'][0]}")
    out.append(f"Slow corner, functional mode ({header['constraints'][0]}), propagated clocks,"
               f" parasitics {header['parasitics'][0]} (final.spef x {header['parasitics'][1]})")
    out.append(f"Worst setup slack {worst_slack:.3f} ns, equal to the final stage's report")
    out.append(f"Join model of the spare plan: {short(tables['driver'])} driving two sinks, added delay x"
               f" {tables['derate']:.2f} plus a margin of {tables['margin']:.3f} ns, so a join fits where the"
               f" cell's slack covers that sum")
    out.append(f"{len(cells)} logic cells, as the spare report counts them ({tree} clock tree cells and {repair}"
               f" repair buffers and inverters left out), {len(timed)} on timed paths, {untimed} on none")
    out.append("")

    out.append("SLACK AGAINST EACH KIND'S SLACK NEEDED")
    out.append(f"The plan's slack needed is that of a join at its farthest spare ({tables['farthest']:.0f} um)")
    out.append(f"{'kind':<5} {'cell':<17} {'needed':>7} {'cells below':>12} {'share':>7}")
    for kind in spare_plan.KINDS:
        cell, needed = tables["needed"][kind]
        below = int(numpy.count_nonzero(slack < needed))
        out.append(f"{kind:<5} {cell:<17} {needed:7.3f} {below:12d} {100 * below / len(timed):6.1f}%")
    out.append("")
    out.append("SLACK DISTRIBUTION OF THE TIMED LOGIC CELLS")
    edges = [-math.inf] + SLACK_BINS + [math.inf]
    out.append(f"{'slack (ns)':<14} {'cells':>7} {'share':>7} {'cumulative':>11}")
    total = 0
    for low, high in zip(edges, edges[1:]):
        count = int(numpy.count_nonzero((slack >= low) & (slack < high)))
        total += count
        label = f"below {high:.1f}" if low == -math.inf else f"{low:.1f} and up" if high == math.inf else f"{low:.1f} to {high:.1f}"
        out.append(f"{label:<14} {count:7d} {100 * count / len(timed):6.1f}% {100 * total / len(timed):10.1f}%")
    out.append("")

    out.append("NEAREST SPARE AGAINST THE CELL'S SLACK")
    out.append("Distance between cell centres to the nearest spare of the kind. A join fits where the cell's slack"
               " covers what the model needs at that distance, and fits at no distance where it does not cover a join at 0 um")
    out.append(f"{'kind':<5} {'cell':<17} {'reach':>6} {'checked':>8} {'fit':>8} {'do not':>7} {'at no distance':>15}"
               f" {'beyond reach':>13} {'nearest, largest':>17} {'need there':>11}")
    for kind in spare_plan.KINDS:
        result = results[kind]
        farthest = float(distance[kind].max())
        nowhere = sum(1 for _, _, length in result["rows"] if length is None)
        out.append(f"{kind:<5} {result['cell']:<17} {plan[kind][1]:6.0f} {len(timed):8d} {result['fits']:8d}"
                   f" {len(result['rows']):7d} {nowhere:15d} {result['beyond']:13d} {farthest:14.1f} um"
                   f" {result['need'].exact(farthest):8.3f} ns")
    out.append("")

    out.append("WORST CELLS BY KIND")
    out.append(f"The {WORST_NAMED} cells of each kind that miss by most; the fitting distance is the longest join"
               " that their slack covers, within the load limits")
    out.append(f"{'kind':<5} {'logic cell':<56} {'slack':>7} {'nearest':>8} {'added':>7} {'needed':>7} {'fits at':>8}  spare")
    for kind in spare_plan.KINDS:
        rows = results[kind]["rows"]
        if not rows:
            out.append(f"{kind:<5} every timed logic cell takes its nearest spare")
            continue
        for shortfall, index, length in rows[:WORST_NAMED]:
            needed = results[kind]["need"].exact(float(distance[kind][index]))
            out.append(f"{kind:<5} {names[index]:<56} {slack[index]:7.3f} {distance[kind][index]:5.1f} um"
                       f" {needed - tables['margin']:7.3f} {needed:7.3f} {fit_text(length):>8}  {spare_name[kind][index]}")
    out.append("")

    cells_missed = {row[1] for row in misses}
    out.append("CELLS THAT A NEAREST SPARE DOES NOT FIT")
    out.append(f"{len(misses)} cell and kind pairs over {len(cells_missed)} logic cells, every one listed in {args.misses}")
    if misses:
        unit_counts = collections.Counter(unit(name) for name in cells_missed)
        out.append("By unit: " + ", ".join(f"{name} {count}" for name, count in unit_counts.most_common()))
    out.append("")
    out.append("The reach does not promise every path a join at its full length, so these cells are a result of"
               " the check, not a fault of the layout. A change on one of them takes a spare within the distance"
               " shown, or joins a net with more slack.")
    out.append("")
    out.append("RESULT: CHECKED")
    print("\n".join(out))

    lines = ["kind\tlogic cell\tmaster\tslack ns\tnearest um\tneeded ns\tfits at um\tspare"]
    for kind, name, master, cell_slack, length, needed, fitting, spare in misses:
        lines.append(f"{kind}\t{name}\t{master}\t{cell_slack:.3f}\t{length:.1f}\t{needed:.3f}\t{fit_text(fitting)}\t{spare}")
    try:
        Path(args.misses).write_text("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.misses}: {error}")


def fit_text(length):
    return "none" if length is None else f"{length:.1f}"


def short(cell):
    return cell.removeprefix("sg13g2_")


def unit(name):
    return name.split(".")[0] if "." in name else "top"


if __name__ == "__main__":
    main()
