#!/usr/bin/env python3
"""Writes the eqcheck job of a netlist against the RTL reference, in a run folder with its inputs one folder below."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def without_outputs(text, top, ports):
    """The netlist with these outputs of the top turned into plain wires."""
    header = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    body_end = text.index("endmodule", header.end())
    head, body, rest = text[:header.start()], text[header.start():body_end], text[body_end:]
    for port in ports:
        names = re.split(r"\s*,\s*", header[1].strip())
        if port not in names:
            sys.exit(f"{port} is not a port of {top}")
        listed = ", ".join(name for name in names if name != port)
        body = body.replace(header[0], f"module {top}({listed});", 1)
        header = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", body, re.S)
        body, count = re.subn(rf"\boutput\s+((?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"wire \g<1>{port};", body)
        if count != 1:
            sys.exit(f"no single output declaration of {port}")
    return head + body + rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run folder; inputs go to its in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref, with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    run = Path(args.run).resolve()
    inputs = run / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    # INPUTS
    reference = Path(args.reference)
    shutil.copy(reference, inputs / "ref.v")
    shutil.copy(reference.with_name(reference.name + ".boxes"), inputs / "ref.v.boxes")
    shutil.copytree(args.stages, inputs / "stages")
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(without_outputs(netlist, args.top, args.remove_port))

    # An x or undriven net of the reference may then take any value
    findings = reference.with_name("findings.txt")
    loose = [line for line in findings.read_text().splitlines() if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    if any(line.startswith("stop") for line in findings.read_text().splitlines()):
        sys.exit(f"{findings}: the reference was not written")

    # JOB
    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(repr(str(Path(lib).resolve())) for lib in args.lib)}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in args.clock)}]",
        "control_rule: off",
        f"constants: {{{', '.join(f'{name}: {value}' for name, value in constants.items())}}}",
        "hints: ['in/stages']",
        "threads: 4",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")
    if loose:
        print(f"golden_x: dont_care, for {len(loose)} findings such as: {loose[0]}")


if __name__ == "__main__":
    main()
