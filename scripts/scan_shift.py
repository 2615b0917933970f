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
BACKSLASH = "\\"
BIT = re.compile(r"\\\S+|[^\s,{}]+")
MARGIN = 64
BALANCE = 0.10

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
    buses = {}
    declarations = re.findall(r"^\s*(?:input|output|inout|wire)\b[^;]*;", body, re.M)
    for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                        body, re.M):
        for port in (name.strip() for name in names.split(",")):
            bits = [port]
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                step = -1 if high >= low else 1
                bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
                buses[port] = bits
            if kind != "wire":
                ports.append((kind, port, len(bits), bits))

    instances = []
    connections = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for cell, instance, text in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", text):
            pins[pin] = net.strip()
        instances.append((cell, instance, pins))
        connections[instance] = text

    assigns = re.findall(r"^\s*assign\s+[^;]*;", body, re.M)
    return {"name": name, "port_list": port_list, "ports": ports, "buses": buses, "declarations": declarations,
            "instances": instances, "connections": connections, "assigns": assigns}


def port_bits(netlist, directions):
    return [bit for direction, _, _, bits in netlist["ports"] if direction in directions for bit in bits]


# Block pins are split into one pin a bit (scan_in[1]), so that a chain can
# be followed through the block's own trace.
def split_block_pins(netlist, blocks):
    for cell, instance, pins in netlist["instances"]:
        if cell not in blocks:
            continue
        split = {}
        for pin, text in pins.items():
            bits = blocks[cell]["pins"].get(pin)
            if bits is None:
                return f"{instance} has a pin {pin} that {cell} does not have"
            if not text:
                continue
            range_select = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", text)
            if text.startswith("{"):
                nets = BIT.findall(text)
            elif range_select:
                high, low = int(range_select.group(2)), int(range_select.group(3))
                step = -1 if high >= low else 1
                nets = [f"{range_select.group(1)}[{index}]" for index in range(high, low + step, step)]
            elif len(bits) > 1:
                nets = netlist["buses"].get(text, [text])
            else:
                nets = [text]
            if len(nets) != len(bits):
                return f"pin {pin} of {instance} has {len(nets)} bits, {cell} has {len(bits)}"
            split.update(zip(bits, nets))
        pins.clear()
        pins.update(split)
    return None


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
    if re.search(r"\n    statetable \(", text) or re.search(r"\n    ff \([^)]*\) \{[^}]*\b(clear|preset) :", text):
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
    latch = None
    for state, group in re.findall(r"\n    latch \((\w+),\s*\w+\) \{([^}]*)\}", text):
        enable = re.search(r'\benable : "([^"]*)";', group)
        data = re.search(r'\bdata_in : "([^"]*)";', group)
        if not enable or not data:
            return None
        latch = (data.group(1), enable.group(1))
        lines[:0] = [f"  reg {state};",
                     f"  always @* if ({verilog_expression(latch[1])}) {state} = {verilog_expression(latch[0])};"]
    if not outputs:
        return None
    header = [f"module {name} (" + ", ".join(outputs + inputs) + ");", f"  output {', '.join(outputs)};"]
    if inputs:
        header.append(f"  input {', '.join(inputs)};")
    return "\n".join(header + lines + ["endmodule"]), set(outputs), latch


def write_models(path, cells, library, icg_model):
    liberty = liberty_cells(library, {base_name(cell) for cell in cells} - {ICG})
    icg = open(icg_model).read()
    icg = icg[icg.index("module"):]
    directions = {}
    latches = {}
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
            text, directions[cell], latch = cell_model(cell, liberty[base])
            parts.append(text)
            if latch:
                latches[cell] = latch
        else:
            missing.append(cell)
    with open(path, "w") as models:
        models.write("\n\n".join(parts) + "\n")
    return directions, latches, missing


def drivers(netlist, directions):
    driver = {}
    shared = set()
    for cell, instance, pins in netlist["instances"]:
        for pin, net in pins.items():
            if net and pin in directions.get(cell, ()):
                if net in driver:
                    shared.add(net)
                driver[net] = (cell, instance, pins, pin)
    for statement in netlist["assigns"]:
        match = re.match(r"\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", statement)
        if match:
            if match.group(1) in driver:
                shared.add(match.group(1))
            driver[match.group(1)] = ("assign", statement, {"A": match.group(2), "Y": match.group(1)}, "Y")
    return driver, sorted(shared)


# A net name written for a net that has lost its port can be the same as
# the port's own bit name, and the netlist then shows two drivers on it.
def check_drivers(name, shared):
    shown = ", ".join(shared[:4]) + (", ..." if len(shared) > 4 else "")
    report(not shared, f"{name}: {len(shared)} nets with two drivers{' (' + shown + ')' if shared else ''}")


# CHAIN TRACE
# A chain is walked back from its scan output through QN to SI, and through
# buffers, inverters and latches, until it reaches an input port. At a
# block's scan output the walk takes the block's own chain and goes on from
# the net on that chain's input pin.
def trace_chain(net, inputs, driver, latches, blocks):
    steps = []
    inversions = 0
    seen = set()
    error = None
    while net not in inputs:
        if not net or net in seen or net not in driver:
            error = "a scan pin is open" if not net else \
                f"net {net} {'closes a loop' if net in seen else 'has no cell driving it'}"
            break
        seen.add(net)
        cell, instance, pins, pin = driver[net]
        base = base_name(cell)
        if FLOP.match(base) and "SI" in pins:
            steps.append(("flop", instance, 1, pin))
            inversions += pin == "QN"
            net = pins["SI"]
        elif cell in latches:
            steps.append(("latch", instance, 0, cell))
            net = pins.get(latches[cell][0], "")
        elif cell in blocks:
            inner = blocks[cell]["chains"].get(pin)
            if inner is None or inner["error"]:
                error = f"net {net} comes from pin {pin} of {instance}, " + \
                    ("which is not a scan output" if inner is None else "whose own chain is broken")
                break
            steps.append(("block", instance, inner["length"], pin))
            inversions += inner["inverted"]
            net = pins.get(inner["start"], "")
        elif cell == "assign" or PASS_THROUGH.match(base):
            inversions += bool(INVERTING.match(base))
            net = pins.get("A", "")
        else:
            error = f"net {net} is driven by {instance} ({cell}), not a scan flop, a latch or a buffer"
            break
    steps.reverse()
    return {"steps": steps, "start": None if error else net, "error": error, "inverted": inversions % 2 == 1,
            "length": sum(step[2] for step in steps),
            "flops": [step[1] for step in steps if step[0] == "flop"]}


# A zero-delay flush passes with or without a lockup latch, so its presence
# is checked here. The first cell after a block's scan output must be a
# latch that is open while its clock is low.
def lockup_errors(chain, latches):
    errors = []
    steps = chain["steps"]
    for index, (kind, instance, _, pin) in enumerate(steps):
        if kind != "block":
            continue
        following = steps[index + 1] if index + 1 < len(steps) else None
        if following is None or following[0] != "latch":
            errors.append(f"no lockup latch after pin {pin} of {instance}")
        elif not re.fullmatch(r"!\s*\w+", latches[following[3]][1]):
            errors.append(f"latch {following[1]} after pin {pin} of {instance} is open while "
                          f"{latches[following[3]][1]}, not while the clock is low")
    return errors


# SHIFT CONE
# Only the cells that drive a flop's SI, SE or clock pin, a clock gate or a
# root net are kept. D cones are dropped, so a flop whose SE is not high
# loads an unknown value and the chain fails. A block instance is kept with
# the drivers of those of its inputs that its own cut needs.
def shift_cone(netlist, driver, roots, block_inputs):
    kept = set()
    pending = list(roots)
    for cell, instance, pins in netlist["instances"]:
        base = base_name(cell)
        if FLOP.match(base) or base == ICG:
            kept.add(instance)
            pending += [net for pin, net in pins.items() if pin not in ("D", "Q", "QN", "GCLK")]
        elif cell in block_inputs:
            kept.add(instance)
            pending += [net for pin, net in pins.items() if pin in block_inputs[cell]]
    seen = set()
    reached = {}
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            continue
        cell, instance, pins, pin = driver[net]
        if cell in block_inputs:
            reached.setdefault(cell, set()).add(pin)
        if instance in kept:
            continue
        kept.add(instance)
        pending += [net for other, net in pins.items() if other != pin]
    return kept, seen, reached


# The top's cut may need block outputs beyond the scan outputs (a clock
# gate enable, say), and those widen the blocks' cuts, so both are redone
# until no new block output is asked for.
def cut_design(netlist, driver, roots, blocks):
    needed = {name: set(block["roots"]) for name, block in blocks.items()}
    while True:
        inputs = {}
        for name, block in blocks.items():
            block["kept"], seen, _ = shift_cone(block["netlist"], block["driver"], sorted(needed[name]), {})
            inputs[name] = seen & set(block["inputs"])
        kept, _, reached = shift_cone(netlist, driver, roots, inputs)
        if all(pins <= needed[name] for name, pins in reached.items()):
            return kept
        for name, pins in reached.items():
            needed[name] |= pins


def write_netlist(path, netlist, kept):
    lines = [f"module {netlist['name']} ({netlist['port_list']});"] + netlist["declarations"] + netlist["assigns"]
    for cell, instance, _ in netlist["instances"]:
        if instance in kept:
            lines.append(f" {cell} {instance} ({netlist['connections'][instance]});")
    lines.append("endmodule")
    with open(path, "w") as copy:
        copy.write("\n".join(lines) + "\n")


# BENCH
# scan_out is sampled a quarter period after the falling edge, not on it,
# because a lockup latch that drives scan_out opens on that edge and the
# sample would race it.
def write_bench(path, netlist, clock, ties, chain_count, cycles, period):
    connections = []
    for direction, name, size, _ in netlist["ports"]:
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
        f"      #{period / 4};",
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


def describe(chain, name):
    text = f"{chain['length']} flops"
    if any(step[0] != "flop" for step in chain["steps"]):
        parts = []
        for kind, instance, length, pin in chain["steps"]:
            if kind == "block":
                parts.append(f"{length} in {instance.lstrip(BACKSLASH)} to {pin}")
        parts.append(f"{len(chain['flops'])} in {name}")
        latch_count = sum(step[0] == "latch" for step in chain["steps"])
        text += f" ({', '.join(parts)}) and {latch_count} latches"
    return text + (", inverted" if chain["inverted"] else ", not inverted")


def check_chains(label, chains, flop_count, excluded, name, noun="flops"):
    for index, chain in enumerate(chains):
        if chain["error"]:
            report(False, f"{label}chain {index} traced back from scan_out[{index}]: {chain['error']}, "
                          f"after {chain['length']} flops")
        else:
            print(f"INFO {label}chain {index} traced: {describe(chain, name)}, "
                  f"first {chain['flops'][0] if chain['flops'] else '-'}, "
                  f"last {chain['flops'][-1] if chain['flops'] else '-'}")
    traced = [len(chain["flops"]) for chain in chains]
    members = [flop for chain in chains for flop in chain["flops"]]
    report(len(members) == len(set(members)),
           f"{label}no flop on two chains ({len(members) - len(set(members))} repeated)")
    report(sum(traced) == flop_count and not set(excluded) & {flop.lstrip("\\") for flop in members},
           f"{label}{noun} on the chains {' + '.join(map(str, traced))} = {sum(traced)}, "
           f"{flop_count} flops to be chained")


def fail(text):
    report(False, "scan shift: " + text)
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", type=int)
    parser.add_argument("--top")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the design instantiates, simulated as such")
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
    for needed in [args.netlist, library, icg_model] + args.block + args.models:
        if not os.path.exists(needed):
            return fail(f"{needed} does not exist")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")
    if args.chains < 1:
        return fail("the chain count must be at least 1")
    netlist = parse_netlist(args.netlist, args.top)
    if netlist is None:
        return fail(f"no module {args.top or ''} in {args.netlist}")
    widths = {name: size for _, name, size, _ in netlist["ports"]}
    for name, size in (("scan_en", 1), ("scan_in", args.chains), ("scan_out", args.chains), (args.clock, 1)):
        if widths.get(name) != size:
            return fail(f"{netlist['name']} has no port {name} of width {size}")

    blocks = {}
    for path in args.block:
        block = parse_netlist(path, None)
        if block is None:
            return fail(f"no module in {path}")
        block_widths = {name: size for _, name, size, _ in block["ports"]}
        chain_count = block_widths.get("scan_out")
        if not chain_count or block_widths.get("scan_in") != chain_count:
            return fail(f"{block['name']} in {path} has no scan_in and scan_out of one width")
        copies = [instance for cell, instance, _ in netlist["instances"] if cell == block["name"]]
        if not copies:
            return fail(f"{netlist['name']} has no instance of {block['name']} from {path}")
        blocks[block["name"]] = {
            "netlist": block, "path": path, "chain_count": chain_count, "copies": copies,
            "pins": {name: bits for _, name, _, bits in block["ports"]},
            "inputs": port_bits(block, ("input", "inout")),
            "roots": [f"scan_out[{index}]" for index in range(chain_count)]}
    error = split_block_pins(netlist, blocks)
    if error:
        return fail(error)

    work = args.work or tempfile.mkdtemp(prefix="scan_shift.", dir="/tmp")
    os.makedirs(work, exist_ok=True)
    instances = netlist["instances"]
    designs = [netlist] + [block["netlist"] for block in blocks.values()]
    cells = {cell for design in designs for cell, _, _ in design["instances"] if "_ASAP7_75t_" in cell}
    directions, latches, missing = write_models(os.path.join(work, "cells.v"), cells, library, icg_model)
    if missing:
        return fail("no model for " + ", ".join(sorted(missing)))
    for name, block in blocks.items():
        directions[name] = set(port_bits(block["netlist"], ("output", "inout")))
    flops = [instance.lstrip("\\") for cell, instance, _ in instances if FLOP.match(base_name(cell))]
    excluded = [flop for flop in flops if any(fnmatch.fnmatchcase(flop, pattern) for pattern in args.exclude)]
    flop_count = len(flops) - len(excluded)
    print(f"INFO {args.netlist}: module {netlist['name']}, {len(instances)} instances, "
          f"{len(flops)} flops of which {len(excluded)} are excluded")
    all_flops = flop_count
    for name, block in blocks.items():
        block["flops"] = sum(bool(FLOP.match(base_name(cell))) for cell, _, _ in block["netlist"]["instances"])
        all_flops += block["flops"] * len(block["copies"])
        print(f"INFO {block['path']}: block {name}, {len(block['netlist']['instances'])} instances, "
              f"{block['flops']} flops, {len(block['copies'])} copies in {netlist['name']}")
    print(f"INFO work folder {work}{'' if args.work else ', removed after a pass'}")

    # BLOCK TRACE
    for name, block in blocks.items():
        block["driver"], shared = drivers(block["netlist"], directions)
        check_drivers(name, shared)
        block_chains = []
        for index in range(block["chain_count"]):
            chain = trace_chain(f"scan_out[{index}]", set(block["inputs"]), block["driver"], latches, {})
            if not chain["error"] and chain["start"] != f"scan_in[{index}]":
                chain["error"] = f"it starts at input {chain['start']}, not scan_in[{index}]"
            block_chains.append(chain)
        block["chains"] = dict(zip(block["roots"], block_chains))
        check_chains(f"{name} ", block_chains, block["flops"], [], name)

    # TRACE
    driver, shared = drivers(netlist, directions)
    check_drivers(netlist["name"], shared)
    inputs = set(port_bits(netlist, ("input", "inout")))
    chains = []
    for index in range(args.chains):
        chain = trace_chain(f"scan_out[{index}]", inputs, driver, latches, blocks)
        if not chain["error"] and chain["start"] != f"scan_in[{index}]":
            chain["error"] = f"it starts at input {chain['start']}, not scan_in[{index}]"
        chains.append(chain)
    check_chains("", chains, flop_count, excluded, netlist["name"], f"{netlist['name']} flops" if blocks else "flops")

    if blocks:
        uses = [(step[1], step[3]) for chain in chains for step in chain["steps"] if step[0] == "block"]
        expected = {(copy, root) for block in blocks.values() for copy in block["copies"] for root in block["roots"]}
        report(len(uses) == len(set(uses)) and set(uses) == expected,
               f"block chains on the chains: {len(set(uses) & expected)} of {len(expected)}, "
               f"{len(uses) - len(set(uses))} repeated")
        lockups = [(index, error) for index, chain in enumerate(chains) for error in lockup_errors(chain, latches)]
        for index, error in lockups:
            report(False, f"chain {index}: {error}")
        if uses and not lockups:
            report(True, f"a lockup latch after each of the {len(uses)} block scan outputs on the chains")

    lengths = [chain["length"] for chain in chains if not chain["error"]]
    if len(lengths) > 1:
        report(max(lengths) <= (1 + BALANCE) * min(lengths),
               f"chain lengths {min(lengths)} to {max(lengths)} flops, at most {BALANCE:.0%} apart")

    # SIMULATION
    if args.full:
        design = [os.path.abspath(args.netlist)] + [os.path.abspath(block["path"]) for block in blocks.values()]
        print(f"INFO simulating all {len(instances)} instances")
    else:
        kept = cut_design(netlist, driver, [f"scan_out[{index}]" for index in range(args.chains)], blocks)
        design = ["shift_cone.v"]
        write_netlist(os.path.join(work, design[0]), netlist, kept)
        print(f"INFO simulating the shift cone, {len(kept)} of {len(instances)} instances")
        for name, block in blocks.items():
            design.append(f"shift_cone_{name}.v")
            write_netlist(os.path.join(work, design[-1]), block["netlist"], block["kept"])
            print(f"INFO simulating the shift cone of {name}, {len(block['kept'])} of "
                  f"{len(block['netlist']['instances'])} instances")
    # A chain that does not trace is looked for up to twice the mean length,
    # so that a broken top takes about twice the time of a good one.
    longest = max(lengths + [2 * all_flops // args.chains if len(lengths) < len(chains) else 0])
    cycles = 2 * longest + MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randrange(2) for _ in range(args.chains)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.mem"), "w") as memory:
        for word in pattern:
            memory.write("".join(str(bit) for bit in reversed(word)) + "\n")
    write_bench(os.path.join(work, "bench.v"), netlist, args.clock, ties, args.chains, cycles, args.period)

    started = time.time()
    compile_command = ["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_shift_bench", "cells.v"]
    compile_command += [os.path.abspath(path) for path in args.models] + design + ["bench.v"]
    if run(compile_command, work, "compile.log") != 0:
        return fail(f"iverilog failed, see {work}/compile.log")
    samples_path = os.path.join(work, "scan_out.txt")
    if run(["vvp", "-n", "bench.vvp"], work, "simulate.log") != 0 or not os.path.exists(samples_path):
        return fail(f"the simulation failed, see {work}/simulate.log")
    samples = [line.strip().lower() for line in open(samples_path) if line.strip()]
    print(f"INFO {cycles} shift cycles at {args.period:g} ns, {time.time() - started:.1f} s")
    if len(samples) != cycles:
        return fail(f"{len(samples)} samples for {cycles} cycles")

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
            expected = (chain["length"], chain["inverted"])
            report(found == [expected],
                   f"chain {index}: {cycles}-bit pattern out of scan_out[{index}] after {shown}, "
                   f"as traced: {expected[0]} flops, {'inverted' if expected[1] else 'not inverted'}")

    copies = "".join(f", {len(block['copies'])} copies of {name}" for name, block in blocks.items())
    report(failures == 0, f"scan shift of {netlist['name']}, {args.chains} chains{copies}")
    if not failures and not args.work:
        shutil.rmtree(work)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
