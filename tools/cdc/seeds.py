#!/usr/bin/env python3
"""Routed crossing results of several seeds"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", help="SEED=delays.json written by routed.py")
    args = parser.parse_args()

    failed = []
    print("%-6s %9s %7s %10s  %s" % ("seed", "crossings", "bounded", "slack", "smallest slack on"))
    for item in args.results:
        seed, _, path = item.partition("=")

        # Read the results of one seed, which must exist
        try:
            with open(path) as handle:
                results = json.load(handle)
            crossings = results["crossings"]
            problems = results["problems"]
            slack = results["smallest_slack_ns"]
        except (OSError, ValueError, KeyError) as error:
            print("%-6s %9s %7s %10s  %s" % (seed, "-", "-", "-", "no results"))
            failed.append("seed %s: cannot read %s (%s)" % (seed, path, error))
            continue

        bounded = sum(1 for entry in crossings if entry.get("slack_ns") is not None)
        print("%-6s %9d %7d %10s  %s" % (seed, len(crossings), bounded,
                                         "-" if slack is None else "%.3f ns" % slack,
                                         results.get("smallest_slack_crossing") or "-"))
        failed.extend("seed %s: %s" % (seed, problem) for problem in problems)
        if slack is None:
            failed.append("seed %s: no crossing has a routed figure" % seed)

    for problem in failed:
        print("seeds: FAIL %s" % problem)
    if failed:
        print("seeds: %d problems in %d seeds" % (len(failed), len(args.results)))
        return 1
    print("seeds: passed, every crossing of %d seeds within its bound" % len(args.results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
