#!/usr/bin/env python3
"""Summarize the out-of-context run of detect_engines: clock and resources against the unit budget."""
import json
import os
import re
import sys

# budget of the unit: engines 18,000 LUTs, tables and sequencer 1,600; 16 cache and 32 table blocks
LUT_BUDGET = 18000 + 1600
DP16KD_BUDGET = 16 + 32


def main():
    if len(sys.argv) != 4:
        print("usage: timing_summary.py SYNTH_DIR PNR_DIR MHZ")
        return 2
    synth, folder, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
    log_path = os.path.join(folder, "pnr.log")
    stat_path = os.path.join(synth, "synth_stat.txt")
    report_path = os.path.join(folder, "report.json")
    for path in (log_path, stat_path, report_path):
        if not os.path.exists(path):
            print("timing: FAILED, missing %s" % path)
            return 1
    with open(log_path) as f:
        log = f.read()

    # a latch in the netlist cuts the paths through it, so its timing would mean nothing
    synth_log = os.path.join(synth, "synth.log")
    if not os.path.exists(synth_log):
        print("timing: FAILED, missing %s" % synth_log)
        return 1
    with open(synth_log) as f:
        latches = f.read().count("Latch inferred")
    if latches:
        print("timing: FAILED, synthesis inferred %d latches (see %s)" % (latches, synth_log))
        return 1

    # the last report of each clock is the one after routing
    fmax = {}
    for clock, mhz in re.findall(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz", log):
        fmax[clock] = float(mhz)
    if not fmax:
        print("timing: FAILED, no clock report in %s (the run did not reach routing)" % log_path)
        return 1
    ok = True
    for clock, achieved in sorted(fmax.items()):
        met = achieved >= target
        ok &= met
        print("timing: clock %s achieved %.2f MHz against %.1f MHz: %s" % (clock, achieved, target,
                                                                           "met" if met else "FAILED"))

    # group the endpoints that miss the target by register, engines together
    with open(report_path) as f:
        report = json.load(f)
    nets = report.get("detailed_net_timings")
    if not nets:
        print("timing: FAILED, no detailed net timings in %s" % report_path)
        return 1
    period = 1000.0 / target
    late = {}
    worst = 0.0
    for net in nets:
        for end in net["endpoints"]:
            delay = end["delay"][1] if isinstance(end["delay"], list) else end["delay"]
            worst = max(worst, delay)
            if delay > period:
                name = re.sub(r"\[\d+\]", "[*]", end["cell"])
                name = re.split(r"_(?:TRELLIS|LUT4|CCU2C|PFUMX|L6MUX)|\$|\.\d", name)[0]
                late.setdefault(name, []).append(delay)
    count = sum(len(v) for v in late.values())
    print("timing: %d endpoints over %.2f ns, the latest net arrival %.2f ns" % (count, period, worst))
    for name, delays in sorted(late.items(), key=lambda item: -max(item[1]))[:12]:
        print("timing:   %6.2f ns  %4d  %s" % (max(delays), len(delays), name))

    used = {}
    for cell, count in re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*\d+", log, re.M):
        used[cell] = int(count)
    missing = [c for c in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD") if c not in used]
    if missing:
        print("timing: FAILED, utilization of %s missing from %s" % (", ".join(missing), log_path))
        return 1
    luts, ffs, rams = used["TRELLIS_COMB"], used["TRELLIS_FF"], used["DP16KD"]
    mults = used.get("MULT18X18D", 0)
    print("timing: TRELLIS_COMB %d (budget %d LUTs), TRELLIS_FF %d, DP16KD %d (budget %d), MULT18X18D %d"
          % (luts, LUT_BUDGET, ffs, rams, DP16KD_BUDGET, mults))

    with open(stat_path) as f:
        stat = f.read()
    for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"):
        found = re.findall(r"^\s+(\d+)\s+%s\s*$" % cell, stat, re.M)
        print("timing: synthesis %s %s" % (cell, found[-1] if found else "0"))
    if luts > LUT_BUDGET:
        print("timing: FAILED, LUTs over the budget")
        ok = False
    if rams > DP16KD_BUDGET:
        print("timing: FAILED, block RAMs over the budget")
        ok = False
    print("timing: %s" % ("passed" if ok else "FAILED"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
