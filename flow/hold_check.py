#!/usr/bin/env python3
"""Hold check of a routed nextpnr design from its SDF minimum delays."""
import argparse
import collections
import heapq
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_report import clean, read_targets  # noqa: E402


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    # Split at the last divider that is not escaped
    index = len(text) - 1
    while index >= 0 and not (text[index] == "/" and (index == 0 or text[index - 1] != "\\")):
        index -= 1
    if index < 0:
        raise CheckError("pin without a divider: %s" % text)
    return unescape(text[:index]), unescape(text[index + 1:])


def triple(text):
    values = text.strip("()").split(":")
    if len(values) != 3 or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in values):
        raise CheckError("delay %s is not min:typ:max" % text)
    return float(values[0]), float(values[2])


def read_sdf(path):
    cell_re = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
    type_re = re.compile(r'^\s*\(CELLTYPE\s+"([^"]*)"\)')
    inter_re = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([^)]*\))\s+(\([^)]*\))\)")
    iopath_re = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+(\([^)]*\))\s+(\([^)]*\))\)")
    check_re = re.compile(r"^\s*\(SETUPHOLD\s+\((posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)"
                          r"\s+(\([^)]*\))\s+(\([^)]*\))\)")
    interconnect = []
    iopaths = collections.defaultdict(list)
    checks = []
    cell = None
    cell_type = None
    depth = 0
    lines = 0
    header = False
    with open(path) as handle:
        for line in handle:
            lines += 1
            depth += line.count("(") - line.count(")")
            if "(DELAYFILE" in line:
                header = True
            if "(TIMESCALE" in line and "(TIMESCALE 1ps)" not in line:
                raise CheckError("%s is not in picoseconds: %s" % (path, line.strip()))
            match = inter_re.match(line)
            if match:
                source, sink, rise, fall = match.groups()
                interconnect.append((split_pin(source), split_pin(sink), min(triple(rise)[0], triple(fall)[0])))
                continue
            match = type_re.match(line)
            if match:
                cell_type = match.group(1)
                continue
            match = cell_re.match(line)
            if match:
                cell = unescape(match.group(1).strip())
                continue
            match = iopath_re.match(line)
            if match:
                start, end, rise, fall = match.groups()
                iopaths[cell].append((start, end, min(triple(rise)[0], triple(fall)[0]), cell_type))
                continue
            match = check_re.match(line)
            if match:
                _, data, edge, clock, _setup, hold = match.groups()
                checks.append((cell, data, clock, edge, triple(hold)[1], cell_type))
                continue
            if any(word in line for word in ("INTERCONNECT", "IOPATH", "SETUP", "HOLD", "RECOVERY", "REMOVAL")):
                raise CheckError("line %d of %s not understood: %s" % (lines, path, line.strip()))
    if not header:
        raise CheckError("%s is not an SDF file" % path)
    if depth != 0:
        raise CheckError("%s ends with %d open parentheses, it is cut short" % (path, depth))
    if not interconnect or not checks:
        raise CheckError("%s has no interconnect or no timing checks" % path)
    return interconnect, iopaths, checks


def read_log(path):
    with open(path) as handle:
        text = handle.read()
    if "Max frequency for clock" not in text:
        raise CheckError("%s has no timing analysis, nextpnr did not finish" % path)
    counts = [int(count) for count in re.findall(r"(\d+) Hold/min time violations", text)]
    paths = re.findall(r"Hold/min time violation for (?:clock|path) '([^']*)'(?: -> '([^']*)')?", text)
    return counts, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--targets", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "timing_targets.txt"))
    parser.add_argument("--top", type=int, default=10, help="violations printed")
    args = parser.parse_args()

    try:
        return check(args)
    except (OSError, ValueError, CheckError) as error:
        print("hold_check: FAIL cannot check: %s" % error)
        return 1


def check(args):
    problems = []

    def fail(message):
        problems.append(message)
        print("hold_check: FAIL " + message)

    # Clock periods and phase relations
    periods = {}
    phases = {}
    skews = {}
    for kind, name, value in read_targets(args.targets):
        if kind == "clock":
            periods[name] = 1.0e6 / value
        elif kind == "phase":
            phases[tuple(name.split(">"))] = value * 1000.0
        elif kind == "skew":
            skews[tuple(name.split(">")) if ">" in name else name] = value * 1000.0
    if "leaf" not in skews:
        raise CheckError("%s has no skew line for two leaves of one tree" % args.targets)

    # nextpnr's own hold report
    counts, reported = read_log(args.log)
    print("hold_check: nextpnr log %s, %d hold violations reported" % (args.log, sum(counts)))
    for launch, capture in reported:
        fail("nextpnr reports a hold violation %s" % (launch if not capture else launch + " -> " + capture))
    if sum(counts) and not reported:
        fail("nextpnr reports %d hold violations" % sum(counts))

    # Routed delays
    print("hold_check: reading %s" % args.sdf)
    interconnect, iopaths, checks = read_sdf(args.sdf)
    print("hold_check: %d interconnect arcs, %d cells with delays, %d hold checks"
          % (len(interconnect), len(iopaths), len(checks)))

    drivers = {}
    fanout = collections.defaultdict(list)
    for source, sink, delay in interconnect:
        drivers[sink] = source
        fanout[source].append((sink, delay))

    # Clock net of a clock pin, empty when the pin is not connected
    def clock_of(cell, pin):
        source = drivers.get((cell, pin))
        if source is None:
            return ""
        if not source[0].startswith("$gbuf$"):
            raise CheckError("clock pin %s/%s is driven by %s/%s, not by a global buffer"
                             % (cell, pin, source[0], source[1]))
        return clean(source[0][len("$gbuf$"):])

    # Clock edge of every clocked pin, from the checks that use it
    edges = collections.defaultdict(set)
    for cell, data, clock, edge, hold, cell_type in checks:
        edges[(cell, clock)].add(edge)

    # Launch arcs out of clock pins and combinational arcs through cells
    sources = []
    for cell, arcs in iopaths.items():
        for start, end, delay, cell_type in arcs:
            if cell_type in ("DCCA", "EHXPLLL"):
                continue
            if (cell, start) in edges or start.startswith("CLK"):
                net = clock_of(cell, start)
                if not net:
                    continue
                launch_edges = edges.get((cell, start), {"posedge"})
                if len(launch_edges) != 1:
                    raise CheckError("%s/%s is checked on both edges" % (cell, start))
                sources.append(((cell, end), (net, next(iter(launch_edges))), delay))
            else:
                fanout[(cell, start)].append(((cell, end), delay))
    print("hold_check: %d launch arcs" % len(sources))

    # Earliest arrival at every pin for each launch clock and edge
    arrival = collections.defaultdict(dict)
    queue = []
    for node, tag, delay in sources:
        if delay < arrival[node].get(tag, float("inf")):
            arrival[node][tag] = delay
            heapq.heappush(queue, (delay, node, tag))
    while queue:
        time, node, tag = heapq.heappop(queue)
        if time > arrival[node][tag]:
            continue
        for target, delay in fanout.get(node, ()):
            if time + delay < arrival[target].get(tag, float("inf")):
                arrival[target][tag] = time + delay
                heapq.heappush(queue, (time + delay, target, tag))

    # Hold slack of every clocked data pin
    # The global clock nets carry no delay in the SDF, so the assumed leaf skew is taken off every
    # path inside one tree, and the skew line of a pair off every path between related clocks.
    def relation(launch, capture):
        if launch == capture:
            return 0.0, skews["leaf"]
        if (launch, capture) in phases:
            return phases[(launch, capture)], skews.get((launch, capture), 0.0)
        if (capture, launch) in phases:
            return -phases[(capture, launch)], skews.get((capture, launch), 0.0)
        return None

    worst = {}
    results = []
    unrelated = 0
    unclocked = 0
    checked = 0
    seen = set()
    for cell, data, clock, capture_edge, hold, cell_type in sorted(checks, key=lambda item: -item[4]):
        if (cell, data, clock) in seen:
            continue
        seen.add((cell, data, clock))
        capture = clock_of(cell, clock)
        tags = arrival.get((cell, data), {})
        if not tags:
            unclocked += 1
            continue
        if not capture:
            fail("%s/%s is launched but its clock pin %s is not connected" % (cell, data, clock))
            continue
        if capture not in periods:
            fail("clock %s of %s has no target period" % (capture, cell))
            continue
        period = periods[capture]
        for (launch, launch_edge), time in tags.items():
            related = relation(launch, capture)
            if related is None:
                unrelated += 1
                continue
            if launch not in periods or abs(periods[launch] - period) > 1e-6:
                fail("%s and %s are related but differ in period" % (launch, capture))
                continue
            offset, skew = related
            launched = 0.0 if launch_edge == "posedge" else period / 2
            first = offset + (0.0 if capture_edge == "posedge" else period / 2)
            steps = (launched - first) // period + 1
            setup_edge = first + steps * period
            hold_edge = setup_edge - period
            slack = launched + time - hold_edge - hold - skew
            checked += 1
            pair = "%s %s > %s %s" % (launch_edge, launch, capture_edge, capture)
            worst[pair] = min(worst.get(pair, float("inf")), slack)
            if slack < 0:
                results.append((slack, pair, cell, data, time, hold))

    # Report
    print("hold_check: %d checks timed, %d from unrelated clocks left to the crossing checks, "
          "%d with no clocked source" % (checked, unrelated, unclocked))
    print("%-56s %12s" % ("launch > capture", "worst slack"))
    for pair in sorted(worst):
        print("%-56s %9.3f ns" % (pair, worst[pair] / 1000.0))
    if checked == 0:
        fail("no hold check was timed")
    else:
        print("hold_check: worst slack %.3f ns" % (min(worst.values()) / 1000.0))
    results.sort()
    for slack, pair, cell, data, time, hold in results[:args.top]:
        print("hold_check: FAIL %s/%s slack %.3f ns (arrival %.3f ns, hold %.3f ns, %s)"
              % (cell, data, slack / 1000.0, time / 1000.0, hold / 1000.0, pair))
    if results:
        problems.append("%d hold violations" % len(results))
        print("hold_check: %d endpoints violate hold" % len(results))

    if problems:
        print("hold_check: FAILED with %d problems" % len(problems))
        return 1
    print("hold_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
