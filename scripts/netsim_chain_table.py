#!/usr/bin/env python3
"""Expected length and inversion of each chain at a level's scan ports."""
import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--partition-chains", required=True, help="the partition's stitch table")
parser.add_argument("--top-chains", help="the top's stitch table; the partitions then take the low ports")
parser.add_argument("--partitions", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Every stage has only an inverted output, so a chain inverts when its length is odd.
INVERTING_ONLY = re.compile(r"^(SDFH|DFFASRHQN)")


def read(path):
    chains = collections.defaultdict(int)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if not INVERTING_ONLY.match(row["master"]):
                sys.exit(f"netsim chain table: {row['instance']} ({row['master']}) is not a known scan stage")
            chains[int(row["chain"])] += 1
    return dict(chains)


partition = read(args.partition_chains)
rows = []
if args.top_chains:
    count = len(partition)
    for copy in range(args.partitions):
        for chain, length in sorted(partition.items()):
            rows.append((copy * count + chain, length))
    rows += sorted(read(args.top_chains).items())
else:
    rows = sorted(partition.items())

with open(args.out, "w") as out:
    for port, length in rows:
        out.write(f"{port} {length} {length % 2}\n")
print(f"netsim chain table: {len(rows)} chains, {min(r[1] for r in rows)} to {max(r[1] for r in rows)} "
      f"flip-flops, written to {args.out}")
