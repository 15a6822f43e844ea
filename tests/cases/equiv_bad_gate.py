#!/usr/bin/env python3
"""Netlist copy with one gate of the top's own logic changed."""
import argparse
import re
import sys
from collections import deque

SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
         "AND3x1": "OR3x1", "OR3x1": "AND3x1"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SKIPPED_PINS = {"CLK", "SE", "SI", "ENA"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--port", default="apb_prdata[0]",
                    help="functional output whose fan-in cone is searched")
args = parser.parse_args()

text = open(args.netlist).read()
instance_re = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\(([^(){}]*)\)")

# map each net to its driving cell
drivers = {}
cells = {}
for match in instance_re.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    if "{" in body:
        continue
    pins = {pin: net.strip() for pin, net in pin_re.findall(body)}
    cells[name] = (master, pins, match.start(1))
    for pin, net in pins.items():
        if pin in OUTPUT_PINS and net:
            drivers[net] = name
print(f"equiv_bad_gate: {len(cells)} cells read")

# walk back from the port to the nearest gate with a swap
seen = set()
queue = deque([args.port])
chosen = None
while queue and chosen is None:
    net = queue.popleft()
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    name = drivers[net]
    master, pins, _ = cells[name]
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base in SWAPS:
        chosen = name
        break
    for pin, source in pins.items():
        if pin not in OUTPUT_PINS and pin not in SKIPPED_PINS:
            queue.append(source)
if chosen is None:
    sys.exit(f"equiv_bad_gate: no gate to change in the cone of {args.port}")

# change the master of that one instance
master, pins, start = cells[chosen]
base = re.sub(r"_ASAP7_75t_\w+$", "", master)
new_master = SWAPS[base] + master[len(base):]
text = text[:start] + new_master + text[start + len(master):]
with open(args.out, "w") as out:
    out.write(text)
print(f"equiv_bad_gate: {chosen} changed from {master} to {new_master} in the cone of {args.port}")
