#!/usr/bin/env python3
"""Crossing table rows for the timing document"""

import argparse
import json
import re
import sys

METHOD_NAMES = {"sync": "two-flop", "gray": "Gray FIFO", "handshake": "handshake",
                "quasi-static": "quasi-static", "phase": "phase", "reset": "reset"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("delays", nargs="+", help="LABEL=delays.json written by routed.py")
    parser.add_argument("--worst", action="store_true",
                        help="one row a crossing with its worst routed figure over every run, "
                             "the two cameras folded together")
    args = parser.parse_args()
    if args.worst:
        return worst_rows(args.delays)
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
    print_table(rows)
    return 0


def worst_rows(items):
    """Rows of the whole-image table, each with the longest routed delay of all runs."""
    crossings = {}
    order = []
    for item in items:
        _, path = item.split("=", 1)
        with open(path) as handle:
            results = json.load(handle)
        for entry in results["crossings"]:
            key = tuple(fold(text) for text in (entry["from"], entry["to"], entry["method"],
                                                ",".join(entry["sources"]), entry["destination"]))
            if key not in crossings:
                order.append(key)
                crossings[key] = {"bound": entry["bound_ns"], "routed": None, "reason": None}
            row = crossings[key]
            if entry["bound_ns"] is not None:
                row["bound"] = min(row["bound"], entry["bound_ns"])
            if entry.get("routed_ns") is None:
                row["reason"] = entry.get("reason")
            elif row["routed"] is None or entry["routed_ns"] > row["routed"]:
                row["routed"] = entry["routed_ns"]

    rows = [("From", "To", "Method", "Source", "Destination", "Bound", "Routed")]
    for key in sorted(order):
        row = crossings[key]
        if row["routed"] is not None:
            routed = "%.2f" % row["routed"]
        else:
            routed = "in RAM" if "block RAM" in (row["reason"] or "") else row["reason"]
        source = re.sub(r"\[\d+\]", "[*]", key[3])
        source = ",".join(sorted(set(source.split(","))))
        rows.append((key[0], key[1], METHOD_NAMES[key[2]], source, key[4],
                     "none" if row["bound"] is None else "%.2f" % row["bound"], routed))
    print_table(rows)
    return 0


def fold(text):
    """The name of a camera 0 or camera 1 crossing with its camera left open."""
    text = re.sub(r"cam\[[01]\]", "cam[N]", text)
    text = re.sub(r"\bcam[01]\b", "camN", text)
    text = re.sub(r"\bsync_cam[01]\b", "sync_camN", text)
    return re.sub(r"\boverlay_color[01]\b", "overlay_colorN", text)


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
