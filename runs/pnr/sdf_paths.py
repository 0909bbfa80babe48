#!/usr/bin/env python3
# Routed path list from a nextpnr SDF
# nextpnr prints one critical path per clock. Arrival times are propagated here from the SDF that
# nextpnr writes with --sdf (maximum corner), and only paths with both ends on one clock net are
# timed. A path that changes edge within a clock gets half the period.

import argparse
import collections
import re
import sys


def fail(message):
    print(f"sdf_paths: FAILED, {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    text = unescape(text)
    cell, _, pin = text.rpartition("/")
    return cell, pin


def worst(triple):
    return int(triple.strip("()").split(":")[2])


def parse(path):
    interconnect = []
    iopaths = collections.defaultdict(list)
    checks = collections.defaultdict(list)
    cell = None
    cell_re = re.compile(r"\(INSTANCE\s*(.*?)\)\s*$")
    inter_re = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([\d:.-]+\))")
    iopath_re = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(\([\d:.-]+\))")
    check_re = re.compile(r"\(SETUPHOLD\s+\((posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+(\([\d:.-]+\))")
    lines = 0
    depth = 0
    with open(path) as handle:
        for line in handle:
            lines += 1
            depth += line.count("(") - line.count(")")
            match = inter_re.search(line)
            if match:
                source, sink, delay = match.groups()
                interconnect.append((split_pin(source), split_pin(sink), worst(delay)))
                continue
            match = cell_re.search(line)
            if match:
                cell = unescape(match.group(1).strip())
                continue
            match = iopath_re.search(line)
            if match:
                iopaths[cell].append((match.group(1), match.group(2), worst(match.group(3))))
                continue
            match = check_re.search(line)
            if match:
                _, data, edge, clock, setup = match.groups()
                checks[cell].append((data, clock, edge, worst(setup)))
                continue
            if any(keyword in line for keyword in ("INTERCONNECT", "IOPATH", "SETUP", "HOLD")):
                fail(f"line {lines} of {path} not understood: {line.strip()}")
    if lines == 0 or not interconnect:
        fail(f"no interconnect found in {path}")
    if depth != 0:
        fail(f"{path} ends with {depth} unclosed parentheses, it is cut short")
    return interconnect, iopaths, checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--clock", action="append", required=True,
                        help="NET=MHZ, a clock net (as in the SDF driver name) and its frequency")
    parser.add_argument("--limit", action="append", required=True,
                        help="NET=NS, report endpoints of that clock with a path longer than NS")
    parser.add_argument("--top", type=int, default=40, help="paths printed in full")
    parser.add_argument("--default-clock", help="clock of a clock pin with no routed driver, out of context")
    args = parser.parse_args()

    clocks = {}
    for item in args.clock:
        net, _, mhz = item.partition("=")
        clocks[net] = 1000.0 / float(mhz)
    limits = {}
    for item in args.limit:
        net, _, ns = item.partition("=")
        limits[net] = float(ns)

    print(f"sdf_paths: reading {args.sdf}")
    interconnect, iopaths, checks = parse(args.sdf)
    print(f"sdf_paths: {len(interconnect)} interconnect arcs, {len(iopaths)} cells with delays, "
          f"{len(checks)} cells with setup checks")

    # Graph of pins
    fanout = collections.defaultdict(list)
    indegree = collections.Counter()
    drivers = {}
    for source, sink, delay in interconnect:
        fanout[source].append((sink, delay))
        indegree[sink] += 1
        drivers[sink] = source

    # Clock of each clocked pin, found by walking back from its clock pin through buffers
    def clock_of(cell, pin):
        node = (cell, pin)
        for _ in range(12):
            if node not in drivers:
                return args.default_clock
            node = drivers[node]
            for net in clocks:
                if net in node[0] or net in node[1]:
                    return net
        return None

    clock_pins = collections.defaultdict(set)
    for cell, entries in checks.items():
        for data, clock, edge, setup in entries:
            clock_pins[cell].add((clock, edge))

    # Launch points: cell arcs out of a clock pin
    sources = []
    combinational = collections.defaultdict(list)
    unknown_clock = 0
    for cell, arcs in iopaths.items():
        clocked = {pin for pin, edge in clock_pins.get(cell, ())}
        for start, end, delay in arcs:
            if start in clocked or start.startswith("CLK"):
                net = clock_of(cell, start)
                if net is None:
                    unknown_clock += 1
                    continue
                edges = {edge for pin, edge in clock_pins.get(cell, ()) if pin == start} or {"posedge"}
                sources.append(((cell, end), net, edges.pop(), delay))
            else:
                combinational[(cell, start)].append(((cell, end), delay))

    # Arrival times per pin and launch clock, in topological order of the pin graph
    edges = collections.defaultdict(list)
    for node, targets in fanout.items():
        edges[node].extend(targets)
    for node, targets in combinational.items():
        edges[node].extend(targets)
    waiting = collections.Counter()
    for node, targets in edges.items():
        for target, _ in targets:
            waiting[target] += 1

    arrival = collections.defaultdict(dict)
    previous = {}
    for node, net, edge, delay in sources:
        if arrival[node].get((net, edge), -1) < delay:
            arrival[node][(net, edge)] = delay
            previous[(node, net, edge)] = None

    ready = collections.deque(node for node in list(edges) if waiting[node] == 0)
    visited = 0
    while ready:
        node = ready.popleft()
        visited += 1
        here = arrival.get(node, {})
        for target, delay in edges.get(node, ()):
            there = arrival[target]
            for tag, time in here.items():
                if there.get(tag, -1) < time + delay:
                    there[tag] = time + delay
                    previous[(target,) + tag] = (node,) + tag
            waiting[target] -= 1
            if waiting[target] == 0:
                ready.append(target)
    looped = sum(1 for node, count in waiting.items() if count > 0)
    if looped:
        fail(f"{looped} pins sit on combinational loops")

    # Endpoints
    results = []
    for cell, entries in checks.items():
        seen = set()
        for data, clock, capture_edge, setup in entries:
            if (data, clock, capture_edge) in seen:
                continue
            seen.add((data, clock, capture_edge))
            net = clock_of(cell, clock)
            if net is None or net not in limits:
                continue
            for launch_edge in ("posedge", "negedge"):
                key = ((cell, data), net, launch_edge)
                if (net, launch_edge) not in arrival.get((cell, data), {}):
                    continue
                period = clocks[net] * (1.0 if launch_edge == capture_edge else 0.5)
                total = (arrival[(cell, data)][(net, launch_edge)] + setup) / 1000.0
                # scale to a full period so that half-period paths compare with the limit
                equivalent = total * clocks[net] / period
                if equivalent > limits[net]:
                    results.append((equivalent, total, period, net, key))

    print(f"sdf_paths: {len(sources)} launch arcs, {unknown_clock} on no listed clock, "
          f"{visited} pins in order")

    def unit(name):
        parts = name.split(".")
        return ".".join(parts[:2]) if len(parts) > 2 else parts[0]

    def trace(key):
        chain = []
        while key is not None:
            chain.append(key)
            key = previous[key]
        return list(reversed(chain))

    # Keep the worst endpoint per flop bus, then group by unit pair
    results.sort(key=lambda item: -item[0])
    groups = collections.OrderedDict()
    for equivalent, total, period, net, key in results:
        chain = trace(key)
        start = chain[0][0][0]
        end = key[0][0]
        pair = (net, unit(start), unit(end))
        groups.setdefault(pair, []).append((equivalent, total, period, chain))

    for net in limits:
        count = sum(1 for item in results if item[3] == net)
        print(f"sdf_paths: clock {net}, {count} endpoints over {limits[net]:.2f} ns")

    print()
    print(f"{'clock':<12} {'worst ns':>8} {'endpoints':>9}  from -> to")
    for (net, start, end), entries in groups.items():
        print(f"{net:<12} {entries[0][0]:8.2f} {len(entries):9d}  {start} -> {end}")

    printed = 0
    for (net, start, end), entries in groups.items():
        if printed >= args.top:
            break
        equivalent, total, period, chain = entries[0]
        print()
        print(f"{net}: {total:.2f} ns against {period:.2f} ns, {start} -> {end}")
        last = 0
        for key in chain:
            time = arrival[key[0]][key[1:]] / 1000.0
            print(f"  {time:7.2f} {time - last:+6.2f}  {key[0][0]}/{key[0][1]}")
            last = time
        printed += 1

    if not results:
        print("sdf_paths: no endpoint over the limits")


if __name__ == "__main__":
    main()
