#!/usr/bin/env python3
"""Clock targets against a nextpnr timing report."""
import argparse
import json
import os
import re
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))


def clean(name):
    name = re.sub(r"^(posedge|negedge) ", "", name)
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_targets(path):
    targets = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("clock", "crossing", "phase", "skew", "pll-input"):
                raise ValueError("%s:%d: cannot parse '%s'" % (path, number, line))
            kind, name, value, unit = fields
            expected_unit = "MHz" if kind in ("clock", "pll-input") else "ns"
            if unit != expected_unit:
                raise ValueError("%s:%d: %s needs a value in %s" % (path, number, kind, expected_unit))
            targets.append((kind, name, float(value)))
    return targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="JSON written by nextpnr --report")
    parser.add_argument("--log", help="nextpnr log, for the PLL input frequencies")
    parser.add_argument("--targets", default=os.path.join(FLOW, "timing_targets.txt"))
    args = parser.parse_args()
    problems = []

    def fail(message):
        problems.append(message)
        print("timing_report: FAIL " + message)

    try:
        targets = read_targets(args.targets)
        with open(args.report) as handle:
            report = json.load(handle)
        fmax = {clean(name): entry for name, entry in report["fmax"].items()}
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print("timing_report: FAIL cannot read inputs: %s" % error)
        return 1
    log = None
    if args.log:
        try:
            with open(args.log) as handle:
                log = handle.read()
        except OSError as error:
            fail("cannot read log: %s" % error)
    print("timing_report: %s against %s" % (args.report, args.targets))

    # Each clock meets its target, and nextpnr was given exactly that target
    print("%-12s %10s %12s %12s %9s" % ("clock", "target", "constraint", "achieved", "margin"))
    for kind, name, target in targets:
        if kind != "clock":
            continue
        entry = fmax.get(name)
        if entry is None:
            fail("%s: missing from the report" % name)
            continue
        achieved = entry["achieved"]
        constraint = entry["constraint"]
        print("%-12s %6.2f MHz %8.2f MHz %8.2f MHz %8.1f%%"
              % (name, target, constraint, achieved, 100.0 * (achieved / target - 1.0)))
        if abs(constraint - target) > 1e-3 * target:
            fail("%s: constrained at %.2f MHz, target %.2f MHz" % (name, constraint, target))
        if achieved < target:
            fail("%s: %.2f MHz misses %.2f MHz" % (name, achieved, target))
    listed = {name for kind, name, _ in targets if kind == "clock"}
    for name in sorted(set(fmax) - listed):
        fail("%s: clock in the report has no target" % name)

    # Routed delay of each phase-related crossing stays inside its budget
    for kind, name, limit in targets:
        if kind != "crossing":
            continue
        source, sink = name.split(">")
        delays = [sum(step["delay"] for step in path["path"]) for path in paths
                  if clean(path["from"]) == source and clean(path["to"]) == sink]
        if not delays:
            fail("%s: crossing missing from the report" % name)
            continue
        delay = max(delays)
        print("%-24s %6.2f ns, limit %5.2f ns" % (name, delay, limit))
        if delay > limit:
            fail("%s: %.2f ns exceeds %.2f ns" % (name, delay, limit))

    # PLL inputs have no interior paths, so their constraint is read from the log
    for kind, name, target in targets:
        if kind != "pll-input":
            continue
        if log is None:
            fail("%s: no log given to check the PLL input" % name)
            continue
        match = re.search(r"Input frequency of PLL '%s' is constrained to ([0-9.]+) MHz" % re.escape(name), log)
        if match is None:
            fail("%s: PLL input frequency not constrained" % name)
            continue
        print("%-24s input %6.2f MHz, target %6.2f MHz" % (name, float(match.group(1)), target))
        if abs(float(match.group(1)) - target) > 1e-3 * target:
            fail("%s: PLL input at %s MHz, target %.2f MHz" % (name, match.group(1), target))

    if problems:
        print("timing_report: FAILED with %d problems" % len(problems))
        return 1
    print("timing_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
