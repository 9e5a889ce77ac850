#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every resistance and capacitance scaled by one factor."""

import argparse
import sys
from pathlib import Path


class SpefError(Exception):
    pass


def scaled(token, factor):
    if factor == 1.0:
        return token
    return f"{float(token) * factor:.6g}"


def scale(source, target, factor, note):
    section = "header"
    nets = 0
    with source.open() as stream, target.open("w") as out:
        for number, line in enumerate(stream, 1):
            words = line.split()

            # HEADER AND NAME MAP
            if number == 1:
                if not line.startswith("*SPEF"):
                    raise SpefError("no *SPEF on the first line")
                out.write(line)
                out.write(f"// scaled by scripts/scale_spef.py from {source.name}: "
                          f"R and C times {factor:g}, {note}\n")
                continue
            if not words:
                out.write(line)
                continue
            if words[0] == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"line {number}: {line.strip()}")
                out.write(f"*D_NET {words[1]} {scaled(words[2], factor)}\n")
                section = "net"
                nets += 1
                continue
            if section == "header":
                out.write(line)
                continue

            # NETS
            if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
                out.write(line)
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                out.write(line)
            elif section == "*CAP" and len(words) in (3, 4):
                out.write(" ".join(words[:-1] + [scaled(words[-1], factor)]) + "\n")
            elif section == "*RES" and len(words) == 4:
                out.write(" ".join(words[:-1] + [scaled(words[-1], factor)]) + "\n")
            else:
                raise SpefError(f"line {number} not understood: {line.strip()}")

    if nets == 0:
        raise SpefError("no *D_NET in the file")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--note", required=True, help="what the factor stands for, in the comment at the top")
    args = parser.parse_args()
    if not 0.5 < args.factor < 2.0:
        sys.exit(f"scale_spef.py: factor {args.factor} is outside 0.5 to 2")

    partial = args.target.with_name(args.target.name + ".part")
    try:
        nets = scale(args.source, partial, args.factor, args.note)
    except (SpefError, ValueError) as error:
        partial.unlink(missing_ok=True)
        sys.exit(f"scale_spef.py: {args.source}: {error}")
    partial.replace(args.target)
    print(f"{args.target}: {nets} nets, R and C times {args.factor:g}")


if __name__ == "__main__":
    main()
