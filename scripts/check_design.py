#!/usr/bin/env python3
"""Holds the RTL list of a design description (design.json by default) to the compile order in rtl/files.f."""

import glob
import json
import sys
from pathlib import Path


def expanded(patterns, source):
    files = []
    for pattern in patterns:
        found = [pattern] if Path(pattern).is_file() else sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"{source} names {pattern}, which matches no file")
        files += [name for name in found if name not in files]
    return files


def main():
    if len(sys.argv) > 2:
        sys.exit("usage: check_design.py [DESIGN_JSON]")
    source = sys.argv[1] if len(sys.argv) == 2 else "design.json"
    design = json.loads(Path(source).read_text())
    listed = expanded(design["files"], source)

    # COMPILE ORDER
    order = Path("rtl/files.f")
    if order.is_file():
        wanted = [line.split("#")[0].strip() for line in order.read_text().splitlines()]
        wanted = [name for name in wanted if name]
        if listed != wanted:
            sys.exit(f"{source} lists {listed}, and rtl/files.f {wanted}")
    else:
        missing = sorted(set(glob.glob("rtl/*.sv")) - set(listed))
        if missing:
            sys.exit(f"{source} leaves out {missing}")
        if listed[0] != "rtl/havel_trk_pkg.sv":
            sys.exit(f"{source} must list the package first")

    # MACROS
    for macro in design["macros"]:
        if not any(macro in Path(name).read_text() for name in listed):
            sys.exit(f"{source} names the macro {macro}, which no RTL file instantiates")
    print(f"{source}: {len(listed)} RTL files, {len(design['macros'])} macros")


if __name__ == "__main__":
    main()
