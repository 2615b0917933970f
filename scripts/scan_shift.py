#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
ICG = "ICGx1_ASAP7_75t_R"
MARGIN = 64

failures = 0


def report(ok, text):
    global failures
    if not ok:
        failures += 1
    print(("PASS " if ok else "FAIL ") + text, flush=True)


def base_name(cell):
    return FLAVOUR.sub("_ASAP7_75t_R", cell)


# NETLIST
def parse_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    chosen = [module for module in modules if module[0] == top] if top else modules[-1:]
    if not chosen:
        return None
    name, port_list, body = chosen[0]

    ports = []
    declarations = re.findall(r"^\s*(?:input|output|inout|wire)\b[^;]*;", body, re.M)
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        size = 1
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            size = abs(high - low) + 1
        for port in names.split(","):
            ports.append((direction, port.strip(), size))

    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for cell, instance, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        instances.append((cell, instance, pins))

    assigns = re.findall(r"^\s*assign\s+[^;]*;", body, re.M)
    return {"name": name, "port_list": port_list, "ports": ports, "declarations": declarations,
            "instances": instances, "assigns": assigns}


# CELL MODELS
# The kit's Verilog models shift the tile at about 14 cycles a second in
# Icarus, so each cell is rebuilt from its Liberty function as one assign or
# one flop. The clock gate keeps the project's own model.
def liberty_cells(library, wanted):
    cells = {}
    for file_name in sorted(os.listdir(library)):
        if "_RVT_TT_" not in file_name or not re.search(r"\.lib(\.gz)?$", file_name):
            continue
        opener = gzip.open if file_name.endswith(".gz") else open
        with opener(os.path.join(library, file_name), "rt") as liberty:
            text = liberty.read()
        for cell in wanted:
            start = text.find(f"\n  cell ({cell})")
            if start < 0:
                continue
            stop = text.find("\n  cell (", start + 1)
            cells[cell] = text[start:stop if stop > 0 else len(text)]
    return cells


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(?<![\w'])([01])(?![\w'])", r"1'b\1", expression)


def cell_model(name, text):
    if re.search(r"\n    (latch|statetable) \(", text) or re.search(r"\n    ff \([^)]*\) \{[^}]*\b(clear|preset) :", text):
        return None
    inputs, outputs, lines = [], [], []
    for match in re.finditer(r"\n    pin \((\w+)\)", text):
        following = text[match.end():]
        group_end = re.search(r"\n    (pin|ff|latch|statetable|test_cell) \(|\n  \}", following)
        group = following[:group_end.start() if group_end else len(following)]
        function = re.search(r'\bfunction : "([^"]*)";', group)
        if re.search(r"direction : output;", group):
            outputs.append(match.group(1))
            if function:
                lines.append(f"  assign {match.group(1)} = {verilog_expression(function.group(1))};")
        else:
            inputs.append(match.group(1))
    for state, clock, next_state in re.findall(
            r'\n    ff \((\w+),\s*\w+\) \{[^}]*?clocked_on : "([^"]*)";[^}]*?next_state : "([^"]*)";', text):
        lines[:0] = [f"  reg {state};",
                     f"  always @(posedge {verilog_expression(clock)}) {state} <= {verilog_expression(next_state)};"]
    if not outputs:
        return None
    header = [f"module {name} (" + ", ".join(outputs + inputs) + ");", f"  output {', '.join(outputs)};"]
    if inputs:
        header.append(f"  input {', '.join(inputs)};")
    return "\n".join(header + lines + ["endmodule"]), set(outputs)


def write_models(path, cells, library, icg_model):
    liberty = liberty_cells(library, {base_name(cell) for cell in cells} - {ICG})
    icg = open(icg_model).read()
    icg = icg[icg.index("module"):]
    directions = {}
    missing = []
    parts = ["`timescale 1ns/1ps"]
    for cell in sorted(cells):
        base = base_name(cell)
        if NOT_LOGIC.match(cell):
            parts.append(f"module {cell};\nendmodule")
            directions[cell] = set()
        elif base == ICG:
            parts.append(re.sub(r"^module\s+\w+", "module " + cell, icg, count=1))
            directions[cell] = {"GCLK"}
        elif base in liberty and cell_model(cell, liberty[base]):
            text, directions[cell] = cell_model(cell, liberty[base])
            parts.append(text)
        else:
            missing.append(cell)
    with open(path, "w") as models:
        models.write("\n\n".join(parts) + "\n")
    return directions, missing


def drivers(netlist, directions):
    driver = {}
    for cell, instance, pins in netlist["instances"]:
        for pin, net in pins.items():
            if net and pin in directions.get(cell, ()):
                driver[net] = (cell, instance, pins, pin)
    for statement in netlist["assigns"]:
        match = re.match(r"\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", statement)
        if match:
            driver[match.group(1)] = ("assign", statement, {"A": match.group(2), "Y": match.group(1)}, "Y")
    return driver


# CHAIN TRACE
# Each chain is walked back from scan_out[k] through QN to SI, and through
# buffers and inverters, until it reaches scan_in[k].
def trace_chains(chain_count, driver):
    chains = []
    for chain in range(chain_count):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        error = None
        while net != f"scan_in[{chain}]":
            if net in seen or net not in driver:
                error = f"net {net} {'closes a loop' if net in seen else 'has no cell driving it'}"
                break
            seen.add(net)
            cell, instance, pins, pin = driver[net]
            base = base_name(cell)
            if FLOP.match(base) and "SI" in pins:
                flops.append(instance)
                inversions += pin == "QN"
                net = pins["SI"]
            elif cell == "assign" or PASS_THROUGH.match(base):
                inversions += bool(INVERTING.match(base))
                net = pins.get("A", "")
            else:
                error = f"net {net} is driven by {instance} ({cell}), not a scan flop or a buffer"
                break
        flops.reverse()
        chains.append({"flops": flops, "inverted": inversions % 2 == 1, "error": error})
    return chains


# SHIFT CONE
# Only the cells that drive a flop's SI, SE or clock pin, a clock gate or
# scan_out are kept. D cones are dropped, so a flop whose SE is not high
# loads an unknown value and the chain fails.
def shift_cone(netlist, driver, chain_count):
    kept = set()
    pending = [f"scan_out[{chain}]" for chain in range(chain_count)]
    for cell, instance, pins in netlist["instances"]:
        base = base_name(cell)
        if FLOP.match(base) or base == ICG:
            kept.add(instance)
            pending += [net for pin, net in pins.items() if pin not in ("D", "Q", "QN", "GCLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        cell, instance, pins, pin = driver[net]
        if instance in kept:
            continue
        kept.add(instance)
        pending += [net for other, net in pins.items() if other != pin]
    return kept


def write_netlist(path, netlist, kept):
    def net_text(net):
        return net + " " if net.startswith("\\") else net

    lines = [f"module {netlist['name']} ({netlist['port_list']});"] + netlist["declarations"] + netlist["assigns"]
    for cell, instance, pins in netlist["instances"]:
        if instance in kept:
            connections = ", ".join(f".{pin}({net_text(net)})" for pin, net in pins.items())
            lines.append(f" {cell} {net_text(instance)}({connections});")
    lines.append("endmodule")
    with open(path, "w") as copy:
        copy.write("\n".join(lines) + "\n")


# BENCH
def write_bench(path, netlist, clock, ties, chain_count, cycles, period):
    connections = []
    for direction, name, size in netlist["ports"]:
        if name == clock:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({size}'d{ties.get(name, 0)})")
        else:
            connections.append(f".{name}()")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "  reg clock = 1'b0;",
        f"  reg [{chain_count - 1}:0] scan_in = {chain_count}'d0;",
        f"  wire [{chain_count - 1}:0] scan_out;",
        f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer samples;",
        f"  {netlist['name']} dut (" + ",\n    ".join(connections) + ");",
        f"  always #{period / 2} clock = ~clock;",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    samples = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        '      $fwrite(samples, "%b\\n", scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


# STREAM COMPARISON
# Pattern bit t is applied after sample t, so sample t of a chain of L flops
# carries pattern bit t - L, inverted when the chain inverts.
def find_delays(pattern, samples, limit):
    found = []
    for delay in range(0, limit + 1):
        for inverted in (False, True):
            expected = "10" if inverted else "01"
            if all(samples[t] == expected[pattern[t - delay]] for t in range(delay, len(pattern))):
                found.append((delay, inverted))
    return found


def run(command, work, log_name):
    with open(os.path.join(work, log_name), "w") as log:
        return subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", type=int)
    parser.add_argument("--top")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--models", action="append", default=[], metavar="FILE")
    parser.add_argument("--exclude", action="append", default=[], metavar="PATTERN",
                        help="flops left out of the chains, as in PMB_SCAN_EXCLUDE")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work")
    args = parser.parse_args()

    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    icg_model = os.path.join(REPO, "tb/models", ICG + ".sv")
    ties = {}
    for tie in args.tie:
        port, value = tie.split("=")
        ties[port] = int(value, 0)

    # INPUTS
    for needed in [args.netlist, library, icg_model] + args.models:
        if not os.path.exists(needed):
            report(False, f"scan shift: {needed} does not exist")
            return 1
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            report(False, f"scan shift: {tool} not found")
            return 1
    if args.chains < 1:
        report(False, "scan shift: the chain count must be at least 1")
        return 1
    netlist = parse_netlist(args.netlist, args.top)
    if netlist is None:
        report(False, f"scan shift: no module {args.top or ''} in {args.netlist}")
        return 1
    widths = {name: size for _, name, size in netlist["ports"]}
    for name, size in (("scan_en", 1), ("scan_in", args.chains), ("scan_out", args.chains), (args.clock, 1)):
        if widths.get(name) != size:
            report(False, f"scan shift: {netlist['name']} has no port {name} of width {size}")
            return 1

    work = args.work or tempfile.mkdtemp(prefix="scan_shift.", dir="/tmp")
    os.makedirs(work, exist_ok=True)
    instances = netlist["instances"]
    cells = {cell for cell, _, _ in instances if "_ASAP7_75t_" in cell}
    directions, missing = write_models(os.path.join(work, "cells.v"), cells, library, icg_model)
    if missing:
        report(False, "scan shift: no model for " + ", ".join(sorted(missing)))
        return 1
    flops = [instance.lstrip("\\") for cell, instance, _ in instances if FLOP.match(base_name(cell))]
    excluded = [flop for flop in flops if any(fnmatch.fnmatchcase(flop, pattern) for pattern in args.exclude)]
    flop_count = len(flops) - len(excluded)
    print(f"INFO {args.netlist}: module {netlist['name']}, {len(instances)} instances, "
          f"{len(flops)} flops of which {len(excluded)} are excluded")
    print(f"INFO work folder {work}{'' if args.work else ', removed after a pass'}")

    # TRACE
    driver = drivers(netlist, directions)
    chains = trace_chains(args.chains, driver)
    for index, chain in enumerate(chains):
        if chain["error"]:
            report(False, f"chain {index} traced back from scan_out[{index}]: {chain['error']}, "
                          f"after {len(chain['flops'])} flops")
        else:
            print(f"INFO chain {index} traced: {len(chain['flops'])} flops, "
                  f"{'inverted' if chain['inverted'] else 'not inverted'}, "
                  f"first {chain['flops'][0] if chain['flops'] else '-'}, "
                  f"last {chain['flops'][-1] if chain['flops'] else '-'}")
    traced = [len(chain["flops"]) for chain in chains]
    members = [flop for chain in chains for flop in chain["flops"]]
    report(len(members) == len(set(members)), f"no flop on two chains ({len(members) - len(set(members))} repeated)")
    report(sum(traced) == flop_count and not set(excluded) & {flop.lstrip("\\") for flop in members},
           f"traced chain lengths {' + '.join(map(str, traced))} = {sum(traced)}, "
           f"{flop_count} flops to be chained")

    # SIMULATION
    if args.full:
        design = os.path.abspath(args.netlist)
        print(f"INFO simulating all {len(instances)} instances")
    else:
        kept = shift_cone(netlist, driver, args.chains)
        design = "shift_cone.v"
        write_netlist(os.path.join(work, design), netlist, kept)
        print(f"INFO simulating the shift cone, {len(kept)} of {len(instances)} instances")
    longest = max(traced + [flop_count if any(chain["error"] for chain in chains) else 0])
    cycles = 2 * longest + MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randrange(2) for _ in range(args.chains)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.mem"), "w") as memory:
        for word in pattern:
            memory.write("".join(str(bit) for bit in reversed(word)) + "\n")
    write_bench(os.path.join(work, "bench.v"), netlist, args.clock, ties, args.chains, cycles, args.period)

    started = time.time()
    compile_command = ["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_shift_bench", "cells.v"]
    compile_command += [os.path.abspath(path) for path in args.models] + [design, "bench.v"]
    if run(compile_command, work, "compile.log") != 0:
        report(False, f"scan shift: iverilog failed, see {work}/compile.log")
        return 1
    samples_path = os.path.join(work, "scan_out.txt")
    if run(["vvp", "-n", "bench.vvp"], work, "simulate.log") != 0 or not os.path.exists(samples_path):
        report(False, f"scan shift: the simulation failed, see {work}/simulate.log")
        return 1
    samples = [line.strip().lower() for line in open(samples_path) if line.strip()]
    print(f"INFO {cycles} shift cycles at {args.period:g} ns, {time.time() - started:.1f} s")
    if len(samples) != cycles:
        report(False, f"scan shift: {len(samples)} samples for {cycles} cycles")
        return 1

    # COMPARISON
    for index, chain in enumerate(chains):
        stream_in = [word[index] for word in pattern]
        stream_out = "".join(sample[args.chains - 1 - index] for sample in samples)
        found = find_delays(stream_in, stream_out, cycles - MARGIN)
        if not found:
            unknown = sum(stream_out.count(value) for value in "xz")
            report(False, f"chain {index}: the {cycles}-bit pattern never comes out of scan_out[{index}] "
                          f"({unknown} unknown samples)")
            continue
        shown = " or ".join(f"{delay} cycles, {'inverted' if inverted else 'not inverted'}" for delay, inverted in found)
        if chain["error"]:
            report(False, f"chain {index}: pattern out after {shown}, but the chain does not trace")
        else:
            expected = (len(chain["flops"]), chain["inverted"])
            report(found == [expected],
                   f"chain {index}: {cycles}-bit pattern out of scan_out[{index}] after {shown}, "
                   f"as traced: {expected[0]} flops, {'inverted' if expected[1] else 'not inverted'}")

    report(failures == 0, f"scan shift of {netlist['name']}, {args.chains} chains")
    if not failures and not args.work:
        shutil.rmtree(work)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
