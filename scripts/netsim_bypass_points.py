#!/usr/bin/env python3
"""Chain positions of the registers that the reset synchronizers' test bypass reaches."""
import argparse
import csv
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top-chains", required=True, help="the top's stitch table, chains numbered by port")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Each register with its value after a capture edge with the resets low, and
# after one with the resets high while its synchronizer still holds reset.
# The second column assumes every register was loaded with 1 before the
# capture, and the bypass handing the port's reset straight through.
POINTS = [
    ("*_rst_sync.meta_n", 0, 1),
    ("*_rst_sync.hold_n", 0, 0),
    ("u_reset_ctrl.release_n", 0, 1),
    ("u_reset_ctrl.trunk_n", 0, 1),
    ("u_reset_ctrl.leaf_n[*]", 0, 1),
    ("u_apb_bridge.apb_request", 0, 0),
    ("u_apb_bridge.pready_q", 0, 1),
    ("u_apb_bridge.pslverr_q", 0, 1),
]

# The register's name is the instance name without the cell suffix that
# synthesis adds ($_DFF_P_, $_SDFF_PP0_ and the like).
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

rows = []
found = {pattern: 0 for pattern, _, _ in POINTS}
with open(args.top_chains) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        name = SUFFIX.sub("", row["instance"])
        for pattern, reset_value, release_value in POINTS:
            if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")):
                rows.append((int(row["chain"]), int(row["position"]), reset_value, release_value, name))
                found[pattern] += 1
                break

missing = [pattern for pattern, count in found.items() if count == 0]
if missing:
    sys.exit(f"netsim bypass points: FAIL, no register matches {', '.join(missing)}")

with open(args.out, "w") as out:
    for port, position, reset_value, release_value, name in sorted(rows):
        out.write(f"{port} {position} {reset_value} {release_value} {name}\n")
synchronizers = sum(1 for row in rows if row[4].endswith(".hold_n"))
print(f"netsim bypass points: {len(rows)} registers behind {synchronizers} reset synchronizers, written to {args.out}")
