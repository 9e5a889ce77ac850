import argparse
import re
import sys


class DefError(Exception):
    pass


def read_lines(path):
    with open(path, newline="") as stream:
        return stream.readlines()


def net_entries(lines, path):
    """Start and end line of each entry of the NETS section, by net name."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        raise DefError(f"{path}: no NETS section")
    entries = {}
    name = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            if name is not None:
                raise DefError(f"{path}: net {name} has no end")
            return start, index, entries
        if line.startswith("    - "):
            if name is not None:
                raise DefError(f"{path}: net {name} has no end")
            name = line.split()[1]
            if name in entries:
                raise DefError(f"{path}: net {name} twice")
            first = index
        elif name is None:
            raise DefError(f"{path}:{index + 1}: line outside a net: {line.rstrip()}")
        if line.rstrip().endswith(";"):
            entries[name] = (first, index + 1)
            name = None
    raise DefError(f"{path}: NETS section has no end")


def split_entry(lines):
    """Connections and attributes of a net entry, and its routing."""
    for index, line in enumerate(lines):
        if line.startswith("      + ROUTED"):
            return lines[:index], lines[index:]
    return lines, []


def header_text(lines):
    text = " ".join(line.strip() for line in lines)
    return text[:-1].rstrip() if text.endswith(";") else text


def read_touched(path):
    """Touched nets from the metal-only stage's report, held to its own count."""
    names = set()
    count = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"nets touched: (\d+)", line)
            if match:
                count = int(match.group(1))
                continue
            if re.fullmatch(r"[a-z][a-z -]*: \d+", line):
                continue
            if re.fullmatch(r"tie kept \S+ on \S+", line):
                continue
            match = re.fullmatch(r"new net (\S+)", line)
            if match:
                names.add(match.group(1))
                continue
            match = re.fullmatch(r"\S+\s+(\S+)\s+->\s+(\S+)", line)
            if match:
                old, new = match.groups()
                if old != "(open)":
                    names.add(old)
                names.add(new)
                continue
            raise DefError(f"{path}:{number}: unread line: {line}")
    if count is None or count != len(names):
        raise DefError(f"{path}: {len(names)} touched nets against a count of {count}")
    return sorted(names)


# SPLICE
def splice(arguments):
    edited = read_lines(arguments.edited)
    routed = read_lines(arguments.routed)
    names = read_touched(arguments.touched)
    _, _, edited_nets = net_entries(edited, arguments.edited)
    _, _, routed_nets = net_entries(routed, arguments.routed)

    # The scratch session routes only the listed nets.
    for name, (first, last) in routed_nets.items():
        if name not in names and split_entry(routed[first:last])[1]:
            raise DefError(f"{arguments.routed}: net {name} is routed but not listed")

    replacements = {}
    for name in names:
        if name not in edited_nets:
            raise DefError(f"{arguments.edited}: no net {name}")
        if name not in routed_nets:
            raise DefError(f"{arguments.routed}: no net {name}")
        first, last = edited_nets[name]
        old_header, old_routing = split_entry(edited[first:last])
        if old_routing:
            raise DefError(f"{arguments.edited}: listed net {name} still has wiring")
        first, last = routed_nets[name]
        new_header, new_routing = split_entry(routed[first:last])
        if header_text(new_header) != header_text(old_header):
            raise DefError(f"net {name}: connections or attributes differ between the two DEFs")
        if not new_routing:
            pins = header_text(old_header).count(" ( ")
            if pins > 1:
                raise DefError(f"{arguments.routed}: net {name} with {pins} pins has no wiring")
        replacements[edited_nets[name][0]] = (edited_nets[name][1], routed[first:last])

    output = []
    index = 0
    while index < len(edited):
        if index in replacements:
            end, entry = replacements[index]
            output.extend(entry)
            index = end
        else:
            output.append(edited[index])
            index += 1
    with open(arguments.out, "w", newline="") as stream:
        stream.writelines(output)
    routed_count = sum(1 for _, entry in replacements.values() if split_entry(entry)[1])
    print(f"spliced {len(replacements)} nets, {routed_count} with wiring, into {arguments.out}")


# COMPARE
def compare(arguments):
    base = read_lines(arguments.start)
    result = read_lines(arguments.result)
    names = set(read_touched(arguments.touched))
    base_start, base_end, base_nets = net_entries(base, arguments.start)
    result_start, result_end, result_nets = net_entries(result, arguments.result)
    failures = []

    # Outside the NETS section nothing may change: cells, pins, blockages and supplies.
    if base[:base_start] != result[:result_start] or base[base_end + 1:] != result[result_end + 1:]:
        failures.append("lines outside the NETS section differ")

    changed = set()
    for name in set(base_nets) | set(result_nets):
        old = base[slice(*base_nets[name])] if name in base_nets else None
        new = result[slice(*result_nets[name])] if name in result_nets else None
        if old != new:
            changed.add(name)
    added = sorted(set(result_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(result_nets))
    unlisted = sorted(changed - names)
    unchanged = sorted(names - changed)
    if unlisted:
        failures.append(f"{len(unlisted)} nets changed that the change does not touch")
    if unchanged:
        failures.append(f"{len(unchanged)} touched nets are unchanged")
    if removed:
        failures.append(f"{len(removed)} nets removed")

    with open(arguments.report, "w") as report:
        report.write(f"release DEF: {arguments.start}\n")
        report.write(f"ECO DEF: {arguments.result}\n")
        report.write(f"nets in the release: {len(base_nets)}\n")
        report.write(f"nets in the ECO: {len(result_nets)}\n")
        report.write(f"nets touched by the change: {len(names)}\n")
        report.write(f"nets changed: {len(changed)}\n")
        report.write(f"nets added: {len(added)}\n")
        for title, group in (("changed, touched", sorted(changed & names)), ("changed, not touched", unlisted),
                             ("touched, unchanged", unchanged), ("removed", removed)):
            for name in group:
                report.write(f"{title}: {name}\n")
        report.write(f"RESULT: {'FAIL' if failures else 'PASS'}\n")
        for failure in failures:
            report.write(f"failure: {failure}\n")
    print(f"{len(changed)} nets changed, {len(names)} touched: {'; '.join(failures) or 'exactly the touched nets'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Splice the routed touched nets into the edited DEF, and compare a DEF's nets with the release's.")
    parser.add_argument("--start", required=True, help="final DEF of the release")
    parser.add_argument("--touched", required=True, help="report of the metal-only edit")
    parser.add_argument("--report", required=True, help="comparison with the release")
    parser.add_argument("--edited", help="edited DEF, without the touched nets' wiring")
    parser.add_argument("--routed", help="DEF of the scratch route")
    parser.add_argument("--out", help="spliced DEF")
    parser.add_argument("--result", help="DEF to compare, when no splice is asked for")
    arguments = parser.parse_args()
    splicing = [arguments.edited, arguments.routed, arguments.out]
    if any(splicing) and not all(splicing):
        parser.error("a splice needs --edited, --routed and --out")
    if all(splicing) == bool(arguments.result):
        parser.error("give either a splice or --result")
    try:
        if arguments.result is None:
            splice(arguments)
            arguments.result = arguments.out
        return compare(arguments)
    except (DefError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
