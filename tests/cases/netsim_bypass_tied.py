#!/usr/bin/env python3
"""Copy of the top's netlist in which no reset synchronizer is bypassed in test mode."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_netlist import rewire  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# find every bypass multiplexer (an AO22 whose A side passes the port reset)
text = pathlib.Path(args.netlist).read_text()
muxes = re.findall(r"^\s*AO22\w+\s+\\(\S+\.u_bypass_mux)\s", text, flags=re.MULTILINE)
if not muxes:
    sys.exit("Bad case: no reset synchronizer bypass found")

# Tie the select low on both sides, so each synchronizer's own output
# drives its reset whatever test_mode holds.
for mux in muxes:
    text = rewire(text, mux, "A1", "1'b0")
    text = rewire(text, mux, "B1", "1'b1")
    print(f"Bad case: {mux} passes the synchronizer's output with test_mode high")
pathlib.Path(args.out).write_text(text)
print(f"Bad case: {len(muxes)} bypasses tied, in {args.out}")
