#!/usr/bin/env python3
"""Planted faults in the whole image for the crossing checks"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from crossings import Inventory, compare  # noqa: E402
from netlist import CheckError, Netlist, expected_lines, read_list  # noqa: E402
from routed import split_pin  # noqa: E402

TOOLS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(TOOLS))
LIST = os.path.join(TOOLS, "crossings.txt")


class Failure(Exception):
    pass


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read()


def expect(name, failed, output, wanted, log):
    """A planted fault must fail its check with each of the wanted messages."""
    if not failed:
        raise Failure("%s: the check passed, see %s" % (name, log))
    missing = [text for text in wanted if text not in output]
    if missing:
        raise Failure("%s: failed without '%s', see %s" % (name, missing[0], log))
    print("top-selftest: %s: failed as it should" % name)
    for line in output.splitlines():
        if "FAIL" in line and any(text in line for text in wanted):
            print("    " + line.strip())


def replace_once(text, before, after, where):
    if text.count(before) != 1:
        raise Failure("%s: '%s' found %d times, cannot plant" % (where, before.strip(),
                                                                  text.count(before)))
    return text.replace(before, after)


# Edited crossing lists against one inventory of the image

LIST_CASES = [
    ("overlay enable line left out",
     "crossing core cam0 sync host.regs.overlay_enable cam[0].overlay.overlay.sync_in.chain "
     "rtl/video/overlay.v\n", "",
     ["unlisted crossing core -> cam0 sync: host.regs.overlay_enable -> "
      "cam[0].overlay.overlay.sync_in.chain"]),
    ("reset request listed as a level",
     "crossing core cam1 reset cam[1].capture.monitor.lost",
     "crossing core cam1 sync cam[1].capture.monitor.lost",
     ["listed as sync, found reset: cam[1].capture.monitor.lost,host.regs.reset_request -> "
      "clocks.sync_cam1.stage"]),
    ("overlay colour listed as a level",
     "crossing core cam1 quasi-static host.regs.overlay_color1",
     "crossing core cam1 sync host.regs.overlay_color1",
     ["listed as sync, found quasi-static: host.regs.overlay_color1 -> "
      "cam[1].overlay.overlay.sync_in.chain"]),
    ("capture FIFO pointer listed as a handshake in the unit",
     "crossing pixel core gray fifo.wr_gray fifo.sync_wr_gray.chain",
     "crossing pixel core handshake fifo.wr_gray fifo.sync_wr_gray.chain",
     ["listed as handshake, found gray: cam[0].capture.fifo.wr_gray -> "
      "cam[0].capture.fifo.sync_wr_gray.chain",
      "listed as handshake, found gray: cam[1].capture.fifo.wr_gray -> "
      "cam[1].capture.fifo.sync_wr_gray.chain"]),
    ("SDRAM pads left out of the image",
     "instance sdram sdram_pads sdram=sdram capture=capture\n", "",
     ["unlisted crossing sdram -> capture phase: sdram.dq_bit[*].falling_data (64) -> sdram.dq_out_q"]),
]


def lists(args):
    print("top-selftest: reading %s" % args.netlist)
    with open(LIST) as handle:
        committed = handle.read()
    designs = read_list(LIST)
    netlist = Netlist(args.netlist, None, ROOT)
    inventory = Inventory(netlist, designs["pdet_top"])
    groups = inventory.run()
    problems = []
    os.makedirs(args.build, exist_ok=True)

    # Check the committed list, then each edited copy
    _, found = compare(inventory, groups, expected_lines(designs, "pdet_top"), ROOT)
    if found:
        problems.append("the committed list fails on the image: %s" % found[0])
        print("top-selftest: FAIL %d problems with the committed list, first: %s"
              % (len(found), found[0]))
    else:
        print("top-selftest: committed list: every crossing of the image listed and found")

    for number, (name, before, after, wanted) in enumerate(LIST_CASES, 1):
        path = os.path.join(args.build, "list%d.txt" % number)
        print("top-selftest: %s" % name)
        try:
            with open(path, "w") as handle:
                handle.write(replace_once(committed, before, after, name))
            _, found = compare(inventory, groups, expected_lines(read_list(path), "pdet_top"), ROOT)
            expect(name, bool(found), "\n".join("FAIL " + text for text in found), wanted, path)
        except Failure as error:
            problems.append(str(error))
            print("top-selftest: FAIL %s" % error)
    return problems


# Unsynchronized crossing planted in a copy of the RTL, then the whole image synthesized

RTL_FILE = "rtl/top/pdet_top.v"
RTL_BEFORE = r"\.frame_number\s*\(\s*frame_number\s*\)"
RTL_AFTER = ".frame_number (pclk_frame_number)"


def rtl(args):
    name = "scheduler fed the pixel-clock frame numbers"
    copy = os.path.join(args.build, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    with open(os.path.join(ROOT, "flow/files.f")) as handle:
        sources = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    headers = [os.path.join(folder, entry) for folder in ("rtl/common", "rtl/geometry/full")
               for entry in os.listdir(os.path.join(ROOT, folder))]
    for source in sources + headers:
        os.makedirs(os.path.join(copy, os.path.dirname(source)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, source), os.path.join(copy, source))

    # Plant the fault
    target = os.path.join(copy, RTL_FILE)
    with open(target) as handle:
        text = handle.read()
    matches = re.findall(RTL_BEFORE, text)
    if len(matches) != 1:
        return ["%s: %s holds the frame number port %d times, cannot plant"
                % (name, RTL_FILE, len(matches))]
    with open(target, "w") as handle:
        handle.write(re.sub(RTL_BEFORE, RTL_AFTER, text))
    print("top-selftest: %s: planted in %s" % (name, target))

    # Synthesize the copy as make synth does
    print("top-selftest: synthesizing the planted image (about 9 minutes)")
    netlist = os.path.join(copy, "pdet_top.json")
    status, _ = run(["yosys", "-q", "-p", "read_verilog -Irtl/common -Irtl/geometry/full "
                     + " ".join(sources), "-p", "synth_ecp5 -nowidelut -top pdet_top -json pdet_top.json"],
                    os.path.join(copy, "synth.log"), cwd=copy)
    if status != 0:
        return ["%s: synthesis failed, see %s/synth.log" % (name, copy)]

    log = os.path.join(copy, "crossings.log")
    status, output = run([sys.executable, os.path.join(TOOLS, "crossings.py"), netlist,
                          "--design", "pdet_top", "--root", copy], log)
    try:
        expect(name, status != 0, output,
               ["unlisted crossing cam0 -> core unknown: cam[0].capture.capture.frame_number -> ",
                "unlisted crossing cam1 -> core unknown: cam[1].capture.capture.frame_number -> "],
               log)
    except Failure as error:
        print("top-selftest: FAIL %s" % error)
        return [str(error)]
    return []


# Routed delay raised past its bound in a copy of one seed's SDF

def sdf(args):
    with open(args.delays) as handle:
        results = json.load(handle)
    timed = [entry for entry in results["crossings"]
             if entry.get("slack_ns") is not None and entry["method"] != "phase"]
    if not timed:
        return ["no bounded crossing in %s" % args.delays]
    target = min(timed, key=lambda entry: entry["slack_ns"])
    label = target.get("label") or "%s -> %s" % (",".join(target["sources"]), target["destination"])
    name = "routed delay of %s raised past its bound" % label

    # Find the longest net of the worst path and its driver
    path = target["path"]
    longest = max((index for index, step in enumerate(path) if step[3] == "routing"),
                  key=lambda index: path[index][2])
    before = path[longest - 1]
    driver = (before[0], before[1].split(">")[-1])
    sink = split_pin(path[longest][1])
    extra = target["slack_ns"] + 0.25
    print("top-selftest: %s: net %s, %.3f ns plus %.3f ns" % (name, path[longest][0],
                                                            path[longest][2], extra))

    # Copy the SDF with that net slowed down
    planted = os.path.join(args.build, "planted.sdf")
    os.makedirs(args.build, exist_ok=True)
    changed = 0
    with open(args.sdf) as source, open(planted, "w") as copy:
        for line in source:
            text = line.strip()
            if text.startswith("(INTERCONNECT"):
                fields = text[len("(INTERCONNECT"):].split()
                if split_pin(fields[0]) == driver and split_pin(fields[1]) == sink:
                    line = slow(line, fields[1], extra)
                    changed += 1
            copy.write(line)
    if changed != 1:
        return ["%s: found the net %d times in %s" % (name, changed, args.sdf)]

    log = os.path.join(args.build, "planted.log")
    status, output = run([sys.executable, os.path.join(TOOLS, "routed.py"), args.inventory,
                          "--routed", args.routed, "--sdf", planted, "--whole"], log)
    try:
        expect(name, status != 0, output, ["%s: routed " % label,
                                           "exceeds the %.3f ns bound" % target["bound_ns"]], log)
    except Failure as error:
        print("top-selftest: FAIL %s" % error)
        return [str(error)]
    return []


def slow(line, sink, extra):
    """An INTERCONNECT line with every delay figure raised by some nanoseconds."""
    cut = line.index(sink) + len(sink)
    figures = re.sub(r"\d+(\.\d+)?", lambda match: "%d" % round(float(match.group(0)) + extra * 1000),
                     line[cut:])
    return line[:cut] + figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("lists", "rtl", "sdf"))
    parser.add_argument("--build", required=True, help="folder for the planted copies")
    parser.add_argument("--netlist", help="whole-image netlist, for lists")
    parser.add_argument("--inventory", help="crossings.json of the routed netlist, for sdf")
    parser.add_argument("--delays", help="delays.json of the routed check of one seed, for sdf")
    parser.add_argument("--routed", help="routed JSON of that seed, for sdf")
    parser.add_argument("--sdf", help="SDF of that seed, for sdf")
    args = parser.parse_args()

    try:
        if args.case == "lists":
            problems = lists(args)
        elif args.case == "rtl":
            problems = rtl(args)
        else:
            problems = sdf(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        problems = ["cannot run: %s" % error]
        print("top-selftest: FAIL %s" % problems[0])

    if problems:
        print("top-selftest: %d cases did not behave" % len(problems))
        return 1
    print("top-selftest: passed, every planted fault was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
