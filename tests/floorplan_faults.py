#!/usr/bin/env python3
"""Fault cases for the top's floorplan check.

Run inside openroad: openroad -python tests/floorplan_faults.py CLEAN.odb CONFIG.mk OUT

From the top's floorplan database and config it writes one case per target
of scripts/check_floorplan.py into OUT: OUT/NAME.odb and OUT/NAME.mk, each
the clean one with one fault, and OUT/cases.txt with a line per case:
NAME, the expected FAIL text (a regular expression, or PASS for the clean
case) and what the fault is. The clean case is written too, as the database
and config given. Any case that cannot be built stops the script with an
error, so that a missing case is never read as a pass.
"""
import os
import re
import sys

import odb

TILE_ROWS = ((0, 1, 2, 3), (7, 6, 5, 4))


def fail(text):
    print(f"floorplan_faults: {text}")
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def find_inst(block, pattern):
    found = [inst for inst in block.getInsts() if re.search(pattern, inst.getName())]
    if len(found) != 1:
        fail(f"{len(found)} instances match {pattern}, expected one")
    return found[0]


def shift(inst, dx, dy):
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus(status)


def fault_pin_south(db, block, dbu):
    bterm = block.findBTerm("m_axis_tdata[0]")
    if bterm is None or not bterm.getBPins():
        fail("m_axis_tdata[0] has no pin")
    layer = db.getTech().findLayer("M5")
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    x = int(100 * dbu) // 48 * 48 + 12
    odb.dbBox.create(bpin, layer, x - 12, 0, x + 12, 240)
    bpin.setPlacementStatus("FIRM")


def tiles(block):
    return {index: find_inst(block, rf"^u_tile_{index}$") for row in TILE_ROWS for index in row}


def fault_tile_channel(db, block, dbu):
    # Channels of 14 um with the east channel kept: column c moves west by
    # 2 um for each channel east of it.
    found = tiles(block)
    for row in TILE_ROWS:
        for column, index in enumerate(row):
            shift(found[index], -(3 - column) * 2 * dbu, 0)


def fault_channel_step(db, block, dbu):
    # u_tile_0 moved west until its channel to u_tile_1 is 12.048 um, one
    # step of the placement's 0.048 um snap over the 12 um bound.
    found = tiles(block)
    west, east = found[0].getBBox(), found[1].getBBox()
    shift(found[0], east.xMin() - int(round(12.048 * dbu)) - west.xMax(), 0)


def fault_east_channel(db, block, dbu):
    for inst in tiles(block).values():
        shift(inst, -2 * dbu, 0)


def fault_tile_turn(db, block, dbu):
    inst = find_inst(block, r"^u_tile_5$")
    box = inst.getBBox()
    x, y = box.xMin(), box.yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def fault_sram_turn(db, block, dbu):
    inst = find_inst(block, r"u_node_bank_0\.u_macro$")
    box = inst.getBBox()
    x, y = box.xMin(), box.yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def fault_sram_edge(db, block, dbu):
    shift(find_inst(block, r"u_const_1\.u_macro$"), 0, -1 * dbu)


def fault_keepout(db, block, dbu):
    # A row of 20 sites whose east end stands 1 um west of u_tile_0.
    inst = find_inst(block, r"^u_tile_0$")
    box = inst.getBBox()
    row = next(iter(block.getRows()))
    site = row.getSite()
    width = site.getWidth()
    height = site.getHeight()
    x1 = box.xMin() - 1 * dbu
    x0 = x1 - 20 * width
    y0 = box.yMin() + 10 * height
    odb.dbRow.create(block, "FAULT_ROW_IN_HALO", site, x0, y0, "R0", "HORIZONTAL", 20, width)


def fault_utilization(db, block, dbu):
    # Cells added until cells, SRAMs and tiles fill 60% of the core.
    master = None
    for lib in db.getLibs():
        master = master or lib.findMaster("BUFx24_ASAP7_75t_R")
    if master is None:
        fail("no BUFx24_ASAP7_75t_R master")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    cell = master.getWidth() * master.getHeight()
    count = int((0.60 * core_area - used) / cell) + 1
    if count <= 0:
        fail("the clean case already fills 60% of the core")
    for index in range(count):
        odb.dbInst.create(block, master, f"fault_fill_{index}")


def fault_aspect(db, block, dbu):
    # Same die, the core cut to its lower 70%: 2.1 times as wide as high.
    core = block.getCoreArea()
    cut = core.yMin() + int(0.7 * core.dy())
    for row in list(block.getRows()):
        if row.getBBox().yMax() > cut:
            odb.dbRow.destroy(row)
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), cut))


def fault_wire(db, block, dbu):
    # One signal net given a wire on M8.
    net = block.findNet("rst_n")
    if net is None:
        fail("no rst_n net")
    layer = db.getTech().findLayer("M8")
    wire = net.getWire() or odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(200 * dbu, 100 * dbu)
    encoder.addPoint(210 * dbu, 100 * dbu)
    encoder.end()


def config_without(name):
    return lambda text: re.sub(rf"(?m)^\s*export\s+{name}\s*:?=.*\n", "", text)


def config_set(name, value):
    def edit(text):
        edited, count = re.subn(rf"(?m)^(\s*export\s+{name}\s*:?=).*$", rf"\g<1> {value}", text)
        if count != 1:
            fail(f"{name} is set {count} times in the config")
        return edited
    return edit


# name, database fault, config edit, expected FAIL text, what the fault is
CASES = [
    ("clean", None, None, "PASS", "the floorplan as built"),
    ("pin_south", fault_pin_south, None, r"pin sides: .*m_axis_tdata\[0\]", "m_axis_tdata[0] on the south edge"),
    ("tile_channel", fault_tile_channel, None, r"tile channels: .*u_tile_0\|u_tile_1 1(3\.9[5-9]|4\.0)", "channels of about 14 um between tiles"),
    ("channel_step", fault_channel_step, None, r"tile channels: .*u_tile_0\|u_tile_1 12\.048", "u_tile_0 to u_tile_1 12.048 um"),
    ("east_channel", fault_east_channel, None, r"tile channels: .*core east", "east channel of 14 um"),
    ("tile_turn", fault_tile_turn, None, r"tile orientation: .*u_tile_5 R0", "u_tile_5 R0 instead of MY"),
    ("sram_turn", fault_sram_turn, None, r"SRAM orientation: .*u_node_bank_0\.u_macro MY", "u_node_bank_0 MY instead of R0"),
    ("sram_edge", fault_sram_edge, None, r"SRAM orientation: .*u_const_1\.u_macro 1\.[0-9]+ um off the north", "u_const_1 1 um below the north core edge"),
    ("keepout", fault_keepout, None, r"keep-outs: .*FAULT_ROW_IN_HALO", "a row 1 um from u_tile_0"),
    ("utilization", fault_utilization, None, r"utilization: 60\.[0-9]%", "cells added to 60% of the core"),
    ("aspect", fault_aspect, None, r"outline: .*aspect 2\.[0-9]+", "the core cut to its lower 70%"),
    ("wire_m8", fault_wire, None, r"layers: .*1 with wires above M7 \['rst_n'\]", "rst_n given an M8 wire"),
    ("halo_unset", None, config_without("MACRO_PLACE_HALO"), r"config: MACRO_PLACE_HALO is unset", "MACRO_PLACE_HALO removed"),
    ("rows_halo", None, config_set("MACRO_ROWS_HALO_X", "1"), r"config: MACRO_ROWS_HALO_X is 1", "MACRO_ROWS_HALO_X of 1 um"),
    ("max_layer", None, config_set("MAX_ROUTING_LAYER", "M8"), r"config: MAX_ROUTING_LAYER is M8", "MAX_ROUTING_LAYER M8"),
    ("min_layer", None, config_set("MIN_ROUTING_LAYER", "M3"), r"config: MIN_ROUTING_LAYER is M3", "MIN_ROUTING_LAYER M3"),
]


def main(argv):
    if len(argv) != 4:
        fail("usage: openroad -python tests/floorplan_faults.py CLEAN.odb CONFIG.mk OUT")
    clean, config, out = argv[1:]
    os.makedirs(out, exist_ok=True)
    config_text = open(config).read()
    lines = []
    for name, db_fault, config_edit, expected, what in CASES:
        db_path = os.path.abspath(clean)
        if db_fault is not None:
            db, block = load(clean)
            db_fault(db, block, block.getDbUnitsPerMicron())
            db_path = os.path.join(out, f"{name}.odb")
            odb.write_db(db, db_path)
            odb.dbDatabase.destroy(db)
        text = config_edit(config_text) if config_edit else config_text
        if config_edit and text == config_text:
            fail(f"{name}: the config edit changed nothing")
        config_path = os.path.join(out, f"{name}.mk")
        with open(config_path, "w") as handle:
            handle.write(text)
        lines.append(f"{name}\t{db_path}\t{config_path}\t{expected}\t{what}\n")
        print(f"floorplan_faults: wrote {name}: {what}")
    with open(os.path.join(out, "cases.txt"), "w") as handle:
        handle.writelines(lines)


main(sys.argv)
