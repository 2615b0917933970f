#!/usr/bin/env python3
"""Write one design's main figures from a sign-off report into runs/signoff.csv."""
import csv
import json
import sys

FIGURES = ["bench_cycles_per_product", "cell_area_um2", "core_area_um2", "die_area_um2",
           "excepted_endpoints", "exceptions", "hold_slack_ns", "period_ns", "power_mw",
           "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]
REQUIRED = ["setup_slack_ns", "hold_slack_ns", "cell_area_um2", "period_ns"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: record_figures.py REPORT.json CSV")
    report_path, csv_path = sys.argv[1:]
    report = json.load(open(report_path))
    name = report["name"]
    figures = report["figures"]
    missing = [figure for figure in REQUIRED if figures.get(figure) is None]
    if missing:
        sys.exit(f"record_figures: {report_path} has no {', '.join(missing)}")

    rows = [row for row in csv.reader(open(csv_path)) if row][1:]
    rows = [row for row in rows if row[0] != name]
    rows += [[name, figure, f"{figures[figure]:.6g}"] for figure in FIGURES if figures.get(figure) is not None]
    with open(csv_path, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(sorted(rows))


main()
