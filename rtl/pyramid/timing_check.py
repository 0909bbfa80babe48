#!/usr/bin/env python3
"""Out-of-context clock and resource figures of the pyramid units."""
import argparse
import json
import os
import sys

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="JSON files written by nextpnr --report")
    parser.add_argument("--clock-mhz", type=float, required=True, help="frequency every unit must reach")
    parser.add_argument("--clock", default="clk", help="clock net name")
    args = parser.parse_args()

    failed = False
    print("%-22s %9s  %s" % ("unit", "fmax MHz", "  ".join("%12s" % name for name in RESOURCES)))
    for path in args.reports:
        unit = os.path.basename(path).replace(".report.json", "")
        try:
            with open(path) as handle:
                report = json.load(handle)
            achieved = float(report["fmax"][args.clock]["achieved"])
            used = [int(report["utilization"].get(name, {"used": 0})["used"]) for name in RESOURCES]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print("timing_check: FAIL %s: cannot read the report (%s)" % (unit, error))
            failed = True
            continue
        print("%-22s %9.2f  %s" % (unit, achieved, "  ".join("%12d" % value for value in used)))
        if achieved < args.clock_mhz:
            print("timing_check: FAIL %s reaches %.2f MHz, below %.2f MHz" % (unit, achieved, args.clock_mhz))
            failed = True

    if failed:
        return 1
    print("timing_check: every unit reaches %.2f MHz" % args.clock_mhz)
    return 0


if __name__ == "__main__":
    sys.exit(main())
