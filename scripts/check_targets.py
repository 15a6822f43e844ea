#!/usr/bin/env python3
"""Target check of a level's final layout, scan chains and sign-off figures."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan_top import def_statements, overlaps, read_lef_sizes

ROOT = Path(__file__).resolve().parent.parent

# targets of the specification
SLVT_MAX_PCT = 28.0
UTILIZATION_PCT = 62.0
# The final layout, with the tree and the hold cells, is held within one point of the target.
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX = 10.0
KEEPOUT_LAYERS = {f"M{number}" for number in range(1, 8)}
CHAIN_MAX = 1600
# Chains of one clock stay within this share of their mean length.
CHAIN_BALANCE_PCT = 5.0
IR_TOTAL_PCT = 3.0
IR_FIGURE = "ir_drop_pct"
EPSILON = 0.005

ITEMS = {
    "hjp_partition": ["slvt", "utilization", "layers", "timing", "chains"],
    "hjp_top": ["slvt", "channels", "keepout", "layers", "ir", "chains"],
}
SETTINGS = {"hjp_partition": "flow/hjp_partition.tcl", "hjp_top": "flow/hjp_top/settings.tcl"}

results = {"pass": 0, "fail": 0}


def report(item, ok, figure, limit):
    results["pass" if ok else "fail"] += 1
    if ok:
        print(f"PASS {item}: {figure}", flush=True)
    else:
        print(f"FAIL {item}: {figure} ({limit})", flush=True)


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def layer_span(layers):
    numbers = sorted({metal(layer) for layer in layers if metal(layer) is not None})
    return " ".join(f"M{number}" for number in numbers) or "no metal"


# readers

def tcl_arrays(files):
    """Arrays that a set of Tcl settings files define, as {'name(key)': value}."""
    script = "".join(f"source {{{path}}}\n" for path in files)
    script += ("foreach name [info vars] {\n"
               "    if {[array exists $name]} {\n"
               "        foreach {key value} [array get $name] {\n"
               "            puts [format \"%s(%s)\\t%s\" $name $key [string map {\\n { } \\t { }} $value]]\n"
               "        }\n"
               "    }\n"
               "}\n")
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if run.returncode != 0:
        raise OSError(f"tclsh could not read {' '.join(files)}: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    return values


def read_lef_details(paths):
    """Classes of the LEF macros, the site size, the layers of each named via and the
    default width of each routing layer."""
    classes = {}
    site = None
    vias = {}
    widths = {}
    for path in paths:
        macro = None
        via = None
        layer = None
        tech_layer = None
        in_site = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None:
                    in_site = True
                elif words[0] == "LAYER" and len(words) == 2 and macro is None and via is None and tech_layer is None:
                    tech_layer = words[1]
                elif tech_layer and words[0] == "WIDTH" and tech_layer not in widths:
                    widths[tech_layer] = float(words[1])
                elif words[0] == "VIA" and macro is None and len(words) > 1:
                    via = words[1]
                    vias[via] = []
                elif in_site and words[0] == "SIZE":
                    site = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:3])
                elif via and words[0] == "LAYER":
                    layer = words[1]
                elif via and layer and words[0] == "RECT":
                    vias[via].append((layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == tech_layer:
                        tech_layer = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == via:
                        via = None
                        layer = None
                    elif in_site:
                        in_site = False
    return classes, site, vias, widths


def def_vias(path, unit):
    """Boxes of the vias that the DEF defines, by layer, in um around the via's point."""
    vias = {}
    for words in def_statements(path, "VIAS"):
        name = words[1]
        shapes = []
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "RECT":
                box = [float(words[index + offset]) / unit for offset in (3, 4, 7, 8)]
                shapes.append((words[index + 1], tuple(box)))
                index += 10
                continue
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                values = []
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    values.append(words[index])
                    index += 1
                fields[key] = values
                continue
            index += 1
        if "LAYERS" in fields and "CUTSIZE" in fields:
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            cut_width, cut_height = (float(value) / unit for value in fields["CUTSIZE"])
            space_x, space_y = (float(value) / unit for value in fields.get("CUTSPACING", ["0", "0"]))
            enclosure = [float(value) / unit for value in fields.get("ENCLOSURE", ["0"] * 4)]
            origin = [float(value) / unit for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [float(value) / unit for value in fields.get("OFFSET", ["0"] * 4)]
            half_x = (columns * cut_width + (columns - 1) * space_x) / 2
            half_y = (rows * cut_height + (rows - 1) * space_y) / 2
            bottom, cut, top = fields["LAYERS"][:3]
            for layer, extra, shift in ((bottom, enclosure[0:2], offset[0:2]), (cut, (0.0, 0.0), (0.0, 0.0)),
                                        (top, enclosure[2:4], offset[2:4])):
                x = origin[0] + shift[0]
                y = origin[1] + shift[1]
                shapes.append((layer, (x - half_x - extra[0], y - half_y - extra[1],
                                       x + half_x + extra[0], y + half_y + extra[1])))
        vias[name] = shapes
    return vias


def route_geometry(words, unit, vias, widths):
    """Yield (layer, box, kind) for each wire, patch and via layer of one net statement, in um.
    A wire without a width of its own takes its layer's default width."""
    layer = None
    width = 0.0
    last = None
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            if word == "SHIELD":
                index += 1
            layer = words[index + 1]
            width = widths.get(layer, 0.0)
            last = None
            index += 2
            if index < count and re.fullmatch(r"\d+", words[index]):
                width = float(words[index]) / unit
                index += 1
            continue
        if word == "RECT" and index + 1 < count and words[index + 1] == "(" and last is not None:
            dx0, dy0, dx1, dy1 = (float(words[index + offset]) / unit for offset in (2, 3, 4, 5))
            yield layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), "patch"
            index += 7
            continue
        if word in ("RECT", "POLYGON") and index + 1 < count and words[index + 1] != "(":
            shape_layer = words[index + 1]
            points = []
            index += 2
            while index < count and words[index] == "(":
                points.append((float(words[index + 1]) / unit, float(words[index + 2]) / unit))
                index += 4
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            if points:
                yield shape_layer, (min(xs), min(ys), max(xs), max(ys)), "wire"
            continue
        if word in ("(", "VIRTUAL") and layer is not None:
            virtual = word == "VIRTUAL"
            if virtual:
                index += 1
            close = words.index(")", index)
            x_text, y_text = words[index + 1], words[index + 2]
            x = last[0] if x_text == "*" else float(x_text) / unit
            y = last[1] if y_text == "*" else float(y_text) / unit
            if last is not None and not virtual and (x, y) != last:
                half = width / 2
                yield layer, (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half), "wire"
            last = (x, y)
            index = close + 1
            continue
        if last is not None and word in vias:
            for via_layer, box in vias[word]:
                yield via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]), "via"
        index += 1


def transform(box, location, orientation):
    """Box of a pin shape placed at a location with an orientation."""
    corners = [(box[0], box[1]), (box[2], box[3])]
    turned = []
    for x, y in corners:
        x, y = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]
        turned.append((x + location[0], y + location[1]))
    xs = [point[0] for point in turned]
    ys = [point[1] for point in turned]
    return (min(xs), min(ys), max(xs), max(ys))


def def_header(path):
    """Units, die and row statements of a DEF, from the lines ahead of its components."""
    header = {"unit": None, "die": None, "rows": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                header["unit"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                header["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                header["rows"].append(words)
            elif words[0] == "COMPONENTS":
                break
    if header["unit"] is None or header["die"] is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    header["die"] = tuple(value / header["unit"] for value in header["die"])
    return header


def read_layout(path, sizes, site, tech_vias, widths, window=None):
    """Instances, rows, pins and wires of a DEF. Wires are kept by layer, and in full only
    where they touch the window."""
    layout = def_header(path)
    layout.update({"components": {}, "pins": [], "signal_layers": defaultdict(set), "supply_layers": defaultdict(set),
                   "supply_wires": defaultdict(lambda: defaultdict(list)), "in_window": []})
    unit = layout["unit"]

    rows = []
    for words in layout["rows"]:
        x, y = float(words[3]) / unit, float(words[4]) / unit
        columns, lines = int(words[7]), int(words[9])
        step_x = float(words[11]) / unit if words[10] == "STEP" and float(words[11]) else site[0]
        step_y = float(words[12]) / unit if words[10] == "STEP" and float(words[12]) else site[1]
        rows.append((x, y, x + max(columns - 1, 0) * step_x + site[0], y + max(lines - 1, 0) * step_y + site[1]))
    layout["rows"] = rows

    vias = dict(tech_vias)
    vias.update(def_vias(path, unit))

    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        box = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y = float(words[index + 2]) / unit, float(words[index + 3]) / unit
                orientation = words[index + 5]
                width, height = sizes.get(master, (0.0, 0.0))
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
        layout["components"][name] = (master, box)
    unknown = sorted({master for master, box in layout["components"].values() if master not in sizes})
    if unknown:
        raise ValueError(f"{len(unknown)} masters of {path} are in no LEF file, such as {unknown[0]}")

    for words in def_statements(path, "PINS"):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        net = words[words.index("NET") + 1] if "NET" in words else name
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                shapes = []
            elif word == "LAYER":
                layer = words[index + 1]
                start = words.index("(", index)
                box = [float(words[start + offset]) / unit for offset in (1, 2, 5, 6)]
                shapes.append((layer, tuple(box)))
                index = start + 8
                continue
            elif word == "POLYGON":
                layer = words[index + 1]
                start = words.index("(", index)
                points = []
                while start < len(words) and words[start] == "(":
                    points.append((float(words[start + 1]) / unit, float(words[start + 2]) / unit))
                    start += 4
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = start
                continue
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (float(words[index + 2]) / unit, float(words[index + 3]) / unit)
                orientation = words[index + 5]
                for layer, box in shapes:
                    layout["pins"].append((name, net, use, layer, transform(box, location, orientation)))
                shapes = []
                index += 6
                continue
            index += 1
        for layer, box in shapes:
            layout["pins"].append((name, net, use, layer, None))

    for section in ("SPECIALNETS", "NETS"):
        for words in def_statements(path, section):
            net = words[1]
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            supply = use in ("POWER", "GROUND")
            for layer, box, kind in route_geometry(words, unit, vias, widths):
                if supply:
                    layout["supply_layers"][net].add(layer)
                    if kind == "wire":
                        layout["supply_wires"][net][layer].append(box)
                else:
                    layout["signal_layers"][layer].add(net)
                if window and overlaps(box, window):
                    layout["in_window"].append((net, layer, box))

    layout["placement_blockages"] = []
    for words in def_statements(path, "BLOCKAGES"):
        if words[1] == "PLACEMENT":
            for index, word in enumerate(words):
                if word == "RECT":
                    layout["placement_blockages"].append(tuple(float(words[index + offset]) / unit for offset in (2, 3, 6, 7)))

    for words in def_statements(path, "FILLS"):
        if words[1] == "LAYER":
            layer = words[2]
            for index, word in enumerate(words):
                if word == "RECT":
                    box = tuple(float(words[index + offset]) / unit for offset in (2, 3, 6, 7))
                    if window and overlaps(box, window):
                        layout["in_window"].append(("fill", layer, box))
    return layout


# checks

def check_slvt(layout, classes, level):
    counts = Counter()
    areas = Counter()
    for name, (master, box) in layout["components"].items():
        kind = classes.get(master, "")
        if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
            continue
        match = re.search(r"_(SL|L|R)$", master)
        flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"
        counts[flavour] += 1
        if box:
            areas[flavour] += (box[2] - box[0]) * (box[3] - box[1])
    total = sum(counts.values())
    if not total:
        report("slvt", False, "no logic cells found", f"SLVT at most {SLVT_MAX_PCT:g}% of the cells")
        return
    share = 100.0 * counts["SLVT"] / total
    area_share = 100.0 * areas["SLVT"] / max(sum(areas.values()), EPSILON)
    mix = ", ".join(f"{flavour} {counts[flavour]:,}" for flavour in ("LVT", "RVT", "SLVT", "other") if counts[flavour])
    report("slvt", share <= SLVT_MAX_PCT,
           f"{level}: {counts['SLVT']:,} of {total:,} cells are SLVT, {share:.2f}% by count "
           f"({area_share:.2f}% by area; {mix}; fill, decap and taps left out)",
           f"at most {SLVT_MAX_PCT:g}% of the cells")


def check_utilization(layout, classes):
    rows = layout["rows"]
    if not rows:
        report("utilization", False, "the DEF has no rows, so the core is unknown", f"{UTILIZATION_PCT:g}%")
        return
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for name, (master, box) in layout["components"].items():
        kind = classes.get(master, "")
        if box is None or kind == "CORE SPACER":
            continue
        area = (box[2] - box[0]) * (box[3] - box[1])
        if kind.startswith("BLOCK"):
            macros += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
           f"(cells with taps {cells:.1f} um2, macros {macros:.1f} um2; fill and decap left out)",
           f"{UTILIZATION_PCT:g}% within {UTILIZATION_TOLERANCE:g} points")


def partition_boxes(layout, settings):
    master = settings["floorplan(partition_master)"]
    plan = settings["floorplan(partitions)"].split()
    boxes = {}
    for name, row, side, orientation in zip(plan[0::4], plan[1::4], plan[2::4], plan[3::4]):
        found = layout["components"].get(name)
        if found is None or found[0] != master or found[1] is None:
            raise ValueError(f"no placed {master} instance {name}")
        boxes[name] = (row, side, found[1])
    return boxes


def spine_edges(layout, settings, sizes):
    """West and east edges of the spine, where the floorplan puts the partitions' spine edges."""
    die = layout["die"]
    margin = float(settings["floorplan(core_margin)"])
    width = sizes[settings["floorplan(partition_master)"]][0]
    return die[0] + margin + width, die[2] - margin - width


def check_channels(layout, settings, sizes):
    boxes = partition_boxes(layout, settings)
    gaps = []
    for side in ("west", "east"):
        column = {row: box for row, part_side, box in boxes.values() if part_side == side}
        names = {row: name for name, (row, part_side, box) in boxes.items() if part_side == side}
        gap = column["north"][1] - column["south"][3]
        gaps.append((gap, f"{names['north']} to {names['south']} {gap:.3f} um"))
    ok = all(0 < gap <= CHANNEL_MAX + EPSILON for gap, _ in gaps)
    report("channels/partitions", ok, "; ".join(text for _, text in gaps), f"more than 0 and at most {CHANNEL_MAX:g} um")

    spine_west, spine_east = spine_edges(layout, settings, sizes)
    setbacks = []
    for name, (row, side, box) in boxes.items():
        setback = spine_west - box[2] if side == "west" else box[0] - spine_east
        setbacks.append((setback, f"{name} {setback:.3f} um"))
    widest = max(setback for setback, _ in setbacks)
    report("channels/spine", widest <= CHANNEL_MAX + EPSILON,
           f"partitions set back from the spine edges at x {spine_west:.3f} and {spine_east:.3f}: "
           + ", ".join(text for _, text in setbacks), f"at most {CHANNEL_MAX:g} um")


def keepout_box(layout, settings, sizes, site):
    spine_west, _ = spine_edges(layout, settings, sizes)
    die = layout["die"]
    west = spine_west + float(settings["floorplan(keepout_west_offset)"])
    west = site[0] * math.ceil(round(west / site[0], 6))
    return (west, die[1], west + float(settings["floorplan(keepout_width)"]), die[1] + float(settings["floorplan(keepout_height)"]))


def check_keepout(layout, keepout):
    where = f"keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}"

    # The layout's own blockage must lie where the settings put the keep-out, or the abstract
    # that sizes the partitions is not the one that the top was built with.
    matched = any(all(abs(a - b) < 0.01 for a, b in zip(box, keepout)) for box in layout["placement_blockages"])
    report("keepout/position", matched, f"{where} from the settings, "
           + ("matched by a placement blockage" if matched else f"matched by none of {len(layout['placement_blockages'])} placement blockages"),
           "the layout's keep-out blockage at the same place")

    inside = sorted(name for name, (master, box) in layout["components"].items() if box and overlaps(box, keepout))
    report("keepout/cells", not inside, f"{len(inside)} cells in the {where}" + (f", such as {inside[0]}" if inside else ""),
           "no cell")

    shapes = [(net, layer, box) for net, layer, box in layout["in_window"] if layer in KEEPOUT_LAYERS or
              re.fullmatch(r"V[1-6]", layer)]
    shapes += [(name, layer, box) for name, net, use, layer, box in layout["pins"]
               if box and (layer in KEEPOUT_LAYERS) and overlaps(box, keepout)]
    layers = Counter(layer for _, layer, _ in shapes)
    example = ""
    if shapes:
        net, layer, box = shapes[0]
        example = f", such as {net} on {layer} at {box[0]:.3f} {box[1]:.3f}"
    report("keepout/shapes", not shapes,
           f"{len(shapes)} wires, vias and pins on M1 to M7 in the {where}"
           + (" (" + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) + ")" if layers else "") + example,
           "none on M1 to M7")


def check_layers(layout, settings, level):
    signal_limit = settings["routing(max_layer)"]
    signal = defaultdict(set)
    for layer, nets in layout["signal_layers"].items():
        signal[layer] |= nets
    for name, net, use, layer, box in layout["pins"]:
        if use not in ("POWER", "GROUND"):
            signal[layer].add(name)
    high = sorted(layer for layer in signal if metal(layer) and metal(layer) > metal(signal_limit))
    example = f", such as {sorted(signal[high[0]])[0]} on {high[0]}" if high else ""
    report("layers/signal", not high, f"signal wires and pins on {layer_span(signal)}" + example,
           f"none above {signal_limit}, the level's routing layer")

    if level == "hjp_partition":
        supply_limit = settings["grid(pin_layer)"]
        grid_layers = []
    else:
        grid_layers = sorted({f"M{match.group(1)}" for key in settings
                              for match in [re.fullmatch(r"grid\(m(\d+)_width\)", key)] if match}, key=metal)
        supply_limit = grid_layers[-1]
    supply = set()
    for net, layers in layout["supply_layers"].items():
        supply |= set(layers)
    supply_pins = {layer for name, net, use, layer, box in layout["pins"] if use in ("POWER", "GROUND")}
    high = sorted(layer for layer in supply | supply_pins if metal(layer) and metal(layer) > metal(supply_limit))
    report("layers/supply", bool(supply) and not high, f"supply wires on {layer_span(supply)}, supply pins on {layer_span(supply_pins)}",
           f"none above {supply_limit}, the level's grid")

    if level == "hjp_partition":
        nets = defaultdict(set)
        for name, net, use, layer, box in layout["pins"]:
            if use in ("POWER", "GROUND"):
                nets[net].add(layer)
        ok = set(nets) >= {"VDD", "VSS"} and all(layers == {supply_limit} for layers in nets.values())
        report("layers/supply_pins", ok, "; ".join(f"{net} pins on {layer_span(layers)}" for net, layers in sorted(nets.items()))
               or "no supply pins", f"VDD and VSS pins on {supply_limit} only")
    else:
        die = layout["die"]
        texts = []
        ok = True
        mesh = grid_layers[-2:]
        for net in ("VDD", "VSS"):
            for layer in mesh:
                boxes = layout["supply_wires"].get(net, {}).get(layer, [])
                pitch = float(settings.get(f"grid(m{metal(layer)}_pitch)", 0))
                if boxes:
                    span = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                            max(box[2] for box in boxes), max(box[3] for box in boxes))
                    covered = (span[0] - die[0] <= pitch and span[1] - die[1] <= pitch and
                               die[2] - span[2] <= pitch and die[3] - span[3] <= pitch)
                else:
                    covered = False
                ok = ok and covered
                texts.append(f"{net} {layer} {len(boxes)} wires" + ("" if covered else ", short of the outline"))
        report("layers/grid", ok, "; ".join(texts), f"VDD and VSS meshes on {' and '.join(mesh)} over the whole outline")


def check_abstract(path, settings):
    sizes, pins = read_lef_sizes([path])
    master = "hjp_partition"
    if master not in pins:
        report("layers/abstract", False, f"no {master} in {path}", "the partition's abstract")
        return
    signal = {layer for pin, layer, box in pins[master] if pin not in ("VDD", "VSS")}
    supply = {layer for pin, layer, box in pins[master] if pin in ("VDD", "VSS")}
    limit = settings["routing(max_layer)"]
    pin_layer = settings["grid(pin_layer)"]
    ok = signal and all(metal(layer) and metal(layer) <= metal(limit) for layer in signal) and supply == {pin_layer}
    report("layers/abstract", ok, f"the abstract's signal pins on {layer_span(signal)}, supply pins on {layer_span(supply)}",
           f"signal pins up to {limit}, supply pins on {pin_layer}")


def check_chains(path):
    lengths = Counter()
    clocks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["chain", "position"]:
            raise ValueError(f"{path} does not begin with the chain map's header")
        clock_column = header.index("clock") if "clock" in header else None
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                continue
            lengths[fields[0]] += 1
            clocks[fields[0]] = fields[clock_column] if clock_column is not None else "all"
    if not lengths:
        report("chains/length", False, f"no chains in {path}", f"at most {CHAIN_MAX:,} flip-flops a chain")
        return
    chain, longest = max(lengths.items(), key=lambda entry: entry[1])
    report("chains/length", longest <= CHAIN_MAX, f"longest chain {chain} with {longest:,} of {sum(lengths.values()):,} flip-flops "
           f"on {len(lengths)} chains", f"at most {CHAIN_MAX:,} flip-flops a chain")

    # Chains of one clock are balanced; a clock with a single chain has nothing to balance.
    texts = []
    ok = True
    for clock in sorted(set(clocks.values())):
        members = [lengths[name] for name in lengths if clocks[name] == clock]
        mean = sum(members) / len(members)
        spread = max(abs(length - mean) for length in members)
        within = spread <= CHAIN_BALANCE_PCT / 100 * mean
        ok = ok and within
        label = "" if clock == "all" else f"{clock}: "
        texts.append(f"{label}{len(members)} chains of {min(members):,} to {max(members):,}, "
                     f"{100 * spread / mean:.2f}% from the mean of {mean:,.1f}")
    report("chains/balance", ok, "; ".join(texts), f"every chain within {CHAIN_BALANCE_PCT:g}% of its clock's mean")


def ir_figure(path, level):
    if not path or not Path(path).is_file():
        return None, f"{level}: no report {path}"
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return None, f"{level}: {path} cannot be read ({error})"
    if data.get("top") != level:
        return None, f"{level}: {path} is the report of {data.get('top')}"
    value = data.get("figures", {}).get(IR_FIGURE)
    if not isinstance(value, (int, float)):
        state = "not run" if "ir" in data.get("not_run", []) else "missing"
        return None, f"{level}: {IR_FIGURE} {state} in {path}"
    return float(value), f"{level} {value:.3f}%"


def check_ir(partition_report, top_report):
    figures = [ir_figure(partition_report, "hjp_partition"), ir_figure(top_report, "hjp_top")]
    texts = "; ".join(text for _, text in figures)
    if any(value is None for value, _ in figures):
        report("ir/total", False, f"not measured, {texts}", f"both levels' {IR_FIGURE} adding to at most {IR_TOTAL_PCT:g}%")
        return
    total = sum(value for value, _ in figures)
    report("ir/total", total <= IR_TOTAL_PCT + 1e-9, f"{total:.3f}% static drop in all ({texts})",
           f"at most {IR_TOTAL_PCT:g}% for both levels")


def check_timing(args):
    command = shlex.split(args.openroad) + [str(ROOT / "scripts/check_targets_timing.tcl")]
    environment = dict(os.environ, CHECK_DB=args.def_file, CHECK_SPEF=args.spef or "", CHECK_SDC=args.sdc)
    print(f"Checking the bank paths with {args.openroad}", flush=True)
    verdicts = Counter()
    log = open(args.timing_log, "w") if args.timing_log else None
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
    except OSError as error:
        report("timing", False, f"not measured, {args.openroad} cannot run ({error})", "a timing session")
        return
    for line in process.stdout:
        if log:
            log.write(line)
        if line.startswith(("PASS ", "FAIL ")):
            verdicts[line[:4]] += 1
            results["pass" if line.startswith("PASS") else "fail"] += 1
            print(line.rstrip(), flush=True)
        elif line.startswith("Checking"):
            print(line.rstrip(), flush=True)
    status = process.wait()
    if log:
        log.close()

    # A session that stopped early, or that passed both items and still failed, is a failure of its own.
    if verdicts["PASS"] + verdicts["FAIL"] == 0:
        report("timing", False, f"the timing session reported nothing and ended with status {status}", "both bank path items")
    elif status != 0 and not verdicts["FAIL"]:
        report("timing", False, f"the timing session ended with status {status}", "a complete timing session")
    elif status == 0 and verdicts["PASS"] < 2:
        report("timing", False, f"the timing session judged {verdicts['PASS']} of 2 items", "both bank path items")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(ITEMS))
    parser.add_argument("--def", dest="def_file", help="final DEF of the level")
    parser.add_argument("--settings", help="the level's layout settings (default: the flow's)")
    parser.add_argument("--part-lef", help="the partition's abstract, which the top places")
    parser.add_argument("--abstract", help="the partition's abstract to check")
    parser.add_argument("--spef", help="extracted parasitics at the slow corner")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/hjp_partition.sdc"))
    parser.add_argument("--openroad", default="openroad -exit -no_splash -threads 2")
    parser.add_argument("--timing-log", help="full log of the timing session")
    parser.add_argument("--chains", help="the level's chain map")
    parser.add_argument("--partition-report", help="sign-off report.json of the partition")
    parser.add_argument("--top-report", help="sign-off report.json of the top")
    parser.add_argument("--only", help="comma-separated items to check, of " + ", ".join(sorted({i for v in ITEMS.values() for i in v})))
    args = parser.parse_args()

    items = ITEMS[args.level]
    if args.only:
        chosen = args.only.split(",")
        unknown = [item for item in chosen if item not in items]
        if unknown:
            parser.error(f"{args.level} has no items {' '.join(unknown)}")
        items = [item for item in items if item in chosen]
    print(f"Checking {args.level}: {' '.join(items)}", flush=True)

    # read the kit, the settings and the layout
    layout_items = {"slvt", "utilization", "channels", "keepout", "layers"} & set(items)
    layout = None
    failure = None
    try:
        if layout_items:
            kit = tcl_arrays([str(ROOT / "flow/kit.tcl")])
            settings = tcl_arrays([args.settings or str(ROOT / SETTINGS[args.level])])
            lefs = [kit["kit(tech_lef)"]] + kit["kit(cell_lefs)"].split() + kit["kit(macro_lefs)"].split()
            if args.level == "hjp_top":
                if not args.part_lef:
                    raise ValueError("the top needs the partition's abstract (--part-lef)")
                lefs.append(args.part_lef)
            if not args.def_file:
                raise ValueError("no DEF given (--def)")
            sizes, _ = read_lef_sizes(lefs)
            classes, site, tech_vias, widths = read_lef_details(lefs)
            window = keepout_box(def_header(args.def_file), settings, sizes, site) if "keepout" in items else None
            print(f"Reading {args.def_file}", flush=True)
            layout = read_layout(args.def_file, sizes, site, tech_vias, widths, window)
            print(f"Read {len(layout['components']):,} instances, {len(layout['pins']):,} pin shapes and "
                  f"{sum(len(nets) for nets in layout['signal_layers'].values()):,} layers of routed nets", flush=True)
    except (OSError, ValueError, KeyError) as error:
        failure = f"{type(error).__name__}: {error}"

    # check each item
    for item in items:
        if item in layout_items and layout is None:
            report(item, False, f"not measured, {failure}", "a readable layout")
            continue
        try:
            if item == "slvt":
                check_slvt(layout, classes, args.level)
            elif item == "utilization":
                check_utilization(layout, classes)
            elif item == "channels":
                check_channels(layout, settings, sizes)
            elif item == "keepout":
                check_keepout(layout, window)
            elif item == "layers":
                check_layers(layout, settings, args.level)
                if args.abstract:
                    check_abstract(args.abstract, settings)
            elif item == "timing":
                if not args.def_file:
                    report("timing", False, "not measured, no DEF given", "a routed partition")
                else:
                    check_timing(args)
            elif item == "chains":
                check_chains(args.chains or "")
            elif item == "ir":
                check_ir(args.partition_report, args.top_report)
        except (OSError, ValueError, KeyError) as error:
            report(item, False, f"not measured, {type(error).__name__}: {error}", "a readable input")

    print(f"{results['pass']} passed, {results['fail']} failed")
    return 0 if results["fail"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
