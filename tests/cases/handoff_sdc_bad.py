#!/usr/bin/env python3
"""Bad stand-alone SDC files"""
import pathlib
import re
import sys

good, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
text = good.read_text()

# source the sign-off's helper and call it for the first port delay
first = re.search(r"-reference_pin \[get_pins \{[^}]+\}\]", text)
if first is None:
    sys.exit("sdc bad: no reference pin to replace")
helper = "source /opt/signoff/sdc.tcl\n" + text[:first.start()] + "{*}[lrange [at_mean_arrival core_clk] 2 end]" \
    + text[first.end():]
(out / "helper.sdc").write_text(helper)
print(f"sdc bad: {out / 'helper.sdc'} sources the helper")


# add 50 ps to every late input delay
def later(match):
    return f"set_input_delay {float(match.group(1)) + 50:.4f}{match.group(2)}"


moved, count = re.subn(r"^set_input_delay ([-0-9.]+)( .* -max .*)$", later, text, flags=re.M)
if count == 0:
    sys.exit("sdc bad: no late input delay to move")
(out / "moved.sdc").write_text(moved)
print(f"sdc bad: {out / 'moved.sdc'} has {count} late input delays 50 ps later")
