#!/usr/bin/env python3
"""Cell models for netlist simulation, one file a threshold voltage."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--out", required=True, help="folder for the generated models")
parser.add_argument("--skip", action="append", default=[],
                    help="cell that the project models itself (may repeat)")
args = parser.parse_args()

kit = pathlib.Path(args.kit)
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# read the kit's models
sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
missing = [str(path) for path in sources if not path.is_file()]
if missing or len(sources) < 2:
    sys.exit(f"netsim cells: kit models missing: {missing or kit}")
text = "\n".join(path.read_text() for path in sources)

# The kit ships RVT models only, and the LVT and SLVT cells differ from them
# in timing alone, so each flavour is the RVT text under its own suffix.
module_pattern = re.compile(r"^module\s+(\w+).*?^endmodule", re.M | re.S)
skipped = set(args.skip)
list_lines = []
for suffix in ("R", "L", "SL"):
    flavour = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
    removed = []

    # drop the cells that the project models itself
    def keep(match):
        if match.group(1) in skipped:
            removed.append(match.group(1))
            return ""
        return match.group(0)

    flavour = module_pattern.sub(keep, flavour)
    path = out / f"asap7_cells_{suffix}.v"
    path.write_text(flavour)
    list_lines.append(str(path))
    count = len(module_pattern.findall(flavour))
    print(f"netsim cells: {path} with {count} cells" + (f", without {' '.join(removed)}" if removed else ""))

(out / "cells.f").write_text("\n".join(list_lines) + "\n")
