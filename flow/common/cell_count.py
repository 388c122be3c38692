#!/usr/bin/env python3
"""Cell count, area and threshold-voltage mix of a Yosys stat report."""

import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    if len(sys.argv) != 2:
        print("usage: cell_count.py synth_stat.txt", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()

    cells = {}
    for count, name in re.findall(r"^\s+(\d+)\s+(?:[\d.Ee+-]+\s+)?(\S+_ASAP7_75t_\w+|fake\w+)\s*$", text, re.M):
        cells[name] = cells.get(name, 0) + int(count)
    area = re.findall(r"Chip area for (?:top )?module '\\?\S+':\s*([\d.]+)", text)
    if not cells or not area:
        print(f"cell_count: no cell table or chip area in {sys.argv[1]}", file=sys.stderr)
        return 1

    total = sum(n for name, n in cells.items() if not name.startswith("fake"))
    buffers = sum(n for name, n in cells.items() if re.match(r"(BUF|HB\d)", name))
    ties = sum(n for name, n in cells.items() if name.startswith("TIE"))
    flops = sum(n for name, n in cells.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(n for name, n in cells.items() if name.startswith("ICG"))
    macros = {name: n for name, n in cells.items() if name.startswith("fake")}
    flavour = {}
    for name, n in cells.items():
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match:
            key = FLAVOURS.get(match.group(1), match.group(1))
            flavour[key] = flavour.get(key, 0) + n

    print(f"cells {total}")
    print(f"logic_cells {total - buffers - ties}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"area_um2 {float(area[-1]):.1f}")
    for name, n in sorted(macros.items()):
        print(f"macro {name} {n}")
    for key, n in sorted(flavour.items()):
        print(f"flavour {key} {n} {100.0 * n / total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
