#!/usr/bin/env python3
"""Macros to inject a fault into, taken from the hand-off's BIST map."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--map", required=True, help="BIST map of the hand-off (CSV)")
parser.add_argument("--level", required=True, choices=["hjp_partition", "hjp_top"])
parser.add_argument("--macros", default="61",
                    help="macro numbers, comma-separated, or 'all'; at the partition, the number within it")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.map) as stream:
    entries = list(csv.DictReader(line for line in stream if not line.startswith("#")))
if not entries:
    sys.exit(f"netsim faults: {args.map} holds no macros")

# At the partition, the entries of partition 0 give the instance names inside it.
if args.level == "hjp_partition":
    rows = []
    for entry in entries:
        if int(entry["partition"]) != 0:
            continue
        prefix, _, inner = entry["instance"].partition(".")
        rows.append((int(entry["macro"]), inner))
else:
    rows = [(int(entry["macro"]), entry["instance"]) for entry in entries]

if args.macros != "all":
    wanted = [int(number) for number in args.macros.split(",")]
    known = dict(rows)
    missing = [number for number in wanted if number not in known]
    if missing:
        sys.exit(f"netsim faults: macros {missing} are not in the {args.level} map")
    rows = [(number, known[number]) for number in wanted]

with open(args.out, "w") as out:
    for number, instance in rows:
        out.write(f"{number} {instance}\n")
print(f"netsim faults: {len(rows)} macros for {args.level}, written to {args.out}")
