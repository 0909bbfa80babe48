#!/usr/bin/env python3
"""Cell counts of the smoke-test netlist against the product netlist"""

import argparse
import collections
import json
import sys


def is_wide(parameters):
    """True for a block RAM with both data widths at 36, which the smoke netlist names DP16KD_WIDE."""
    widths = [parameters.get(name, "0") for name in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
    return all(set(width) <= {"0", "1"} and int(width, 2) == 36 for width in widths)


def count_cells(path):
    """Leaf cells of pdet_top by type, through every kept level of hierarchy. A bidirectional
    TRELLIS_IO counts as BB and a 36-bit DP16KD as DP16KD_WIDE, the names they take in the
    smoke-test netlist."""
    with open(path) as handle:
        design = json.load(handle)["modules"]
    if "pdet_top" not in design:
        raise ValueError(f"{path} has no pdet_top")

    totals = {}

    def is_leaf(kind):
        return kind not in design or int(design[kind].get("attributes", {}).get("blackbox", "0"), 2) != 0

    def leaves(module):
        if module in totals:
            return totals[module]
        counts = collections.Counter()
        for cell in design[module].get("cells", {}).values():
            kind = cell["type"]
            if not is_leaf(kind):
                counts.update(leaves(kind))
            elif kind == "TRELLIS_IO" and cell.get("parameters", {}).get("DIR") == "BIDIR":
                counts["BB"] += 1
            elif kind == "DP16KD" and is_wide(cell.get("parameters", {})):
                counts["DP16KD_WIDE"] += 1
            elif not kind.startswith("$"):
                counts[kind] += 1
        totals[module] = counts
        return counts

    return leaves("pdet_top")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the smoke-test netlist")
    parser.add_argument("--product", help="yosys JSON of the product netlist, to compare the counts")
    parser.add_argument("--models", nargs="+", required=True, help="cell types that have a simulation model")
    args = parser.parse_args()

    try:
        smoke = count_cells(args.netlist)
        product = count_cells(args.product) if args.product else None
    except (OSError, ValueError, KeyError) as error:
        print(f"netlist-cells: FAILED, {error}")
        return 1

    if product is not None:
        print(f"netlist-cells: {'cell':<18} {'smoke netlist':>14} {'product':>10}")
        for kind in sorted(set(smoke) | set(product)):
            print(f"netlist-cells: {kind:<18} {smoke[kind]:>14} {product[kind]:>10}")

    unmodelled = sorted(kind for kind in smoke if kind not in args.models)
    if unmodelled:
        print(f"netlist-cells: FAILED, no simulation model for {', '.join(unmodelled)}")
        return 1
    print(f"netlist-cells: every cell type of the netlist has a model ({', '.join(sorted(smoke))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
