#!/usr/bin/env python3
"""Print the RTL and bench files of one level, from its design description."""
import json
import sys

level = sys.argv[1]
design = json.load(open(f"designs/{level}.json"))
files = ["tb/cells/ICGx1_ASAP7_75t_L.sv"] + design["files"] + design["bench"]["files"]
seen = set()
for name in files:
    if name not in seen:
        seen.add(name)
        print(name)
