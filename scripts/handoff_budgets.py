#!/usr/bin/env python3
"""Top context of the partition budgets"""
import argparse
import collections
import csv
import pathlib
import re
import shutil
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_netlist import Netlist, read_pin_directions  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-def", required=True, help="for the partitions' orientations")
parser.add_argument("--partition-netlist", required=True, help="for the partition's ports")
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
parser.add_argument("--csv", required=True)
parser.add_argument("--rst", required=True)
parser.add_argument("--sdc", help="the partition's stand-alone SDC, for the budget of each group")
parser.add_argument("--plan", help="the plan, whose section Port budgets may name a budget table")
parser.add_argument("--copy-to", help="folder for the table that the plan names")
parser.add_argument("--max-depth", type=int, default=40)
args = parser.parse_args()

GROUPS = [
    ("rows in", r"rin_"),
    ("rows out", r"rout_"),
    ("table load", r"tl_"),
    ("configuration", r"cfg_"),
    ("status", r"sts_"),
    ("BIST", r"bist_"),
    ("scan and test", r"(scan_|test_mode)"),
    ("reset", r"core_rst_n"),
]
DEF_ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")

# read the netlists and the placement of the partitions
outputs = read_pin_directions(args.models)
part = Netlist(args.partition_netlist)
outputs[part.module] = {name for name, kind in part.ports.items() if kind == "output"}
top = Netlist(args.top_netlist)
top.connect(outputs)
print(f"budgets: read {top.module}, {len(top.instances)} instances", flush=True)
orientation = {}
with open(args.top_def) as stream:
    for line in stream:
        found = re.match(r"\s*- (\S+) " + re.escape(part.module) + r" \+ (?:FIXED|PLACED) \( [-\d]+ [-\d]+ \) (\S+) ;", line)
        if found:
            orientation[found.group(1)] = DEF_ORIENTATION.get(found.group(2), found.group(2))
instances = sorted(name for name, (master, _) in top.instances.items() if master == part.module)
if not instances or set(instances) != set(orientation):
    sys.exit(f"budgets: partitions {instances} in the netlist, {sorted(orientation)} in the DEF")
for name in instances:
    print(f"budgets: {name} is placed {orientation[name]}", flush=True)


def block_of(instance):
    """Top block of an instance, or the register name for the top's own registers."""
    head = instance.split(".")[0]
    return head if "." in instance else "hjp_top"


def output_nets(instance):
    master, pins = top.instances[instance]
    return [net for pin, nets in pins.items() if pin in outputs.get(master, set()) for net in nets]


def input_nets(instance):
    master, pins = top.instances[instance]
    return [net for pin, nets in pins.items() if pin not in outputs.get(master, set()) for net in nets]


def launchers(net):
    """Registers, ports and partition pins that reach a net, and the deepest logic on the way."""
    found = set()
    depth = 0
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, level = pending.pop()
        if current in seen or level > args.max_depth:
            continue
        seen.add(current)
        driver = top.drivers.get(current)
        if driver is None:
            continue
        instance, pin = driver
        if instance == "port":
            found.add(f"port {current}")
            depth = max(depth, level)
            continue
        master = top.master(instance)
        if SEQUENTIAL.match(master) or master == part.module:
            found.add(instance if master != part.module else f"{instance} {pin}")
            depth = max(depth, level)
            continue
        for source in input_nets(instance):
            pending.append((source, level + 1))
    return found, depth


def capturers(net):
    """Registers, ports and partition pins that a net reaches, and the deepest logic on the way."""
    found = set()
    depth = 0
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, level = pending.pop()
        if current in seen or level > args.max_depth:
            continue
        seen.add(current)
        for instance, pin in top.loads.get(current, []):
            if instance == "port":
                found.add(f"port {pin}")
                depth = max(depth, level)
                continue
            master = top.master(instance)
            if SEQUENTIAL.match(master) or master == part.module:
                found.add(instance if master != part.module else f"{instance} {pin}")
                depth = max(depth, level)
                continue
            for sink in output_nets(instance):
                pending.append((sink, level + 1))
    return found, depth


def summary(ends):
    """Count the ends by block, registers apart from ports and partition pins."""
    counts = collections.Counter()
    for end in ends:
        if end.startswith("port "):
            counts["top port"] += 1
        elif end.split(" ")[0] in instances:
            counts[f"{end.split(' ')[0]} pin"] += 1
        else:
            counts[block_of(end)] += 1
    return ", ".join(f"{name} ({count})" for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


# read the partition's budget of each group from its stand-alone SDC
budgets = collections.defaultdict(set)
if args.sdc:
    with open(args.sdc) as stream:
        for line in stream:
            found = re.match(r"set_(input|output)_delay ([-0-9.]+) .*-(min|max) .*\[get_ports \{([^}\[]+)", line)
            if not found:
                continue
            kind, value, side, port = found.groups()
            for group, pattern in GROUPS:
                if re.match(pattern, port):
                    budgets[(group, kind, side)].add(float(value))
    print(f"budgets: {len(budgets)} port delays by group read from {args.sdc}", flush=True)


def budget_text(group, kind, side):
    values = sorted(budgets.get((group, kind, side), ()))
    return ", ".join(f"{value:g}" for value in values) if values else "none"


# trace every port group of every partition
rows = []
for instance in instances:
    master, pins = top.instances[instance]
    for group, pattern in GROUPS:
        for direction in ("input", "output"):
            names = [name for name in part.ports if part.ports[name] == direction and re.match(pattern, name)]
            if not names:
                continue
            bits = 0
            ends = set()
            deepest = 0
            for name in names:
                for net in pins.get(name, []):
                    bits += 1
                    found, depth = launchers(net) if direction == "input" else capturers(net)
                    ends |= found
                    deepest = max(deepest, depth)
            registers = sum(1 for end in ends if not end.startswith("port ") and end.split(" ")[0] not in instances)
            rows.append({"orientation": orientation[instance], "instance": instance, "group": group,
                         "direction": "into the partition" if direction == "input" else "out of the partition",
                         "budget_max": budget_text(group, direction, "max"),
                         "budget_min": budget_text(group, direction, "min"),
                         "bits": bits, "top_registers": registers, "most_cells": deepest,
                         "ends": summary(ends)})
    print(f"budgets: {instance} traced", flush=True)

# every data port must meet a register of the top within its budget path
problems = [row for row in rows if row["group"] in ("rows in", "rows out", "table load") and row["top_registers"] == 0
            and "pin" not in row["ends"]]
for row in problems:
    print(f"FAIL {row['instance']} {row['group']} {row['direction']}: no top register found")

with open(args.csv, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)


def table(headers, body):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in body]
    return "\n".join(lines + [rule])


# take the budget table that the plan names, if it names one
named = []
if args.plan:
    plan = pathlib.Path(args.plan).read_text()
    section = re.search(r"^Port budgets\n[-=~]+\n(.*?)(?=^\S[^\n]*\n[-=~]{3,}\n|\Z)", plan, flags=re.M | re.S)
    if section:
        for name in re.findall(r"(?<![\w/.-])((?:[\w.-]+/)+[\w.-]+\.(?:csv|tsv|rst|txt|sdc))", section.group(1)):
            if pathlib.Path(name).is_file() and name not in named:
                named.append(name)
                if args.copy_to:
                    shutil.copy(name, args.copy_to)
    for name in named:
        print(f"budgets: the plan's section Port budgets names {name}", flush=True)
    if not named:
        print("budgets: the plan names no budget table, so constraints/hjp_partition.sdc gives the budgets", flush=True)

source = (("The budgets are in " + ", ".join(f"``{pathlib.Path(name).name}``" for name in named)
           + " beside this file, as the plan's section Port budgets names them.") if named else
          "The plan names no budget table, so the budgets are those of ``hjp_partition.sdc`` beside this file.")
about = (f"Traced from ``{args.top_netlist}``. Each row gives, for one port group of one partition instance, "
         f"the port delays that the partition's constraints allow the outside, late and early "
         f"(from ``{pathlib.Path(args.sdc).name if args.sdc else 'no SDC'}``), and the top's registers that "
         "launch into the group or capture from it, by block, with the most cells met on the way. A top port "
         "on the other end is a path that the top does not register (the scan and test pins).")
text = [".. Generated by scripts/handoff_budgets.py (make handoff). Do not edit.", "",
        "Top context of the partition budgets", "====================================", "",
        textwrap.fill(source, 78, break_on_hyphens=False), "",
        textwrap.fill(about, 78, break_on_hyphens=False), ""]
for side in sorted(set(orientation.values()), key=lambda name: (name != "R0", name)):
    names = [name for name in instances if orientation[name] == side]
    text += [f"Orientation {side} ({', '.join(names)})", "-" * len(f"Orientation {side} ({', '.join(names)})"), ""]
    body = [[row["instance"], row["group"], row["direction"], row["bits"], row["budget_max"], row["budget_min"],
             row["top_registers"], row["most_cells"],
             row["ends"]] for row in rows if row["orientation"] == side]
    text += [table(["Instance", "Ports", "Direction", "Bits", "Max (ps)", "Min (ps)", "Registers", "Cells",
                    "Top ends by block"], body), ""]
pathlib.Path(args.rst).write_text("\n".join(text))
if problems:
    print(f"budgets: FAIL ({len(problems)} groups without a top register)")
    sys.exit(1)
print(f"budgets: PASS ({len(rows)} rows for {len(instances)} partitions)")
