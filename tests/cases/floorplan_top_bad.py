#!/usr/bin/env python3
"""Bad placed top for the floorplan check."""

import re
import sys

# Each fault and the check item that must fail on it
FAULTS = [
    ("the east partition u_part1 placed unmirrored", "partitions/orientation"),
    ("u_part0 moved 5 um north, widening the west channel to about 15 um", "channels/width"),
    ("a buffer moved into the keep-out", "keepout/cells"),
    ("an M5 strap drawn across the keep-out", "keepout/routing"),
    ("rout_data[0] moved to the west edge", "pins/edge"),
    ("the scan input of one chain flip-flop cut", "chains/top"),
    ("a near-stage register of the table-load distributor moved to the middle of the spine", "load_dist/cluster"),
]


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = text.index(f"\nEND {name}", start.end())
    return start.end(), end


def main():
    if sys.argv[1:] == ["--items"]:
        print(" ".join(item for _, item in FAULTS))
        return 0
    good, bad = sys.argv[1], sys.argv[2]
    text = open(good).read()
    print(f"Bad case: reading {good}")

    # unmirror the north-east partition and move the north-west one up
    text, count = re.subn(r"(- u_part1 hjp_partition \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text)
    assert count == 1, "u_part1 not found"

    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 5000}{match.group(3)}"
    text, count = re.subn(r"(- u_part0 hjp_partition \+ \w+ \( -?\d+ )(-?\d+)( \) )", shift, text)
    assert count == 1, "u_part0 not found"

    # find the keep-out
    begin, end = section(text, "BLOCKAGES")
    keepout = None
    for match in re.finditer(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text[begin:end]):
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        if y0 == 0 and x1 - x0 == 45000:
            keepout = (x0, y0, x1, y1)
    assert keepout, "no keep-out blockage"
    middle_x = (keepout[0] + keepout[2]) // 2
    middle_y = (keepout[1] + keepout[3]) // 2

    # move a buffer into the keep-out
    text, count = re.subn(r"(- \S+ BUF\w+ \+ PLACED \( )-?\d+ -?\d+( \) )", rf"\g<1>{middle_x} {middle_y}\2", text, count=1)
    assert count == 1, "no placed buffer"

    # draw a strap across the keep-out
    strap = f"+ ROUTED M5 120 + SHAPE STRIPE ( {middle_x} {keepout[1]} ) ( {middle_x} {keepout[3]} ) NEW "
    text, count = re.subn(r"\+ ROUTED ", strap, text, count=1)
    assert count == 1, "no special route"

    # move a row output pin to the west edge
    text, count = re.subn(r"(- rout_data\[0\] \+ NET rout_data\[0\].*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))",
                          r"\g<1>0 20000\2", text, count=1, flags=re.S)
    assert count == 1, "no rout_data[0] pin"

    # cut the scan input of one chain flip-flop
    begin, end = section(text, "NETS")
    nets = text[begin:end]
    cut = re.sub(r" \( \S+ SI \)", "", nets, count=1)
    assert cut != nets, "no scan input in the nets"
    text = text[:begin] + cut + text[end:]

    # move a near-stage register of the distributor away from the table-load pins
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    middle = f"{int(die.group(3)) // 2} {int(die.group(4)) // 2}"
    text, count = re.subn(r"(- u_load_dist\.g_part\\\[2\\\]\.u_near\.down_data\S* \S+ \+ PLACED \( )-?\d+ -?\d+( \) )",
                          rf"\g<1>{middle}\2", text, count=1)
    assert count == 1, "no near-stage register of the distributor"

    with open(bad, "w") as out:
        out.write(text)
    for fault, item in FAULTS:
        print(f"Bad case: {fault} ({item})")
    print(f"Bad case: wrote {bad}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
