#!/usr/bin/env python3
"""Stand-alone SDC check"""
import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--sdc", required=True, help="the written constraints")
parser.add_argument("--record", required=True, help="slack of the original constraints, one figure a line")
parser.add_argument("--log", required=True)
parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
parser.add_argument("--timeout", type=int, default=1800, help="s")
parser.add_argument("command", nargs=argparse.REMAINDER, help="-- timing session that prints the figures")
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
problems = []


def fail(message):
    problems.append(message)
    if len(problems) <= 20:
        print(f"FAIL {args.sdc}: {message}", flush=True)


# read the text for what the sign-off's helpers would need
HELPERS = r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::\w+)\b"
with open(args.sdc) as stream:
    for number, line in enumerate(stream, 1):
        code = line.split("#", 1)[0]
        # names in braces are taken literally, dollar signs included
        unbraced = re.sub(r"\{[^{}]*\}", "{}", code)
        if re.match(r"\s*source\b", code):
            fail(f"line {number} sources a file: {line.strip()}")
        if re.search(HELPERS, code):
            fail(f"line {number} calls a helper: {line.strip()}")
        if "$" in unbraced:
            fail(f"line {number} reads a variable: {line.strip()}")
print(f"handoff sdc check: {args.sdc} read, {len(problems)} text problems", flush=True)

# time the level with the written file
figures = {}
try:
    with open(args.log, "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if run.returncode != 0:
        fail(f"the timing session ended with exit {run.returncode}, see {args.log}")
except subprocess.TimeoutExpired:
    fail(f"the timing session ran past {args.timeout} s")
with open(args.log) as log:
    for line in log:
        found = re.match(r"handoff sdc check: \S+ \S+ \S+ (.*)", line)
        if found:
            figures = dict(item.split(" ") for item in found.group(1).split(", "))
if not figures:
    fail(f"the timing session printed no slack, see {args.log}")

# compare with the original
with open(args.record) as stream:
    original = dict(line.split() for line in stream if line.strip())
for name, value in original.items():
    written = figures.get(name)
    if written is None:
        if figures:
            fail(f"{name}: no figure from the written file")
        continue
    if value == "none" or written == "none":
        if value != written:
            fail(f"{name}: {written} with the written file, {value} with the original")
        continue
    gap = abs(float(written) - float(value))
    if gap > args.tolerance:
        fail(f"{name}: {written} ps with the written file, {value} ps with the original")
    else:
        print(f"handoff sdc check: {name} {written} ps, original {value} ps")

if problems:
    print(f"handoff sdc check: FAIL {args.sdc} ({len(problems)} problems)")
    sys.exit(1)
print(f"handoff sdc check: PASS {args.sdc}")
