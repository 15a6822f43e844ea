#!/usr/bin/env python3
"""Fault list whose map bits are one place off, which the BIST check must refuse."""
import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--faults", required=True, help="a good fault list")
parser.add_argument("--macros", type=int, default=22, help="macros at the level")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# keep the first two macros and claim the next map bit for each
rows = [line.split(maxsplit=1) for line in open(args.faults) if line.strip()][:2]
with open(args.out, "w") as out:
    for number, instance in rows:
        out.write(f"{(int(number) + 1) % args.macros} {instance.strip()}\n")
        print(f"Bad case: {instance.strip()} expected on map bit {(int(number) + 1) % args.macros}, "
              f"not {number}")
