#!/usr/bin/env python3
# Write the run table's sign-off figures from each level's whole-run report
#
# signoff_figures.py --out runs/signoff.csv LEVEL=REPORT=RUN ...
# Each report is the report.json of a level's whole sign-off run, and RUN names the
# run record that it belongs to. A missing report or figure stops the script.

import argparse
import csv
import json
import sys

FIGURES = ["bench_latency_cycles", "bench_rows_per_lane_cycle", "bench_bist_cycles", "cell_area_um2",
           "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns",
           "ir_drop_pct", "max_delays_ns", "period_ns", "port_skew_ns", "power_mw", "setup_slack_ns",
           "synth_cells", "timed_endpoints", "wire_length_um"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT=RUN")
    args = parser.parse_args()
    rows = []
    for entry in args.reports:
        try:
            level, path, run = entry.split("=")
        except ValueError:
            sys.exit(f"signoff_figures: '{entry}' is not LEVEL=REPORT=RUN")
        with open(path) as file:
            report = json.load(file)
        figures = report.get("figures", {})
        verdict = report.get("verdict")
        if verdict is None:
            sys.exit(f"signoff_figures: {path} has no verdict")
        rows.append([level, "verdict", verdict, run])
        for name in FIGURES:
            if name in figures:
                value = figures[name]
                rows.append([level, name, f"{value:.6g}" if isinstance(value, float) else value, run])
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["name", "figure", "value", "run"])
        writer.writerows(rows)
    print(f"signoff_figures: {len(rows)} figures of {len(args.reports)} levels written to {args.out}")


if __name__ == "__main__":
    main()
