#!/usr/bin/env python3
"""Per-module resources of detect_engines from a yosys stat of the hierarchy."""
import re
import sys

CELLS = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")


def module_name(raw):
    # yosys names a module with several parameters by a hash of them
    name = re.sub(r"^\$paramod\$[0-9a-f]+\\", "", raw).replace("$paramod\\", "")
    return re.sub(r"\\(\w+)=s32'([01]+)", lambda m: " %s=%d" % (m.group(1), int(m.group(2), 2)), name)


def main():
    if len(sys.argv) != 2:
        print("usage: area_summary.py STAT_FILE")
        return 2
    try:
        with open(sys.argv[1]) as f:
            text = f.read()
    except OSError as error:
        print("area: FAILED, %s" % error)
        return 1

    # local counts of each module, and the instance counts of the top level
    modules = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        title, _, body = block.partition(" ===")
        if title == "design hierarchy":
            continue
        counts = {cell: 0 for cell in CELLS}
        for count, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", body, re.M):
            if cell in counts:
                counts[cell] = int(count)
        modules[title] = counts
    top = modules.get("detect_engines")
    if top is None or len(modules) < 5:
        print("area: FAILED, no per-module statistics in %s" % sys.argv[1])
        return 1
    instances = {name: 1 for name in modules}
    top_block = re.search(r"^=== detect_engines ===(.*?)(?=^===)", text, re.M | re.S)
    for count, name in re.findall(r"^\s+(\d+)\s+(\$paramod\S+|tree_tables)\s*$", top_block.group(1), re.M):
        instances[name] = int(count)

    # LUT4 equivalents: a carry cell holds two LUTs and a 16x4 LUT RAM takes six cells once packed
    print("area: %-34s %5s %6s %6s %6s %6s %6s %6s %6s" % ("module", "count", "LUT4", "CCU2C", "PFUMX", "L6MUX",
                                                          "DPR16", "FF", "LUTeq"))
    total = {cell: 0 for cell in CELLS}
    total_equivalent = 0
    for name, counts in sorted(modules.items()):
        equivalent = counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]
        copies = instances.get(name, 1)
        for cell in CELLS:
            total[cell] += copies * counts[cell]
        total_equivalent += copies * equivalent
        print("area: %-34s %5d %6d %6d %6d %6d %6d %6d %6d" % (module_name(name), copies, counts["LUT4"],
                                                              counts["CCU2C"], counts["PFUMX"], counts["L6MUX21"],
                                                              counts["TRELLIS_DPR16X4"], counts["TRELLIS_FF"],
                                                              equivalent))
    print("area: %-34s %5s %6d %6d %6d %6d %6d %6d %6d" % ("total", "", total["LUT4"], total["CCU2C"], total["PFUMX"],
                                                          total["L6MUX21"], total["TRELLIS_DPR16X4"],
                                                          total["TRELLIS_FF"], total_equivalent))
    print("area: DP16KD %d" % total["DP16KD"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
