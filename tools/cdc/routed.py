#!/usr/bin/env python3
"""Routed delays of the clock crossings against their bounds"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import CheckError  # noqa: E402

TRELLIS = "/usr/local/share/trellis/database/ECP5/timing"
NUMBERS = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """Cell and pin of an SDF port reference, split at the last unescaped slash."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if not match:
        raise CheckError("cannot split SDF pin '%s'" % text)
    return unescape(match.group(1)), match.group(2)


def worst(text):
    values = NUMBERS.findall(text)
    if not values:
        raise CheckError("no delay triple in '%s'" % text)
    return max(float(value[2] or 0) for value in values) / 1000.0


def first_worst(text):
    values = NUMBERS.findall(text)
    if not values:
        raise CheckError("no delay triple in '%s'" % text)
    return float(values[0][2] or 0) / 1000.0


class Timing:
    """Worst-case delays from a nextpnr SDF file."""

    def __init__(self, path):
        self.wires = {}
        self.arcs = {}
        self.cell_arcs = {}
        self.setup = {}
        self.instances = set()
        instance = None
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (path, error))
        with handle:
            for line in handle:
                text = line.strip()
                if text.startswith("(INSTANCE"):
                    name = text[len("(INSTANCE"):].rstrip(")").strip()
                    instance = unescape(name) if name else None
                    if instance:
                        self.instances.add(instance)
                elif text.startswith("(INTERCONNECT"):
                    fields = text[len("(INTERCONNECT"):].split()
                    source = split_pin(fields[0])
                    sink = split_pin(fields[1])
                    self.wires[(source, sink)] = worst(text)
                elif text.startswith("(IOPATH"):
                    fields = text[len("(IOPATH"):].split()
                    key = (instance, fields[0], fields[1])
                    self.arcs[key] = max(self.arcs.get(key, 0.0), worst(text))
                    self.cell_arcs.setdefault(instance, set()).add(key)
                elif text.startswith("(SETUPHOLD"):
                    match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) (.*)$", text)
                    if not match:
                        raise CheckError("cannot parse '%s' in %s" % (text, path))
                    key = (instance, match.group(1))
                    self.setup[key] = max(self.setup.get(key, 0.0), first_worst(match.group(3)))
        if not self.wires:
            raise CheckError("%s holds no routed interconnect" % path)


class Design:
    """Cells and nets of a routed nextpnr JSON."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError("cannot read %s: %s" % (path, error))
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise CheckError("%s: expected one module" % path)
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.driver = {}
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not isinstance(bit, str):
                    self.net_name.setdefault(bit, name)
        routed = sum(1 for net in module["netnames"].values()
                     if net.get("attributes", {}).get("ROUTING", "").strip())
        if not routed:
            raise CheckError("%s has no routed nets" % path)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port)


def source_cells(design, source):
    """Routed cells that stand for one crossing source."""
    name = source["cell"]
    kind = source["kind"]
    if kind == "dpr":
        return [cell for cell in design.cells if cell.startswith(name + "$DPRAM_COMB")]
    if kind == "port":
        width_names = [name + "$tr_io", "%s[%s]$tr_io" % (name, source.get("index"))]
        return [cell for cell in width_names if cell in design.cells]
    candidates = [name] + source.get("routed", [])
    return [cell for cell in candidates if cell in design.cells]


class Paths:
    """Latest arrival at each cell pin from a set of source cells."""

    def __init__(self, design, timing, sources):
        self.design = design
        self.timing = timing
        self.sources = sources
        self.memo = {}

    def output(self, cell, port):
        key = (cell, port)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        result = None
        if cell in self.sources:
            launch = self.sources[cell]
            if launch is None:
                arcs = [self.timing.arcs[key] for key in self.timing.cell_arcs.get(cell, ())
                        if key[2] == port and key[1].startswith("CLK")]
                if not arcs:
                    raise CheckError("no clock-to-output arc for %s/%s in the SDF" % (cell, port))
                launch = max(arcs)
            result = (launch, [(cell, port, launch, "launch")])
        elif self.design.cells[cell]["type"] in ("TRELLIS_COMB", "TRELLIS_IO"):
            for start in self.design.cells[cell]["connections"]:
                arc = self.timing.arcs.get((cell, start, port))
                if arc is None:
                    continue
                arrival = self.input(cell, start)
                if arrival is None:
                    continue
                total = arrival[0] + arc
                if result is None or total > result[0]:
                    result = (total, arrival[1] + [(cell, start + ">" + port, arc, "logic")])
        self.memo[key] = result
        return result

    def input(self, cell, port):
        bits = self.design.cells[cell]["connections"].get(port, [])
        result = None
        for bit in bits:
            if isinstance(bit, str) or bit not in self.design.driver:
                continue
            driver, driver_port = self.design.driver[bit]
            arrival = self.output(driver, driver_port)
            if arrival is None:
                continue
            wire = self.timing.wires.get(((driver, driver_port), (cell, port)))
            if wire is None:
                raise CheckError("no routed delay from %s/%s to %s/%s in the SDF"
                                 % (driver, driver_port, cell, port))
            total = arrival[0] + wire
            if result is None or total > result[0]:
                step = (self.design.net_name.get(bit, "net %d" % bit), "%s/%s" % (cell, port),
                        wire, "routing")
                result = (total, arrival[1] + [step])
        return result


def check_group(group, design, timing, dpr_launch):
    """Worst routed path of one crossing, or the reason there is none."""
    cells = []
    for endpoint in group["endpoints"]["cells"]:
        found = [name for name in endpoint["routed"] if name in design.cells]
        cells.append((endpoint["cell"], found[0] if found else None))
    missing = [cell for cell, routed in cells if routed is None]
    if missing:
        return None, "cannot be found in the routed design: %s" % ", ".join(missing[:4])

    sources = {}
    out_of_context = []
    for source in group["endpoints"]["sources"]:
        routed = source_cells(design, source)
        if not routed:
            if source["kind"] == "port":
                out_of_context.append(source["cell"])
                continue
            return None, "source %s cannot be found in the routed design" % source["cell"]
        for cell in routed:
            sources[cell] = {"dpr": dpr_launch, "port": 0.0, "pll": 0.0}.get(source["kind"])

    if group["kind"] == "memory":
        return None, "inside the block RAM, no routed path"

    if not sources:
        if out_of_context:
            return None, "port source, not routed out of context"
        return None, "no source in the routed design"

    paths = Paths(design, timing, sources)
    best = None
    reached = 0
    for _, routed in cells:
        cell = design.cells[routed]
        end = None
        for port, direction in cell["port_directions"].items():
            if direction != "input" or port.startswith(("CLK", "WCK", "SCLK", "ECLK")):
                continue
            arrival = paths.input(routed, port)
            if arrival is None:
                continue
            total = arrival[0] + timing.setup.get((routed, port), 0.0)
            if end is None or total > end[0]:
                end = (total, arrival[1], routed, port, timing.setup.get((routed, port), 0.0))
        if end is None:
            continue
        reached += 1
        if best is None or end[0] > best[0]:
            best = end
    if best is None:
        if out_of_context:
            return None, "port source, not routed out of context"
        return None, "no routed path from the sources to the destination"
    if reached < len(cells):
        return None, "only %d of %d destination cells are reached from the sources" % (reached, len(cells))
    return best, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inventory", help="JSON written by crossings.py --json")
    parser.add_argument("--routed", required=True, help="routed JSON from nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF from nextpnr --sdf of the same run")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--json", help="write the results here")
    parser.add_argument("--whole", action="store_true",
                        help="the whole image is routed, so every port source must be found")
    parser.add_argument("--netlist", help="netlist of the inventory, which must be older than the route")
    args = parser.parse_args()

    try:
        with open(args.inventory) as handle:
            inventory = json.load(handle)
        print("routed: %s, %s, %s" % (args.inventory, args.routed, args.sdf))
        if args.netlist:
            stale(args.netlist, args.routed)
        design = Design(args.routed)
        timing = Timing(args.sdf)
        dpr_launch = dpr_write_delay(args.speed)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("routed: FAIL cannot read inputs: %s" % error)
        return 1

    problems = []
    results = []
    smallest = None
    print("%-7s %-7s %-12s %8s %8s %8s  %s" % ("from", "to", "method", "routed", "bound", "slack",
                                               "source -> destination"))
    for group in inventory["crossings"]:
        label = group.get("label") or "%s -> %s" % (",".join(group["sources"]), group["destination"])
        try:
            best, reason = check_group(group, design, timing, dpr_launch)
        except CheckError as error:
            best, reason = None, str(error)
        bound = group["bound_ns"]
        entry = {"from": group["from"], "to": group["to"], "method": group["method"],
                 "sources": group["sources"], "destination": group["destination"],
                 "bound_ns": bound, "bound_rule": group["bound_rule"]}
        if best is None:
            entry["routed_ns"] = None
            entry["reason"] = reason
            print("%-7s %-7s %-12s %8s %8s %8s  %s" % (group["from"], group["to"], group["method"],
                                                       "-", fmt(bound), "-", label))
            print("%46s %s" % ("", reason))
            if not reason.startswith("inside the block RAM") \
                    and (args.whole or not reason.startswith("port source")):
                problems.append("%s: %s" % (label, reason))
        else:
            total, steps, cell, port, setup = best
            entry["routed_ns"] = round(total, 3)
            entry["path"] = [list(step) for step in steps] + [[cell, port, setup, "setup"]]
            slack = None if bound is None else bound - total
            print("%-7s %-7s %-12s %8.3f %8s %8s  %s" % (group["from"], group["to"], group["method"],
                                                         total, fmt(bound), fmt(slack), label))
            route = sum(step[2] for step in steps if step[3] == "routing")
            print("%46s worst into %s/%s: launch %.3f, routing %.3f in %d nets, logic %.3f, setup %.3f"
                  % ("", cell, port, steps[0][2], route,
                     sum(1 for step in steps if step[3] == "routing"),
                     sum(step[2] for step in steps if step[3] == "logic"), setup))
            if slack is not None:
                entry["slack_ns"] = round(slack, 3)
                if smallest is None or slack < smallest[0]:
                    smallest = (slack, label)
            if slack is not None and slack < 0:
                problems.append("%s: routed %.3f ns exceeds the %.3f ns bound (%s)"
                                % (label, total, bound, group["bound_rule"]))
        results.append(entry)

    if smallest is not None:
        print("routed: smallest slack %.3f ns, %s" % smallest)
    elif args.whole:
        problems.append("no crossing with a bound has a routed figure")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"inventory": args.inventory, "routed": args.routed, "sdf": args.sdf,
                       "smallest_slack_ns": None if smallest is None else round(smallest[0], 3),
                       "smallest_slack_crossing": None if smallest is None else smallest[1],
                       "problems": problems, "crossings": results}, handle, indent=1)
    for problem in problems:
        print("routed: FAIL %s" % problem)
    if problems:
        print("routed: %d problems" % len(problems))
        return 1
    print("routed: passed, %d crossings within their bounds" % len(results))
    return 0


def stale(netlist, routed):
    """Refuse a route that is older than the netlist whose crossings it is checked for."""
    try:
        if os.path.getmtime(netlist) > os.path.getmtime(routed):
            raise CheckError("%s is newer than %s, so the route does not hold this netlist"
                             % (netlist, routed))
    except OSError as error:
        raise CheckError(str(error))


def fmt(value):
    return "-" if value is None else "%.3f" % value


def dpr_write_delay(speed):
    """Write clock to read data of a distributed RAM, which the nextpnr SDF leaves out."""
    path = os.path.join(TRELLIS, "speed_%s" % speed, "cells.json")
    with open(path) as handle:
        cells = json.load(handle)
    delays = [max(entry["rising"] + entry["falling"]) for entry in cells["SDPRAME"]
              if entry["type"] == "IOPath" and entry["from_pin"] == "WCK"]
    if not delays:
        raise CheckError("%s has no WCK arc for SDPRAME" % path)
    return max(delays) / 1000.0


if __name__ == "__main__":
    sys.exit(main())
