#!/usr/bin/env python3
"""Copy of a netlist in which the flip-flop behind an output never sees its reset."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_netlist import LINK_CELLS, Netlist, pin_text, read_pin_directions, rewire  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
parser.add_argument("--port", default="rin_credit")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# find the flip-flop that drives the port through buffers and inverters
netlist = Netlist(args.netlist)
netlist.connect(read_pin_directions(args.models))
net = args.port
flop = None
for _ in range(32):
    driver, _pin = netlist.drivers[net]
    if driver == "port":
        break
    master = netlist.master(driver)
    if master.startswith("SDFH"):
        flop = driver
        break
    if not LINK_CELLS.match(master):
        break
    net = netlist.pin_net(driver, "A")
if flop is None:
    sys.exit(f"Bad case: no flip-flop found behind {args.port}")

# Feed the flip-flop its own output, so the reset term in its D logic is cut
# and it keeps the unknown value it starts with.
text = pathlib.Path(args.netlist).read_text()
text = rewire(text, flop, "D", pin_text(text, flop, "QN"))
pathlib.Path(args.out).write_text(text)
print(f"Bad case: {flop} behind {args.port} takes its own output as D, so its reset is cut, in {args.out}")
