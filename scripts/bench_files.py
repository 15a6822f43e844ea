#!/usr/bin/env python3
"""Print the RTL and bench files of one level, from its design description."""
import json
import sys

level = sys.argv[1]
design = json.load(open(f"designs/{level}.json"))
cells = [
    "tb/cells/ICGx1_ASAP7_75t_L.sv",
    "tb/cells/INVx1_ASAP7_75t_R.sv",
    "tb/cells/AO22x2_ASAP7_75t_R.sv",
]
files = cells + design["files"] + design["bench"]["files"]
seen = set()
for name in files:
    if name not in seen:
        seen.add(name)
        print(name)
