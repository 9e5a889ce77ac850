#!/usr/bin/env python3
"""Holds the RTL list of design.json to the compile order in rtl/files.f."""

import glob
import json
import sys
from pathlib import Path


def expanded(patterns):
    files = []
    for pattern in patterns:
        found = [pattern] if Path(pattern).is_file() else sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"design.json names {pattern}, which matches no file")
        files += [name for name in found if name not in files]
    return files


def main():
    design = json.loads(Path("design.json").read_text())
    listed = expanded(design["files"])

    # COMPILE ORDER
    order = Path("rtl/files.f")
    if order.is_file():
        wanted = [line.split("#")[0].strip() for line in order.read_text().splitlines()]
        wanted = [name for name in wanted if name]
        if listed != wanted:
            sys.exit(f"design.json lists {listed}, and rtl/files.f {wanted}")
    else:
        missing = sorted(set(glob.glob("rtl/*.sv")) - set(listed))
        if missing:
            sys.exit(f"design.json leaves out {missing}")
        if listed[0] != "rtl/havel_trk_pkg.sv":
            sys.exit("design.json must list the package first")

    # MACROS
    for macro in design["macros"]:
        if not any(macro in Path(name).read_text() for name in listed):
            sys.exit(f"design.json names the macro {macro}, which no RTL file instantiates")
    print(f"design.json: {len(listed)} RTL files, {len(design['macros'])} macros")


if __name__ == "__main__":
    main()
