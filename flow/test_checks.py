#!/usr/bin/env python3
"""Flow checks on real build outputs and on broken copies of them."""
import argparse
import json
import os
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build/flow/<geometry> folder")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    seed_dir = os.path.join(args.build, "seed%s" % args.seed)
    report_path = os.path.join(seed_dir, "report.json")
    log_path = os.path.join(seed_dir, "pnr.log")
    packed_path = os.path.join(args.build, "packed.json")
    targets_path = os.path.join(FLOW, "timing_targets.txt")
    timing = os.path.join(FLOW, "timing_report.py")
    pack = os.path.join(FLOW, "pack_check.py")
    summary = os.path.join(FLOW, "seed_summary.py")
    for path in (report_path, log_path, packed_path):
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

    # Timing report
    cases.append(("timing passes", [timing, report_path, "--log", log_path], 0, "timing_report: PASS"))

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
        if name == "clk_core":
            entry["achieved"] = 80.0
    slow_path = os.path.join(workdir, "slow.json")
    write_json(slow_path, slow)
    cases.append(("clock misses target", [timing, slow_path, "--log", log_path],
                  1, "clk_core: 80.00 MHz misses 90.00 MHz"))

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
        handle.write(targets.replace("clk_sdram>clk_capture   4.1 ns", "clk_sdram>clk_capture   0.5 ns"))
    cases.append(("crossing over its limit", [timing, report_path, "--log", log_path, "--targets", tight],
                  1, "clk_sdram>clk_capture"))

    cases.append(("PLL inputs without log", [timing, report_path], 1, "no log given"))

    # Pack check
    cases.append(("pack check passes", [pack, packed_path], 0, "pack_check: PASS"))

    lost = json.loads(json.dumps(packed))
    lost_cells = lost["modules"]["top"]["cells"]
    victim = [name for name in lost_cells if name.startswith("CAM0_D[0]") and name.endswith("$IOL")]
    for name in victim:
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
    for seed, status in (("1", "FAIL"), ("2", "PASS")):
        run_dir = os.path.join(workdir, "seed" + seed)
        os.makedirs(run_dir)
        with open(os.path.join(run_dir, "status"), "w") as handle:
            handle.write(status + "\n")
        shutil.copy(report_path, os.path.join(run_dir, "report.json"))
        runs.append(run_dir)
    cases.append(("committed seed failing", [summary, "--committed", "1"] + runs,
                  1, "committed seed 1 is FAIL"))
    cases.append(("no other seed passing", [summary, "--committed", "2"] + runs,
                  1, "no other seed meets every target"))

    # A routed run with the SDRAM clock target raised in a copy of the LPF
    root = os.path.dirname(FLOW)
    raised_dir = os.path.join(workdir, "raised_lpf")
    os.makedirs(raised_dir)
    with open(os.path.join(root, "constraints", "pdet.lpf")) as handle:
        lpf = handle.read().replace('FREQUENCY NET "clk_sdram" 125 MHZ;', 'FREQUENCY NET "clk_sdram" 400 MHZ;')
    with open(os.path.join(raised_dir, "pdet.lpf"), "w") as handle:
        handle.write(lpf)
    routed = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                             "--json", os.path.join(args.build, "pdet_top.json"),
                             "--lpf", os.path.join(raised_dir, "pdet.lpf"), "--placer", "static",
                             "--seed", args.seed, "--report", os.path.join(raised_dir, "report.json"),
                             "-q", "-l", os.path.join(raised_dir, "pnr.log")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    good = routed.returncode != 0
    print("test_checks: %-28s exit %d, expected non-zero: %s" % ("nextpnr on raised LPF target",
                                                                 routed.returncode, "ok" if good else "WRONG"))
    cases.append(("report of raised LPF target",
                  [timing, os.path.join(raised_dir, "report.json"), "--log", os.path.join(raised_dir, "pnr.log")],
                  1, "clk_sdram: constrained at 400.00 MHz, target 125.00 MHz"))

    passed, failed = int(good), int(not good)
    for name, arguments, expected, needle in cases:
        code, output = run(arguments)
        good = code == expected and needle in output
        print("test_checks: %-28s exit %d, expected %d: %s" % (name, code, expected,
                                                              "ok" if good else "WRONG"))
        if not good:
            print(output)
        passed += good
        failed += not good

    shutil.rmtree(workdir)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
