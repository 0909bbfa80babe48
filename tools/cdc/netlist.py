"""Netlist model for the crossing checks"""

import fnmatch
import json
import os
import re


class CheckError(Exception):
    """An input the checks cannot use. The caller reports it and fails."""


def is_const(bit):
    return isinstance(bit, str)


def param_int(value):
    try:
        return int(str(value).strip(), 2)
    except ValueError:
        return None


# Sides of the sequential cells that yosys leaves after synth_ecp5
RAM_SIDES = {
    "DP16KD": [
        ("A", "CLKA", ("ADA", "DIA", "CEA", "OCEA", "WEA", "CSA", "RSTA"), "DOA", "WEA"),
        ("B", "CLKB", ("ADB", "DIB", "CEB", "OCEB", "WEB", "CSB", "RSTB"), "DOB", "WEB"),
    ],
    "PDPW16KD": [
        ("W", "CLKW", ("DI", "ADW", "BE", "CEW", "CSW"), None, "CEW"),
        ("R", "CLKR", ("ADR", "CER", "OCER", "CSR", "RST"), "DO", None),
    ],
}

# A DP16KD 36 bits wide writes through port A and reads through port B, with both halves of
# the data on each side
WIDE_SIDES = [
    ("A", "CLKA", ("ADA", "DIA", "DIB", "CEA", "WEA", "CSA", "RSTA"), None, "WEA"),
    ("B", "CLKB", ("ADB", "CEB", "OCEB", "CSB", "RSTB"), ("DOA", "DOB"), None),
]

PASS_CELLS = {
    "TRELLIS_IO": ("B", "O"),
    "DCCA": ("CLKI", "CLKO"),
}

IGNORED_CELLS = {"$scopeinfo", "GSR", "SGSR", "PUR"}

PLL_CLOCKS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB", "REFCLK")


def lut_support(init, width):
    """Inputs of a LUT whose value can change its output."""
    support = []
    for pin in range(width):
        for index in range(1 << width):
            if not index & (1 << pin):
                if init[index] != init[index | (1 << pin)]:
                    support.append(pin)
                    break
    return support


def lut_bits(value, width):
    """LUT INIT as a list indexed by input value, from a yosys parameter string."""
    size = 1 << width
    text = value.strip()
    if len(text) != size or set(text) - set("01"):
        raise CheckError("LUT INIT '%s' is not %d binary digits" % (value, size))
    return [int(text[size - 1 - index]) for index in range(size)]


class Element:
    """One clocked part of a cell: a flop, or one port of a RAM."""

    def __init__(self, cell, side, kind, clock_port, data_ports, async_ports, out_ports, writes):
        self.cell = cell
        self.side = side
        self.kind = kind
        self.clock_port = clock_port
        self.data_ports = data_ports
        self.async_ports = async_ports
        self.out_ports = out_ports
        self.writes = writes
        self.domain = None
        self.inverted = False

    @property
    def key(self):
        return (self.cell, self.side)


class Netlist:
    def __init__(self, path, top=None, root="."):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError("cannot read netlist %s: %s" % (path, error))
        modules = data.get("modules", {})
        if top is None:
            tops = [name for name, module in modules.items()
                    if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
            if len(tops) != 1:
                raise CheckError("%s: cannot tell the top module, give --top" % path)
            top = tops[0]
        if top not in modules:
            raise CheckError("%s: no module %s" % (path, top))
        module = modules[top]
        self.path = path
        self.top = top
        self.root = root
        self.source_lines = {}
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]

        self.driver = {}
        self.sinks = {}
        self.port_of_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if is_const(bit):
                    continue
                self.port_of_bit.setdefault(bit, []).append((name, index, port["direction"]))
                if port["direction"] in ("input", "inout"):
                    self.driver.setdefault(bit, ("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise CheckError("cell %s (%s) has no direction for port %s"
                                     % (name, cell["type"], port))
                for index, bit in enumerate(bits):
                    if is_const(bit):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, port, index)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port, index))

        self.names = {}
        for name, net in self.netnames.items():
            source = net.get("attributes", {}).get("src", "")
            for index, bit in enumerate(net["bits"]):
                if not is_const(bit):
                    self.names.setdefault(bit, []).append(
                        (name, index, len(net["bits"]), net.get("hide_name", 0), source))

        self.scopes = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                attributes = cell.get("attributes", {})
                self.scopes[name] = (attributes.get("module", ""),
                                     source_file(attributes.get("module_src", "")),
                                     source_file(attributes.get("cell_src", "")))

        self.lut_cache = {}
        self.elements = {}
        self.cell_elements = {}
        self.build_elements()

    # Cell models

    def build_elements(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            found = []
            if kind == "TRELLIS_FF":
                params = cell.get("parameters", {})
                asynchronous = params.get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC"
                data = ["DI", "CE", "M"] + ([] if asynchronous else ["LSR"])
                found.append(Element(name, "", "ff", "CLK", data,
                                     ["LSR"] if asynchronous else [], ["Q"], True))
                if params.get("CLKMUX", "CLK").strip() == "INV":
                    found[-1].inverted = True
            elif kind in RAM_SIDES:
                sides = RAM_SIDES[kind]
                params = cell.get("parameters", {})
                if kind == "DP16KD" and 36 in (param_int(params.get("DATA_WIDTH_A")),
                                              param_int(params.get("DATA_WIDTH_B"))):
                    sides = WIDE_SIDES
                for side, clock, prefixes, output, write in sides:
                    data = [port for port in connections if port.startswith(prefixes)]
                    outs = [port for port in connections if output and port.startswith(output)]
                    writes = False
                    if write is not None:
                        writes = any(not is_const(bit) or bit == "1"
                                     for port in connections if port.startswith(write)
                                     for bit in connections[port])
                    found.append(Element(name, side, "ram", clock, data, [], outs, writes))
            elif kind == "TRELLIS_DPR16X4":
                found.append(Element(name, "", "dpr", "WCK", ["DI", "WAD", "WRE"], [], ["DO"], True))
            elif kind == "ODDRX1F":
                found.append(Element(name, "", "ff", "SCLK", ["D0", "D1"], ["RST"], ["Q"], True))
            elif kind == "IDDRX1F":
                found.append(Element(name, "", "ff", "SCLK", ["D"], ["RST"], ["Q0", "Q1"], True))
            elif kind == "MULT18X18D":
                params = cell.get("parameters", {})
                clocks = sorted(set(value.strip() for key, value in params.items()
                                    if key.startswith("REG_") and key.endswith("_CLK")) - {"NONE"})
                if len(clocks) > 1:
                    raise CheckError("multiplier %s is registered on several clocks %s"
                                     % (name, clocks))
                if clocks:
                    data = [port for port in connections
                            if port[0] in "ABC" or port.startswith(("SIGNED", "CE", "RST", "SOURCE"))]
                    outs = [port for port in connections if port.startswith(("P", "SRO", "ROA", "ROB", "ROC"))]
                    found.append(Element(name, "", "ff", clocks[0], data, [], outs, True))
            elif kind in ("LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV", "VHI", "VLO",
                          "EHXPLLL") or kind in PASS_CELLS or kind in IGNORED_CELLS:
                pass
            else:
                raise CheckError("cell %s has type %s, which the crossing checks do not model"
                                 % (name, kind))
            for element in found:
                self.elements[element.key] = element
                self.cell_elements.setdefault(name, []).append(element)

    def comb_inputs(self, name, port):
        """Input ports that reach an output port of a cell combinationally."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "LUT4" or kind == "LUT2":
            width = 4 if kind == "LUT4" else 2
            support = self.lut_cache.get(name)
            if support is None:
                bits = lut_bits(cell["parameters"]["INIT"], width)
                support = [("A", "B", "C", "D")[pin] for pin in lut_support(bits, width)]
                self.lut_cache[name] = support
            return support
        if kind == "CCU2C":
            low = ["A0", "B0", "C0", "D0", "CIN"]
            if port == "S0":
                return low
            return low + ["A1", "B1", "C1", "D1"]
        if kind == "PFUMX":
            return ["ALUT", "BLUT", "C0"]
        if kind == "L6MUX21":
            return ["D0", "D1", "SD"]
        if kind == "INV":
            return ["A"]
        if kind in PASS_CELLS and port == PASS_CELLS[kind][1]:
            return [PASS_CELLS[kind][0]]
        if kind == "TRELLIS_DPR16X4" and port == "DO":
            return ["RAD"]
        if kind == "MULT18X18D" and name not in self.cell_elements:
            return [other for other in cell["connections"]
                    if cell["port_directions"][other] == "input"]
        return None

    # Clocks

    def clock_root(self, bit):
        """Port or PLL output behind a clock pin, and whether it arrives inverted."""
        inverted = False
        for _ in range(64):
            if is_const(bit):
                return None, bit, inverted
            driver = self.driver.get(bit)
            if driver is None:
                raise CheckError("clock net %s has no driver" % self.bit_name(bit))
            if driver[0] == "port":
                return ("port", driver[1], driver[2]), bit, inverted
            _, name, port, _ = driver
            cell = self.cells[name]
            kind = cell["type"]
            if kind == "EHXPLLL" and port in PLL_CLOCKS:
                return ("pll", name, port), bit, inverted
            if kind in PASS_CELLS and port == PASS_CELLS[kind][1]:
                bit = cell["connections"][PASS_CELLS[kind][0]][0]
                continue
            if kind in ("LUT4", "LUT2", "INV"):
                support = self.comb_inputs(name, port)
                if len(support) == 1:
                    if kind != "INV":
                        width = 4 if kind == "LUT4" else 2
                        bits = lut_bits(cell["parameters"]["INIT"], width)
                        pin = "ABCD".index(support[0])
                        inverted ^= bits[0] == 1 and bits[1 << pin] == 0
                    else:
                        inverted = not inverted
                    bit = cell["connections"][support[0]][0]
                    continue
            raise CheckError("clock net %s is driven by %s (%s), a derived clock"
                             % (self.bit_name(bit), name, kind))
        raise CheckError("clock net %s: buffer chain too long" % self.bit_name(bit))

    def root_names(self, root, bit):
        if root[0] == "port":
            return {root[1]}
        return set(entry[0] for entry in self.names.get(bit, []))

    # Names

    def bit_name(self, bit):
        if is_const(bit):
            return "constant %s" % bit
        entries = self.names.get(bit)
        if not entries:
            return "net %s" % bit
        name, index, width, _, _ = min(entries, key=lambda entry: (entry[3], len(entry[0])))
        return "%s[%d]" % (name, index) if width > 1 else name

    def register_name(self, cell_name, out_bit):
        """Name of the register or memory that a clocked cell holds, and its bit."""
        cell = self.cells[cell_name]
        if cell["type"] in RAM_SIDES or cell["type"] == "TRELLIS_DPR16X4":
            return re.sub(r"(\.\d+)+$", "", cell_name), None
        wanted = source_file(cell.get("attributes", {}).get("src", ""))
        entries = [entry for entry in self.names.get(out_bit, [])
                   if not entry[3] and "$" not in entry[0] and not auto_name(entry[0])]
        if not entries:
            return cell_name, None
        matching = [entry for entry in entries if source_file(entry[4]) == wanted] or entries
        declared = [entry for entry in matching if self.declared_reg(entry[4])] or matching
        name, index, width, _, _ = max(declared, key=lambda entry: (entry[2], entry[0].count("."),
                                                                    [-ord(c) for c in entry[0]]))
        return name, (index if width > 1 else None)

    def declared_reg(self, src):
        """Whether a net is declared as a reg at the source line yosys gives for it."""
        match = re.match(r"^([^:|]+):(\d+)\.", src or "")
        if not match:
            return False
        path = match.group(1)
        if path not in self.source_lines:
            try:
                with open(os.path.join(self.root, path)) as handle:
                    self.source_lines[path] = handle.read().split("\n")
            except OSError:
                self.source_lines[path] = []
        lines = self.source_lines[path]
        number = int(match.group(2))
        return 0 < number <= len(lines) and re.search(r"\breg\b", lines[number - 1]) is not None

    def enclosing_scope(self, cell_name):
        parts = cell_name.split(".")
        for length in range(len(parts) - 1, 0, -1):
            scope = ".".join(parts[:length])
            if scope in self.scopes:
                return scope
        return None

    def home_file(self, cell_name):
        """File that writes a cell, or that places it when the cell is inside a synchronizer."""
        sources = [source_file(part) for part in
                   self.cells.get(cell_name, {}).get("attributes", {}).get("src", "").split("|")]
        sources = [path for path in sources if path and not path.startswith("/")]
        scope = self.enclosing_scope(cell_name)
        if scope is not None and self.scopes[scope][1].endswith("sync_bits.v"):
            return self.scopes[scope][2]
        if sources:
            return sources[0]
        return self.scopes[scope][1] if scope is not None else ""

    def cell_files(self, cell_name):
        """Source files of a cell and of every scope that encloses it."""
        files = set()
        source = self.cells.get(cell_name, {}).get("attributes", {}).get("src", "")
        for part in source.split("|"):
            path = source_file(part)
            if path and not path.startswith("/"):
                files.add(path)
        parts = cell_name.split(".")
        for length in range(1, len(parts)):
            scope = ".".join(parts[:length])
            if scope in self.scopes:
                files.update(path for path in self.scopes[scope][1:] if path)
        return files


def auto_name(name):
    return re.search(r"_(TRELLIS_FF|LUT4|CCU2C|DPR16X4|PFUMX|L6MUX21)_", name) is not None


def source_file(src):
    return src.split("|")[0].split(":")[0] if src else ""


# Crossing list

METHODS = ("sync", "gray", "handshake", "quasi-static", "phase", "reset")


class Design:
    def __init__(self, name):
        self.name = name
        self.clocks = {}
        self.ports = []
        self.related = {}
        self.crossings = []
        self.instances = []


class Line:
    def __init__(self, where, source_domain, destination_domain, method, sources, destination, path):
        self.where = where
        self.source_domain = source_domain
        self.destination_domain = destination_domain
        self.method = method
        self.sources = sources
        self.destination = destination
        self.path = path


def read_list(path):
    designs = {}
    design = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    with handle:
        for number, raw in enumerate(handle, 1):
            where = "%s:%d" % (path, number)
            fields = raw.split("#")[0].split()
            if not fields:
                continue
            word = fields[0]
            if word == "design" and len(fields) == 2:
                design = designs.setdefault(fields[1], Design(fields[1]))
                continue
            if design is None:
                raise CheckError("%s: '%s' before any design line" % (where, word))
            try:
                if word == "clock" and len(fields) >= 4:
                    design.clocks[fields[1]] = (float(fields[2]), fields[3:])
                elif word == "port" and len(fields) >= 3:
                    design.ports.extend((fields[1], pattern) for pattern in fields[2:])
                elif word == "related" and len(fields) == 5:
                    design.related[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
                elif word == "crossing" and len(fields) == 7:
                    if fields[3] not in METHODS:
                        raise CheckError("%s: method '%s' is not one of %s"
                                         % (where, fields[3], ", ".join(METHODS)))
                    design.crossings.append(Line(where, fields[1], fields[2], fields[3],
                                                 fields[4].split(","), fields[5], fields[6]))
                elif word == "instance" and len(fields) >= 3:
                    mapping = dict(item.split("=", 1) for item in fields[3:])
                    design.instances.append((where, fields[1], fields[2], mapping))
                else:
                    raise CheckError("%s: cannot parse '%s'" % (where, raw.strip()))
            except ValueError:
                raise CheckError("%s: cannot parse '%s'" % (where, raw.strip()))
    return designs


def expected_lines(designs, name, prefix="", mapping=None, depth=0):
    """Crossing lines of a design, with those of its listed instances."""
    if name not in designs:
        raise CheckError("design %s is not in the crossing list" % name)
    if depth > 8:
        raise CheckError("instance lines of %s nest too deep" % name)
    design = designs[name]
    mapping = mapping or {}
    lines = []
    for line in design.crossings:
        if prefix and all(source.startswith("port:") for source in line.sources):
            continue
        lines.append(Line(line.where,
                          mapping.get(line.source_domain, line.source_domain),
                          mapping.get(line.destination_domain, line.destination_domain),
                          line.method,
                          [source if source.startswith("port:") else prefix + source
                           for source in line.sources],
                          prefix + line.destination,
                          line.path))
    for where, instance, inner, inner_mapping in design.instances:
        combined = {key: mapping.get(value, value) for key, value in inner_mapping.items()}
        lines.extend(expected_lines(designs, inner, prefix + instance + ".", combined, depth + 1))
    return lines


def matches(pattern, name):
    """Glob match in which brackets are plain characters, as in generate block names."""
    if "*" not in pattern and "?" not in pattern:
        return pattern == name
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))
