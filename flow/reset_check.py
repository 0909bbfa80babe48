#!/usr/bin/env python3
"""Shared reset drivers between the units of a synthesized netlist."""
import argparse
import collections
import json
import re
import sys

# Instances of the top level that are not units
SHELL_MODULES = ("clock_reset", "camera_pads", "sdram_pads", "reset_pipe")
SEQUENTIAL = ("TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "TRELLIS_DPR16X4", "TRELLIS_IO",
              "EHXPLLL", "ODDRX1F", "IDDRX1F", "DCCA")
RESET_PORT = re.compile(r"(^|_)(rst|reset)(_|$)")
# Unit ports end in the reset name; synthesis names its own nets with a cell suffix
PORT_NAME = re.compile(r"(^|_)(rst|reset)$")


class CheckError(Exception):
    pass


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [name for name, module in design.get("modules", {}).items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError("%s has %d top modules" % (path, len(tops)))
    return tops[0], design["modules"][tops[0]]


def source_files(cell):
    return [part.split(":")[0] for part in cell.get("attributes", {}).get("src", "").split("|")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON after synth_ecp5")
    parser.add_argument("--list", action="store_true", help="print the reset drivers of every unit")
    args = parser.parse_args()
    try:
        return check(args)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("reset_check: FAIL cannot check: %s" % error)
        return 1


def check(args):
    print("reset_check: reading %s" % args.netlist)
    top, module = load(args.netlist)
    cells = module["cells"]
    netnames = module["netnames"]

    # Units from the scope cells that flattening leaves behind
    scopes = {}
    for name, cell in cells.items():
        if cell["type"] == "$scopeinfo":
            attributes = cell.get("attributes", {})
            scopes[name] = (attributes.get("hdlname"), attributes.get("module", ""),
                            attributes.get("module_src", "").split(":")[0])
    if not scopes:
        raise CheckError("no scope cells, the netlist was not flattened by yosys with scope information")
    units = sorted(name for name, (hdlname, kind, _) in scopes.items()
                   if hdlname is None and not any(kind == shell or kind.endswith("\\" + shell)
                                                  for shell in SHELL_MODULES))
    if not units:
        raise CheckError("no unit instance found under %s" % top)
    print("reset_check: %s has %d units: %s" % (top, len(units), " ".join(units)))

    def unit_by_name(name):
        for unit in units:
            if name.startswith(unit + "."):
                return unit
        return None

    # Units, or the shell (""), whose modules are defined in each file
    files = collections.defaultdict(set)
    for name, (_, _, path) in scopes.items():
        files[path].add(unit_by_name(name + ".") or "")

    aliases = collections.defaultdict(set)
    for name, net in netnames.items():
        unit = unit_by_name(name)
        if unit:
            for bit in net["bits"]:
                aliases[bit].add(unit)

    # Driver of every net bit
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, port)
    for name, port in module.get("ports", {}).items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = (None, name)

    # Unit of every flip-flop, by the file of its source line, then by its name and output nets
    # Yosys may name a register after a port of the unit that it feeds, so the name alone misleads.
    owner = {}
    unplaced = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        known = [path for path in source_files(cell) if path in files]
        candidates = files[known[0]] if known else set(units) | {""}
        unit = None
        if len(candidates) == 1:
            unit = next(iter(candidates))
        elif unit_by_name(name) in candidates:
            unit = unit_by_name(name)
        else:
            found = set()
            for bit in cell["connections"].get("Q", []):
                found |= aliases.get(bit, set())
            narrowed = candidates & found
            if len(narrowed) == 1:
                unit = next(iter(narrowed))
            elif not known and not found:
                unit = ""
            else:
                unplaced.append(name)
        if unit:
            owner[name] = unit
    print("reset_check: %d flip-flops in units, %d in the shell" % (
        len(owner), sum(1 for cell in cells.values() if cell["type"] == "TRELLIS_FF") - len(owner)))

    # Registers behind a bit, through combinational cells only
    cones = {}

    def registers(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in cones:
            return cones[bit]
        found = set()
        seen = {bit}
        pending = [bit]
        while pending:
            driver = drivers.get(pending.pop())
            if driver is None:
                continue
            name, port = driver
            if name is None:
                found.add("port " + port)
                continue
            cell = cells[name]
            if cell["type"] in SEQUENTIAL:
                found.add(name)
                continue
            for input_port, bits in cell["connections"].items():
                if cell["port_directions"].get(input_port) == "input":
                    for input_bit in bits:
                        if isinstance(input_bit, int) and input_bit not in seen:
                            seen.add(input_bit)
                            pending.append(input_bit)
        cones[bit] = frozenset(found)
        return cones[bit]

    # Cells between a bit and one register behind it
    def chain(bit, register):
        parent = {bit: None}
        pending = [bit]
        while pending:
            current = pending.pop(0)
            driver = drivers.get(current)
            if driver is None or driver[0] is None:
                continue
            name = driver[0]
            if name == register:
                cells_on_way = []
                while current is not None:
                    cells_on_way.append(drivers[current][0])
                    current = parent[current]
                return cells_on_way[1:]
            if cells[name]["type"] in SEQUENTIAL:
                continue
            for input_port, bits in cells[name]["connections"].items():
                if cells[name]["port_directions"].get(input_port) == "input":
                    for input_bit in bits:
                        if isinstance(input_bit, int) and input_bit not in parent:
                            parent[input_bit] = current
                            pending.append(input_bit)
        return []

    # Reset registers: flip-flops and pins whose output carries a reset name
    # Synthesis also maps synchronous clears of data (a frame start, a flush) to LSR, so a register
    # behind an LSR counts only when its own output is named as a reset.
    resets = set()
    for name, net in netnames.items():
        if RESET_PORT.search(name.rsplit(".", 1)[-1].lower()):
            for bit in net["bits"]:
                driver = drivers.get(bit)
                if driver is None:
                    continue
                if driver[0] is None:
                    resets.add("port " + driver[1])
                elif cells[driver[0]]["type"] == "TRELLIS_FF":
                    resets.add(driver[0])
    print("reset_check: %d reset registers" % len(resets))

    # Reset drivers of each unit: the registers behind its reset ports, through the top level's
    # own logic. A path through another unit's logic is a handshake of that unit, not a reset net,
    # and shows up in the routed timing instead.
    def shell_registers(bit):
        found = set()
        seen = {bit}
        pending = [bit]
        while pending:
            driver = drivers.get(pending.pop())
            if driver is None:
                continue
            name, port = driver
            if name is None:
                found.add("port " + port)
                continue
            cell = cells[name]
            if cell["type"] in SEQUENTIAL:
                found.add(name)
                continue
            if unit_by_name(name) is not None:
                continue
            for input_port, bits in cell["connections"].items():
                if cell["port_directions"].get(input_port) == "input":
                    for input_bit in bits:
                        if isinstance(input_bit, int) and input_bit not in seen:
                            seen.add(input_bit)
                            pending.append(input_bit)
        return found

    served = collections.defaultdict(lambda: collections.defaultdict(set))
    examples = {}
    for name, net in netnames.items():
        unit = unit_by_name(name)
        if unit is None or name.count(".") != unit.count(".") + 1:
            continue
        if not PORT_NAME.search(name.rsplit(".", 1)[1]):
            continue
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            driver = drivers.get(bit)
            if driver is not None and driver[0] is not None and owner.get(driver[0]) == unit:
                continue
            for register in shell_registers(bit) & resets:
                served[register][unit].add("port " + name)
                examples.setdefault((register, unit), bit)

    if args.list:
        for unit in units:
            names = sorted(register for register, users in served.items() if unit in users)
            print("%-20s %s" % (unit, ", ".join(names) if names else "-"))

    # Every driver serves one unit
    problems = 0
    if unplaced:
        problems += 1
        print("reset_check: FAIL %d flip-flops could not be given a unit, first %s"
              % (len(unplaced), unplaced[0]))
    for register in sorted(served):
        users = served[register]
        if len(users) < 2:
            continue
        problems += 1
        print("reset_check: FAIL %s drives the resets of %d units:" % (register, len(users)))
        for unit in sorted(users):
            items = sorted(users[unit])
            print("    %-20s %s%s" % (unit, items[0], " and %d more" % (len(items) - 1) if len(items) > 1 else ""))
            way = chain(examples[(register, unit)], register)
            if way:
                print("    %-20s through %s" % ("", ", ".join(way[:4]) + (", ..." if len(way) > 4 else "")))
    checked = sum(1 for users in served.values() if len(users) == 1)
    if problems:
        print("reset_check: FAILED with %d problems" % problems)
        return 1
    if checked == 0:
        print("reset_check: FAIL no reset driver found")
        return 1
    print("reset_check: PASS, %d reset drivers, each serving one unit" % checked)
    return 0


if __name__ == "__main__":
    sys.exit(main())
