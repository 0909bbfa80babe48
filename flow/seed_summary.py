#!/usr/bin/env python3
"""Seed sweep summary of nextpnr runs."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_report import clean, read_targets  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="seed folders holding status and report.json")
    parser.add_argument("--committed", required=True, help="seed of the committed build")
    parser.add_argument("--targets", default=os.path.join(os.path.dirname(__file__), "timing_targets.txt"))
    args = parser.parse_args()

    clocks = [(name, target) for kind, name, target in read_targets(args.targets) if kind == "clock"]
    header = "%-6s %-6s" % ("seed", "result") + "".join(" %12s" % name for name, _ in clocks)
    print(header)
    print(" " * 14 + "".join(" %8.1f MHz" % target for _, target in clocks))

    results = {}
    for run in args.runs:
        seed = re.sub(r"^seed", "", os.path.basename(os.path.normpath(run)))
        try:
            with open(os.path.join(run, "status")) as handle:
                status = handle.read().strip()
        except OSError:
            status = "MISSING"
        achieved = {}
        try:
            with open(os.path.join(run, "report.json")) as handle:
                report = json.load(handle)
            achieved = {clean(name): entry["achieved"] for name, entry in report["fmax"].items()}
        except (OSError, ValueError, KeyError):
            pass
        results[seed] = status
        cells = "".join(" %12s" % ("%.1f" % achieved[name] if name in achieved else "-")
                        for name, _ in clocks)
        print("%-6s %-6s%s" % (seed, status, cells))

    committed = results.get(args.committed)
    others = [seed for seed, status in results.items() if seed != args.committed and status == "PASS"]
    if committed != "PASS":
        print("seed_summary: FAIL committed seed %s is %s" % (args.committed, committed))
        return 1
    if not others:
        print("seed_summary: FAIL no other seed meets every target")
        return 1
    print("seed_summary: PASS on seed %s and on seeds %s" % (args.committed, " ".join(sorted(others))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
