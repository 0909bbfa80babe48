#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr design as a small PNG, one colour per unit."""
import argparse
import json
import re
import struct
import sys
import zlib

# Unit colours, matched on the start of the hierarchical cell name
UNITS = [
    ("engines", (230, 60, 50)),
    ("frames", (240, 160, 30)),
    ("cam[0].channels", (40, 110, 220)),
    ("cam[1].channels", (90, 170, 250)),
    ("cam[0].resample", (30, 150, 120)),
    ("cam[1].resample", (80, 200, 160)),
    ("cam[0].candidates", (150, 80, 200)),
    ("cam[1].candidates", (190, 130, 230)),
    ("writer", (120, 90, 40)),
    ("memory", (200, 200, 60)),
    ("sdram", (200, 200, 60)),
    ("host", (60, 60, 60)),
    ("cam[0].overlay", (240, 120, 180)),
    ("cam[1].overlay", (240, 120, 180)),
    ("cam[0].capture", (120, 200, 60)),
    ("cam[1].capture", (120, 200, 60)),
]
OTHER = (170, 170, 170)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def write_png(path, width, height, pixels, label):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Description\x00" + label.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed JSON written by nextpnr --write")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit("placement_png: FAILED, no module in %s" % args.design)
    module = next(iter(modules.values()))
    cells = module.get("cells", {})

    # Label the picture by whether nextpnr routed the design
    nets = module.get("netnames", {})
    routed = sum(1 for net in nets.values() if net.get("attributes", {}).get("ROUTING", "").strip())
    label = "routed placement" if routed else "placement only, not routed"
    placed = []
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), name))
    if not placed:
        sys.exit("placement_png: FAILED, no placed cell found")

    columns = max(x for x, _y, _n in placed) + 1
    rows = max(y for _x, y, _n in placed) + 1
    counts = {}
    for x, y, name in placed:
        colour = OTHER
        for prefix, unit_colour in UNITS:
            if name.startswith(prefix):
                colour = unit_colour
                break
        counts.setdefault((x, y), {}).setdefault(colour, 0)
        counts[(x, y)][colour] += 1

    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * (width * height * 3))
    for (x, y), colours in counts.items():
        colour = max(colours.items(), key=lambda item: item[1])[0]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                offset = ((y * scale + dy) * width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(args.out, width, height, pixels, "%s of %s" % (label, args.design))
    print("placement_png: %d placed cells on %dx%d tiles, %d of %d nets routed, %s, %s"
          % (len(placed), columns, rows, routed, len(nets), label, args.out))


if __name__ == "__main__":
    main()
