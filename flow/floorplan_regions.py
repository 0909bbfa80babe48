#!/usr/bin/env python3
"""Unit regions of a routed placement."""
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

SITE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
PAD_TYPES = ("TRELLIS_IO",)
PIN_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")
SHARE = 0.9

# Units in the colours of placement_png.py: name, cell name prefixes, port name prefixes
UNITS = [
    ("Engines", ("engines",), ()),
    ("Scheduler and band reader", ("frames",), ()),
    ("Channels, camera 0", ("cam[0].channels",), ()),
    ("Channels, camera 1", ("cam[1].channels",), ()),
    ("Resampler, camera 0", ("cam[0].resample",), ()),
    ("Resampler, camera 1", ("cam[1].resample",), ()),
    ("Candidates, camera 0", ("cam[0].candidates",), ()),
    ("Candidates, camera 1", ("cam[1].candidates",), ()),
    ("Pyramid writer", ("writer",), ()),
    ("SDRAM pair", ("memory", "sdram"), ("SDRAM_",)),
    ("Host port", ("host",), ("SPI_", "HOST_", "LED[")),
    ("Overlay, camera 0", ("cam[0].overlay",), ("VID0_",)),
    ("Overlay, camera 1", ("cam[1].overlay",), ("VID1_",)),
    ("Capture, camera 0", ("cam[0].capture",), ("CAM0_",)),
    ("Capture, camera 1", ("cam[1].capture",), ("CAM1_",)),
]
SHELL = "Top-level shell"
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def say(text):
    print("floorplan_regions: " + text)
    sys.stdout.flush()


def fail(text):
    sys.exit("floorplan_regions: FAILED, " + text)


def write_sites(context, path):
    counts = Counter()
    for bel in context.getBels():
        kind = str(context.getBelType(bel))
        if kind in SITE_TYPES:
            location = context.getBelLocation(bel)
            counts[(kind, location.x, location.y)] += 1
    with open(path, "w") as handle:
        for (kind, x, y), number in sorted(counts.items()):
            handle.write("%s %d %d %d\n" % (kind, x, y, number))
    say("%d sites on %d tiles written to %s" % (sum(counts.values()), len(counts), path))


def read_sites(path):
    sites = defaultdict(Counter)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in SITE_TYPES:
                fail("%s:%d is not 'TYPE X Y COUNT'" % (path, number))
            sites[fields[0]][(int(fields[1]), int(fields[2]))] += int(fields[3])
    for kind in SITE_TYPES:
        if not sites[kind]:
            fail("no %s site in %s" % (kind, path))
    return sites


def load_design(path):
    if not os.path.isfile(path):
        fail("no routed design at %s" % path)
    say("reading %s" % path)
    try:
        with open(path) as handle:
            design = json.load(handle)
    except ValueError as error:
        fail("%s is not JSON (%s)" % (path, error))
    modules = design.get("modules", {})
    if len(modules) != 1:
        fail("%s holds %d modules, a nextpnr design holds one" % (path, len(modules)))
    module = next(iter(modules.values()))
    settings = module.get("settings", {})
    device = (settings.get("arch.type"), settings.get("arch.package"))
    if device != ("lfe5u_85f", "CABGA554"):
        fail("%s is for %s in %s, not the LFE5U-85F in CABGA554" % ((path,) + device))
    return module


def place_cells(module, path):
    cells = {}
    for name, cell in module.get("cells", {}).items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            cells[name] = (cell["type"], int(match.group(1)), int(match.group(2)))
    if not cells:
        fail("%s has no placed cell (no NEXTPNR_BEL attribute)" % path)
    unplaced = len(module["cells"]) - len(cells)
    if unplaced:
        fail("%s has %d of %d cells without a site, so it is not a placed design"
             % (path, unplaced, len(module["cells"])))
    nets = module.get("netnames", {}).values()
    if not any(net.get("attributes", {}).get("ROUTING", "").strip() for net in nets):
        fail("%s is placed but not routed" % path)
    return cells


def unit_of(name, kind):
    for unit, cell_prefixes, _ports in UNITS:
        if name.startswith(cell_prefixes):
            return unit
    if kind in PIN_TYPES:
        for unit, _cells, port_prefixes in UNITS:
            if port_prefixes and name.startswith(port_prefixes):
                return unit
    return SHELL


def assign_units(module, cells):
    owner = {name: unit_of(name, kind) for name, (kind, _x, _y) in cells.items()}

    # Join carry chains through their FCO to FCI nets
    parent = {}

    def root(item):
        while parent.get(item, item) != item:
            item = parent[item]
        return item

    carry_nets = defaultdict(list)
    for name, cell in module["cells"].items():
        for port in ("FCI", "FCO"):
            for bit in cell.get("connections", {}).get(port, []):
                if isinstance(bit, int):
                    carry_nets[bit].append(name)
    for members in carry_nets.values():
        for other in members:
            parent.setdefault(other, other)
            parent[root(other)] = root(members[0])

    # Give the carry feed cells that nextpnr adds the unit of most of their chain
    chains = defaultdict(Counter)
    for name in parent:
        if not name.startswith("$nextpnr_"):
            chains[root(name)][owner[name]] += 1
    moved = 0
    for name in parent:
        if name.startswith("$nextpnr_") and chains[root(name)]:
            owner[name] = chains[root(name)].most_common(1)[0][0]
            moved += 1
    say("%d carry feed cells joined the unit of their chain" % moved)
    return owner


def core_box(points):
    """Shrink the bounding box one edge line at a time while it keeps 90% of the points."""
    tiles = Counter(points)
    x0, x1 = min(x for x, _y in tiles), max(x for x, _y in tiles)
    y0, y1 = min(y for _x, y in tiles), max(y for _x, y in tiles)
    keep = math.ceil(SHARE * len(points))
    inside = len(points)

    def line(side):
        if side == 0:
            return sum(tiles[(x0, y)] for y in range(y0, y1 + 1))
        if side == 1:
            return sum(tiles[(x1, y)] for y in range(y0, y1 + 1))
        if side == 2:
            return sum(tiles[(x, y0)] for x in range(x0, x1 + 1))
        return sum(tiles[(x, y1)] for x in range(x0, x1 + 1))

    while x0 < x1 or y0 < y1:
        sides = [side for side in range(4) if (x0 < x1 if side < 2 else y0 < y1)]
        count, side = min((line(side), side) for side in sides)
        if inside - count < keep:
            break
        inside -= count
        if side == 0:
            x0 += 1
        elif side == 1:
            x1 -= 1
        elif side == 2:
            y0 += 1
        else:
            y1 -= 1
    return (x0, y0, x1, y1), inside


def within(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def measure(cells, owner, sites):
    # Check every placed cell against the sites of the device
    for name, (kind, x, y) in cells.items():
        if kind in SITE_TYPES and not sites[kind][(x, y)]:
            fail("%s is a %s at X%d/Y%d, where the site list has none (wrong device?)"
                 % (name, kind, x, y))

    rows = []
    for unit in [unit for unit, _cells, _ports in UNITS] + [SHELL]:
        members = [cells[name] for name in cells if owner[name] == unit]
        counts = Counter(kind for kind, _x, _y in members)
        points = [(x, y) for kind, x, y in members if kind in PLACED_TYPES]
        pads = [(x, y) for kind, x, y in members if kind in PAD_TYPES]
        if not points:
            fail("no placed logic of %s" % unit)
        full = (min(x for x, _y in points), min(y for _x, y in points),
                max(x for x, _y in points), max(y for _x, y in points))
        box, inside = core_box(points)
        row = {"unit": unit, "full": full, "box": box, "inside": inside, "cells": len(points),
               "counts": counts, "pads": pads, "fill": {}}
        for kind in SITE_TYPES:
            used = sum(1 for member_kind, x, y in members if member_kind == kind and within(box, x, y))
            every = sum(1 for other_kind, x, y in cells.values()
                        if other_kind == kind and within(box, x, y))
            capacity = sum(number for (x, y), number in sites[kind].items() if within(box, x, y))
            row["fill"][kind] = (used, every, capacity)
        rows.append(row)
        say("%-26s box %s, %d of %d cells in 90%% box %s"
            % (unit, span(full), inside, len(points), span(box)))
    return rows


def span(box):
    x0, y0, x1, y1 = box
    return "%s, %s" % (span_axis(x0, x1), span_axis(y0, y1))


def span_axis(low, high):
    return "%d" % low if low == high else "%d-%d" % (low, high)


def pins(pads):
    if not pads:
        return ""
    xs = [x for x, _y in pads]
    ys = [y for _x, y in pads]
    return span((min(xs), min(ys), max(xs), max(ys)))


def percent(used, capacity):
    return "%d%%" % round(100.0 * used / capacity) if capacity else ""


def blocks(used, capacity):
    return "%d/%d" % (used, capacity)


def write_table(rows, path, source):
    header = ["Unit", "Box (x, y)", "90% box (x, y)", "LUTs", "FFs", "DP16KD", "MULT18X18D",
              "I/O", "Pins (x, y)", "LUT fill", "FF fill", "All LUTs", "DP16KD fill",
              "MULT fill"]
    body = []
    total = Counter()
    for row in rows:
        counts = row["counts"]
        fill = row["fill"]
        lut_used, lut_every, lut_capacity = fill["TRELLIS_COMB"]
        ff_used, _ff_every, ff_capacity = fill["TRELLIS_FF"]
        body.append([
            row["unit"], span(row["full"]), span(row["box"]),
            "{:,}".format(counts["TRELLIS_COMB"]), "{:,}".format(counts["TRELLIS_FF"]),
            str(counts["DP16KD"]), str(counts["MULT18X18D"]), str(len(row["pads"])),
            pins(row["pads"]), percent(lut_used, lut_capacity), percent(ff_used, ff_capacity),
            percent(lut_every, lut_capacity),
            blocks(fill["DP16KD"][0], fill["DP16KD"][2]),
            blocks(fill["MULT18X18D"][0], fill["MULT18X18D"][2])])
        total.update(counts)
        total["pads"] += len(row["pads"])
    body.append(["Total", "", "", "{:,}".format(total["TRELLIS_COMB"]),
                 "{:,}".format(total["TRELLIS_FF"]), str(total["DP16KD"]),
                 str(total["MULT18X18D"]), str(total["pads"])] + [""] * 6)

    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [".. Generated by flow/floorplan_regions.py (make floorplan-report) from %s. Do not edit."
            % source, "", rule,
            "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    say("table of %d units written to %s" % (len(rows), path))


def write_picture(cells, owner, rows, path, source, scale):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from placement_png import OTHER, UNITS as COLOURS, write_png
    colours = dict(COLOURS)
    unit_colour = {unit: colours[prefixes[0]] for unit, prefixes, _ports in UNITS}
    unit_colour[SHELL] = OTHER

    # Colour each tile by the unit with most cells on it
    counts = defaultdict(Counter)
    for name, (_kind, x, y) in cells.items():
        counts[(x, y)][owner[name]] += 1
    columns = max(x for x, _y in counts) + 1
    lines = max(y for _x, y in counts) + 1
    width, height = columns * scale, lines * scale
    pixels = bytearray([255] * (width * height * 3))

    def paint(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for (x, y), units in counts.items():
        colour = tuple((value + 255) // 2 for value in unit_colour[units.most_common(1)[0][0]])
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                paint(x * scale + dx, y * scale + dy, colour)

    # Outline each 90% box over pale tiles, two pixels wide
    for row in rows:
        if row["unit"] == SHELL:
            continue
        colour = tuple(value * 4 // 5 for value in unit_colour[row["unit"]])
        x0, y0, x1, y1 = row["box"]
        left, right = x0 * scale - 1, (x1 + 1) * scale - 2
        top, bottom = y0 * scale - 1, (y1 + 1) * scale - 2
        for px in range(left, right + 2):
            for py in (top, top + 1, bottom, bottom + 1):
                paint(px, py, colour)
        for py in range(top, bottom + 2):
            for px in (left, left + 1, right, right + 1):
                paint(px, py, colour)
    write_png(path, width, height, pixels, "unit regions of %s" % source)
    say("picture of %dx%d tiles written to %s" % (columns, lines, path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed JSON written by nextpnr --write")
    parser.add_argument("--sites", required=True, help="site list written by this script in nextpnr")
    parser.add_argument("--source", required=True, help="seed and commit of the design")
    parser.add_argument("--table", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    sites = read_sites(args.sites)
    module = load_design(args.design)
    cells = place_cells(module, args.design)
    say("%d placed cells" % len(cells))
    owner = assign_units(module, cells)
    rows = measure(cells, owner, sites)
    write_table(rows, args.table, args.source)
    write_picture(cells, owner, rows, args.picture, args.source, args.scale)


# List the sites of the device instead when run inside nextpnr
if "ctx" in globals():
    write_sites(ctx, os.environ.get("FLOORPLAN_SITES", "sites.txt"))
elif __name__ == "__main__":
    main()
