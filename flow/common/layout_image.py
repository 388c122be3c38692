#!/usr/bin/env python3
"""Placement picture of a DEF: macros, flops, clock gates, other cells and pins."""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (255, 255, 255),
    "macro": (90, 90, 90),
    "flop": (200, 60, 40),
    "gate": (240, 170, 0),
    "buffer": (60, 160, 60),
    "tap": (200, 200, 200),
    "logic": (60, 90, 200),
    "pin": (0, 0, 0),
}


def kind(master, block):
    if master in block:
        return "macro"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|HB\d|INVx)", master):
        return "buffer"
    if master.startswith(("TAPCELL", "FILL", "DECAP")):
        return "tap"
    return "logic"


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = [[COLOURS["background"]] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        px0 = max(0, int((x0 - die[0]) * args.scale))
        px1 = min(width - 1, int((x1 - die[0]) * args.scale))
        py0 = max(0, int((die[3] - y1) * args.scale))
        py1 = min(height - 1, int((die[3] - y0) * args.scale))
        for row in range(py0, py1 + 1):
            pixels[row][px0:px1 + 1] = [colour] * (px1 - px0 + 1)

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    placed = re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                        components.group(1) if components else "")
    if not placed:
        print(f"layout_image: no placed components in {args.def_file}", file=sys.stderr)
        return 1
    order = ["tap", "logic", "buffer", "flop", "gate", "macro"]
    for layer in order:
        for master, x, y, orient in placed:
            if kind(master, blocks) != layer or master not in sizes:
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            x0, y0 = int(x) / units, int(y) / units
            fill(x0, y0, x0 + w, y0 + h, COLOURS[layer])

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for x, y in re.findall(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins.group(1) if pins else ""):
        fill(int(x) / units - 0.2, int(y) / units - 0.2, int(x) / units + 0.2, int(y) / units + 0.2, COLOURS["pin"])

    write_png(args.image, pixels, width, height)
    print(f"layout_image: {args.image} ({width} x {height}), {len(placed)} components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
