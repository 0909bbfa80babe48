#!/usr/bin/env python3
"""Seed sweep summary of nextpnr runs."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_report import clean, read_targets  # noqa: E402

RESOURCES = (("TRELLIS_COMB", "LUT"), ("TRELLIS_FF", "FF"), ("DP16KD", "EBR"), ("MULT18X18D", "MULT"))


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read().strip()
    except OSError:
        return None


def read_run(run, clocks):
    record = {"status": read_text(os.path.join(run, "status")) or "MISSING"}
    record["seconds"] = read_text(os.path.join(run, "seconds"))
    record["fmax"] = {}
    record["used"] = {}
    try:
        with open(os.path.join(run, "report.json")) as handle:
            report = json.load(handle)
        record["fmax"] = {clean(name): entry["achieved"] for name, entry in report["fmax"].items()}
        record["used"] = {kind: (entry["used"], entry["available"])
                          for kind, entry in report.get("utilization", {}).items()}
    except (OSError, ValueError, KeyError):
        pass

    # Hold result as the hold check printed it
    hold = read_text(os.path.join(run, "hold.txt")) or ""
    slack = re.search(r"worst slack (-?[0-9.]+) ns", hold)
    if "hold_check: PASS" in hold:
        record["hold"] = "%.3f" % float(slack.group(1)) if slack else "PASS"
    elif hold:
        record["hold"] = "FAIL %s" % slack.group(1) if slack else "FAIL"
    else:
        record["hold"] = "-"
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="seed folders holding status, report.json and hold.txt")
    parser.add_argument("--committed", required=True, help="seed of the committed build")
    parser.add_argument("--single", action="store_true", help="one run only, which must pass")
    parser.add_argument("--targets", default=os.path.join(os.path.dirname(__file__), "timing_targets.txt"))
    args = parser.parse_args()

    clocks = [(name, target) for kind, name, target in read_targets(args.targets) if kind == "clock"]
    print("%-6s %-8s" % ("seed", "result") + "".join(" %12s" % name for name, _ in clocks)
          + " %10s" % "hold ns" + "".join(" %14s" % label for _, label in RESOURCES) + " %8s" % "minutes")
    print(" " * 15 + "".join(" %8.1f MHz" % target for _, target in clocks))

    results = {}
    for run in args.runs:
        seed = re.sub(r"^seed", "", os.path.basename(os.path.normpath(run)))
        record = read_run(run, clocks)
        results[seed] = record["status"]
        cells = "".join(" %12s" % ("%.1f" % record["fmax"][name] if name in record["fmax"] else "-")
                        for name, _ in clocks)
        used = "".join(" %14s" % ("%d/%d" % record["used"][kind] if kind in record["used"] else "-")
                       for kind, _ in RESOURCES)
        minutes = "%.1f" % (int(record["seconds"]) / 60.0) if record["seconds"] else "-"
        print("%-6s %-8s%s %10s%s %8s" % (seed, record["status"], cells, record["hold"], used, minutes))

    committed = results.get(args.committed)
    if committed != "PASS":
        print("seed_summary: FAIL committed seed %s is %s" % (args.committed, committed))
        return 1
    if args.single:
        print("seed_summary: PASS on seed %s" % args.committed)
        return 0
    others = [seed for seed, status in results.items() if seed != args.committed and status == "PASS"]
    if not others:
        print("seed_summary: FAIL no other seed meets every target")
        return 1
    print("seed_summary: PASS on seed %s and on seeds %s" % (args.committed, " ".join(sorted(others))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
