#!/usr/bin/env python3
"""Flow checks on real build outputs and on broken copies of them."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

FLOW = os.path.dirname(os.path.abspath(__file__))


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle)


def failed_clocks(log_path):
    # clocks that nextpnr itself failed in its last timing analysis
    with open(log_path) as handle:
        lines = [line for line in handle if "Max frequency for clock" in line]
    verdict = {}
    for line in lines:
        match = re.search(r"'([^']*)': [0-9.]+ MHz \((PASS|FAIL) at", line)
        if match:
            verdict[match.group(1)] = match.group(2)
    names = {name: re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", name) for name in verdict}
    failed = sorted(names[name] for name, result in verdict.items() if result == "FAIL")
    passed = sorted(names[name] for name, result in verdict.items() if result == "PASS")
    return failed, passed


def copy_sdf(source, target, replace):
    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            edited = replace(line)
            changed += edited != line
            writer.write(edited)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build/flow/<geometry> folder")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--run", help="routed run folder, build/flow/<geometry>/seed<seed> unless given")
    parser.add_argument("--met", action="append", default=[], help="routed run that meets every target")
    parser.add_argument("--missed", action="append", default=[], help="routed run that misses a target")
    parser.add_argument("--skip-route", action="store_true", help="leave out the nextpnr run on a raised LPF")
    parser.add_argument("--routed-netlist", help="netlist routed with the raised LPF, the build netlist unless given")
    args = parser.parse_args()

    run_dir = args.run or os.path.join(args.build, "seed%s" % args.seed)
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "pnr.log")
    sdf_path = os.path.join(run_dir, "routed.sdf")
    netlist_path = os.path.join(args.build, "pdet_top.json")
    packed_path = os.path.join(args.build, "packed.json")
    targets_path = os.path.join(FLOW, "timing_targets.txt")
    timing = os.path.join(FLOW, "timing_report.py")
    hold = os.path.join(FLOW, "hold_check.py")
    resets = os.path.join(FLOW, "reset_check.py")
    pack = os.path.join(FLOW, "pack_check.py")
    summary = os.path.join(FLOW, "seed_summary.py")
    for path in (report_path, log_path, sdf_path, netlist_path, packed_path):
        if not os.path.isfile(path):
            print("test_checks: missing %s, run make pack pnr first" % path)
            print("0 passed, 1 failed")
            return 1

    workdir = tempfile.mkdtemp(prefix="checks_test.", dir=args.build)
    with open(report_path) as handle:
        report = json.load(handle)
    with open(targets_path) as handle:
        targets = handle.read()
    with open(packed_path) as handle:
        packed = json.load(handle)
    cases = []

    # Timing report agrees with nextpnr's own verdict on the routed run
    missed_clocks, met_clocks = failed_clocks(log_path)
    if not missed_clocks and not met_clocks:
        print("test_checks: %s has no timing analysis" % log_path)
        print("0 passed, 1 failed")
        return 1
    if missed_clocks:
        print("test_checks: nextpnr failed %s on %s" % (" ".join(missed_clocks), run_dir))
        for name in missed_clocks:
            cases.append(("run misses %s" % name, [timing, report_path, "--log", log_path], 1,
                          "timing_report: FAIL %s:" % name))
    else:
        cases.append(("run meets its clocks", [timing, report_path, "--log", log_path], 0, "timing_report: PASS"))
    for name in met_clocks:
        cases.append(("run meets %s" % name, [timing, report_path, "--log", log_path], 1 if missed_clocks else 0,
                      "!timing_report: FAIL %s:" % name))
    for met in args.met:
        cases.append(("met run %s" % os.path.basename(met.rstrip("/")),
                      [timing, os.path.join(met, "report.json"), "--log", os.path.join(met, "pnr.log")],
                      0, "timing_report: PASS"))
    for miss in args.missed:
        cases.append(("missed run %s" % os.path.basename(miss.rstrip("/")),
                      [timing, os.path.join(miss, "report.json"), "--log", os.path.join(miss, "pnr.log")],
                      1, "misses"))

    # Timing report on broken copies
    unlisted = os.path.join(workdir, "unlisted.txt")
    with open(unlisted, "w") as handle:
        handle.write(re.sub(r"(?m)^clock +clk_capture .*$", "", targets))
    cases.append(("clk_capture without target", [timing, report_path, "--log", log_path, "--targets", unlisted],
                  1, "clk_capture: clock in the report has no target"))

    raised = os.path.join(workdir, "raised.txt")
    with open(raised, "w") as handle:
        handle.write(targets.replace("clk_core               90   MHz", "clk_core              900   MHz"))
    cases.append(("raised clock target", [timing, report_path, "--log", log_path, "--targets", raised],
                  1, "clk_core: constrained at 90.00 MHz, target 900.00 MHz"))

    missing = json.loads(json.dumps(report))
    for name in list(missing["fmax"]):
        if "CAM1_PCLK" in name:
            del missing["fmax"][name]
    missing_path = os.path.join(workdir, "missing.json")
    write_json(missing_path, missing)
    cases.append(("clock missing from report", [timing, missing_path, "--log", log_path],
                  1, "CAM1_PCLK: missing from the report"))

    slow = json.loads(json.dumps(report))
    for name, entry in slow["fmax"].items():
        if "clk_capture" in name:
            entry["achieved"] = 110.0
    slow_path = os.path.join(workdir, "slow.json")
    write_json(slow_path, slow)
    cases.append(("capture clock misses target", [timing, slow_path, "--log", log_path],
                  1, "clk_capture: 110.00 MHz misses 125.00 MHz"))

    eased = json.loads(json.dumps(report))
    for name, entry in eased["fmax"].items():
        if "CAM0_PCLK" in name:
            entry["constraint"] = 60.0
    eased_path = os.path.join(workdir, "eased.json")
    write_json(eased_path, eased)
    cases.append(("eased LPF constraint", [timing, eased_path, "--log", log_path],
                  1, "CAM0_PCLK: constrained at 60.00 MHz"))

    tight = os.path.join(workdir, "tight.txt")
    with open(tight, "w") as handle:
        handle.write(targets.replace("crossing   clk_sdram>clk_capture   4.1 ns", "crossing   clk_sdram>clk_capture   0.5 ns"))
    cases.append(("crossing over its limit", [timing, report_path, "--log", log_path, "--targets", tight],
                  1, "clk_sdram>clk_capture: "))

    cases.append(("PLL inputs without log", [timing, report_path], 1, "no log given"))

    # Hold check on the routed run and on broken copies
    cases.append(("hold on the routed run", [hold, sdf_path, "--log", log_path], 0, "hold_check: PASS"))

    late = os.path.join(workdir, "late_hold.sdf")
    planted = copy_sdf(sdf_path, late, lambda line: re.sub(
        r"(\(SETUPHOLD \(posedge (?:DI|M)\) \(posedge CLK\) \([^)]*\)) \([^)]*\)", r"\1 (0:0:20000)", line))
    print("test_checks: flip-flop hold raised to 20 ns on %d lines of a copy of the SDF" % planted)
    cases.append(("hold requirement raised", [hold, late, "--log", log_path], 1, "endpoints violate hold"))

    cut = os.path.join(workdir, "cut.sdf")
    with open(sdf_path) as reader, open(cut, "w") as writer:
        size = os.path.getsize(sdf_path)
        writer.write(reader.read(size // 2).rsplit("\n", 1)[0] + "\n")
    cases.append(("SDF cut short", [hold, cut, "--log", log_path], 1, "cut short"))

    reported = os.path.join(workdir, "reported.log")
    shutil.copy(log_path, reported)
    with open(reported, "a") as handle:
        handle.write("Info: 1 Hold/min time violations (showing 10 worst paths):\n\n"
                     "ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_core':\n")
    cases.append(("hold violation in the log", [hold, sdf_path, "--log", reported], 1,
                  "nextpnr reports a hold violation"))

    unfinished = os.path.join(workdir, "unfinished.log")
    with open(log_path) as reader, open(unfinished, "w") as writer:
        writer.write(reader.read().split("Max frequency for clock")[0])
    cases.append(("log without timing analysis", [hold, sdf_path, "--log", unfinished], 1, "did not finish"))

    cases.append(("hold without SDF", [hold, os.path.join(workdir, "none.sdf"), "--log", log_path], 1,
                  "cannot check"))

    # Reset check on a copy of the netlist with the writer's reset port tied to the engines' reset
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    top = next(name for name, module in netlist["modules"].items() if module.get("attributes", {}).get("top"))
    module = netlist["modules"][top]
    reset_bits = {}
    for name, net in module["netnames"].items():
        match = re.match(r"^(engines|writer)\.rst$", name)
        if match:
            reset_bits[match.group(1)] = net["bits"][0]
    source = next((name for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_FF"
                   and reset_bits.get("engines") in cell["connections"].get("Q", [])), None)
    if source and "writer" in reset_bits:
        old_bit, new_bit = reset_bits["writer"], reset_bits["engines"]
        for cell in module["cells"].values():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "input":
                    cell["connections"][port] = [new_bit if bit == old_bit else bit for bit in bits]
        for net in module["netnames"].values():
            net["bits"] = [new_bit if bit == old_bit else bit for bit in net["bits"]]
        merged = os.path.join(workdir, "merged.json")
        write_json(merged, netlist)
        print("test_checks: writer.rst tied to %s" % source)
        cases.append(("writer on the engines reset", [resets, merged], 1, "%s drives the resets of" % source))
    else:
        print("test_checks: no writer.rst or engines.rst net in %s" % netlist_path)
        cases.append(("writer on the engines reset", [resets, netlist_path], 99, "cannot be planted"))
    for cell in list(module["cells"]):
        if module["cells"][cell]["type"] == "$scopeinfo":
            del module["cells"][cell]
    unscoped = os.path.join(workdir, "unscoped.json")
    write_json(unscoped, netlist)
    del netlist
    cases.append(("netlist without scopes", [resets, unscoped], 1, "no scope cells"))

    # Pack check
    cases.append(("pack check passes", [pack, packed_path], 0, "pack_check: PASS"))

    lost = json.loads(json.dumps(packed))
    lost_cells = lost["modules"]["top"]["cells"]
    victims = [name for name in lost_cells if name.startswith("CAM0_D[0]") and name.endswith("$IOL")]
    for name in victims:
        del lost_cells[name]
    lost_path = os.path.join(workdir, "lost.json")
    write_json(lost_path, lost)
    cases.append(("input register in fabric", [pack, lost_path], 1, "CAM0_D[0]: I/O cell holds nothing"))

    moved = json.loads(json.dumps(packed))
    for name, cell in moved["modules"]["top"]["cells"].items():
        if cell["type"] == "TRELLIS_IO" and name.startswith("LED[0]"):
            cell["attributes"]["LOC"] = "AB26"
    moved_path = os.path.join(workdir, "moved.json")
    write_json(moved_path, moved)
    cases.append(("pad moved by the placer", [pack, moved_path], 1, "LED[0]: packed at AB26"))

    # Seed summary
    runs = []
    for seed, status in (("1", "FAIL"), ("2", "PASS"), ("3", "TIMEOUT")):
        seed_dir = os.path.join(workdir, "seed" + seed)
        os.makedirs(seed_dir)
        with open(os.path.join(seed_dir, "status"), "w") as handle:
            handle.write(status + "\n")
        shutil.copy(report_path, os.path.join(seed_dir, "report.json"))
        runs.append(seed_dir)
    cases.append(("committed seed failing", [summary, "--committed", "1"] + runs,
                  1, "committed seed 1 is FAIL"))
    cases.append(("no other seed passing", [summary, "--committed", "2"] + runs,
                  1, "no other seed meets every target"))
    cases.append(("committed seed timed out", [summary, "--committed", "3"] + runs,
                  1, "committed seed 3 is TIMEOUT"))

    # A routed run with the SDRAM clock target raised in a copy of the LPF
    passed, failed = 0, 0
    if not args.skip_route:
        root = os.path.dirname(FLOW)
        raised_dir = os.path.join(workdir, "raised_lpf")
        os.makedirs(raised_dir)
        with open(os.path.join(root, "constraints", "pdet.lpf")) as handle:
            lpf = handle.read().replace('FREQUENCY NET "clk_sdram" 125 MHZ;', 'FREQUENCY NET "clk_sdram" 400 MHZ;')
        with open(os.path.join(raised_dir, "pdet.lpf"), "w") as handle:
            handle.write(lpf)
        routed_netlist = args.routed_netlist or netlist_path
        print("test_checks: routing %s with clk_sdram raised to 400 MHz" % routed_netlist)
        routed = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                                 "--json", routed_netlist, "--lpf", os.path.join(raised_dir, "pdet.lpf"),
                                 "--placer", "static", "--seed", args.seed,
                                 "--report", os.path.join(raised_dir, "report.json"),
                                 "-q", "-l", os.path.join(raised_dir, "pnr.log")],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print("test_checks: nextpnr exit %d" % routed.returncode)
        cases.append(("report of raised LPF target",
                      [timing, os.path.join(raised_dir, "report.json"), "--log", os.path.join(raised_dir, "pnr.log")],
                      1, "clk_sdram: constrained at 400.00 MHz, target 125.00 MHz"))

    for name, arguments, expected, needle in cases:
        code, output = run(arguments)
        if needle.startswith("!"):
            good = code == expected and needle[1:] not in output
        else:
            good = code == expected and needle in output
        print("test_checks: %-32s exit %d, expected %d: %s" % (name, code, expected, "ok" if good else "WRONG"))
        if not good:
            print(output)
        passed += good
        failed += not good

    shutil.rmtree(workdir)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
