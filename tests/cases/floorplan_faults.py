#!/usr/bin/env python3
"""Plants one fault for each item of scripts/check_floorplan.py in a copy of a placed partition."""

import re
import sys
from pathlib import Path

import odb

if len(sys.argv) != 5:
    print("usage: floorplan_faults.py PLACED START CONFIG OUT_DIR", file=sys.stderr)
    sys.exit(2)
placed, start, config, out = sys.argv[1:]
out = Path(out)
out.mkdir(parents=True, exist_ok=True)

database = odb.dbDatabase.create()
odb.read_db(database, placed)
block = database.getChip().getBlock()
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())

# Pin sides: a north pin moved to the south edge
pin = block.findBTerm("req_valid")
old = pin.getBPins()[0]
box = old.getBoxes()[0]
layer = box.getTechLayer()
x1, x2, height = box.xMin(), box.xMax(), box.yMax() - box.yMin()
odb.dbBPin.destroy(old)
moved = odb.dbBPin_create(pin)
odb.dbBox_create(moved, layer, x1, 0, x2, height)
moved.setPlacementStatus("FIRM")

# Macro orientation: an SRAM mirrored so that its pins face away from its logic
sram = macros[0]
sram.setPlacementStatus("PLACED")
sram.setOrient("MY" if sram.getOrient() == "R0" else "R0")
sram.setPlacementStatus("FIRM")

# Keep-outs: a row laid through another macro's keep-out
other = macros[1]
row = block.getRows()[0]
bbox = other.getBBox()
sites = (bbox.xMax() - bbox.xMin()) // row.getSite().getWidth()
odb.dbRow_create(block, "fault_row", row.getSite(), bbox.xMin(), bbox.yMin() - 200, "R0", "HORIZONTAL", sites,
                 row.getSite().getWidth())

# Scan chains: one link cut
for inst in block.getInsts():
    scan_input = inst.findITerm("SI")
    if scan_input is not None and scan_input.getNet() is not None:
        scan_input.disconnect()
        break
odb.write_db(database, str(out / "placed.odb"))

# Utilization at start: the core grown by a fifth
database = odb.dbDatabase.create()
odb.read_db(database, start)
block = database.getChip().getBlock()
core = block.getCoreArea()
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 5, die.yMax()))
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + core.dx() // 5, core.yMax()))
odb.write_db(database, str(out / "start.odb"))

# Routing layers: the partition allowed onto M7
text = Path(config).read_text()
(out / "config.mk").write_text(re.sub(r"(MAX_ROUTING_LAYER\s*=\s*)M6", r"\1M7", text))
print(f"floorplan_faults: five faults planted in {out}")
