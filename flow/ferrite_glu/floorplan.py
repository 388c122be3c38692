#!/usr/bin/env python3
"""Derive the ferrite_glu floorplan from the synthesized database and the macro abstracts."""

import math
import re
import sys
from pathlib import Path

import odb

# Figures of the plan
ASPECT = 2.0
BITS_PER_UM = 25.0
CHANNEL = 10.0
CHANNEL_LIMIT = 12.0
STRIP_STEP = 5.0
CORE_MARGIN = 1.08
HALO = 2.0
LOGIC_DENSITY = 0.5
LANE_BANKS = 8
LANE_COLUMNS = 2
EDGE_CHANNEL = 14.0

# Placement grid of the kit
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PARTITION_X_STEP = 0.048
SRAM_Y_STEP = 2.16

# Top-level units by region. Registers keep their instance path in the flat
# netlist, so we count them to split the free width between west and east.
REGIONS = {
    "west": ["u_reset_control", "u_apb_bridge", "u_window_regs", "u_input_stage", "u_addr_gen",
             "u_lane_xbar", "u_drain_xbar", "u_lane_store", "u_output_sequencer"],
    "east": ["u_rsp_input", "u_req_arbiter"],
    "south": ["u_lookup_strip", "u_drain_strip"],
    "north": ["u_rsp_strip", "u_req_strip"],
}


def region_of(name):
    units = re.findall(r"(?:^|\.)(u_\w+)", name)
    for region, members in REGIONS.items():
        if units and units[0] in members:
            return region
    return "other"


def fail(message):
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.exit(1)


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def signal_pins_by_edge(master):
    width = master.getWidth()
    height = master.getHeight()
    edges = {"south": [], "north": [], "west": [], "east": []}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = mterm.getBBox()
        distance = {"south": box.yMin(), "north": height - box.yMax(),
                    "west": box.xMin(), "east": width - box.xMax()}
        edges[min(distance, key=distance.get)].append(mterm.getName())
    return edges


def main():
    if len(sys.argv) != 3:
        fail("usage: floorplan.py SYNTH_ODB PLAN_DIR")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    plan_dir = Path(sys.argv[2])
    plan_dir.mkdir(parents=True, exist_ok=True)
    scale = block.getDbUnitsPerMicron()

    masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
    for name in ("merge_bank", "fakeregfile_64x64"):
        if name not in masters:
            fail(f"no LEF gives {name}")
    bank_master = masters["merge_bank"]
    bank_width = bank_master.getWidth() / scale
    bank_height = bank_master.getHeight() / scale
    sram_width = masters["fakeregfile_64x64"].getWidth() / scale
    sram_height = masters["fakeregfile_64x64"].getHeight() / scale

    # Cells of the top
    instances = list(block.getInsts())
    banks = [inst for inst in instances if inst.getMaster().getName() == "merge_bank"]
    srams = [inst for inst in instances if inst.getMaster().getName() == "fakeregfile_64x64"]
    if len(banks) != 4 or len(srams) != LANE_BANKS:
        fail(f"expected 4 merge_bank and {LANE_BANKS} fakeregfile_64x64, found {len(banks)} and {len(srams)}")
    logic = [inst for inst in instances if not inst.getMaster().isBlock()]
    logic_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic) / scale ** 2

    # Region shares from the registers
    registers = [inst.getName() for inst in logic if inst.getMaster().isSequential()]
    if not registers:
        fail("the netlist has no registers")
    counts = {"west": 0, "east": 0, "south": 0, "north": 0, "other": 0}
    for name in registers:
        counts[region_of(name)] += 1

    # Strips from the partition's pin counts
    # The response bus passes once along the north strip, and every other
    # strip wire once for each partition. Clock, reset and scan leave the
    # partition straight down to the south edge.
    edges = signal_pins_by_edge(bank_master)
    south_bus = [pin for pin in edges["south"] if not re.match(r"(clk_core|rst_n|scan_)", pin)]
    response = [pin for pin in edges["north"] if re.match(r"rsp_(valid|entry|data)", pin)]
    south_wires = 4 * len(south_bus)
    north_wires = len(response) + 4 * (len(edges["north"]) - len(response))
    south_strip = snap_up(south_wires / BITS_PER_UM, STRIP_STEP)
    north_strip = snap_up(north_wires / BITS_PER_UM, STRIP_STEP)

    # Outline
    core_height = snap_up(south_strip + bank_height + north_strip, ROW_HEIGHT)
    die_height = round(core_height + 2 * CORE_MARGIN, 3)
    die_width = snap_up(ASPECT * die_height, SITE_WIDTH)
    core_width = die_width - 2 * CORE_MARGIN
    row_width = 4 * bank_width + 3 * CHANNEL

    # West and east regions
    # Each region gets its logic at the target density, the west one the lane
    # store too, and the slack is split evenly between them.
    area_west = logic_area * counts["west"] / len(registers) / LOGIC_DENSITY
    area_east = logic_area * counts["east"] / len(registers) / LOGIC_DENSITY
    lane_width = 2 * EDGE_CHANNEL + LANE_COLUMNS * sram_width
    lane_area = LANE_BANKS * (sram_width + 2 * HALO) * (sram_height + HALO)
    free = core_width - row_width
    west_need = max(lane_width, (area_west + lane_area) / core_height)
    east_need = area_east / core_height
    if west_need + east_need + 4 * HALO > free:
        fail(f"the west and east regions need {west_need:.1f} and {east_need:.1f} um of the {free:.1f} um beside the partitions")
    west_width = west_need + (free - west_need - east_need) / 2
    origin_x = snap_down(CORE_MARGIN + west_width, PARTITION_X_STEP)
    origin_y = snap_up(CORE_MARGIN + south_strip, 2 * ROW_HEIGHT)

    # Lane store: two columns, backs together, pins facing out
    lane_rows = LANE_BANKS // LANE_COLUMNS
    lane_top = snap_down(CORE_MARGIN + core_height - HALO - 2.0, SRAM_Y_STEP)
    # Rows of lane banks step by a whole number of SRAM_Y_STEP, so that every
    # bank's M4 pins lie on the top's M4 tracks. Stacked at their 28 um
    # height, the middle two rows sat 16 and 32 nm off the tracks, and
    # detailed routing found no path to some of their pins (DRT-0255).
    lane_row_pitch = snap_up(sram_height, SRAM_Y_STEP)
    lane_bottom = snap_down(lane_top - lane_rows * lane_row_pitch, SRAM_Y_STEP)
    lane_x = snap_up(CORE_MARGIN + EDGE_CHANNEL, SITE_WIDTH)

    plan = {
        "die_width": die_width,
        "die_height": die_height,
        "core_margin": CORE_MARGIN,
        "south_strip": south_strip,
        "north_strip": north_strip,
        "bank_width": bank_width,
        "bank_height": bank_height,
        "bank_x": origin_x,
        "bank_y": origin_y,
        "bank_pitch": bank_width + CHANNEL,
        "channel": CHANNEL,
        "halo": HALO,
        "lane_x": lane_x,
        "lane_y": lane_bottom,
        "sram_width": sram_width,
        "sram_height": sram_height,
        "lane_rows": lane_rows,
        "lane_row_pitch": lane_row_pitch,
        "west_width": origin_x,
        "east_x": origin_x + row_width,
    }
    lines = ["# Generated by flow/ferrite_glu/floorplan.py"]
    lines += [f"set floorplan({key}) {value:.3f}" if isinstance(value, float) else f"set floorplan({key}) {value}"
              for key, value in plan.items()]
    (plan_dir / "plan.tcl").write_text("\n".join(lines) + "\n")
    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    (plan_dir / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    # Derivation
    print(f"{'item':34s} {'value':>10s}")
    for label, value in (
            ("top cells", len(logic)),
            ("top cell area um2", logic_area),
            ("registers west", counts["west"]),
            ("registers east", counts["east"]),
            ("registers in the strips", counts["south"] + counts["north"]),
            ("registers of other units", counts["other"]),
            ("south strip wires", south_wires),
            ("north strip wires", north_wires),
            ("south strip um", south_strip),
            ("north strip um", north_strip),
            ("partition row um", row_width),
            ("die um", f"{die_width:.2f} x {die_height:.2f}"),
            ("west region um", origin_x),
            ("east region um", die_width - origin_x - row_width),
            ("channel um", CHANNEL)):
        print(f"{label:34s} {value:>10}" if not isinstance(value, float) else f"{label:34s} {value:10.1f}")
    if CHANNEL > CHANNEL_LIMIT:
        fail(f"channel {CHANNEL} um is over the {CHANNEL_LIMIT} um limit")


if __name__ == "__main__":
    main()
