#!/usr/bin/env python3
"""Planted faults for the crossing checks"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(TOOLS))
CAPTURE_SOURCES = ["rtl/capture/capture_port.v", "rtl/capture/capture.v",
                   "rtl/capture/clock_monitor.v", "rtl/common/async_fifo.v",
                   "rtl/common/reset_bridge.v", "rtl/common/sync_bits.v"]


class Failure(Exception):
    pass


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read()


def plant(build, name, path, before, after):
    """Copy the capture unit with one source line changed."""
    copy = os.path.join(build, name)
    shutil.rmtree(copy, ignore_errors=True)
    for source in CAPTURE_SOURCES + ["rtl/geometry/full/geometry.vh"]:
        os.makedirs(os.path.join(copy, os.path.dirname(source)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, source), os.path.join(copy, source))
    target = os.path.join(copy, path)
    with open(target) as handle:
        text = handle.read()
    if text.count(before) != 1:
        raise Failure("%s: '%s' found %d times, cannot plant" % (path, before, text.count(before)))
    with open(target, "w") as handle:
        handle.write(text.replace(before, after))
    netlist = os.path.join(copy, "netlist.json")
    status, output = run(["yosys", "-q", "-p", "read_verilog -Irtl/common -Irtl/geometry/full "
                          + " ".join(CAPTURE_SOURCES),
                          "-p", "synth_ecp5 -nowidelut -top capture_port -json netlist.json"],
                         os.path.join(copy, "synth.log"), cwd=copy)
    if status != 0:
        raise Failure("%s: synthesis failed, see %s/synth.log" % (name, copy))
    return copy, netlist


def expect(name, status, output, wanted, log):
    """A planted fault must fail its check with each of the wanted messages."""
    if status == 0:
        raise Failure("%s: the check passed, see %s" % (name, log))
    missing = [text for text in wanted if text not in output]
    if missing:
        raise Failure("%s: failed without '%s', see %s" % (name, missing[0], log))
    print("selftest: %s: failed as it should" % name)
    for line in output.splitlines():
        if "FAIL" in line:
            print("    " + line.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for the planted copies")
    parser.add_argument("--routed", required=True,
                        help="build folder of capture_port with netlist, crossings, routed JSON and SDF")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    crossings = os.path.join(TOOLS, "crossings.py")
    routed = os.path.join(TOOLS, "routed.py")
    unit = args.routed
    problems = []

    def case(name, function):
        print("selftest: %s" % name)
        try:
            function(name)
        except Failure as error:
            problems.append(str(error))
            print("selftest: FAIL %s" % error)

    # Controls: the unchanged unit passes both checks
    def control(name):
        log = os.path.join(args.build, "control_crossings.log")
        status, _ = run([sys.executable, crossings, os.path.join(unit, "netlist.json"),
                         "--design", "capture_port"], log)
        if status != 0:
            raise Failure("%s: the inventory of the unchanged unit fails, see %s" % (name, log))
        log = os.path.join(args.build, "control_routed.log")
        status, _ = run([sys.executable, routed, os.path.join(unit, "crossings.json"),
                         "--routed", os.path.join(unit, "routed.json"),
                         "--sdf", os.path.join(unit, "routed.sdf")], log)
        if status != 0:
            raise Failure("%s: the routed check of the unchanged unit fails, see %s" % (name, log))
        print("selftest: %s: both checks pass" % name)

    case("unchanged capture unit", control)

    # One flop samples the pixel clock toggle without a synchronizer
    def unsynchronized(name):
        copy, netlist = plant(args.build, "unsynchronized", "rtl/capture/clock_monitor.v",
                              "toggle_last <= toggle_core;", "toggle_last <= toggle;")
        log = os.path.join(copy, "crossings.log")
        status, output = run([sys.executable, crossings, netlist, "--design", "capture_port",
                              "--root", copy], log)
        expect(name, status, output,
               ["unknown crossing pixel -> core: monitor.toggle -> monitor.toggle_last",
                "unlisted crossing pixel -> core unknown: monitor.toggle -> monitor.toggle_last"], log)

    case("unsynchronized flop in the clock monitor", unsynchronized)

    # Binary pointers through the FIFO synchronizers
    def binary(name):
        copy, netlist = plant(args.build, "binary", "rtl/common/async_fifo.v",
                              "to_gray = value ^ (value >> 1);", "to_gray = value;")
        log = os.path.join(copy, "crossings.log")
        status, output = run([sys.executable, crossings, netlist, "--design", "capture_port",
                              "--root", copy], log)
        expect(name, status, output,
               ["listed as gray, found quasi-static: fifo.wr_gray -> fifo.sync_wr_gray.chain",
                "listed as gray, found quasi-static: fifo.rd_gray -> fifo.sync_rd_gray.chain"], log)

    case("binary FIFO pointers", binary)

    # A crossing left out of the list, and one listed that does not exist
    def edited(name):
        with open(os.path.join(TOOLS, "crossings.txt")) as handle:
            text = handle.read()
        line = "crossing pixel core sync monitor.toggle monitor.sync_toggle.chain rtl/capture/clock_monitor.v\n"
        if text.count(line) != 1:
            raise Failure("%s: the clock monitor line is not in the list" % name)
        text = text.replace(line, "crossing core pixel sync monitor.lost monitor.lost_sync "
                                  "rtl/capture/clock_monitor.v\n")
        path = os.path.join(args.build, "edited.txt")
        with open(path, "w") as handle:
            handle.write(text)
        log = os.path.join(args.build, "edited.log")
        status, output = run([sys.executable, crossings, os.path.join(unit, "netlist.json"),
                              "--design", "capture_port", "--list", path], log)
        expect(name, status, output,
               ["unlisted crossing pixel -> core sync: monitor.toggle -> monitor.sync_toggle.chain",
                "listed crossing core -> pixel sync monitor.lost -> monitor.lost_sync was not found"],
               log)

    case("edited crossing list", edited)

    # A Gray pointer bit routed far beyond one core period
    def slow(name):
        path = os.path.join(args.build, "slow.sdf")
        pattern = re.compile(r"^(\s*\(INTERCONNECT fifo\.wr_gray_TRELLIS_FF_Q\S*/Q "
                             r"fifo\.sync_wr_gray\.chain_TRELLIS_FF_Q\S*/\w+) .*$")
        changed = 0
        with open(os.path.join(unit, "routed.sdf")) as source, open(path, "w") as target:
            for text in source:
                match = pattern.match(text)
                if match and not changed:
                    text = match.group(1) + " (20000:20000:20000) (20000:20000:20000))\n"
                    changed += 1
                target.write(text)
        if not changed:
            raise Failure("%s: no Gray pointer net found in the SDF" % name)
        log = os.path.join(args.build, "slow.log")
        status, output = run([sys.executable, routed, os.path.join(unit, "crossings.json"),
                              "--routed", os.path.join(unit, "routed.json"), "--sdf", path], log)
        expect(name, status, output,
               ["fifo.wr_gray -> fifo.sync_wr_gray.chain: routed 20.", "exceeds the 11.111 ns bound"], log)

    case("slow Gray pointer net", slow)

    # A synchronizer that the routed design no longer holds
    def missing(name):
        with open(os.path.join(unit, "routed.json")) as handle:
            design = json.load(handle)
        module = next(iter(design["modules"].values()))
        renamed = {cell: cell.replace("monitor.sync_toggle.chain", "monitor.renamed")
                   for cell in module["cells"] if cell.startswith("monitor.sync_toggle.chain")}
        if not renamed:
            raise Failure("%s: no synchronizer cell to rename" % name)
        module["cells"] = {renamed.get(cell, cell): value for cell, value in module["cells"].items()}
        path = os.path.join(args.build, "missing.json")
        with open(path, "w") as handle:
            json.dump(design, handle)
        log = os.path.join(args.build, "missing.log")
        status, output = run([sys.executable, routed, os.path.join(unit, "crossings.json"),
                              "--routed", path, "--sdf", os.path.join(unit, "routed.sdf")], log)
        expect(name, status, output,
               ["monitor.toggle -> monitor.sync_toggle.chain: cannot be found in the routed design"], log)

    case("synchronizer missing from the routed design", missing)

    if problems:
        print("selftest: %d of 6 cases did not behave" % len(problems))
        return 1
    print("selftest: passed, every planted fault was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
