#!/usr/bin/env python3
"""Compare the fetch rate measured in the engine testbench with the cycle model on the same windows."""
import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cyclemodel")
    parser.add_argument("size")
    parser.add_argument("prefix", help="testbench output prefix: PREFIX.txt holds the windows, PREFIX.rate the rate")
    parser.add_argument("table")
    parser.add_argument("--reader-rate", default="0.9", help="cells a cycle that the testbench writes")
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent the RTL may fall below the model")
    parser.add_argument("--target", type=float, default=0.0, help="million fetches a second the RTL must reach")
    parser.add_argument("--time-limit", type=float, default=0.0, help="milliseconds at 90 MHz the frame pair may take")
    args = parser.parse_args()

    for path in (args.cyclemodel, args.prefix + ".txt", args.prefix + ".rate", args.table):
        if not os.path.exists(path):
            print("compare_rate: FAILED, missing %s" % path)
            return 1

    with open(args.prefix + ".rate") as f:
        fields = f.read().split()
    rtl = float(fields[0])
    if args.time_limit and len(fields) < 2:
        print("compare_rate: FAILED, no cycle count in %s.rate" % args.prefix)
        return 1

    command = [args.cyclemodel, "--size", args.size, "--workload", "file:" + args.prefix + ".txt",
               "--table", args.table, "--reader-rate", args.reader_rate]
    print("compare_rate: running %s" % " ".join(command), flush=True)
    run = subprocess.run(command, capture_output=True, text=True)
    print(run.stdout, end="")
    if run.returncode != 0:
        print(run.stderr, end="")
        print("compare_rate: FAILED, cycle model exit status %d" % run.returncode)
        return 1
    match = re.search(r"^summary .* rate_mps=([0-9.]+) time_ms=([0-9.]+) ", run.stdout, re.M)
    if not match:
        print("compare_rate: FAILED, no summary line from the cycle model")
        return 1
    model = float(match.group(1))
    model_ms = float(match.group(2))

    ratio = rtl / model
    print("compare_rate: RTL %.1f, cycle model %.1f million fetches a second, ratio %.3f" % (rtl, model, ratio))
    ok = True
    if ratio < 1.0 - args.tolerance / 100.0:
        print("compare_rate: FAILED, RTL more than %.0f%% below the cycle model" % args.tolerance)
        ok = False
    if args.target and rtl < args.target:
        print("compare_rate: FAILED, RTL below the target of %.0f million a second" % args.target)
        ok = False
    if args.time_limit:
        # from the first admission to the last done report, at the 90 MHz core clock
        rtl_ms = int(fields[1]) / 90e3
        print("compare_rate: frame pair %.2f ms in the RTL, %.2f ms in the cycle model, limit %.1f ms"
              % (rtl_ms, model_ms, args.time_limit))
        if rtl_ms > args.time_limit:
            print("compare_rate: FAILED, the frame pair takes longer than %.1f ms" % args.time_limit)
            ok = False
    print("compare_rate: %s" % ("passed" if ok else "FAILED"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
