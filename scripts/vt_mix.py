#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

RVT_MIN_PCT = 35.0
SLVT_MAX_PCT = 35.0
NOT_LOGIC = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP|fakeram|pmb_tile$)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters_from_netlist(path):
    cell_line = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell_line.match(line)
            if match:
                yield match.group(1)


def masters_from_odb(path):
    try:
        import odb
    except ImportError:
        # Run again inside openroad, which carries the odb module.
        command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__), "--list-masters", path]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"vt_mix: openroad could not read {path}\n{result.stderr}")
        return [line[7:] for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return [inst.getMaster().getName() for inst in block.getInsts()]


def masters_of(path):
    if path.endswith(".odb"):
        return masters_from_odb(path)
    return list(masters_from_netlist(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="+", help="netlist or odb, with @N for N instances (an assembled block)")
    parser.add_argument("--report")
    parser.add_argument("--list-masters", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    parts = []
    for item in args.design:
        path, _, copies = item.partition("@")
        if not os.path.exists(path):
            print(f"vt_mix: FAIL {path} does not exist")
            return 2
        parts.append((path, int(copies) if copies else 1))

    if args.list_masters:
        for name in masters_from_odb(parts[0][0]):
            print("MASTER " + name)
        return 0

    # Macros, hardened blocks, fill, taps and decaps are no logic cells.
    counts = collections.Counter()
    for path, copies in parts:
        for name in masters_of(path):
            if NOT_LOGIC.match(name):
                continue
            match = FLAVOUR.search(name)
            if match:
                counts[NAMES[match.group(1)]] += copies
            else:
                counts["other"] += copies
    args.design = " ".join(item for item in args.design)

    total = sum(counts.values())
    if total == 0:
        print(f"vt_mix: FAIL no logic cells in {args.design}")
        return 2

    lines = [f"vt_mix {args.design}", f"  logic cells {total}"]
    for flavour in ("RVT", "LVT", "SLVT", "other"):
        lines.append(f"  {flavour:5s} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")

    rvt_pct = 100.0 * counts["RVT"] / total
    slvt_pct = 100.0 * counts["SLVT"] / total
    failed = False
    if rvt_pct < RVT_MIN_PCT:
        lines.append(f"FAIL RVT {rvt_pct:.1f}% is under {RVT_MIN_PCT:.0f}%")
        failed = True
    else:
        lines.append(f"PASS RVT {rvt_pct:.1f}% is at least {RVT_MIN_PCT:.0f}%")
    if slvt_pct > SLVT_MAX_PCT:
        lines.append(f"FAIL SLVT {slvt_pct:.1f}% is over {SLVT_MAX_PCT:.0f}%")
        failed = True
    else:
        lines.append(f"PASS SLVT {slvt_pct:.1f}% is at most {SLVT_MAX_PCT:.0f}%")

    text = "\n".join(lines)
    print(text)
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    # openroad -python reports any SystemExit as an error, so only a failure exits.
    status = main()
    if status:
        sys.exit(status)
