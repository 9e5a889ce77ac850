#!/usr/bin/env python3
"""Builds the ECO's sources: a copy of the released RTL, bench, model and unit
benches with the patches of eco/patches applied, and a design description
whose paths name the copy.

    python3 eco/apply.py OUT

The released files are never touched. Each patch applies with patch -p1 in
the copy and must apply cleanly (no fuzz, no offset rejects); any failure
stops the build and leaves no copy behind.
"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests/unit", "tests/cases", "design.json"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: apply.py OUT")
    out = Path(sys.argv[1])
    work = out.with_name(out.name + ".tmp")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, work / name)
        else:
            (work / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, work / name)

    patches = sorted((ROOT / "eco" / "patches").glob("*.patch"))
    if not patches:
        sys.exit("apply.py: no patch in eco/patches")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(patch)],
                                cwd=work, capture_output=True, text=True)
        if result.returncode != 0:
            shutil.rmtree(work, ignore_errors=True)
            sys.exit(f"apply.py: {patch.name} does not apply:\n{result.stdout}{result.stderr}")
        print(f"applied {patch.name}")

    # The design description names the copy's RTL, bench and model, for runs
    # from the project's root, which read the released case data. Scripts in
    # the copy (tb/run.sh, the unit benches) run from the copy's root against
    # its own copy of the cases.
    prefix = out.as_posix().rstrip("/") + "/"
    design = json.loads((work / "design.json").read_text())
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    (work / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    work.rename(out)


if __name__ == "__main__":
    main()
