#!/usr/bin/env python3
"""Writes the manifest of the hand-off views: each file, the stage that made it, its size and sha256."""

import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="cell name of the views")
    parser.add_argument("manifest", type=Path)
    parser.add_argument("views", nargs="+", metavar="VIEW:STAGE:FILE")
    args = parser.parse_args()

    rows = []
    for item in args.views:
        parts = item.split(":", 2)
        if len(parts) != 3 or not all(parts):
            sys.exit(f"view_manifest.py: '{item}' is not VIEW:STAGE:FILE")
        view, stage, name = parts
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"view_manifest.py: {name} is missing or empty")
        try:
            shown = path.resolve().relative_to(args.manifest.resolve().parent.parent)
        except ValueError:
            shown = path
        rows.append((view, stage, path.stat().st_size, sha256(path), str(shown)))

    width_view = max(len(row[0]) for row in rows)
    width_stage = max(len(row[1]) for row in rows)
    lines = [f"# Hand-off views of {args.design}, written by scripts/view_manifest.py",
             f"# {'view':<{width_view}}  {'stage':<{width_stage}}  {'bytes':>10}  {'sha256':<64}  file"]
    for view, stage, size, digest, name in rows:
        lines.append(f"  {view:<{width_view}}  {stage:<{width_stage}}  {size:>10}  {digest}  {name}")
    args.manifest.write_text("\n".join(lines) + "\n")
    print(args.manifest.read_text(), end="")


if __name__ == "__main__":
    main()
