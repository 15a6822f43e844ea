#!/usr/bin/env python3
"""Bad inputs for the target check."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = [sys.executable, str(ROOT / "scripts/check_targets.py")]

passed = 0
failed = 0


def statement_end(text, start):
    return text.index(" ;\n", start) + 1


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    if not start:
        raise ValueError(f"no {name} section")
    return start.end(), text.index(f"\nEND {name}", start.end())


# bad layouts

def bad_partition(good, bad, slvt_masters):
    text = Path(good).read_text()
    faults = []

    # swap every second RVT logic cell for its SLVT twin
    begin, end = section(text, "COMPONENTS")
    swapped = 0

    def swap(match):
        nonlocal swapped
        name = match.group(2)
        if name.startswith(("FILLER", "DECAP", "TAPCELL")) or f"{name}_ASAP7_75t_SL" not in slvt_masters:
            return match.group(0)
        swapped += 1
        if swapped % 2:
            return match.group(0)
        return f"{match.group(1)}{name}_ASAP7_75t_SL{match.group(3)}"
    components = re.sub(r"^(\s*- \S+ )(\S+)_ASAP7_75t_R(\s)", swap, text[begin:end], flags=re.M)
    text = text[:begin] + components + text[end:]
    faults.append(f"{swapped // 2:,} RVT cells swapped for SLVT")

    # cut the rows of the top fifth of the core, which shrinks the core by as much
    row_pattern = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", re.M)
    heights = [int(match.group(1)) for match in row_pattern.finditer(text)]
    limit = min(heights) + 0.8 * (max(heights) - min(heights))
    text = row_pattern.sub(lambda match: "" if int(match.group(1)) > limit else match.group(0), text)
    cut = sum(1 for height in heights if height > limit)
    faults.append(f"{cut} of {len(heights)} rows cut above y {limit / 1000:.3f} um")

    # draw an M7 wire on the first routed signal net
    begin, end = section(text, "NETS")
    match = re.compile(r"\+ ROUTED M\d+ \( (-?\d+) (-?\d+) \)").search(text, begin, end)
    if not match:
        raise ValueError("no routed signal net")
    x, y = int(match.group(1)), int(match.group(2))
    stop = statement_end(text, match.start())
    text = text[:stop] + f"\n      NEW M7 ( {x} {y} ) ( {x + 2000} * ) " + text[stop:]
    faults.append(f"an M7 wire at {x / 1000:.3f} {y / 1000:.3f} um")

    # put the first VDD pin shape on M5
    begin, end = section(text, "PINS")
    match = re.compile(r"- VDD \+ NET VDD.*?\+ LAYER M6", re.S).search(text, begin, end)
    if not match:
        raise ValueError("no VDD pin on M6")
    text = text[:match.end() - 2] + "M5" + text[match.end():]
    faults.append("one VDD pin shape moved to M5")

    Path(bad).write_text(text)
    return faults


def bad_top(good, bad):
    text = Path(good).read_text()
    faults = []

    # find the keep-out by its blockage
    begin, end = section(text, "BLOCKAGES")
    keepout = None
    for match in re.finditer(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text[begin:end]):
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        if x1 - x0 == 45000 and y1 - y0 == 60000:
            keepout = (x0, y0, x1, y1)
    if not keepout:
        raise ValueError("no 45 x 60 um placement blockage")
    middle_x = (keepout[0] + keepout[2]) // 2
    middle_y = (keepout[1] + keepout[3]) // 2

    # move a buffer into the keep-out
    text, count = re.subn(r"(- (\S+) BUF\w+ \+ PLACED \( )-?\d+ -?\d+( \) )", rf"\g<1>{middle_x} {middle_y}\3", text, count=1)
    if not count:
        raise ValueError("no placed buffer")
    faults.append("a buffer moved into the keep-out")

    # draw an M4 wire across the keep-out on the first signal net
    begin, end = section(text, "NETS")
    stop = statement_end(text, begin)
    wire = f"M4 ( {keepout[0] + 1000} {middle_y} ) ( {keepout[2] - 1000} * )"
    added = f" NEW {wire}" if "+ ROUTED" in text[begin:stop] else f" + ROUTED {wire}"
    text = text[:stop - 1] + added + text[stop - 1:]
    faults.append("an M4 wire across the keep-out")

    # widen the west channel and set the north-east partition back from the spine
    def move(name, dx, dy):
        nonlocal text
        pattern = rf"(- {name} hjp_partition \+ \w+ \( )(-?\d+) (-?\d+)( \) )"
        text, found = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}{m.group(4)}", text)
        if found != 1:
            raise ValueError(f"no {name}")
    move("u_part0", 0, 5000)
    faults.append("u_part0 moved 5 um north, widening its channel past 10 um")
    move("u_part1", 12000, 0)
    faults.append("u_part1 moved 12 um east, away from the spine")

    # move the VSS mesh off M9
    begin, end = section(text, "SPECIALNETS")
    start = text.index("\n    - VSS ", begin)
    stop = statement_end(text, start)
    vss, count = re.subn(r"(ROUTED|NEW) M9 ", r"\1 M7 ", text[start:stop])
    if not count:
        raise ValueError("no VSS wire on M9")
    text = text[:start] + vss + text[stop:]
    faults.append(f"{count} VSS mesh wires moved from M9 to M7")

    Path(bad).write_text(text)
    return faults


# bad tables and reports

def bad_chains(good, bad, grow=None, cut=None):
    lines = Path(good).read_text().splitlines(keepends=True)
    header, rows = lines[0], lines[1:]
    if not rows:
        raise ValueError(f"no chains in {good}")
    if grow:
        chain, length = grow
        members = [row.rstrip("\n").split("\t") for row in rows if row.split("\t")[0] == chain]
        for index in range(length - len(members)):
            fields = list(members[index % len(members)])
            fields[1] = str(len(members) + index)
            fields[2] = f"{fields[2]}_copy{index}"
            rows.append("\t".join(fields) + "\n")
        fault = f"chain {chain} grown from {len(members):,} to {length:,} flip-flops"
    else:
        chain, count = cut
        members = [index for index, row in enumerate(rows) if row.split("\t")[0] == chain]
        dropped = set(members[-count:])
        rows = [row for index, row in enumerate(rows) if index not in dropped]
        fault = f"chain {chain} cut by {count} flip-flops, to {len(members) - count:,}"
    Path(bad).write_text(header + "".join(rows))
    return [fault]


def sign_off_report(path, level, drop):
    figures = {"utilisation_pct": 62.0}
    not_run = []
    if drop is None:
        not_run.append("ir")
    else:
        figures["ir_drop_pct"] = drop
    Path(path).write_text(json.dumps({"name": level, "top": level, "verdict": "FAIL", "not_run": not_run,
                                      "figures": figures, "checks": {}}, indent=1))


# cases

def run_case(name, faults, command, must_fail, out):
    global passed, failed
    print(f"Bad case {name}: " + "; ".join(faults), flush=True)
    log = out / f"{name}.log"
    with open(log, "w") as stream:
        status = subprocess.run(CHECK + command, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("PASS ", "FAIL ")):
            print(f"    {line}")
    if must_fail:
        missed = [item for item in must_fail if not any(line.startswith(f"FAIL {item}:") for line in lines)]
        ok = status != 0 and not missed
        verdict = "caught" if ok else f"MISSED {' '.join(missed) or 'a failing exit status'}"
    else:
        ok = status == 0
        verdict = "passed, as it must" if ok else f"FAILED a good case with status {status}"
    print(f"Bad case {name}: {verdict}", flush=True)
    if ok:
        passed += 1
    else:
        failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-part-lef", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # make the bad layouts
    kit = subprocess.run(["tclsh"], input=f"source {{{ROOT / 'flow/kit.tcl'}}}\nputs [lindex $kit(cell_lefs) end]\n",
                         capture_output=True, text=True, check=True).stdout.strip()
    slvt_masters = set(re.findall(r"^MACRO (\S+)", Path(kit).read_text(), re.M))
    try:
        partition = bad_partition(args.part_def, out / "partition.def", slvt_masters)
        top = bad_top(args.top_def, out / "top.def")
    except (OSError, ValueError) as error:
        print(f"Bad case inputs: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1

    run_case("partition_layout", partition,
             ["--level", "hjp_partition", "--def", str(out / "partition.def"), "--only", "slvt,utilization,layers"],
             ["slvt", "utilization", "layers/signal", "layers/supply_pins"], out)
    run_case("top_layout", top,
             ["--level", "hjp_top", "--def", str(out / "top.def"), "--part-lef", args.top_part_lef,
              "--only", "channels,keepout,layers"],
             ["channels/partitions", "channels/spine", "keepout/cells", "keepout/shapes", "layers/grid"], out)

    # make the bad chain maps
    chain = bad_chains(args.part_chains, out / "partition_chains.tsv", grow=("0", 1700))
    run_case("partition_chains", chain,
             ["--level", "hjp_partition", "--chains", str(out / "partition_chains.tsv"), "--only", "chains"],
             ["chains/length"], out)
    chain = bad_chains(args.top_chains, out / "top_chains.tsv", cut=("73", 200))
    run_case("top_chains", chain,
             ["--level", "hjp_top", "--chains", str(out / "top_chains.tsv"), "--only", "chains"],
             ["chains/balance"], out)
    even = out / "even_chains.tsv"
    even.write_text("chain\tposition\tinstance\tmaster\n" + "".join(
        f"{chain}\t{position}\tflop_{chain}_{position}\tSDFHx1_ASAP7_75t_R\n" for chain in range(18) for position in range(1500)))
    run_case("even_chains", ["18 chains of 1,500 flip-flops"],
             ["--level", "hjp_partition", "--chains", str(even), "--only", "chains"], [], out)

    # make the sign-off reports
    for name, part_drop, top_drop in (("ir_over", 1.2, 2.3), ("ir_missing", None, 1.9), ("ir_within", 0.9, 1.9)):
        sign_off_report(out / f"{name}_partition.json", "hjp_partition", part_drop)
        sign_off_report(out / f"{name}_top.json", "hjp_top", top_drop)
        faults = [f"partition {part_drop if part_drop is not None else 'without the figure'}, top {top_drop}"]
        run_case(name, faults,
                 ["--level", "hjp_top", "--partition-report", str(out / f"{name}_partition.json"),
                  "--top-report", str(out / f"{name}_top.json"), "--only", "ir"],
                 [] if name == "ir_within" else ["ir/total"], out)

    # time the partition without its parasitics, and with a parasitics file that holds no net
    run_case("timing_no_parasitics", ["no parasitics file"],
             ["--level", "hjp_partition", "--def", args.part_def, "--spef", str(out / "missing.spef"),
              "--openroad", args.openroad, "--only", "timing"],
             ["timing/inputs"], out)
    kept = []
    with open(args.part_spef) as spef:
        in_net = False
        for line in spef:
            kept.append(line)
            in_net = in_net or line.startswith("*D_NET")
            if in_net and line.startswith("*END"):
                break
    (out / "one_net.spef").write_text("".join(kept))
    run_case("timing_one_net", [f"the parasitics of the first net of {args.part_spef} alone"],
             ["--level", "hjp_partition", "--def", args.part_def, "--spef", str(out / "one_net.spef"),
              "--openroad", args.openroad, "--only", "timing"],
             ["timing/inputs"], out)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
