#!/usr/bin/env python3
"""Clock crossing inventory of a synthesized netlist"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from graysim import forced_value, gray_test  # noqa: E402
from netlist import (CheckError, Netlist, expected_lines, is_const, matches,  # noqa: E402
                     read_list)

TOOLS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(TOOLS))

# Flop stages searched behind a data crossing for the synchronizer that controls its load
QUALIFIER_DEPTH = 5


class Inventory:
    def __init__(self, netlist, design):
        self.netlist = netlist
        self.design = design
        self.port_domain = {}
        self.memo = {}
        self.chains = {}
        self.flop_cones = {}

    # Domains

    def assign_domains(self):
        clock_roots = {}
        for element in self.netlist.elements.values():
            connections = self.netlist.cells[element.cell]["connections"]
            bits = connections.get(element.clock_port) or ["0"]
            bit = bits[0]
            if is_const(bit):
                continue
            root, root_bit, inverted = self.netlist.clock_root(bit)
            if root is None:
                continue
            names = self.netlist.root_names(root, root_bit)
            domains = [domain for domain, (_, nets) in self.design.clocks.items()
                       if names & set(nets)]
            if len(domains) != 1:
                raise CheckError("clock of %s (%s) matches %s of the declared clocks"
                                 % (element.cell, ", ".join(sorted(names)) or root[1],
                                    "none" if not domains else " and ".join(domains)))
            element.domain = domains[0]
            element.inverted ^= inverted
            if root[0] == "port":
                clock_roots[root[1]] = domains[0]

        for name, port in self.netlist.ports.items():
            if port["direction"] == "output":
                continue
            sinks = [sink for bit in port["bits"] if not is_const(bit)
                     for sink in self.netlist.sinks.get(bit, [])]
            if all(self.clock_pin(cell, pin) for cell, pin, _ in sinks):
                continue
            domain = None
            for candidate, pattern in self.design.ports:
                if matches(pattern, name):
                    domain = candidate
                    break
            if domain is None and name in clock_roots:
                domain = clock_roots[name]
            if domain is None:
                raise CheckError("input port %s has no domain in the crossing list" % name)
            if domain != "async" and domain not in self.design.clocks:
                raise CheckError("input port %s is given the undeclared domain %s" % (name, domain))
            self.port_domain[name] = domain

    def clock_pin(self, cell, pin):
        kind = self.netlist.cells[cell]["type"]
        if kind == "EHXPLLL" or (kind == "DCCA" and pin == "CLKI"):
            return True
        return any(element.clock_port == pin for element in self.netlist.cell_elements.get(cell, []))

    def output_domains(self, name, port, bit):
        """Domains of a cell output, or None when the output is combinational."""
        cell = self.netlist.cells[name]
        kind = cell["type"]
        for element in self.netlist.cell_elements.get(name, []):
            if port in element.out_ports or any(port.startswith(out) and port[len(out):].isdigit()
                                                for out in element.out_ports):
                return {element.domain} if element.domain else set()
        if kind == "EHXPLLL":
            return {"async"}
        if kind in ("VHI", "VLO"):
            return set()
        return None

    def net_domains(self, start):
        """Domains of the clocked cells and ports that reach a net combinationally."""
        if is_const(start):
            return frozenset()
        if start in self.memo:
            return self.memo[start]
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            inputs, own = self.fanin(bit)
            if not expanded:
                if bit in active:
                    raise CheckError("combinational loop through %s" % self.netlist.bit_name(bit))
                active.add(bit)
                stack.append((bit, True))
                stack.extend((b, False) for b in inputs if b not in self.memo)
                continue
            active.discard(bit)
            result = set(own)
            for b in inputs:
                result |= self.memo.get(b, frozenset())
            self.memo[bit] = frozenset(result)
        return self.memo[start]

    def fanin(self, bit):
        """Combinational input nets of a net's driver, and the domains it adds itself."""
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return [], set()
        if driver[0] == "port":
            return [], {self.port_domain.get(driver[1], "async")}
        _, name, port, _ = driver
        cell = self.netlist.cells[name]
        own = set()
        if cell["type"] == "TRELLIS_DPR16X4":
            own = {self.netlist.elements[(name, "")].domain}
        else:
            domains = self.output_domains(name, port, bit)
            if domains is not None:
                return [], domains
        ports = self.netlist.comb_inputs(name, port)
        if ports is None:
            raise CheckError("cannot trace through %s (%s) port %s" % (name, cell["type"], port))
        inputs = [b for p in ports for b in cell["connections"].get(p, []) if not is_const(b)]
        return inputs, own

    # Crossing flops and memories

    def leaves(self, bit, domain):
        """Sources of other domains behind one input net, with whether they reach it directly."""
        found = []
        seen = set()
        stack = [(bit, True)]
        while stack:
            bit, direct = stack.pop()
            if is_const(bit) or bit in seen:
                continue
            seen.add(bit)
            if not (self.net_domains(bit) - {domain}):
                continue
            driver = self.netlist.driver.get(bit)
            if driver[0] == "port":
                found.append({"kind": "port", "name": driver[1], "index": driver[2],
                              "domain": self.port_domain.get(driver[1], "async"),
                              "direct": direct, "bit": bit})
                continue
            _, name, port, _ = driver
            cell = self.netlist.cells[name]
            if cell["type"] == "TRELLIS_DPR16X4":
                element = self.netlist.elements[(name, "")]
                if element.domain != domain:
                    found.append({"kind": "dpr", "name": name, "port": port,
                                  "domain": element.domain, "direct": False, "bit": bit})
                stack.extend((b, False) for b in cell["connections"]["RAD"])
                continue
            domains = self.output_domains(name, port, bit)
            if domains is not None:
                for other in domains:
                    if other != domain:
                        kind = {"EHXPLLL": "pll"}.get(cell["type"],
                                                      "ram" if cell["type"] in ("DP16KD", "PDPW16KD")
                                                      else "ff")
                        found.append({"kind": kind, "name": name, "port": port, "domain": other,
                                      "direct": direct, "bit": bit})
                continue
            for input_port in self.netlist.comb_inputs(name, port):
                stack.extend((b, False) for b in cell["connections"][input_port])
        return found

    def source_name(self, leaf):
        if leaf["kind"] == "port":
            return "port:" + leaf["name"]
        if leaf["kind"] == "pll":
            return "pll:%s.%s" % (leaf["name"], leaf["port"])
        name, _ = self.netlist.register_name(leaf["name"], leaf["bit"])
        return name

    def run(self):
        self.assign_domains()
        netlist = self.netlist

        # Find every clocked input with a source of another domain
        endpoints = []
        for element in netlist.elements.values():
            if element.domain is None:
                continue
            connections = netlist.cells[element.cell]["connections"]
            pins = []
            for port in element.data_ports + element.async_ports:
                for bit in connections.get(port, []):
                    if not is_const(bit) and self.net_domains(bit) - {element.domain}:
                        pins.append((port, bit))
            if not pins:
                continue
            found = []
            for port, bit in pins:
                for leaf in self.leaves(bit, element.domain):
                    leaf["pin"] = port
                    leaf["async"] = port in element.async_ports
                    found.append(leaf)
            endpoints.append((element, found))

        # Two-clock block RAMs are crossings of their own
        memories = []
        for name, elements in netlist.cell_elements.items():
            sides = [e for e in elements if e.kind == "ram" and e.domain]
            for writer in sides:
                for reader in sides:
                    if writer is reader or not writer.writes or writer.domain == reader.domain:
                        continue
                    outs = [port for port in netlist.cells[name]["connections"]
                            if port in reader.out_ports or any(port.startswith(o) for o in reader.out_ports)]
                    used = any(bit in netlist.sinks or bit in netlist.port_of_bit for port in outs
                               for bit in netlist.cells[name]["connections"][port] if not is_const(bit))
                    if used:
                        memories.append((writer, reader))

        # First flops of synchronizers
        first = {}
        for element, found in endpoints:
            if element.kind != "ff" or netlist.cells[element.cell]["type"] != "TRELLIS_FF":
                continue
            if any(leaf["pin"] not in ("DI", "M") and not leaf["async"] for leaf in found):
                continue
            connections = netlist.cells[element.cell]["connections"]
            params = netlist.cells[element.cell].get("parameters", {})
            if params.get("CEMUX", "1").strip() != "1" and connections.get("CE", ["1"]) != ["1"]:
                continue
            if any(element.domain in self.net_domains(bit)
                   for port in ("DI", "M") for bit in connections.get(port, [])):
                continue
            q = netlist.cells[element.cell]["connections"]["Q"][0]
            sinks = netlist.sinks.get(q, [])
            if q in netlist.port_of_bit or len(sinks) != 1:
                continue
            sink_cell, sink_port, _ = sinks[0]
            second = netlist.elements.get((sink_cell, ""))
            if second is None or second.kind != "ff" or sink_port not in ("DI", "M") \
                    or second.domain != element.domain \
                    or netlist.cells[sink_cell]["type"] != "TRELLIS_FF":
                continue
            first[element.cell] = (element, found, sink_cell)

        # Chain members, for the search behind data crossings
        chain_of = {}
        for cell, (element, found, second) in first.items():
            members = [cell, second]
            while True:
                q = netlist.cells[members[-1]]["connections"]["Q"][0]
                sinks = netlist.sinks.get(q, [])
                if len(sinks) != 1 or q in netlist.port_of_bit:
                    break
                following = netlist.elements.get((sinks[0][0], ""))
                if following is None or following.domain != element.domain \
                        or sinks[0][1] not in ("DI", "M") or sinks[0][0] in members:
                    break
                members.append(sinks[0][0])
            for member in members:
                chain_of.setdefault(member, []).append(cell)
        self.chains = chain_of

        # Count the second flop of a reset synchronizer with the first
        absorbed = set()
        for element, found in endpoints:
            if element.cell in first:
                continue
            if all(leaf["async"] for leaf in found):
                driver = netlist.driver.get(netlist.cells[element.cell]["connections"]["DI"][0]) \
                    if netlist.cells[element.cell]["connections"].get("DI") else None
                if driver and driver[0] == "cell" and driver[1] in first:
                    head = first[driver[1]]
                    known = set((leaf["name"], leaf.get("port"), leaf.get("index")) for leaf in head[1])
                    if all((leaf["name"], leaf.get("port"), leaf.get("index")) in known for leaf in found):
                        absorbed.add(element.cell)

        # Group synchronizer bits by destination and source register
        groups = {}
        for cell, (element, found, second) in first.items():
            for source_domain in sorted(set(leaf["domain"] for leaf in found)):
                from_domain = [leaf for leaf in found if leaf["domain"] == source_domain]
                sources = sorted(set(self.source_name(leaf) for leaf in from_domain))
                q = netlist.cells[cell]["connections"]["Q"][0]
                destination, _ = netlist.register_name(cell, q)
                key = (source_domain, element.domain, destination, tuple(sources))
                group = groups.setdefault(key, {"kind": "sync", "bits": [], "leaves": [],
                                                "decoded": False})
                group["bits"].append(cell)
                group["leaves"].extend(from_domain)
                if len(from_domain) != 1 or not from_domain[0]["direct"]:
                    group["decoded"] = True

        # Judge each synchronizer by its inputs, its width and, for a bus, by the Gray test
        for key, group in groups.items():
            source_domain, domain, _, sources = key
            if all(leaf["async"] for leaf in group["leaves"]):
                group["method"] = "reset"
                continue
            if len(group["bits"]) == 1:
                group["method"] = "sync"
                continue
            flops = [leaf["name"] for leaf in group["leaves"]]
            simple = (not group["decoded"] and len(sources) == 1
                      and all(leaf["kind"] == "ff" for leaf in group["leaves"])
                      and len(set(flops)) == len(flops) and source_domain != "async")
            if not simple:
                group["method"] = "quasi-static"
                group["test"] = "not one flop a bit from one register"
                continue
            is_gray, text = gray_test(netlist, sorted(set(flops)), source_domain)
            group["method"] = "gray" if is_gray else "quasi-static"
            group["test"] = text

        synchronizers = {}
        for key, group in groups.items():
            for cell in group["bits"]:
                synchronizers.setdefault(cell, []).append((key[0], group["method"], key))

        # Data crossings, each judged by the synchronizer that controls its load
        for element, found in endpoints:
            if element.cell in first or element.cell in absorbed:
                continue
            connections = netlist.cells[element.cell]["connections"]
            if element.kind == "ff":
                out = connections[element.out_ports[0]][0]
                destination, _ = netlist.register_name(element.cell, out)
            else:
                destination, _ = netlist.register_name(element.cell, None)
            for source_domain in sorted(set(leaf["domain"] for leaf in found)):
                from_domain = [leaf for leaf in found if leaf["domain"] == source_domain]
                key = (source_domain, element.domain, destination)
                group = groups.setdefault(key, {"kind": "data", "bits": [], "leaves": []})
                group["bits"].append(element.cell if element.kind == "ff"
                                     else "%s:%s" % (element.cell, element.side))
                group["leaves"].extend(from_domain)
                group.setdefault("elements", []).append(element)

        for writer, reader in memories:
            name, _ = netlist.register_name(writer.cell, None)
            key = (writer.domain, reader.domain, name)
            group = groups.setdefault(key, {"kind": "memory", "bits": [], "leaves": []})
            group["bits"].append("%s:%s" % (writer.cell, reader.side))
            group["leaves"].append({"kind": "ram", "name": writer.cell, "port": writer.side,
                                    "domain": writer.domain, "direct": False,
                                    "bit": None, "pin": None, "async": False})
            group.setdefault("elements", []).append(reader)

        # Judge data and memory crossings by what controls their load
        for key, group in groups.items():
            if group["kind"] == "sync":
                continue
            source_domain, domain = key[0], key[1]
            related = self.design.related.get((source_domain, domain))
            controls = set()
            for element in group["elements"]:
                connections = netlist.cells[element.cell]["connections"]
                starts = [bit for port in element.data_ports for bit in connections.get(port, [])]
                controls |= self.qualifiers(starts, domain, source_domain, synchronizers)

            # Keep the synchronizers closest to the destination in the hierarchy, so that one of
            # a neighbouring unit that lies a few flops back cannot decide the method
            if controls:
                nearest = max(shared_scope(head[2], key[2]) for _, head in controls)
                controls = set((method, head) for method, head in controls
                               if shared_scope(head[2], key[2]) == nearest)
            found = set(method for method, _ in controls)
            if source_domain == "async":
                group["method"] = "unknown"
            elif "gray" in found:
                group["method"] = "gray"
            elif "sync" in found:
                group["method"] = "handshake"
            elif related is not None:
                group["method"] = "phase"
            else:
                group["method"] = "unknown"
            kept = {"gray": "gray", "handshake": "sync"}.get(group["method"])
            group["controls"] = sorted("%s (%s)" % (head[2], ",".join(head[3]))
                                       for method, head in controls if method == kept)
        return groups

    def qualifiers(self, starts, domain, source_domain, synchronizers):
        """Synchronizers from the source domain within a few flops behind a crossing's load."""
        found = set()
        level = self.cone_flops(starts, domain)
        seen = set(level)
        for _ in range(QUALIFIER_DEPTH):
            behind = set()
            for flop in level:
                heads = chain_heads(flop, synchronizers, self.chains)
                found |= set((method, key) for source, method, key in heads if source == source_domain)
                if not heads:
                    behind |= self.flop_cone(flop, domain)
            level = behind - seen
            seen |= level
        return found

    def flop_cone(self, flop, domain):
        if flop not in self.flop_cones:
            connections = self.netlist.cells[flop]["connections"]
            bits = [bit for port in ("DI", "CE", "LSR", "M") for bit in connections.get(port, [])]
            self.flop_cones[flop] = self.cone_flops(bits, domain)
        return self.flop_cones[flop]

    def cone_flops(self, starts, domain):
        """Flops of a domain in the combinational cone of some nets, reset nets left out."""
        netlist = self.netlist
        flops = set()
        seen = set()
        stack = [bit for bit in starts if not is_const(bit)]
        while stack:
            bit = stack.pop()
            if is_const(bit) or bit in seen:
                continue
            seen.add(bit)
            if forced_value(netlist, bit) is not None:
                continue
            driver = netlist.driver.get(bit)
            if driver is None or driver[0] == "port":
                continue
            _, name, port, _ = driver
            cell = netlist.cells[name]
            if cell["type"] == "TRELLIS_FF":
                if netlist.elements[(name, "")].domain == domain:
                    flops.add(name)
                continue
            inputs = netlist.comb_inputs(name, port)
            if inputs is None:
                continue
            for input_port in inputs:
                stack.extend(cell["connections"][input_port])
        return flops


def brief(sources):
    """Sources for a message, with names that differ only in their indices folded together."""
    families = {}
    for source in sources:
        families.setdefault(re.sub(r"\[\d+\]", "[*]", source), []).append(source)
    names = []
    for pattern, members in families.items():
        if len(members) > 1:
            names.append("%s (%d)" % (pattern, len(members)))
        else:
            names.extend(members)
    return ",".join(sorted(names))


def shared_scope(first, second):
    """Number of leading hierarchy levels that two register names share."""
    count = 0
    for left, right in zip(first.split(".")[:-1], second.split(".")[:-1]):
        if left != right:
            break
        count += 1
    return count


def chain_heads(cell, synchronizers, chains):
    heads = []
    for head in chains.get(cell, []):
        heads.extend(synchronizers.get(head, []))
    return heads


def bound_for(design, method, source_domain, destination_domain):
    """Routed delay limit of a crossing and the rule it comes from."""
    clocks = design.clocks
    periods = {name: 1000.0 / mhz for name, (mhz, _) in clocks.items()}
    if source_domain == "async":
        if method == "sync":
            return periods[destination_domain], "destination period"
        return None, "asynchronous source"
    if method == "phase":
        offset, skew = design.related[(source_domain, destination_domain)]
        return offset - skew, "phase offset %.2f ns less %.2f ns skew" % (offset, skew)
    if method == "quasi-static":
        return periods[destination_domain], "destination period"
    if method in ("sync", "gray", "handshake", "reset"):
        fast = min(periods[source_domain], periods[destination_domain])
        return fast, "period of the faster clock"
    return None, "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON after synth_ecp5")
    parser.add_argument("--design", required=True, help="design section of the crossing list")
    parser.add_argument("--top", help="top module, if the netlist holds several")
    parser.add_argument("--list", default=os.path.join(TOOLS, "crossings.txt"))
    parser.add_argument("--json", help="write the crossings for the routed check here")
    parser.add_argument("--root", default=ROOT, help="repository root for the file column")
    parser.add_argument("--print-lines", action="store_true",
                        help="print a crossing line for every crossing found, to start a list section")
    args = parser.parse_args()

    try:
        design, lines = read_design(args.list, args.design)
        print("crossings: reading %s" % args.netlist)
        netlist = Netlist(args.netlist, args.top, args.root)
        inventory = Inventory(netlist, design)
        groups = inventory.run()
    except CheckError as error:
        print("crossings: FAIL %s" % error)
        return 1

    rows, problems = compare(inventory, groups, lines, args.root)

    print("crossings: design %s, top %s, %d clocked elements, %d groups"
          % (args.design, netlist.top, len(netlist.elements), len(rows)))
    print("%-7s %-7s %-12s %5s  %-9s %s" % ("from", "to", "method", "cells", "status", "source -> destination"))
    for source_domain, domain, method, bits, label, status, note in rows:
        print("%-7s %-7s %-12s %5d  %-9s %s" % (source_domain, domain, method, bits, status, label))
        if note:
            print("%38s %s" % ("", note))

    if args.json:
        record = {"design": args.design, "netlist": args.netlist,
                  "clocks": {name: mhz for name, (mhz, _) in design.clocks.items()},
                  "crossings": [groups[key]["record"] for key in sorted(groups)]}
        with open(args.json, "w") as handle:
            json.dump(record, handle, indent=1)

    if args.print_lines:
        print("crossings: lines for %s, to be checked before they enter the list" % args.design)
        for key in sorted(groups):
            print(groups[key]["line"])

    for problem in problems:
        print("crossings: FAIL %s" % problem)
    if problems:
        print("crossings: %d problems in %s" % (len(problems), args.design))
        return 1
    print("crossings: passed, %d crossings listed and found" % len(rows))
    return 0


def read_design(path, name):
    """Section of the crossing list for one design, with the lines of its instances."""
    designs = read_list(path)
    if name not in designs:
        raise CheckError("design %s is not in %s" % (name, path))
    return designs[name], expected_lines(designs, name)


def compare(inventory, groups, lines, root):
    """Rows of the crossing table and the problems found against the list."""
    netlist = inventory.netlist
    design = inventory.design
    problems = []
    used = set()
    rows = []
    for key in sorted(groups, key=lambda k: (k[0], k[1], k[2])):
        group = groups[key]
        source_domain, domain, destination = key[0], key[1], key[2]
        sources = sorted(set(inventory.source_name(leaf) for leaf in group["leaves"]))
        files = set()
        for bit in group["bits"]:
            files |= netlist.cell_files(bit.split(":")[0])
        for leaf in group["leaves"]:
            if leaf["kind"] != "port":
                files |= netlist.cell_files(leaf["name"])
        method = group["method"]
        bound, rule = bound_for(design, method, source_domain, domain)
        label = "%s -> %s" % (brief(sources), destination)
        candidates = [line for line in lines
                      if line.source_domain == source_domain and line.destination_domain == domain
                      and matches(line.destination, destination)
                      and all(any(matches(p, s) for p in line.sources) for s in sources)
                      and all(any(matches(p, s) for s in sources) for p in line.sources)]
        status = "listed"
        if method == "unknown":
            status = "UNKNOWN"
            problems.append("unknown crossing %s -> %s: %s" % (source_domain, domain, label))
        if not candidates:
            status = "UNLISTED" if status == "listed" else status
            problems.append("unlisted crossing %s -> %s %s: %s"
                            % (source_domain, domain, method, label))
        else:
            line = candidates[0]
            used.add(id(line))
            if line.method != method:
                status = "MISMATCH"
                problems.append("%s: listed as %s, found %s: %s" % (line.where, line.method, method, label))
            if line.path not in files:
                status = "FILE"
                problems.append("%s: %s does not implement %s (found in %s)"
                                % (line.where, line.path, label, ", ".join(sorted(files))))
            elif not os.path.exists(os.path.join(root, line.path)):
                status = "FILE"
                problems.append("%s: %s does not exist" % (line.where, line.path))
        note = ""
        if group.get("decoded"):
            note = "source through logic"
        if group.get("test"):
            note = group["test"]
        if group.get("controls"):
            note = "load follows " + ", ".join(group["controls"])
        rows.append((source_domain, domain, method, len(group["bits"]), label, status, note))
        home = netlist.home_file(group["bits"][0].split(":")[0])
        group["line"] = "crossing %s %s %s %s %s %s" % (source_domain, domain, method,
                                                         ",".join(sources), destination, home)
        group["record"] = {
            "from": source_domain, "to": domain, "method": method, "kind": group["kind"],
            "bits": len(group["bits"]),
            "sources": sources, "destination": destination, "label": label,
            "bound_ns": bound, "bound_rule": rule, "note": note,
            "endpoints": endpoint_records(netlist, group),
        }

    for line in lines:
        if id(line) not in used:
            problems.append("%s: listed crossing %s -> %s %s %s -> %s was not found"
                            % (line.where, line.source_domain, line.destination_domain,
                               line.method, ",".join(line.sources), line.destination))
    return rows, problems


def endpoint_records(netlist, group):
    """Cells to look for in the routed design, with their sources."""
    cells = unique([bit.split(":")[0] for bit in group["bits"]])
    sources = unique([{"kind": leaf["kind"], "cell": leaf["name"], "port": leaf.get("port"),
                       "index": leaf.get("index"),
                       "routed": routed_names(netlist, leaf["name"]) if leaf["kind"] == "ff" else []}
                      for leaf in group["leaves"]])
    return {"cells": [{"cell": cell, "routed": routed_names(netlist, cell)} for cell in cells],
            "sources": sources}


def unique(entries):
    seen = set()
    result = []
    for entry in entries:
        key = json.dumps(entry, sort_keys=True)
        if key not in seen:
            seen.add(key)
            result.append(entry)
    return result


def routed_names(netlist, cell):
    """Names the cell may carry after nextpnr packs it, most likely first."""
    names = [cell]
    for bits in netlist.cells[cell]["connections"].values():
        for bit in bits:
            if is_const(bit):
                continue
            names.extend(port_names(netlist, bit))
            for other in io_cells(netlist).get(bit, []):
                names.append(other + "$IOL")
                for pad_bit in netlist.cells[other]["connections"].get("B", []):
                    names.extend(port_names(netlist, pad_bit))
    return unique(names)


def port_names(netlist, bit):
    """Packed I/O register names of the top-level port bits on a net."""
    names = []
    if is_const(bit):
        return names
    for top_port, index, _ in netlist.port_of_bit.get(bit, []):
        width = len(netlist.ports[top_port]["bits"])
        base = "%s[%d]" % (top_port, index) if width > 1 else top_port
        names.append(base + "$tr_io$IOL")
    return names


def io_cells(netlist):
    """I/O buffer cells on each net, found once, because clock nets have many thousand sinks."""
    if not hasattr(netlist, "io_cells"):
        netlist.io_cells = {}
        for name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_IO":
                for bits in cell["connections"].values():
                    for bit in bits:
                        if not is_const(bit):
                            netlist.io_cells.setdefault(bit, []).append(name)
    return netlist.io_cells


if __name__ == "__main__":
    sys.exit(main())
