#!/usr/bin/env python3
"""Summarize an out-of-context nextpnr run and fail when a clock misses its target."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: timing_summary.py nextpnr.log target_mhz")
    target = float(sys.argv[2])
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit("timing_summary: %s" % error)

    cells = {}
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        found = re.findall(r"%s:\s+(\d+)/\s*(\d+)" % name, text)
        if not found:
            sys.exit("timing_summary: FAILED, no %s line in the utilisation report" % name)
        cells[name] = found[-1]
    clocks = re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
    if not clocks:
        sys.exit("timing_summary: FAILED, no clock frequency in the log")

    for name, (used, total) in cells.items():
        print("%-13s %6s of %6s" % (name, used, total))
    final = {}
    for name, achieved, _, _ in clocks:
        final[name] = float(achieved)
    failed = False
    for name, achieved in final.items():
        verdict = "meets" if achieved >= target else "misses"
        failed |= achieved < target
        print("clock %s: %.2f MHz, %s %.0f MHz" % (name, achieved, verdict, target))
    if failed:
        sys.exit("timing_summary: FAILED")


if __name__ == "__main__":
    main()
