#!/usr/bin/env python3
"""Resource table of pdet_top by unit, from a netlist synthesized with the unit hierarchy kept."""
import argparse
import json
import sys
from collections import Counter

# Customer rows: name, copies, estimated LUTs, block RAMs and multipliers, then the instances that
# make the row. An instance path is a tuple of cell names from pdet_top down; a leading "-" takes
# the instance out of the row above it.
ROWS = [
    ("Capture, color and three-octave channels", 2, 11600, 36, 36, [
        ("cam0_pads",), ("cam1_pads",),
        ("cam[0].capture_reset",), ("cam[1].capture_reset",),
        ("cam[0].capture",), ("cam[1].capture",),
        ("-", "cam[0].capture", "monitor"), ("-", "cam[1].capture", "monitor"),
        ("cam[0].channel_reset",), ("cam[1].channel_reset",),
        ("cam[0].channels",), ("cam[1].channels",)]),
    ("Intermediate-scale resampler", 6, 5400, 18, 36, [
        ("cam[0].resample_reset",), ("cam[1].resample_reset",),
        ("cam[0].resample",), ("cam[1].resample",)]),
    ("Pyramid writer and window caches", 1, 3000, 16, 0, [
        ("writer_reset",), ("writer",), ("frames", "reader"), ("engines", "cache")]),
    ("Tree engine with cascade exit", 8, 18000, 40, 0, [
        ("engines_reset",), ("engines",), ("-", "engines", "cache"), ("-", "engines", "tables")]),
    ("Tree tables and sequencer", 1, 1600, 18, 0, [
        ("engines", "tables"), ("sched_reset",), ("cam[0].sched_camera_reset",),
        ("cam[1].sched_camera_reset",), ("sched_cmd_reset",), ("frames",), ("-", "frames", "reader")]),
    ("Candidate rescale, sort, suppression", 2, 2400, 2, 8, [
        ("cam[0].candidate_reset",), ("cam[1].candidate_reset",),
        ("cam[0].cand_port_reset",), ("cam[1].cand_port_reset",),
        ("cam[0].close_port_reset",), ("cam[1].close_port_reset",),
        ("cam[0].candidates",), ("cam[1].candidates",)]),
    ("SDRAM pair controller and arbiter", 1, 2200, 8, 0, [
        ("memory_reset",), ("memory_read_port_reset",), ("memory_write_port_reset",), ("memory",),
        ("sdram",)]),
    ("Box overlay", 2, 1800, 4, 0, [
        ("cam[0].overlay_reset",), ("cam[1].overlay_reset",),
        ("cam[0].overlay_pclk_reset",), ("cam[1].overlay_pclk_reset",),
        ("video0_reset",), ("video1_reset",), ("cam[0].overlay",), ("cam[1].overlay",)]),
    ("Host registers, mailbox, clock monitors", 1, 1400, 2, 0, [
        ("host",), ("clocks",), ("cam[0].capture", "monitor"), ("cam[1].capture", "monitor")]),
]
TOP_ROW = "Top-level glue logic"

# Leaf cells as nextpnr packs them: a carry cell is two LUTs, a 16x4 LUT RAM four LUTs and the
# two LUTs of its write-port slice
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
OTHER_LEAVES = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "ODDRX1F", "IDDRX1F", "EHXPLLL",
                "DCCA"}


def is_instance(modules, kind):
    return kind in modules and "blackbox" not in modules[kind].get("attributes", {})


def leaf_counts(modules, name, memo):
    if name in memo:
        return memo[name]
    total = Counter()
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if is_instance(modules, kind):
            total.update(leaf_counts(modules, kind, memo))
        elif kind != "$scopeinfo":
            total[kind.split("\\")[-1]] += 1
    memo[name] = total
    return total


def resolve(modules, top, path):
    module = top
    for part in path:
        cells = modules[module]["cells"]
        if part not in cells or not is_instance(modules, cells[part]["type"]):
            sys.exit("unit_resources: FAILED, no instance %s in module %s (is the netlist flat?)"
                     % (".".join(path), module))
        module = cells[part]["type"]
    return module


def measure(counts):
    return {
        "luts": sum(weight * counts[kind] for kind, weight in LUT_WEIGHT.items()),
        "ffs": counts["TRELLIS_FF"],
        "lutram": counts["TRELLIS_DPR16X4"],
        "ebr": counts["DP16KD"],
        "mult": counts["MULT18X18D"],
    }


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return "{:,}".format(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON of synth_ecp5 -noflatten")
    parser.add_argument("--top", default="pdet_top")
    parser.add_argument("--source", default="", help="text naming the netlist's source in the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit("unit_resources: FAILED, no module %s in %s" % (args.top, args.netlist))
    memo = {}
    design = leaf_counts(modules, args.top, memo)
    print("unit_resources: %d modules, %d leaf cells" % (len(modules), sum(design.values())))
    unknown = set(design) - set(LUT_WEIGHT) - OTHER_LEAVES
    if unknown:
        sys.exit("unit_resources: FAILED, cell types not counted: %s" % ", ".join(sorted(unknown)))

    # Sum each row's instances and take out the parts that belong elsewhere
    results = []
    counted = Counter()
    for name, copies, luts, rams, mults, paths in ROWS:
        counts = Counter()
        for path in paths:
            sign = -1 if path[0] == "-" else 1
            path = path[1:] if sign < 0 else path
            for kind, value in leaf_counts(modules, resolve(modules, args.top, path), memo).items():
                counts[kind] += sign * value
        if any(value < 0 for value in counts.values()):
            sys.exit("unit_resources: FAILED, row %s takes out more than it holds" % name)
        counted.update(counts)
        results.append((name, copies, luts, rams, mults, measure(counts)))
        print("unit_resources: %-42s %s" % (name, measure(counts)))

    # Whatever is left sits in pdet_top itself, and it must be exactly the top level's own cells
    own = Counter(cell["type"].split("\\")[-1] for cell in modules[args.top]["cells"].values()
                  if not is_instance(modules, cell["type"]) and cell["type"] != "$scopeinfo")
    rest = design.copy()
    rest.subtract(counted)
    rest = Counter({kind: value for kind, value in rest.items() if value})
    if rest != own:
        sys.exit("unit_resources: FAILED, rows do not cover the design once: left %s, top level %s"
                 % (dict(rest), dict(own)))
    placed = measure(own)

    header = ["Unit (customer row)", "Copies", "LUTs est.", "LUTs", "FFs", "LUT RAM",
              "RAMs est.", "DP16KD", "Mult. est.", "MULT18X18D"]
    rows = []
    for name, copies, luts, rams, mults, got in results:
        rows.append([name, copies, number(luts), number(got["luts"]), number(got["ffs"]),
                     number(got["lutram"]), rams, got["ebr"], mults, got["mult"]])
    rows.append([TOP_ROW, 1, "", number(placed["luts"]), number(placed["ffs"]), number(placed["lutram"]), "",
                 placed["ebr"], "", placed["mult"]])
    total = measure(design)
    rows.append(["Total", "", number(sum(row[2] for row in results)), number(total["luts"]),
                 number(total["ffs"]), number(total["lutram"]), sum(row[3] for row in results),
                 total["ebr"], sum(row[4] for row in results), total["mult"]])

    lines = [".. Generated by flow/unit_resources.py (make unit-resources)%s. Do not edit." %
             (" from " + args.source if args.source else ""), ""]
    lines += table(header, rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("unit_resources: wrote %s, %s LUTs, %d DP16KD, %d MULT18X18D"
          % (args.out, number(total["luts"]), total["ebr"], total["mult"]))


if __name__ == "__main__":
    main()
