#!/usr/bin/env python3
# Gate a check's log on the pending list

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of a check that prints PASS and FAIL lines")
    parser.add_argument("--prefix", required=True, help="pending key of an item is PREFIX-ITEM")
    parser.add_argument("--done", required=True, help="pattern of the line that closes a complete run")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # read the pending keys
    keys = set()
    with open(args.pending) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])

    # judge each failed item
    failures = 0
    passed = 0
    complete = False
    with open(args.log) as log:
        for line in log:
            if re.search(args.done, line):
                complete = True
            match = re.match(r"(PASS|FAIL) (\S+?):", line)
            if not match:
                continue
            if match.group(1) == "PASS":
                passed += 1
                continue
            key = f"{args.prefix}-{match.group(2)}"
            if key in keys:
                print(f"OPEN {match.group(2)}: listed as {key}")
            else:
                print(f"FAIL {match.group(2)}: not listed as {key} in {args.pending}")
                failures += 1
    if not complete:
        print(f"FAIL {args.log}: the run did not finish (no line matching '{args.done}')")
        failures += 1
    if passed + failures == 0 and complete:
        print(f"FAIL {args.log}: no item was judged")
        failures += 1
    print(f"{args.prefix}: {'FAIL' if failures else 'PASS'}, {failures} unlisted failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
