"""Keep-out check of the routed top"""

import argparse
import re
import sys


def read_box(areas):
    with open(areas) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "keepout":
                return [float(value) for value in fields[1:]]
    sys.exit(f"keepout: no keep-out in {areas}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--areas", required=True)
    parser.add_argument("--layers", required=True, help="blocked layers, comma separated")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    layers = set(args.layers.split(","))
    box_um = read_box(args.areas)

    # read the units, components and wires
    # A segment counts by its centre line, widened by half its width where
    # the DEF gives one, and a via by its point on the layer of the wire.
    unit = 1000
    box = None
    section = None
    net = None
    layer = None
    width = 0
    cells = []
    shapes = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    print(f"keepout: reading {args.def_file}")
    with open(args.def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                unit = int(text.split()[3])
                box = [round(value * unit) for value in box_um]
                continue
            if text.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and "PLACED" in text or section == "COMPONENTS" and "FIXED" in text:
                match = re.search(r"-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match and box and box[0] <= int(match.group(3)) < box[2] and box[1] <= int(match.group(4)) < box[3]:
                    cells.append(match.group(1))
                continue
            if section not in ("NETS", "SPECIALNETS"):
                continue
            if text.startswith("- "):
                net = text.split()[1]
            words = text.replace(";", " ").split()
            for key in ("ROUTED", "FIXED", "COVER", "NEW"):
                if key in words:
                    at = words.index(key)
                    layer = words[at + 1]
                    width = 0
                    if section == "SPECIALNETS" and at + 2 < len(words) and words[at + 2].isdigit():
                        width = int(words[at + 2])
            if layer not in layers:
                continue
            points = point.findall(text)
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None:
                    half = width // 2
                    shape = [min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half]
                    if shape[0] == shape[2]:
                        shape[2] += 1
                    if shape[1] == shape[3]:
                        shape[3] += 1
                    if overlaps(shape, box):
                        shapes.append((net, layer, shape))
                last = (x, y)
            if len(points) == 1 and last is not None and box[0] <= last[0] < box[2] and box[1] <= last[1] < box[3]:
                shapes.append((net, layer, [last[0], last[1], last[0], last[1]]))

    # write the findings
    with open(args.report, "w") as out:
        out.write("keep-out %.3f %.3f %.3f %.3f um on %s: %d cells, %d wire shapes\n"
                  % (*box_um, args.layers, len(cells), len(shapes)))
        for name in cells:
            out.write(f"cell {name}\n")
        for name, layer, shape in shapes:
            out.write("wire %s %s %s\n" % (name, layer, " ".join("%.3f" % (value / unit) for value in shape)))
    print(f"keepout: {len(cells)} cells and {len(shapes)} wire shapes in the keep-out, see {args.report}")
    return 1 if cells or shapes else 0


if __name__ == "__main__":
    sys.exit(main())
