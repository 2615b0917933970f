#!/usr/bin/env python3
import os
import re
import subprocess
import sys

# PLAN
UTILIZATION_BAND = (55.0, 68.0)     # placed cells and taps over the core, %
ASPECT_BAND = (0.9, 1.1)            # width over height
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIDE_OF = [
    (re.compile(r"^(up_|scan_in)"), "west", "M4"),
    (re.compile(r"^(dn_|scan_out)"), "east", "M4"),
    (re.compile(r"^(core_clk|rst_n|scan_en)$"), "south", "M5"),
]
SCAN_CHAINS = 2
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")

# TOP PLAN
TOP_PORTS = {
    "s_axis_tvalid": 1, "s_axis_tready": 1, "s_axis_tlast": 1, "s_axis_tuser": 8, "s_axis_tdata": 256,
    "m_axis_tdata": 256, "m_axis_tuser": 32, "m_axis_tlast": 1, "m_axis_tvalid": 1, "m_axis_tready": 1,
    "core_clk": 1, "rst_n": 1, "scan_en": 1, "scan_in": 8, "scan_out": 8,
}
TOP_SIDE_OF = [
    (re.compile(r"^s_axis_"), "west", ("M4",)),
    (re.compile(r"^m_axis_"), "east", ("M4", "M6")),
    (re.compile(r"^(core_clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"), "south", ("M5",)),
]
MIDDLE_PORTS = ("core_clk", "rst_n", "scan_en")
MIDDLE_SPAN = 10.0                  # um either side of the die's middle x
TOP_SIGNAL_LAYER = "M6"
# Outline, utilization and macros of the top, from the floorplan notes
# (doc/floorplan.rst): a core 1.5 times as wide as high, sized at 52% for
# the top's cells, the SRAMs and the tile outlines, and held in a band that
# allows for the cells that repair and the clock tree add.
TOP_ASPECT_BAND = (1.48, 1.52)      # core width over height
TOP_UTILIZATION_BAND = (51.0, 56.0) # top's cells, SRAMs and tiles over the core, %
TOP_MAX_ROUTING_LAYER = "M7"
TOP_LOWEST_ROUTING_LAYER = "M2"     # highest layer that MIN_ROUTING_LAYER may name
TOP_HALO = {"MACRO_PLACE_HALO": (2.0, 2.0), "MACRO_ROWS_HALO_X": (2.0,), "MACRO_ROWS_HALO_Y": (2.0,)}
TILE_CHANNEL = 12.0                 # um between neighbouring tiles and east of the array, at most
CHANNEL_TOLERANCE = 0.048           # um below TILE_CHANNEL, the macro placement's snap to the M4 and M5 tracks
TILE_MASTER = "pmb_tile"
# Tiles, each row listed west to east: the chain runs east along row 0 (R0)
# and back west along row 1 (MY).
TILE_ROWS = ((0, 1, 2, 3), (7, 6, 5, 4))
TILE_TURN = ("R0", "MY")
# SRAMs: name, instance pattern, master, count, orientation, core edge abutted.
SRAM_PLAN = (
    ("u_work_k", re.compile(r"(^|\.)u_work_\d+(\.u_macro)?$"), "fakeram7_64x256", 4, "MY", "west"),
    ("u_const_k", re.compile(r"(^|\.)u_const_\d+(\.u_macro)?$"), "fakeram7_256x256", 3, "MY", "north"),
    ("u_node_bank_k", re.compile(r"(^|\.)u_node_bank_\d+(\.u_macro)?$"), "fakeram7_256x256", 4, "R0", "north"),
)

failures = 0


def report(passed, text):
    global failures
    print(("PASS " if passed else "FAIL ") + text)
    if not passed:
        failures += 1


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def check_settings(settings, block, dbu):
    report(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
           f"config: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, plan {TOP_LAYER}")
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    report(layer_rank(lowest) <= layer_rank("M2"),
           f"config: MIN_ROUTING_LAYER is {lowest or 'unset'}, at most M2")

    check_die(settings, block, dbu)
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    core_box = block.getCoreArea()
    built_core = [core_box.xMin() / dbu, core_box.yMin() / dbu, core_box.xMax() / dbu, core_box.yMax() / dbu]
    report(len(core) == 4 and all(abs(a - b) < 0.3 for a, b in zip(core, built_core)),
           f"core: database {built_core} against config {core}")


def check_die(settings, block, dbu):
    die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    die_box = block.getDieArea()
    built_die = [die_box.xMin() / dbu, die_box.yMin() / dbu, die_box.xMax() / dbu, die_box.yMax() / dbu]
    report(len(die) == 4 and all(abs(a - b) < 0.001 for a, b in zip(die, built_die)),
           f"die: database {built_die} against config {die}")


def check_outline(block, dbu):
    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    aspect = width / height
    report(ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1],
           f"outline: core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} in {ASPECT_BAND}")

    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight() / (dbu * dbu)
    percent = 100.0 * area / (width * height)
    report(UTILIZATION_BAND[0] <= percent <= UTILIZATION_BAND[1],
           f"utilization: {percent:.1f}% of the core in {UTILIZATION_BAND}")


def pin_box(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box
    return None


def touched_edges(box, die):
    return {
        "west": box.xMin() == die.xMin(),
        "east": box.xMax() == die.xMax(),
        "south": box.yMin() == die.yMin(),
        "north": box.yMax() == die.yMax(),
    }


def check_pins(block, dbu):
    die = block.getDieArea()
    heights = {}
    wrong = []
    unplaced = []
    signal_count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signal_count += 1
        box = pin_box(bterm)
        if box is None:
            unplaced.append(name)
            continue
        rule = next((entry for entry in SIDE_OF if entry[0].match(name)), None)
        if rule is None:
            wrong.append(f"{name} (no side in the plan)")
            continue
        side, layer = rule[1], rule[2]
        touches = touched_edges(box, die)
        layer_name = box.getTechLayer().getName()
        if not touches[side] or layer_name != layer:
            placed_on = [edge for edge, hit in touches.items() if hit] or ["inside"]
            wrong.append(f"{name} on {'/'.join(placed_on)} {layer_name}, plan {side} {layer}")
        if side in ("west", "east"):
            heights[name] = (box.yMin() + box.yMax()) / 2

    report(not unplaced, f"pins: {len(unplaced)} of {signal_count} ports have no pin {unplaced[:5]}")
    report(not wrong, f"pin sides: {len(wrong)} ports off their planned side or layer {wrong[:5]}")

    mismatched = []
    for name, height in heights.items():
        if name.startswith("up_"):
            partner = "dn_" + name[3:]
        elif name.startswith("scan_in"):
            partner = "scan_out" + name[7:]
        else:
            continue
        if heights.get(partner) != height:
            mismatched.append(name)
    report(heights and not mismatched,
           f"pin order: {len(mismatched)} west pins lack an east partner at the same height {mismatched[:5]}")


def check_top_pins(block, dbu):
    die = block.getDieArea()
    planned = []
    for port, width in TOP_PORTS.items():
        planned.extend([port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)])
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    names = {bterm.getName() for bterm in signals}
    missing = [name for name in planned if name not in names]
    report(not missing, f"ports: {len(missing)} of {len(planned)} planned ports missing from the block {missing[:5]}")

    unplaced = []
    wrong = []
    high_pins = []
    centres = {}
    for bterm in signals:
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        if any(layer_rank(box.getTechLayer().getName()) > layer_rank(TOP_SIGNAL_LAYER) for box in boxes):
            high_pins.append(name)
        rule = next((entry for entry in TOP_SIDE_OF if entry[0].match(name)), None)
        if rule is None:
            wrong.append(f"{name} (no side in the plan)")
            continue
        side, layers = rule[1], rule[2]

        # Every shape of the pin must lie on its side and layer.
        for box in boxes:
            touches = touched_edges(box, die)
            layer_name = box.getTechLayer().getName()
            if not touches[side] or layer_name not in layers:
                placed_on = [edge for edge, hit in touches.items() if hit] or ["inside"]
                wrong.append(f"{name} on {'/'.join(placed_on)} {layer_name}, plan {side} {'/'.join(layers)}")
                break
        if name in MIDDLE_PORTS:
            centres[name] = (boxes[0].xMin() + boxes[0].xMax()) / 2

    report(not unplaced, f"pins: {len(unplaced)} of {len(signals)} ports have no pin {unplaced[:5]}")
    report(not wrong, f"pin sides: {len(wrong)} ports off their planned side or layer {wrong[:5]}")
    report(not high_pins, f"layers: {len(high_pins)} signal pins above {TOP_SIGNAL_LAYER} {high_pins[:5]}")

    middle = (die.xMin() + die.xMax()) / 2
    offsets = {name: (centres[name] - middle) / dbu for name in MIDDLE_PORTS if name in centres}
    far = [name for name in MIDDLE_PORTS if name not in offsets or abs(offsets[name]) > MIDDLE_SPAN]
    placed = ", ".join(f"{name} {offset:+.2f}" for name, offset in offsets.items()) or "none placed"
    report(not far, f"clock and reset: {placed} um from the middle x {middle / dbu:.3f}, "
                    f"within {MIDDLE_SPAN} um {far[:3]}")


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def numbers(text):
    try:
        return tuple(float(value) for value in text.split())
    except ValueError:
        return None


def check_top_settings(settings, block, dbu):
    highest = settings.get("MAX_ROUTING_LAYER")
    report(highest == TOP_MAX_ROUTING_LAYER,
           f"config: MAX_ROUTING_LAYER is {highest}, plan {TOP_MAX_ROUTING_LAYER}")
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    report(lowest in LAYER_ORDER and layer_rank(lowest) <= layer_rank(TOP_LOWEST_ROUTING_LAYER),
           f"config: MIN_ROUTING_LAYER is {lowest or 'unset'}, at most {TOP_LOWEST_ROUTING_LAYER}")
    for name, planned in TOP_HALO.items():
        given = numbers(settings.get(name, ""))
        report(given == planned, f"config: {name} is {settings.get(name, 'unset')}, plan "
                                 f"{' '.join(f'{value:g}' for value in planned)}")

    core = numbers(settings.get("CORE_AREA", "")) or ()
    built_core = box_um(block.getCoreArea(), dbu)
    report(len(core) == 4 and all(abs(a - b) < 0.3 for a, b in zip(core, built_core)),
           f"core: database {list(built_core)} against config {list(core)}")


def check_top_outline(block, dbu):
    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    aspect = width / height if height else 0.0
    report(TOP_ASPECT_BAND[0] <= aspect <= TOP_ASPECT_BAND[1],
           f"outline: core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} in {TOP_ASPECT_BAND}")

    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        if master.isBlock():
            macros += area
        else:
            cells += area
    percent = 100.0 * (cells + macros) / (width * height) if width * height else 0.0
    report(TOP_UTILIZATION_BAND[0] <= percent <= TOP_UTILIZATION_BAND[1],
           f"utilization: {percent:.1f}% of the core in {TOP_UTILIZATION_BAND} "
           f"(macros {macros:,.0f} um2, cells {cells:,.0f} um2)")


def check_top_macros(block, dbu):
    core = box_um(block.getCoreArea(), dbu)
    tiles = {}
    others = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == TILE_MASTER:
            match = re.search(r"u_tile_(\d+)$", inst.getName())
            if match:
                tiles[int(match.group(1))] = inst
            else:
                others.append(inst.getName())
    expected = sorted(index for row in TILE_ROWS for index in row)
    report(sorted(tiles) == expected and not others,
           f"tiles: {len(tiles)} u_tile_k instances of {TILE_MASTER}, plan {len(expected)} {others[:3]}")
    unplaced = [name for name, inst in tiles.items() if not inst.isPlaced()]
    report(not unplaced, f"tiles: {len(unplaced)} not placed {unplaced[:3]}")
    if sorted(tiles) != expected or unplaced:
        report(False, "tile array: not checked, the tiles above do not match the plan")
    else:
        boxes = {index: box_um(inst.getBBox(), dbu) for index, inst in tiles.items()}
        wrong_turn = [f"u_tile_{index} {tiles[index].getOrient()}, plan {TILE_TURN[row]}"
                      for row, indices in enumerate(TILE_ROWS) for index in indices
                      if tiles[index].getOrient() != TILE_TURN[row]]
        report(not wrong_turn, f"tile orientation: {len(wrong_turn)} off the plan {wrong_turn[:3]}")

        # The chain order along each row, rows and columns aligned to the
        # placement's snap.
        def spread(values):
            return max(values) - min(values) > CHANNEL_TOLERANCE + 1e-6

        order = []
        for row, indices in enumerate(TILE_ROWS):
            xs = [boxes[index][0] for index in indices]
            ys = [boxes[index][1] for index in indices]
            if xs != sorted(xs) or len(set(xs)) != len(xs) or spread(ys):
                order.append(f"row {row} {list(indices)} at x {xs}, y {ys}")
        for column in range(len(TILE_ROWS[0])):
            xs = [boxes[row[column]][0] for row in TILE_ROWS]
            if spread(xs):
                order.append(f"column {column} at x {xs}")
        if not order and boxes[TILE_ROWS[1][0]][1] <= boxes[TILE_ROWS[0][0]][1]:
            order.append("row 1 is not above row 0")
        report(not order, f"tile array: 4 x 2 in chain order, west to east below and east to west above "
                          f"{order[:2]}")

        # Plain channels: every gap between neighbouring tiles, and east of the array.
        channels = []
        for row, indices in enumerate(TILE_ROWS):
            for west, east in zip(indices, indices[1:]):
                channels.append((f"u_tile_{west}|u_tile_{east}", boxes[east][0] - boxes[west][2]))
        for column in range(len(TILE_ROWS[0])):
            low, high = boxes[TILE_ROWS[0][column]], boxes[TILE_ROWS[1][column]]
            channels.append((f"u_tile_{TILE_ROWS[0][column]}/u_tile_{TILE_ROWS[1][column]}", high[1] - low[3]))
        for index in (row[-1] for row in TILE_ROWS):
            channels.append((f"u_tile_{index}|core east", core[2] - boxes[index][2]))
        # At most 12 um (half a database unit for rounding), and at most one
        # snap step narrower.
        rounding = 0.5 / dbu
        off = [f"{name} {width:.3f}" for name, width in channels
               if width > TILE_CHANNEL + rounding or width < TILE_CHANNEL - CHANNEL_TOLERANCE - rounding]
        widths = sorted(width for _, width in channels)
        report(not off, f"tile channels: {len(channels)} channels {widths[0]:.3f} to {widths[-1]:.3f} um, "
                        f"plan {TILE_CHANNEL - CHANNEL_TOLERANCE:.3f} to {TILE_CHANNEL:.3f} um {off[:3]}")

    for label, pattern, master_name, count, turn, edge in SRAM_PLAN:
        found = [inst for inst in block.getInsts()
                 if inst.getMaster().getName() == master_name and pattern.search(inst.getName())]
        report(len(found) == count, f"SRAMs: {len(found)} {label} instances of {master_name}, plan {count}")
        wrong = []
        for inst in found:
            box = box_um(inst.getBBox(), dbu)
            gap = core[0] - box[0] if edge == "west" else core[3] - box[3]
            if not inst.isPlaced():
                wrong.append(f"{inst.getName()} not placed")
            elif inst.getOrient() != turn:
                wrong.append(f"{inst.getName()} {inst.getOrient()}, plan {turn}")
            elif abs(gap) > CHANNEL_TOLERANCE + 1e-6:
                wrong.append(f"{inst.getName()} {abs(gap):.3f} um off the {edge} core edge")
        report(found and not wrong,
               f"SRAM orientation: {label} {turn}, on the {edge} core edge, {len(wrong)} off {wrong[:3]}")

    # No macro overlaps another or leaves the core.
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.isPlaced()]
    outside = [inst.getName() for inst in macros
               if not (lambda b: b[0] >= core[0] - 1e-6 and b[1] >= core[1] - 1e-6
                       and b[2] <= core[2] + 1e-6 and b[3] <= core[3] + 1e-6)(box_um(inst.getBBox(), dbu))]
    overlaps = []
    boxes = sorted((box_um(inst.getBBox(), dbu), inst.getName()) for inst in macros)
    for i, (a, name_a) in enumerate(boxes):
        for b, name_b in boxes[i + 1:]:
            if b[0] >= a[2]:
                break
            if b[1] < a[3] and a[1] < b[3]:
                overlaps.append(f"{name_a}/{name_b}")
    report(macros and not outside and not overlaps,
           f"macros: {len(macros)} placed, {len(outside)} outside the core {outside[:3]}, "
           f"{len(overlaps)} overlapping {overlaps[:3]}")


def check_top_keepouts(settings, block, dbu):
    """No placement row inside a macro's halo (MACRO_ROWS_HALO_X and _Y)."""
    halo_x = (numbers(settings.get("MACRO_ROWS_HALO_X", "")) or (0.0,))[0]
    halo_y = (numbers(settings.get("MACRO_ROWS_HALO_Y", "")) or (0.0,))[0]
    halo_x = max(halo_x, TOP_HALO["MACRO_ROWS_HALO_X"][0])
    halo_y = max(halo_y, TOP_HALO["MACRO_ROWS_HALO_Y"][0])
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.isPlaced():
            x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
            keepouts.append((x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y, inst.getName()))
    keepouts.sort()
    rows = list(block.getRows())
    inside = []
    for row in rows:
        x0, y0, x1, y1 = box_um(row.getBBox(), dbu)
        for k0, l0, k1, l1, name in keepouts:
            if k0 >= x1 - 1e-6:
                break
            if x0 < k1 - 1e-6 and l0 < y1 - 1e-6 and y0 < l1 - 1e-6:
                inside.append(f"{row.getName()} in {name}'s halo")
                break
    report(rows and keepouts and not inside,
           f"keep-outs: {len(rows)} rows, {len(inside)} inside a macro halo of {halo_x:g} x {halo_y:g} um "
           f"{inside[:3]}")


def check_top_wires(block):
    top = layer_rank(TOP_MAX_ROUTING_LAYER)
    high = []
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        if any(layer_rank(layer) > top for layer in wire_layers(wire)):
            high.append(net.getName())
    report(not high, f"layers: {routed} signal nets routed, {len(high)} with wires above "
                     f"{TOP_MAX_ROUTING_LAYER} {high[:5]}")


def check_layers(block, tech):
    top = layer_rank(TOP_LAYER)
    high_pins = []
    supply_pins = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer_rank(layer) > top:
                    high_pins.append(bterm.getName())
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_pins.append(layer)
    report(not high_pins, f"layers: {len(high_pins)} pins above {TOP_LAYER} {high_pins[:5]}")
    report(supply_pins and set(supply_pins) == {TOP_LAYER},
           f"supply pins: on {sorted(set(supply_pins)) or 'no layer'}, plan {TOP_LAYER}")

    high_wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer_rank(layer.getName()) > top:
                    high_wires += 1
        wire = net.getWire()
        if wire is not None:
            for shape_layer in wire_layers(wire):
                if layer_rank(shape_layer) > top:
                    high_wires += 1
    report(high_wires == 0, f"layers: {high_wires} wire shapes above {TOP_LAYER}")


def wire_layers(wire):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def scan_successor(net, visited):
    """SDFH instances whose SI this net reaches, through buffers only."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif PASS_THROUGH.match(master) and inst.getName() not in visited:
            visited.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_successor(output.getNet(), visited))
    return found


def reaches_port(net, port, visited):
    for bterm in net.getBTerms():
        if bterm.getName() == port:
            return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and PASS_THROUGH.match(inst.getMaster().getName()) and inst.getName() not in visited:
            visited.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None and reaches_port(output.getNet(), port, visited):
                    return True
    return False


def check_scan(block):
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    report(not plain and flops, f"scan swap: {len(flops)} SDFH flops, {len(plain)} other flops or latches {plain[:5]}")

    enable = block.findNet("scan_en")
    off_enable = []
    for inst in flops:
        se_net = inst.findITerm("SE").getNet()
        visited = set()
        if se_net is None or not drives_from(enable, se_net, visited):
            off_enable.append(inst.getName())
    report(enable is not None and not off_enable,
           f"scan enable: {len(off_enable)} SDFH SE pins not driven from scan_en {off_enable[:5]}")

    lengths = []
    seen = set()
    broken = []
    for chain in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            broken.append(f"chain {chain}: no scan_in[{chain}] net")
            lengths.append(0)
            continue
        net = bterm.getNet()
        length = 0
        while True:
            successors = scan_successor(net, set())
            if len(successors) != 1:
                break
            flop = successors[0]
            if flop.getName() in seen:
                broken.append(f"chain {chain}: {flop.getName()} twice")
                break
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                break
        if net is None or not reaches_port(net, f"scan_out[{chain}]", set()):
            broken.append(f"chain {chain}: ends after {length} flops short of scan_out[{chain}]")
        lengths.append(length)
    report(not broken, f"scan chains: lengths {lengths} {broken[:3]}")
    missed = len(flops) - len(seen)
    report(missed == 0, f"scan chains: {missed} of {len(flops)} SDFH flops on no chain")
    report(lengths and max(lengths) - min(lengths) <= 1, f"scan chains: balanced within one flop {lengths}")


def drives_from(source, net, visited):
    if source is None or net is None:
        return False
    if net.getName() == source.getName():
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()) and inst.getName() not in visited:
                visited.add(inst.getName())
                for pin in inst.getITerms():
                    if pin.isInputSignal() and drives_from(source, pin.getNet(), visited):
                        return True
    return False


def main(argv):
    usage = "usage: check_floorplan.py CONFIG.mk DESIGN.odb | CONFIG.mk DESIGN.def TECH.lef"
    if len(argv) not in (3, 4):
        print(usage)
        return 2
    paths = argv[1:]
    design_path = paths[1]
    if design_path.endswith(".def") != (len(paths) == 3):
        print(f"FAIL {usage}")
        return 2
    for path in paths:
        if not os.path.exists(path):
            print(f"FAIL {path} does not exist")
            return 2

    try:
        import odb
    except ImportError:
        # odb lives inside openroad.
        command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + paths
        return subprocess.run(command).returncode

    sys.setrecursionlimit(10000)
    db = odb.dbDatabase.create()
    if len(paths) == 3:
        odb.read_lef(db, paths[2])
        odb.read_def(db.getTech(), design_path)
    else:
        odb.read_db(db, design_path)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        print(f"FAIL {design_path} holds no block")
        return 1
    dbu = block.getDbUnitsPerMicron()
    settings = read_config(paths[0])

    # A config of another block would compare the die with the wrong outline.
    design_name = settings.get("DESIGN_NAME", block.getName())
    if design_name != block.getName():
        report(False, f"config: DESIGN_NAME is {design_name}, block is {block.getName()}")

    if block.getName() == "pmb_tile":
        check_settings(settings, block, dbu)
        check_outline(block, dbu)
        check_pins(block, dbu)
        check_layers(block, db.getTech())
        check_scan(block)
    elif block.getName() == "buxton_pmb":
        check_die(settings, block, dbu)
        check_top_settings(settings, block, dbu)
        check_top_outline(block, dbu)
        check_top_macros(block, dbu)
        check_top_keepouts(settings, block, dbu)
        check_top_wires(block)
        check_top_pins(block, dbu)
    else:
        report(False, f"block {block.getName()} has no plan in this check")

    print(f"check_floorplan: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    # openroad -python reports any SystemExit as an error, so only a failure exits.
    status = main(sys.argv)
    if status:
        sys.exit(status)
