#!/usr/bin/env python3
# Routed design gate for CI

import argparse
import fnmatch
import re
import sys


def read_pending(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, wanted):
    return any(fnmatch.fnmatchcase(key, pattern) or fnmatch.fnmatchcase(pattern, key)
               for key in keys for pattern in wanted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--route", required=True, help="route.rpt of the route stage")
    parser.add_argument("--slack", required=True, help="slack.rpt of the final stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    failures = 0
    keys = read_pending(args.pending)

    # router markers, antenna faults, unrouted nets and wiring faults
    print(f"Checking the routed {args.level}")
    with open(args.route) as report:
        text = report.read()
    counts = {}
    for name in ("router markers", "antenna faults", "unrouted nets", "wiring faults"):
        match = re.search(rf"{name} (\S+?)(,|\s|$)", text)
        counts[name] = match.group(1) if match else None
    for name, value in counts.items():
        if value is None:
            print(f"FAIL route/{name}: not in {args.route}")
            failures += 1
        elif not value.isdigit():
            print(f"FAIL route/{name}: '{value}' is no count")
            failures += 1
        elif int(value) > 0:
            print(f"FAIL route/{name}: {value}")
            failures += 1
        else:
            print(f"PASS route/{name}: 0")

    # negative slack must stand in the pending list
    seen = 0
    with open(args.slack) as report:
        for line in report:
            match = re.match(r"(\w+)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ps", line)
            if not match:
                continue
            seen += 1
            corner, side, wns = match.group(1), match.group(2), float(match.group(3))
            item = f"slack/{side}/{corner}"
            if wns >= 0:
                print(f"PASS {item}: {wns:+.1f} ps")
                continue
            wanted = [f"{args.level}:slack", f"{args.level}:slack:{side}/*", f"{args.level}-route-{side}"]
            if listed(keys, wanted):
                print(f"OPEN {item}: {wns:+.1f} ps, listed in {args.pending}")
            else:
                print(f"FAIL {item}: {wns:+.1f} ps and not listed in {args.pending}")
                failures += 1
    if seen == 0:
        print(f"FAIL slack: no corner in {args.slack}")
        failures += 1

    print(f"{args.level}: {'FAIL' if failures else 'PASS'}, {failures} failing items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
