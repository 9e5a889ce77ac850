#!/usr/bin/env python3
"""Prints the defines of a design description as NAME=VALUE, one a line."""

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_defines.py DESIGN_JSON")
defines = json.load(open(sys.argv[1])).get("defines") or {}
if not defines:
    sys.exit(f"{sys.argv[1]}: no defines")
for name, value in defines.items():
    print(f"{name}={value}")
