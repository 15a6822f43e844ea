#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two flip-flops swapped."""
import argparse
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_netlist import pin_text, rewire  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the level's stitch table")
parser.add_argument("--out", required=True)
parser.add_argument("--first", default="2:100", help="chain:position of one flip-flop")
parser.add_argument("--second", default="5:300", help="chain:position of the other")
args = parser.parse_args()

# find both flip-flops in the stitch table
places = {}
with open(args.chains) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        places[f"{row['chain']}:{row['position']}"] = row["instance"]
first, second = places[args.first], places[args.second]

# swap their scan inputs
text = pathlib.Path(args.netlist).read_text()
first_net, second_net = pin_text(text, first, "SI"), pin_text(text, second, "SI")
text = rewire(text, first, "SI", second_net)
text = rewire(text, second, "SI", first_net)
pathlib.Path(args.out).write_text(text)

# After the swap, each scan input runs to the other chain's tail.
lengths = {}
for key in places:
    chain = key.split(":")[0]
    lengths[chain] = lengths.get(chain, 0) + 1
(chain_a, position_a), (chain_b, position_b) = (map(int, key.split(":")) for key in (args.first, args.second))
print(f"Bad case: scan inputs of {first} (chain {chain_a}) and {second} (chain {chain_b}) swapped in {args.out}")
print(f"Bad case: scan_in[{chain_a}] now reaches scan_out[{chain_b}] through "
      f"{position_a + lengths[str(chain_b)] - position_b} flip-flops, and scan_in[{chain_b}] reaches "
      f"scan_out[{chain_a}] through {position_b + lengths[str(chain_a)] - position_a}")
