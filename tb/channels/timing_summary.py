#!/usr/bin/env python3
"""Summarize an out-of-context nextpnr run and fail when a clock misses its target."""
import argparse
import collections
import re
import sys


def fail(message):
    sys.exit("timing_summary: FAILED, %s" % message)


def read_log(path, target):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))

    cells = {}
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        found = re.findall(r"%s:\s+(\d+)/\s*(\d+)" % name, text)
        if not found:
            fail("no %s line in the utilisation report" % name)
        cells[name] = found[-1]
    clocks = re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
    if not clocks:
        fail("no clock frequency in the log")

    for name, (used, total) in cells.items():
        print("%-13s %6s of %6s" % (name, used, total))
    final = {}
    for name, achieved, _, _ in clocks:
        final[name] = float(achieved)
    failed = False
    for name, achieved in final.items():
        verdict = "meets" if achieved >= target else "misses"
        failed |= achieved < target
        print("clock %s: %.2f MHz, %s %.0f MHz" % (name, achieved, verdict, target))
    return failed


def worst_of(triple):
    return int(triple.strip("()").split(":")[-1])


def split_pin(text):
    cell, _, pin = re.sub(r"\\(.)", r"\1", text).rpartition("/")
    return cell, pin


# Read the SDF that nextpnr writes with --sdf. The unit has one clock, so every clocked cell
# launches and captures on it.
def read_sdf(path):
    arcs = collections.defaultdict(list)
    launches = []
    setups = collections.defaultdict(int)
    cell = None
    clocked = set()
    lines = 0
    depth = 0
    pending = []
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            lines += 1
            depth += line.count("(") - line.count(")")
            match = re.search(r"\(INSTANCE\s*(.*?)\)\s*$", line)
            if match:
                cell = re.sub(r"\\(.)", r"\1", match.group(1).strip())
                continue
            match = re.search(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([\d:.-]+\))", line)
            if match:
                arcs[split_pin(match.group(1))].append((split_pin(match.group(2)), worst_of(match.group(3))))
                continue
            match = re.search(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(\([\d:.-]+\))", line)
            if match:
                pending.append((cell, match.group(1), match.group(2), worst_of(match.group(3))))
                continue
            match = re.search(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+(\S+)\)\s+(\([\d:.-]+\))", line)
            if match:
                setups[(cell, match.group(1))] = max(setups[(cell, match.group(1))], worst_of(match.group(3)))
                clocked.add((cell, match.group(2)))
                continue
            if any(word in line for word in ("INTERCONNECT", "IOPATH", "SETUP")):
                fail("line %d of %s not understood: %s" % (lines, path, line.strip()))
    if not arcs or not setups:
        fail("no timing arcs in %s" % path)
    if depth != 0:
        fail("%s ends inside %d parentheses, it is cut short" % (path, depth))
    for cell, start, end, delay in pending:
        if (cell, start) in clocked or start.startswith("CLK"):
            launches.append(((cell, end), delay))
        else:
            arcs[(cell, start)].append(((cell, end), delay))
    return arcs, launches, setups


def routed_paths(path, period, groups, count):
    arcs, launches, setups = read_sdf(path)

    # Propagate the latest arrival in topological order
    waiting = collections.Counter()
    for node, targets in arcs.items():
        for target, _ in targets:
            waiting[target] += 1
    arrival = {}
    previous = {}
    for node, delay in launches:
        if arrival.get(node, -1) < delay:
            arrival[node] = delay
            previous[node] = None
    ready = collections.deque(node for node in arcs if waiting[node] == 0)
    while ready:
        node = ready.popleft()
        for target, delay in arcs.get(node, ()):
            if node in arrival and arrival.get(target, -1) < arrival[node] + delay:
                arrival[target] = arrival[node] + delay
                previous[target] = node
            waiting[target] -= 1
            if waiting[target] == 0:
                ready.append(target)
    if any(value > 0 for value in waiting.values()):
        fail("combinational loop in %s" % path)

    # Keep the worst endpoint of each register bus
    ends = {}
    for (cell, pin), setup in setups.items():
        if (cell, pin) not in arrival:
            continue
        total = (arrival[(cell, pin)] + setup) / 1000.0
        bus = re.sub(r"(_\d+)*(_[A-Z0-9]+)*$", "", cell)
        if total > ends.get(bus, (0.0,))[0]:
            ends[bus] = (total, (cell, pin))
    ranked = sorted(ends.items(), key=lambda item: -item[1][0])

    def chain(node):
        nodes = []
        while node is not None:
            nodes.append(node)
            node = previous.get(node)
        return list(reversed(nodes))

    def show(title, total, node):
        nodes = chain(node)
        print("%s: %.2f ns, slack %.2f ns at %.2f ns" % (title, total, period - total, period))
        print("  from %s" % nodes[0][0])
        print("  to   %s" % node[0])

    print("worst routed endpoints:")
    for bus, (total, node) in ranked[:count]:
        print("  %6.2f ns  slack %6.2f  %s" % (total, period - total, bus))
    failed = False
    for name, pattern in groups:
        members = [(total, node) for bus, (total, node) in ranked if re.search(pattern, node[0])]
        if not members:
            print("timing_summary: no endpoint matches group %s (%s)" % (name, pattern))
            failed = True
            continue
        total, node = members[0]
        show("path group %s, %d endpoints" % (name, len(members)), total, node)
        failed |= total > period
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("target_mhz", type=float)
    parser.add_argument("--sdf", help="SDF of the same run, for the routed path list")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=REGEX, report the worst endpoint whose cell name matches")
    parser.add_argument("--top", type=int, default=8, help="endpoints listed")
    args = parser.parse_args()

    failed = read_log(args.log, args.target_mhz)
    if args.sdf:
        groups = [item.split("=", 1) for item in args.group]
        failed |= routed_paths(args.sdf, 1000.0 / args.target_mhz, groups, args.top)
    elif args.group:
        fail("--group needs --sdf")
    if failed:
        fail("target missed")


if __name__ == "__main__":
    main()
