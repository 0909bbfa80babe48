#!/usr/bin/env python3
"""Crossing table rows for the timing document"""

import argparse
import json
import sys

METHOD_NAMES = {"sync": "two-flop", "gray": "Gray FIFO", "handshake": "handshake",
                "quasi-static": "quasi-static", "phase": "phase"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("delays", nargs="+", help="LABEL=delays.json written by routed.py")
    args = parser.parse_args()
    rows = [("Run", "From", "To", "Source", "Destination", "Method", "Bound", "Routed")]
    for item in args.delays:
        label, path = item.split("=", 1)
        with open(path) as handle:
            results = json.load(handle)
        for entry in results["crossings"]:
            bound = "none" if entry["bound_ns"] is None else "%.2f" % entry["bound_ns"]
            if entry.get("routed_ns") is None:
                routed = {"inside the block RAM, no routed path": "in RAM",
                          "port source, not routed out of context": "at top"}.get(entry["reason"],
                                                                                entry["reason"])
            else:
                routed = "%.2f" % entry["routed_ns"]
            rows.append((label, entry["from"], entry["to"], ",".join(entry["sources"]),
                         entry["destination"], METHOD_NAMES[entry["method"]], bound, routed))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
