#!/usr/bin/env python3
"""I/O register and pin placement check on a packed nextpnr netlist."""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Port pattern, registers its I/O cell must hold, clock of those registers
RULES = [
    (r"CAM(\d)_(D\[\d+\]|HSYNC|VSYNC|DE)$", {"input"}, "CAM{0}_PCLK"),
    (r"VID(\d)_(D\[\d+\]|HSYNC|VSYNC|DE)$", {"output"}, "CAM{0}_PCLK"),
    (r"VID(\d)_PCLK$", {"ddr"}, "CAM{0}_PCLK"),
    (r"SDRAM_CLK\[\d\]$", {"ddr"}, "clk_sdram"),
    (r"SDRAM_(CKE|CS_N|RAS_N|CAS_N|WE_N|BA\[\d\]|A\[\d+\]|DQM\[\d\])$", {"output"}, "clk_sdram"),
    (r"SDRAM_DQ\[\d+\]$", {"input", "output", "tristate"}, "clk_capture"),
]


def clean(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def registers_of(iologic):
    params = iologic["parameters"]
    found = set()
    if params.get("FF.INREGMODE") == "FF" and iologic["connections"].get("INFF"):
        found.add("input")
    if params.get("OUTREG.OUTREGMODE") == "FF" and iologic["connections"].get("IOLDO"):
        found.add("output")
    if params.get("TSREG.OUTREGMODE") == "FF" and iologic["connections"].get("IOLTO"):
        found.add("tristate")
    if params.get("MODE") == "IDDRX1_ODDRX1" and iologic["connections"].get("IOLDO"):
        found.add("ddr")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("packed", help="JSON written by nextpnr --pack-only --write")
    parser.add_argument("--frozen", default=os.path.join(ROOT, "constraints", "pinmap.frozen"))
    args = parser.parse_args()
    problems = []

    def fail(message):
        problems.append(message)
        print("pack_check: FAIL " + message)

    try:
        with open(args.packed) as handle:
            module = json.load(handle)["modules"]["top"]
        frozen = {}
        with open(args.frozen) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    port, site, _bank, io_type = line.split()
                    frozen[port] = (site, io_type)
    except (OSError, ValueError, KeyError) as error:
        print("pack_check: FAIL cannot read inputs: %s" % error)
        return 1
    print("pack_check: %s against %s" % (args.packed, args.frozen))

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    ports = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            ports[bit] = name if len(bits) == 1 else "%s[%d]" % (name, index)

    # Pads: each port on its frozen site with its I/O type
    pads = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad_bits = cell["connections"].get("B", [])
        port = ports.get(pad_bits[0]) if pad_bits else None
        if port is None:
            fail("pad cell %s drives no top-level port" % cell_name)
            continue
        pads[port] = cell_name
        site = cell["attributes"].get("LOC")
        io_type = cell["attributes"].get("IO_TYPE")
        if port not in frozen:
            fail("%s: pad not in the frozen map" % port)
        elif (site, io_type) != frozen[port]:
            fail("%s: packed at %s %s, frozen at %s %s" % ((port, site, io_type) + frozen[port]))
    for port in sorted(set(frozen) - set(pads)):
        fail("%s: no pad in the packed design" % port)

    # I/O registers
    checked = 0
    for port in sorted(pads):
        for pattern, wanted, clock in RULES:
            match = re.match(pattern, port)
            if not match:
                continue
            checked += 1
            clock = clock.format(*match.groups())
            iologic = module["cells"].get(pads[port] + "$IOL")
            found = registers_of(iologic) if iologic else set()
            if not wanted <= found:
                fail("%s: I/O cell holds %s, needs %s" % (port, sorted(found) or "nothing",
                                                           sorted(wanted)))
                continue
            clock_bits = iologic["connections"].get("CLK", [])
            actual = clean(names.get(clock_bits[0], "?")) if clock_bits else "none"
            if actual != clock:
                fail("%s: I/O registers on %s, expected %s" % (port, actual, clock))
    print("pack_check: %d pads checked, %d with I/O registers" % (len(pads), checked))

    if problems:
        print("pack_check: FAILED with %d problems" % len(problems))
        return 1
    print("pack_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
