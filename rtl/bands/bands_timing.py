#!/usr/bin/env python3
"""Out-of-context clock and resource figures of the band reader."""
import argparse
import json
import re
import sys

PLACED = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
SYNTHESIZED = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="JSON file written by nextpnr --report")
    parser.add_argument("--stat", required=True, help="yosys stat output of the synthesized unit")
    parser.add_argument("--clock-mhz", type=float, required=True, help="frequency the unit must reach")
    parser.add_argument("--clock", default="clk", help="clock net name")
    args = parser.parse_args()

    # Read the placed figures
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        achieved = float(report["fmax"][args.clock]["achieved"])
        placed = {name: int(report["utilization"].get(name, {"used": 0})["used"]) for name in PLACED}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("bands-timing: FAIL, cannot read %s (%s)" % (args.report, error))
        return 1

    # Read the synthesized cell counts
    try:
        with open(args.stat) as handle:
            text = handle.read()
    except OSError as error:
        print("bands-timing: FAIL, cannot read %s (%s)" % (args.stat, error))
        return 1
    section = text[text.rfind("=== band_reader ==="):] if "=== band_reader ===" in text else ""
    if not section:
        print("bands-timing: FAIL, no band_reader section in %s" % args.stat)
        return 1
    synthesized = {}
    for name in SYNTHESIZED:
        match = re.search(r"^\s*(\d+)\s+%s\s*$" % re.escape(name), section, re.MULTILINE)
        synthesized[name] = int(match.group(1)) if match else 0

    print("bands-timing: fmax %.2f MHz against %.2f MHz" % (achieved, args.clock_mhz))
    print("bands-timing: placed      " + "  ".join("%s %d" % item for item in placed.items()))
    print("bands-timing: synthesized " + "  ".join("%s %d" % item for item in synthesized.items()))
    if achieved < args.clock_mhz:
        print("bands-timing: FAIL, band_reader reaches %.2f MHz, below %.2f MHz" % (achieved, args.clock_mhz))
        return 1
    print("bands-timing: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
