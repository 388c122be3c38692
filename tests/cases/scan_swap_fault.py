#!/usr/bin/env python3
"""Copy a stitched netlist with the scan inputs of two flops in different chains swapped."""

import re
import sys
from pathlib import Path

# The flop after which each chain turns into the other: (chain, position in the chain)
SWAPPED = ((2, 10), (5, 100))


def chain_flops(report):
    chains, current = {}, None
    for line in Path(report).read_text().splitlines():
        header = re.match(r"chain\s+(\d+)\s+\d+\s+scan_in", line)
        if header:
            current = chains.setdefault(int(header.group(1)), [])
        elif line.startswith("  ") and not line.strip().startswith("scan_out"):
            current.append(line.strip().replace("\\", ""))
    return chains


def scan_input(text, instance):
    start = text.find(f" \\{instance} ") if not instance.isidentifier() else text.find(f" {instance} ")
    if start < 0:
        sys.exit(f"scan_swap_fault: no instance {instance}")
    end = text.index(";", start)
    pin = re.compile(r"\.SI\((\\\S+ |[^)\s]+)\)").search(text, start, end)
    if not pin:
        sys.exit(f"scan_swap_fault: {instance} has no SI connection")
    return pin.span(1)


netlist, report, out = sys.argv[1:4]
text = Path(netlist).read_text()
chains = chain_flops(report)
first, second = (chains[chain][position] for chain, position in SWAPPED)
spans = sorted([scan_input(text, first), scan_input(text, second)])
(a_start, a_end), (b_start, b_end) = spans
text = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]
Path(out).parent.mkdir(parents=True, exist_ok=True)
Path(out).write_text(text)
print(f"scan_swap_fault: swapped SI of {first} and {second}")
