#!/usr/bin/env python3
"""Floorplan and scan targets of one level, held against its placed database (OpenROAD Python)."""

import re
import sys
from pathlib import Path

import odb

# Targets of the specification
UTILIZATION = 52.0
CHANNEL_LIMIT = 12.0
CHAIN_LIMIT = 400

# Tolerances of this check
# Utilization may stray two points from its target, because the partition's
# outline snaps to rows and pin pitches. An SRAM faces its logic when rows
# lie within PIN_FRONT um of its pin edge, past its halo. clk_core may sit
# CLOCK_CENTRE of the die width from the middle of the south edge.
UTILIZATION_TOLERANCE = 2.0
MINIMUM_HALO = 1.0
PIN_FRONT = 3.0
CLOCK_CENTRE = 0.05

LEVELS = {
    "ferrite_glu": {
        "top_layer": "M7",
        "power_only": ["M8", "M9"],
        "sides": [
            ("west", r"vc_"),
            ("east", r"rt_"),
            ("south", r"(apb_|pclk$|presetn$|clk_core$|rst_core_n$|scan_)"),
        ],
        "own_chains": range(64, 112),
        "synchronizers": True,
    },
    "merge_bank": {
        "top_layer": "M6",
        "power_only": [],
        "sides": [
            ("south", r"(lookup_|drain_|clk_core$|rst_n$|scan_)"),
            ("north", r"(req_|rsp_)"),
        ],
        "own_chains": range(0, 16),
        "synchronizers": False,
    },
}

SYNCHRONIZER_FIRST = re.compile(r"(^|\.)u_\w*sync\.stage1\b")
SYNCHRONIZER_STAGE = re.compile(r"(^|\.)u_\w*sync\.(stage[12]|sync_out)\b")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")

    def finish(self):
        failed = sum(1 for name, passed, detail in self.results if not passed)
        print(f"check_floorplan: {len(self.results) - failed} passed, {failed} failed")
        return 1 if failed else 0


def stop(message):
    print(f"FAIL  {'inputs':28s} {message}")
    print("check_floorplan: 0 passed, 1 failed")
    sys.exit(1)


def read_settings(path):
    if not Path(path).is_file():
        stop(f"no configuration {path}")
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings or settings[name] == "":
        stop(f"the configuration sets no {name}")
    return settings[name]


def load(path):
    if not Path(path).is_file():
        stop(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.isEndCap() and not master.isFiller() \
        and not master.getName().startswith("TAPCELL")


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    if match is None:
        stop(f"unknown routing layer {name}")
    return int(match.group(1))


def side_of(block, box):
    die = block.getDieArea()
    distance = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distance, key=distance.get)


# Utilization at the start of the partition's flow
def check_utilization(report, block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if is_logic(inst) or inst.getMaster().isBlock())
    percent = 100.0 * used / core_area
    report.item("utilization at start", abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{percent:.1f}% of the core, target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


# Channels between the partitions
def check_channels(report, block):
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "merge_bank"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(banks) != 4:
        report.item("channels", False, f"{len(banks)} merge_bank instances, four expected")
        return
    rows = {bank.getBBox().yMin() for bank in banks}
    gaps = [microns(block, right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(banks, banks[1:])]
    passed = len(rows) == 1 and all(0 < gap <= CHANNEL_LIMIT for gap in gaps)
    report.item("channels", passed,
                f"{' '.join(f'{gap:.1f}' for gap in gaps)} um in {len(rows)} row(s), limit {CHANNEL_LIMIT:.0f} um")


# Keep-outs around every macro
# A keep-out is the macro's halo, or else rows cut back around it.
def check_halos(report, block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [corners(row.getBBox()) for row in block.getRows()]
    margin = int(MINIMUM_HALO * block.getDbUnitsPerMicron())
    missing = []
    for macro in macros:
        box = corners(macro.getBBox())
        halo = macro.getHalo()
        keep_out = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        if (halo is None or min(corners(halo)) < margin) and any(overlap(keep_out, row) for row in rows):
            missing.append(macro.getName())
    detail = f"{len(macros)} macros, {len(missing)} without a keep-out of {MINIMUM_HALO:.0f} um"
    if missing:
        detail += f" (first {missing[0]})"
    report.item("keep-outs", bool(macros) and not missing, detail)


# Partitions in R0, and every SRAM with its pins toward placeable rows
def check_orientation(report, block):
    core = corners(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [corners(row.getBBox()) for row in block.getRows()]
    wrong = []
    for inst in macros:
        if inst.getMaster().getName() == "merge_bank":
            if inst.getOrient() != "R0":
                wrong.append(f"{inst.getName()} in {inst.getOrient()}")
            continue
        pins = [corners(iterm.getBBox()) for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        if not pins:
            wrong.append(f"{inst.getName()} has no signal pins")
            continue
        box = corners(inst.getBBox())
        middle = sum((pin[0] + pin[2]) // 2 for pin in pins) // len(pins)
        halo = inst.getHalo()
        reach = int(block.getDbUnitsPerMicron() * PIN_FRONT) + (halo.xMax() if halo is not None else 0)
        if middle - box[0] < box[2] - middle:
            front = (box[0] - reach, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + reach, box[3])
        blocked = [other.getName() for other in macros
                   if other.getName() != inst.getName() and overlap(front, corners(other.getBBox()))]
        if not inside(front, core) or blocked or not any(overlap(front, row) for row in rows):
            wrong.append(f"{inst.getName()} pins face {'macro ' + blocked[0] if blocked else 'no rows'}")
    report.item("macro orientation", bool(macros) and not wrong,
                f"{len(macros)} macros" + (f", {len(wrong)} wrong: {wrong[0]}" if wrong else ""))


# Pins by edge
def check_pin_sides(report, block, level):
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        expected = next((side for side, pattern in LEVELS[level]["sides"] if re.match(pattern, name)), None)
        found = side_of(block, pins[0].getBBox())
        if expected != found:
            wrong.append(f"{name} on {found}")
    detail = f"{len(block.getBTerms())} ports, {len(wrong)} on a wrong edge, {len(unplaced)} unplaced"
    if level == "ferrite_glu":
        clock = block.findBTerm("clk_core")
        die = block.getDieArea()
        if clock is None or not clock.getBPins():
            wrong.append("clk_core missing")
        else:
            box = clock.getBPins()[0].getBBox()
            offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / die.dx()
            detail += f", clk_core {100 * offset:.1f}% from the centre"
            if offset > CLOCK_CENTRE:
                wrong.append("clk_core away from the centre")
    if wrong:
        detail += f" (first {wrong[0]})"
    report.item("pin sides", not wrong and not unplaced, detail)


# Routing layers, from the settings and in the database
def check_layers(report, block, settings, level):
    top = LEVELS[level]["top_layer"]
    configured = setting(settings, "MAX_ROUTING_LAYER")
    lowest = setting(settings, "MIN_ROUTING_LAYER")
    limit = layer_number(top)
    problems = []
    if configured != top:
        problems.append(f"MAX_ROUTING_LAYER is {configured}")
    if layer_number(lowest) > limit:
        problems.append(f"MIN_ROUTING_LAYER is {lowest}")
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer_number(layer.getName()) <= limit:
                    continue
                if not (supply and layer.getName() in LEVELS[level]["power_only"]):
                    problems.append(f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is None:
                    continue
                number = layer_number(layer.getName())
                if number > limit and not (supply and layer.getName() in LEVELS[level]["power_only"]):
                    problems.append(f"{net.getName()} has a special wire on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None and not supply:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getName().startswith("M") and layer_number(layer.getName()) > limit:
                    problems.append(f"{net.getName()} is routed on {layer.getName()}")
                    break
    detail = f"signals M1-{top}" + (f", power only on {'-'.join(LEVELS[level]['power_only'])}" if LEVELS[level]["power_only"] else "")
    if problems:
        detail += f": {len(problems)} problems (first {problems[0]})"
    report.item("routing layers", not problems, detail)


# Scan chains
# A link runs from a flop's output to the next scan input, perhaps through
# buffers or inverters that repair put in. We search those for scan inputs
# and for the scan output port.
def next_links(net, depth=64):
    scan_inputs = []
    ports = []
    frontier = [net]
    seen = set()
    while frontier and depth > 0:
        following = []
        for current in frontier:
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
            for iterm in current.getITerms():
                if iterm.getMTerm().getName() == "SI":
                    scan_inputs.append(iterm.getInst())
                elif iterm.isInputSignal() and PASS_THROUGH.match(iterm.getInst().getMaster().getName()):
                    following += [out.getNet() for out in iterm.getInst().getITerms()
                                  if out.isOutputSignal() and out.getNet() is not None]
        frontier = following
        depth -= 1
    return scan_inputs, ports


def chain_from(bterm):
    flops = []
    net = bterm.getNet()
    while net is not None:
        scan_inputs, ports = next_links(net)
        if ports and not scan_inputs:
            return flops, True
        if len(scan_inputs) != 1 or scan_inputs[0].getName() in flops:
            return flops, False
        flop = scan_inputs[0]
        flops.append(flop.getName())
        outputs = [iterm for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if len(outputs) != 1:
            return flops, False
        net = outputs[0].getNet()
    return flops, False


def check_scan(report, block, settings, level):
    limit = int(setting(settings, "SCAN_CHAIN_LIMIT"))
    claimed = int(settings.get("SCAN_CHAINS", "0") or "0") > 0
    registers = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
                 and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")]
    synchronizers = [inst.getName() for inst in registers if SYNCHRONIZER_STAGE.search(inst.getName())]
    first_stages = [name for name in synchronizers if SYNCHRONIZER_FIRST.search(name)]
    plain = [inst.getName() for inst in registers
             if not inst.getMaster().getName().startswith("SDF") and inst.getName() not in synchronizers]
    if LEVELS[level]["synchronizers"] and not first_stages:
        report.item("synchronizers", False, "no sync_2ff first stage found by name")
    report.item("scan flops", not plain and limit <= CHAIN_LIMIT,
                f"{len(registers) - len(synchronizers) - len(plain)} scan flops, {len(plain)} plain registers"
                f" beside {len(synchronizers)} synchronizer stages, chain limit setting {limit}"
                + (f" (first plain {plain[0]})" if plain else ""))

    chains = {}
    for chain in LEVELS[level]["own_chains"]:
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None:
            report.item("scan chains", False, f"no port scan_in[{chain}]")
            return
        chains[chain] = chain_from(bterm)
    stitched = [chain for chain, (flops, closed) in chains.items() if flops]
    if not stitched:
        report.item("scan chains", not claimed,
                    "chains are not yet stitched" + (", but the flow stitches them before this database" if claimed else ""))
        return
    open_chains = [chain for chain, (flops, closed) in chains.items() if not closed]
    longest = max(len(flops) for flops, closed in chains.values())
    members = {name for flops, closed in chains.values() for name in flops}
    on_synchronizer = sorted(members & set(synchronizers))
    ending = [chain for chain, (flops, closed) in chains.items() if flops and SYNCHRONIZER_FIRST.search(flops[-1])]
    outside = [inst.getName() for inst in registers
               if inst.getMaster().getName().startswith("SDF") and inst.getName() not in members]
    passed = not open_chains and longest <= CHAIN_LIMIT and not on_synchronizer and not ending and not outside
    detail = (f"{len(stitched)} chains, longest {longest} flops, limit {CHAIN_LIMIT}, {len(open_chains)} open,"
              f" {len(ending)} ending on a synchronizer first stage, {len(on_synchronizer)} synchronizer stages inside,"
              f" {len(outside)} scan flops outside")
    report.item("scan chains", passed, detail)


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in LEVELS:
        stop("usage: check_floorplan.py ferrite_glu|merge_bank CONFIG PLACED [START]")
    level = sys.argv[1]
    settings = read_settings(sys.argv[2])
    block = load(sys.argv[3])
    if block.getName() != level:
        stop(f"{sys.argv[3]} holds {block.getName()}, not {level}")
    report = Report()

    if level == "merge_bank":
        if len(sys.argv) != 5:
            stop("the partition's check needs its floorplan database")
        check_utilization(report, load(sys.argv[4]))
    else:
        check_channels(report, block)
    check_halos(report, block)
    check_orientation(report, block)
    check_pin_sides(report, block, level)
    check_layers(report, block, settings, level)
    check_scan(report, block, settings, level)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
