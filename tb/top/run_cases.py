#!/usr/bin/env python3
"""Top-level testbench runner"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

CHECK_ROW = re.compile(r"^tb: (.+?)\s+(\d+)\s+(\d+)\s+(pass|FAIL)$")


def read_known_misses(path):
    """Return {case: {check: reason}} from the known-miss list, failing on a line it cannot read."""
    misses = {}
    if not path:
        return misses
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 3 or not all(fields):
                sys.exit(f"tb: FAILED, cannot read line {number} of {path}")
            misses.setdefault(fields[0], {})[fields[1]] = fields[2]
    return misses


def failed_checks(lines):
    """Return the names of the failed checks in the case's table, or None when there is no table."""
    rows = [CHECK_ROW.match(line) for line in lines]
    rows = [row for row in rows if row]
    if not rows:
        return None
    return [row.group(1) for row in rows if row.group(4) == "FAIL"]


def run(binary, logs, case, extra):
    log_path = os.path.join(logs, case + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.run([binary, "--case", case] + extra, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    verdict = f"tb: {case}: PASS"
    passed = process.returncode == 0 and verdict in lines
    return case, passed, time.time() - start, log_path, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--extra", default="", help="options passed to every case")
    parser.add_argument("--known-misses", default="", help="listed misses: case | check | reason")
    parser.add_argument("--figures", action="store_true", help="print each case's figures and checks")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    extra = args.extra.split()
    known = read_known_misses(args.known_misses)
    passed = 0
    failed = 0
    missed = []
    print(f"tb: running {', '.join(args.cases)} with {args.jobs} at a time, logs in {args.logs}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.binary, args.logs, case, extra) for case in args.cases]
        for future in concurrent.futures.as_completed(futures):
            case, ok, seconds, log_path, lines = future.result()
            checks = failed_checks(lines)
            if args.figures:
                start = next((i for i, line in enumerate(lines) if line == "tb: figures of this run"), len(lines))
                for line in lines[start:]:
                    print(line, flush=True)
            listed = known.get(case, {})
            if ok:
                passed += 1
                print(f"tb: {case} passed in {seconds:.0f} s", flush=True)
                for check in listed:
                    print(f"tb: {case}: listed miss '{check}' no longer fails; remove it from the list", flush=True)
            elif checks and all(check in listed for check in checks):
                missed.append(case)
                print(f"tb: {case} fails only on listed misses, in {seconds:.0f} s, {log_path}:", flush=True)
                for check in checks:
                    print(f"    {check}: {listed[check]}", flush=True)
            else:
                failed += 1
                print(f"tb: {case} FAILED in {seconds:.0f} s, {log_path}:", flush=True)
                shown = [line for line in lines if line.startswith("tb: FAIL")][:12]
                for line in shown + lines[-1:]:
                    print("    " + line, flush=True)
    if missed:
        print(f"tb: {len(missed)} case(s) fail only on listed misses ({', '.join(missed)}); "
              f"they count as neither passed nor failed", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
