#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IVERILOG = ["iverilog", "-g2012", "-gsupported-assertions"]
RUN_LIMIT = 300

failures = 0


def report(ok, text):
    global failures
    if not ok:
        failures += 1
    print(("PASS " if ok else "FAIL ") + text, flush=True)


def run(command, work, log_name, cwd):
    log_path = os.path.join(work, log_name)
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT, env=dict(os.environ, TMPDIR="/tmp")).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return code, open(log_path).read()


def compiler_messages(log):
    return [line for line in log.splitlines() if re.search(r"(error|sorry|assert)", line, re.I)]


def assertion_name(place, root):
    match = re.match(r"(.*):(\d+):", place)
    if match:
        with open(os.path.join(root, match.group(1))) as source:
            line = source.read().splitlines()[int(match.group(2)) - 1]
        label = re.match(r"\s*(\S+)\s*:\s*assert\b", line)
        if label:
            return place + " " + label.group(1).lstrip("\\")
    return place


# SIMULATION
# The bench prints INFO and FAIL lines and ends with RESULT PASS or RESULT
# FAIL. A run that ends without the RESULT line has failed.
def simulate(label, stem, bench, sources, root, work):
    image = os.path.join(work, stem + ".vvp")
    code, log = run(IVERILOG + ["-o", image, "-s", bench] + sources, work, stem + "_compile.log", root)
    if code != 0:
        messages = compiler_messages(log) or log.splitlines()[-5:]
        report(False, f"{label}: iverilog cannot compile the design ({len(messages)} messages, "
                      f"{work}/{stem}_compile.log)")
        for message in messages:
            print("    " + message)
        return
    code, log = run(["vvp", "-n", image], work, stem + "_run.log", root)
    for line in log.splitlines():
        if line.startswith(("INFO", "FAIL")):
            print("    " + line)
    # Icarus reports a failed immediate assertion as ERROR and runs on.
    assertions = re.findall(r"^ERROR: (.*)\n\s*(Time: .*)$", log, re.M)
    if assertions:
        report(False, f"{label}: {len(assertions)} assertion failures")
        for place, when in assertions[:5]:
            print(f"    {assertion_name(place.strip(), root)} {when.strip()}")
    verdict = re.search(r"^RESULT (PASS|FAIL.*)$", log, re.M)
    if code != 0 or verdict is None:
        report(False, f"{label}: the simulation ended without a result (exit {code}, {work}/{stem}_run.log)")
    else:
        report(verdict.group(1) == "PASS", f"{label}: control outputs known after reset ({verdict.group(1)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=REPO, help="folder with design.json, designs/, rtl/ and tb/")
    parser.add_argument("--work")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="fourstate.", dir="/tmp"))
    os.makedirs(work, exist_ok=True)
    print(f"INFO design {root}, work folder {work}{'' if args.work else ', removed after a pass'}")

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            report(False, f"{tool} not found")
            return 1
    try:
        top_files = json.load(open(os.path.join(root, "design.json")))["files"]
        tile_files = json.load(open(os.path.join(root, "designs/pmb_tile.json")))["files"]
    except (OSError, KeyError, ValueError) as error:
        report(False, f"file list: {error}")
        return 1
    models = sorted("tb/models/" + name for name in os.listdir(os.path.join(root, "tb/models")) if name.endswith(".sv"))

    # TILE
    simulate("tile", "tile", "check_reset_tile",
             tile_files + ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/check_reset_tile.sv"], root, work)

    # TOP FROM THE RTL
    simulate("top", "top", "check_reset_top", top_files + models + ["tb/check_reset_top.sv"], root, work)

    # TOP AFTER ELABORATION
    # Icarus does not parse every construct in the top's RTL, so the top is
    # also elaborated by yosys-slang and simulated as yosys writes it out. The
    # muxes that proc builds pass X on where an RTL if would take its else branch.
    elaborated = os.path.join(work, "buxton_pmb_elaborated.v")
    script = f"read_slang --top buxton_pmb {' '.join(top_files + models)}; proc; write_verilog -noattr {elaborated}"
    code, log = run(["yosys", "-q", "-p", script], work, "elaborate.log", root)
    if code != 0 or not os.path.exists(elaborated):
        report(False, f"top, elaborated: yosys failed ({work}/elaborate.log)")
        for line in log.splitlines()[-10:]:
            print("    " + line)
    else:
        simulate("top, elaborated", "top_elaborated", "check_reset_top", [elaborated, "tb/check_reset_top.sv"], root, work)

    report(failures == 0, "four-state reset check")
    if not failures and not args.work:
        shutil.rmtree(work)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
