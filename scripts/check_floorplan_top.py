#!/usr/bin/env python3
"""Floorplan and scan check of the placed hjp_top."""

import argparse
import re
import sys
from collections import defaultdict

# targets of the specification, in um
KEEPOUT_WIDTH = 45.0
KEEPOUT_HEIGHT = 60.0
CORRIDOR_MIN = 15.0
CHANNEL_MAX = 10.0
SPINE_WIDTH = 90.0
SPINE_TOLERANCE = 0.1
STRIP_HEIGHT = 70.0
STRIP_TOLERANCE = 0.15
ASPECT_RANGE = (1.1, 1.3)
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
KEEPOUT_LAYERS = SIGNAL_LAYERS
POWER_LAYERS = {"M8", "M9"}
PARTITION_CHAINS = 18
TOP_CHAINS = list(range(4 * PARTITION_CHAINS, 4 * PARTITION_CHAINS + 12))
APB_CHAIN = TOP_CHAINS[-1]
CHAIN_MAX = 1600
PARTITIONS = {
    "u_part0": ("north", "west", "N"),
    "u_part1": ("north", "east", "FN"),
    "u_part2": ("south", "west", "N"),
    "u_part3": ("south", "east", "FN"),
}
NORTH_PINS = ("rin_", "tl_")
SOUTH_PINS = ("rout_",)
WEST_PINS = ("apb_", "scan_", "bist_", "test_mode", "core_clk", "core_rst_n")
EPSILON = 0.01

# the table-load distributor's first stages, by instance name
LOAD_DIST_REGISTERS = re.compile(r"^u_load_dist\.(u_port\.|g_part\\?\[\d\\?\]\.u_near\.|in_frame|words_left|frame_mask)")
LOAD_DIST_MIN_REGISTERS = 5 * 256
LOAD_DIST_TOLERANCE = 1.0

results = {"pass": 0, "fail": 0}


def report(item, ok, detail):
    results["pass" if ok else "fail"] += 1
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


# readers

def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(list)
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    pins[macro].append((pin, layer, box))
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def def_statements(path, section):
    """Yield the token lists of the statements of one DEF section."""
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " ") or stripped == section:
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            current.extend(stripped.split())
            if stripped.endswith(";"):
                yield current
                current = []


def read_def(path):
    design = {"components": {}, "pins": {}, "placement_blockages": [], "layer_blockages": defaultdict(list),
              "special_shapes": [], "net_shapes": [], "nets": {}, "vias": {}}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["unit"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die_raw"] = numbers
            elif line.startswith("COMPONENTS"):
                break
    unit = design["unit"]
    design["die"] = tuple(value / unit for value in design["die_raw"][:4])

    for words in def_statements(path, "VIAS"):
        name = words[1]
        layers = set()
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
            if word == "+" and index + 1 < len(words) and words[index + 1] == "LAYERS":
                layers.update(words[index + 2:index + 5])
        design["vias"][name] = layers

    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        status = None
        location = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (float(words[index + 2]) / unit, float(words[index + 3]) / unit)
                orientation = words[index + 5]
        design["components"][name] = (master, status, location, orientation)

    for words in def_statements(path, "PINS"):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layer = None
        box = None
        location = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [float(words[index + 3]), float(words[index + 4]), float(words[index + 7]), float(words[index + 8])]
            if word in ("PLACED", "FIXED"):
                location = (float(words[index + 2]), float(words[index + 3]))
        if location is None or box is None:
            design["pins"][name] = (use, layer, None)
            continue
        x, y = location
        centre = ((x + (box[0] + box[2]) / 2) / unit, (y + (box[1] + box[3]) / 2) / unit)
        design["pins"][name] = (use, layer, centre)

    for words in def_statements(path, "BLOCKAGES"):
        rects = []
        for index, word in enumerate(words):
            if word == "RECT":
                rects.append(tuple(float(words[index + offset]) / unit for offset in (2, 3, 6, 7)))
        if words[1] == "PLACEMENT":
            design["placement_blockages"].extend(rects)
        elif words[1] == "LAYER":
            design["layer_blockages"][words[2]].extend(rects)

    for section, key in (("SPECIALNETS", "special_shapes"), ("NETS", "net_shapes")):
        for words in def_statements(path, section):
            if section == "NETS":
                connections = []
                index = 2
                while index < len(words) and words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                design["nets"][words[1]] = connections
            design[key].extend(route_shapes(words, unit, design["vias"]))
    return design


def route_shapes(words, unit, vias):
    """Boxes of the wires and vias of one net as (layers, box)."""
    shapes = []
    layer = None
    width = 0.0
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            layer = words[index + 1]
            width = 0.0
            if index + 2 < len(words) and re.fullmatch(r"\d+", words[index + 2]):
                width = float(words[index + 2]) / unit
            last = None
            index += 2
            continue
        if word == "(" and layer is not None:
            x = words[index + 1]
            y = words[index + 2]
            x = last[0] if x == "*" else float(x) / unit
            y = last[1] if y == "*" else float(y) / unit
            point = (x, y)
            if last is not None and point != last:
                half = width / 2
                box = (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
                shapes.append(({layer}, box))
            last = point
            index += 4
            continue
        if last is not None and word in vias:
            shapes.append((vias[word], (last[0], last[1], last[0], last[1])))
        elif last is not None and re.match(r"^(via|VIA|V\d)", word):
            shapes.append(({word}, (last[0], last[1], last[0], last[1])))
        index += 1
    return shapes


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+\(\w+\))\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# checks

def check_outline(design, sizes):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report("outline/aspect", ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1],
           f"{width:.1f} x {height:.1f} um, {ratio:.2f} wide to tall")

    boxes = {}
    for name, (row, side, orientation) in PARTITIONS.items():
        if name not in design["components"]:
            report("partitions/count", False, f"{name} is missing")
            return None
        master, status, location, placed_orientation = design["components"][name]
        if location is None:
            report("partitions/placed", False, f"{name} is not placed")
            return None
        part_width, part_height = sizes[master]
        boxes[name] = (location[0], location[1], location[0] + part_width, location[1] + part_height)
        report(f"partitions/orientation", placed_orientation == orientation,
               f"{name} is {placed_orientation}, expected {orientation}")
    count = sum(1 for master, *_ in design["components"].values() if master == "hjp_partition")
    report("partitions/count", count == len(PARTITIONS), f"{count} hjp_partition instances")

    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    for name, (row, side, orientation) in PARTITIONS.items():
        box = boxes[name]
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        ok = (y > centre_y) == (row == "north") and (x < centre_x) == (side == "west")
        report("partitions/quadrant", ok, f"{name} centred at {x:.1f} {y:.1f}, expected {row}-{side}")

    for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
        spine = boxes[east][0] - boxes[west][2]
        report("spine/width", abs(spine - SPINE_WIDTH) <= SPINE_TOLERANCE * SPINE_WIDTH,
               f"{spine:.3f} um between {west} and {east}, target {SPINE_WIDTH:.0f}")
    for north, south in (("u_part0", "u_part2"), ("u_part1", "u_part3")):
        channel = boxes[north][1] - boxes[south][3]
        report("channels/width", 0 < channel <= CHANNEL_MAX + EPSILON,
               f"{channel:.3f} um between {north} and {south}, at most {CHANNEL_MAX:.0f}")
    strip = min(boxes["u_part2"][1], boxes["u_part3"][1]) - die[1]
    report("strip/height", abs(strip - STRIP_HEIGHT) <= STRIP_TOLERANCE * STRIP_HEIGHT,
           f"{strip:.3f} um below the south partitions, target {STRIP_HEIGHT:.0f}")
    return boxes


def check_partition_pins(design, boxes, lef_pins):
    spine_x = (boxes["u_part0"][2] + boxes["u_part1"][0]) / 2
    for name, box in boxes.items():
        master, status, location, orientation = design["components"][name]
        part_width = box[2] - box[0]
        off_edge = []
        for pin, layer, rect in lef_pins[master]:
            if pin in ("VDD", "VSS"):
                continue
            x = (rect[0] + rect[2]) / 2
            if orientation in ("FN", "S"):
                x = part_width - x
            placed_x = box[0] + x
            edge = box[2] if spine_x > box[2] else box[0]
            if abs(placed_x - edge) > 1.0:
                off_edge.append(pin)
        report("partitions/spine_edge", not off_edge and lef_pins[master],
               f"{name}: {len(off_edge)} signal pins off the spine edge" + (f", such as {off_edge[0]}" if off_edge else ""))


def check_keepout(design, boxes, sizes):
    die = design["die"]
    keepouts = [box for box in design["placement_blockages"]
                if abs(box[1] - die[1]) < EPSILON and abs((box[2] - box[0]) - KEEPOUT_WIDTH) < 0.1]
    if len(keepouts) != 1:
        report("keepout/size", False, f"{len(keepouts)} placement blockages of {KEEPOUT_WIDTH:.0f} um on the south edge")
        return None
    keepout = keepouts[0]
    width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
    report("keepout/size", abs(width - KEEPOUT_WIDTH) < 0.1 and abs(height - KEEPOUT_HEIGHT) < 0.1,
           f"{width:.3f} x {height:.3f} um at {keepout[0]:.3f} {keepout[1]:.3f}")
    spine = (boxes["u_part2"][2], boxes["u_part3"][0])
    centre = (keepout[0] + keepout[2]) / 2
    inside = keepout[0] >= spine[0] - EPSILON and keepout[2] <= spine[1] + EPSILON
    report("keepout/position", inside and centre < (spine[0] + spine[1]) / 2,
           f"x {keepout[0]:.3f} to {keepout[2]:.3f} across the spine's end {spine[0]:.3f} to {spine[1]:.3f}, offset west")
    corridor = min(boxes["u_part2"][1], boxes["u_part3"][1]) - keepout[3]
    report("keepout/corridor", corridor >= CORRIDOR_MIN - EPSILON, f"{corridor:.3f} um above the keep-out, at least {CORRIDOR_MIN:.0f}")

    inside_cells = []
    for name, (master, status, location, orientation) in design["components"].items():
        if location is None or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if overlaps((location[0], location[1], location[0] + cell_width, location[1] + cell_height), keepout):
            inside_cells.append(name)
    report("keepout/cells", not inside_cells,
           f"{len(inside_cells)} cells in the keep-out" + (f", such as {inside_cells[0]}" if inside_cells else ""))

    unblocked = [layer for layer in sorted(KEEPOUT_LAYERS)
                 if not any(box[0] <= keepout[0] + EPSILON and box[1] <= keepout[1] + EPSILON and
                            box[2] >= keepout[2] - EPSILON and box[3] >= keepout[3] - EPSILON
                            for box in design["layer_blockages"].get(layer, []))]
    report("keepout/blockages", not unblocked, "routing blockages on M1 to M7" +
           (f", missing on {' '.join(unblocked)}" if unblocked else ""))

    wires = [(sorted(layers), box) for layers, box in design["special_shapes"] + design["net_shapes"]
             if layers & KEEPOUT_LAYERS and overlaps(box, keepout)]
    report("keepout/routing", not wires, f"{len(wires)} wires or vias on M1 to M7 in the keep-out" +
           (f", such as {'/'.join(wires[0][0])} at {wires[0][1][0]:.3f} {wires[0][1][1]:.3f}" if wires else ""))
    return keepout


def check_pins(design, boxes, keepout):
    die = design["die"]
    spine = (boxes["u_part0"][2], boxes["u_part1"][0])
    spine_centre = (spine[0] + spine[1]) / 2
    south_bottom = min(boxes["u_part2"][1], boxes["u_part3"][1])
    north_x = []
    faults = defaultdict(list)
    unplaced = []
    for name, (use, layer, centre) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if centre is None:
            unplaced.append(name)
            continue
        x, y = centre
        if layer not in SIGNAL_LAYERS:
            faults["pins/layer"].append(name)
        if name.startswith(NORTH_PINS):
            north_x.append(x)
            if abs(y - die[3]) > 0.5:
                faults["pins/edge"].append(name)
        elif name.startswith(SOUTH_PINS):
            if abs(y - die[1]) > 0.5 or (keepout and x < keepout[2]):
                faults["pins/edge"].append(name)
        elif name.startswith(WEST_PINS) or name in ("apb_pclk", "apb_presetn"):
            if abs(x - die[0]) > 0.5 or y > south_bottom:
                faults["pins/edge"].append(name)
        else:
            faults["pins/edge"].append(name)
    report("pins/placed", not unplaced, f"{len(unplaced)} signal pins unplaced")
    for item in ("pins/edge", "pins/layer"):
        names = faults[item]
        report(item, not names, f"{len(names)} pins off their edge or layer" + (f", such as {names[0]}" if names else ""))
    if north_x:
        middle = (min(north_x) + max(north_x)) / 2
        report("pins/north_centre", abs(middle - spine_centre) <= 5.0,
               f"north pins centred at {middle:.3f}, spine centre {spine_centre:.3f}")
    else:
        report("pins/north_centre", False, "no north pins")


def check_layers(design, settings, boxes):
    signal_high = [box for layers, box in design["net_shapes"]
                   if {layer for layer in layers if re.fullmatch(r"M\d+", layer)} - SIGNAL_LAYERS]
    routed = len(design["net_shapes"])
    report("layers/signal", not signal_high, f"{len(signal_high)} of {routed} signal wires and vias above M7")
    report("layers/settings", settings.get("routing(max_layer)") == "M7",
           f"routing layers {settings.get('routing(min_layer)')} to {settings.get('routing(max_layer)')}")
    special_layers = set()
    for layers, box in design["special_shapes"]:
        if len(layers) == 1:
            special_layers |= layers
    report("layers/power_mesh", POWER_LAYERS <= special_layers,
           f"supply wires on {' '.join(sorted(special_layers))}")
    high = sorted(layer for layer in special_layers if layer not in SIGNAL_LAYERS | POWER_LAYERS)
    report("layers/power_top", not high, "no supply wire above M9" + (f", found {' '.join(high)}" if high else ""))
    supply_pins = {layer for use, layer, centre in design["pins"].values() if use in ("POWER", "GROUND")}
    report("layers/supply_pins", supply_pins == {"M9"}, f"supply pins on {' '.join(sorted(supply_pins)) or 'no layer'}")
    for name, box in boxes.items():
        joined = {"M6": 0, "M8": 0}
        for layers, shape in design["special_shapes"]:
            if len(layers) > 1 and overlaps((shape[0] - 0.1, shape[1] - 0.1, shape[0] + 0.1, shape[1] + 0.1), box):
                if {"M6", "M7"} <= layers:
                    joined["M6"] += 1
                if {"M7", "M8"} <= layers:
                    joined["M8"] += 1
        report("layers/partition_supply", joined["M6"] > 0 and joined["M8"] > 0,
               f"{name}: {joined['M6']} vias from its M6 supply pins to M7 straps, {joined['M8']} from M7 to the M8 mesh")


def check_chains(design):
    components = design["components"]
    pin_net = {}
    net_loads = defaultdict(list)
    port_net = {}
    net_ports = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net
                net_ports[net].append(pin)
            else:
                pin_net[(owner, pin)] = net
                net_loads[net].append((owner, pin))

    def master_of(name):
        return components[name][0] if name in components else ""

    def followers(net, seen, inversions=0):
        """Scan inputs and scan ports reached from a net through buffers and inverters."""
        found = []
        for owner, pin in net_loads[net]:
            master = master_of(owner)
            if pin == "SI" and master.startswith("SDFH"):
                found.append(("flop", owner, inversions))
            elif pin == "A2" and owner.endswith("_scan_mux") and master_of(owner[:-len("_scan_mux")]).startswith("DFFASRHQN"):
                found.append(("flop", owner[:-len("_scan_mux")], inversions))
            elif pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV")) and owner not in seen:
                seen.add(owner)
                out = pin_net.get((owner, "Y"))
                if out:
                    found.extend(followers(out, seen, inversions + (0 if master.startswith(("BUF", "HB")) else 1)))
        for port in net_ports[net]:
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
        return found

    def clock_root(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net_ports[net]:
                return net_ports[net][0]
            driver = None
            for owner, pin in net_loads[net]:
                if pin in ("Y", "GCLK"):
                    driver = owner
            if driver is None:
                return None
            net = pin_net.get((driver, "CLK")) or pin_net.get((driver, "A"))
        return None

    clock_cache = {}

    def clock_of(name):
        net = pin_net.get((name, "CLK"))
        if net not in clock_cache:
            clock_cache[net] = clock_root(name)
        return clock_cache[net]

    on_chain = set()
    lengths = {}
    for chain in TOP_CHAINS:
        start = port_net.get(f"scan_in[{chain}]")
        members = []
        end = None
        fault = None
        net = start
        parity = 0
        while net is not None:
            reached = followers(net, set())
            flops = [(name, inverted) for kind, name, inverted in reached if kind == "flop"]
            ports = [(name, inverted) for kind, name, inverted in reached if kind == "port"]
            if len(flops) + len(ports) != 1:
                fault = f"{len(flops)} scan inputs and {len(ports)} scan outputs follow {members[-1] if members else 'the scan input'}"
                break
            if ports:
                end = ports[0][0]
                parity += ports[0][1]
                break
            flop, inverted = flops[0]
            parity += inverted + 1
            if flop in on_chain:
                fault = f"{flop} is on two chains"
                break
            on_chain.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if end != f"scan_out[{chain}]" and fault is None:
            fault = f"ends at {end}"
        clocks = {clock_of(name) for name in members}
        expected = "apb_pclk" if chain == APB_CHAIN else "core_clk"
        ok = fault is None and members and clocks == {expected} and len(members) <= CHAIN_MAX
        detail = fault or (f"{len(members)} flip-flops on {' '.join(sorted(str(clock) for clock in clocks))}, "
                           f"{'inverting' if parity % 2 else 'not inverting'}")
        if members and len(members) > CHAIN_MAX:
            detail += f", over the limit of {CHAIN_MAX}"
        report("chains/top", ok, f"scan_in[{chain}] to scan_out[{chain}]: {detail}")
        lengths[chain] = len(members)
    core = [lengths[chain] for chain in TOP_CHAINS if chain != APB_CHAIN]
    report("chains/balance", core and max(core) - min(core) <= 1,
           f"core_clk chains of {min(core)} to {max(core)} flip-flops")
    report("chains/count", sum(1 for length in lengths.values() if length > 0) == len(TOP_CHAINS),
           f"{sum(1 for length in lengths.values() if length > 0)} stitched top chains, expected {len(TOP_CHAINS)}")

    flops = [name for name, (master, *_) in components.items() if master.startswith(("SDF", "DFF", "DHL", "DLL"))]
    off_chain = sorted(name for name in flops if name not in on_chain)
    report("chains/coverage", not off_chain, f"{len(off_chain)} of {len(flops)} flip-flops on no chain" +
           (f", such as {off_chain[0]}" if off_chain else ""))

    # The partitions' chains run straight between the top's scan ports and the partitions' pins.
    broken = []
    for part in range(len(PARTITIONS)):
        name = f"u_part{part}"
        for chain in range(PARTITION_CHAINS):
            port = PARTITION_CHAINS * part + chain
            reached = reach_pin(port_net.get(f"scan_in[{port}]"), net_loads, pin_net, components)
            if (name, f"scan_in[{chain}]") not in reached:
                broken.append(f"scan_in[{port}]")
            out_net = pin_net.get((name, f"scan_out[{chain}]"))
            if f"scan_out[{port}]" not in ports_reached(out_net, net_loads, pin_net, net_ports, components):
                broken.append(f"scan_out[{port}]")
    report("chains/partitions", not broken, f"{len(broken)} partition chain ends not joined to their ports" +
           (f", such as {broken[0]}" if broken else ""))


def reach_pin(net, net_loads, pin_net, components, depth=0):
    reached = set()
    if net is None or depth > 256:
        return reached
    for owner, pin in net_loads[net]:
        reached.add((owner, pin))
        master = components.get(owner, ("",))[0]
        if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
            reached |= reach_pin(pin_net.get((owner, "Y")), net_loads, pin_net, components, depth + 1)
    return reached


def ports_reached(net, net_loads, pin_net, net_ports, components, depth=0):
    found = set()
    if net is None or depth > 256:
        return found
    found |= set(net_ports[net])
    for owner, pin in net_loads[net]:
        master = components.get(owner, ("",))[0]
        if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
            found |= ports_reached(pin_net.get((owner, "Y")), net_loads, pin_net, net_ports, components, depth + 1)
    return found


def check_load_dist(design, settings, sizes):
    """The distributor's port, frame and near-stage registers stay under the table-load pins."""
    die = design["die"]
    table_x = [pin[2][0] for name, pin in design["pins"].items() if name.startswith("tl_") and pin[2]]
    if not table_x:
        report("load_dist/cluster", False, "no placed tl_ pins")
        return
    centre = (min(table_x) + max(table_x)) / 2
    half_width = float(settings.get("guides(load_dist_width)", 0)) / 2 + LOAD_DIST_TOLERANCE
    depth = float(settings.get("guides(load_dist_depth)", 0)) + LOAD_DIST_TOLERANCE
    count = 0
    outside = []
    for name, (master, status, location, orientation) in design["components"].items():
        if not LOAD_DIST_REGISTERS.match(name) or not master.startswith(("SDF", "DFF")) or location is None:
            continue
        count += 1
        width, height = sizes.get(master, (0.0, 0.0))
        x = location[0] + width / 2
        y = location[1] + height / 2
        if abs(x - centre) > half_width or die[3] - y > depth:
            outside.append((name, x, y))
    detail = (f"{len(outside)} of {count} port, frame and near-stage registers more than {half_width:.1f} um "
              f"beside or {depth:.1f} um below the table-load pins at {centre:.3f}")
    if outside:
        detail += f", such as {outside[0][0]} at {outside[0][1]:.1f} {outside[0][2]:.1f}"
    report("load_dist/cluster", count >= LOAD_DIST_MIN_REGISTERS and not outside, detail)


def check_settings(settings):
    expected = {
        "floorplan(keepout_width)": KEEPOUT_WIDTH,
        "floorplan(keepout_height)": KEEPOUT_HEIGHT,
        "floorplan(corridor_min)": CORRIDOR_MIN,
        "floorplan(channel_max)": CHANNEL_MAX,
        "scan(max_length)": CHAIN_MAX,
    }
    for key, value in expected.items():
        found = settings.get(key)
        report("settings/targets", found is not None and abs(float(found) - value) < EPSILON,
               f"{key} is {found}, target {value:g}")
    layers = settings.get("floorplan(keepout_layers)", "").split()
    report("settings/keepout_layers", set(layers) == KEEPOUT_LAYERS, f"keep-out blocks {' '.join(layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of hjp_top")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the partition's and the cells' sizes")
    parser.add_argument("--settings", required=True, help="the top's layout settings")
    args = parser.parse_args()

    print(f"Checking {args.def_file}", flush=True)
    sizes, lef_pins = read_lef_sizes(args.lef)
    if "hjp_partition" not in sizes:
        report("inputs/lef", False, "no hjp_partition in the LEF files")
        return 1
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    print(f"Checking {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets", flush=True)

    check_settings(settings)
    boxes = check_outline(design, sizes)
    if boxes is None:
        print(f"{results['pass']} passed, {results['fail']} failed")
        return 1
    check_partition_pins(design, boxes, lef_pins)
    keepout = check_keepout(design, boxes, sizes)
    check_pins(design, boxes, keepout)
    check_layers(design, settings, boxes)
    check_chains(design)
    check_load_dist(design, settings, sizes)
    print(f"{results['pass']} passed, {results['fail']} failed")
    return 0 if results["fail"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
