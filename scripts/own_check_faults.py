# Faulty copy of a routed level for the own checks: one fault for each
# Usage: openroad -python -exit -no_init scripts/own_check_faults.py ODB OUT_ODB
# Every clock buffer becomes a BUFx2 (clock slew), every cell takes its SLVT
# twin (flavour share), and the longest trunk net is rewired on M3 (trunk layers).

import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()

# Clock buffers down to the smallest drive
small = db.findMaster("BUFx2_ASAP7_75t_SL")
clock_buffers = 0
for inst in block.getInsts():
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if not re.match(r"^BUFx\d+f?_ASAP7", inst.getMaster().getName()) or not output or output[0].getNet() is None:
        continue
    if output[0].getNet().getSigType() == "CLOCK" or inst.getName().startswith("clkbuf"):
        inst.swapMaster(small)
        clock_buffers += 1

# Every cell on SLVT
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    match = re.match(r"^(.*_ASAP7_75t_)(R|L)$", name)
    if match is None:
        continue
    twin = db.findMaster(match.group(1) + "SL")
    if twin is not None:
        inst.swapMaster(twin)
        swapped += 1

# The longest clock trunk net rewired on M3
longest = None
for net in block.getNets():
    if not net.getName().startswith("clknet") or net.getWire() is None:
        continue
    if all(iterm.getInst().getMaster().getName().startswith(("BUF", "ICG")) or iterm.isOutputSignal() for iterm in net.getITerms()):
        if longest is None or net.getWire().getLength() > longest.getWire().getLength():
            longest = net
if longest is None:
    sys.exit("own_check_faults: no routed trunk net")
points = []
for iterm in longest.getITerms():
    box = iterm.getBBox()
    points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
odb.dbWire_destroy(longest.getWire())
wire = odb.dbWire_create(longest)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
m3 = tech.findLayer("M3")
for x, y in points[1:]:
    encoder.newPath(m3, "ROUTED")
    encoder.addPoint(points[0][0], points[0][1])
    encoder.addPoint(points[0][0], y)
    encoder.addPoint(x, y)
encoder.end()

odb.write_db(db, sys.argv[2])
print(f"own_check_faults: {clock_buffers} clock buffers at BUFx2, {swapped} cells on SLVT, {longest.getName()} on M3")
