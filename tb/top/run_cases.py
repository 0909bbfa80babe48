#!/usr/bin/env python3
"""Top-level testbench runner"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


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
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    extra = args.extra.split()
    passed = 0
    failed = 0
    print(f"tb: running {', '.join(args.cases)} with {args.jobs} at a time, logs in {args.logs}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.binary, args.logs, case, extra) for case in args.cases]
        for future in concurrent.futures.as_completed(futures):
            case, ok, seconds, log_path, lines = future.result()
            if ok:
                passed += 1
                print(f"tb: {case} passed in {seconds:.0f} s", flush=True)
            else:
                failed += 1
                print(f"tb: {case} FAILED in {seconds:.0f} s, {log_path}:", flush=True)
                shown = [line for line in lines if line.startswith("tb: FAIL")][:12]
                for line in shown + lines[-1:]:
                    print("    " + line, flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
