#!/usr/bin/env python3
"""Frozen pin map check for pdet_top."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

IOBUF_KEYS = {
    "IO_TYPE": {"LVCMOS33", "LVCMOS25", "LVCMOS18", "LVCMOS15", "LVCMOS12"},
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
}
VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_]+)+)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ\s*;$')


class Report:
    def __init__(self):
        self.problems = []

    def fail(self, message):
        self.problems.append(message)
        print("pincheck: FAIL " + message)


def parse_lpf(path, report):
    lpf = {"site": {}, "iobuf": {}, "frequency_port": {}, "frequency_net": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#") or line.startswith("//"):
            continue
        where = "%s:%d" % (os.path.basename(path), number)
        match = LOCATE.match(line)
        if match:
            port, site = match.groups()
            if port in lpf["site"]:
                report.fail("%s: %s located twice" % (where, port))
            lpf["site"][port] = site
            continue
        match = IOBUF.match(line)
        if match:
            port = match.group(1)
            settings = {}
            for item in match.group(2).split():
                key, value = item.split("=")
                if key not in IOBUF_KEYS or value not in IOBUF_KEYS[key]:
                    report.fail("%s: unknown setting %s for %s" % (where, item, port))
                if key in settings:
                    report.fail("%s: %s given twice for %s" % (where, key, port))
                settings[key] = value
            if port in lpf["iobuf"]:
                report.fail("%s: IOBUF for %s given twice" % (where, port))
            lpf["iobuf"][port] = settings
            continue
        match = FREQUENCY.match(line)
        if match:
            kind, name, mhz = match.groups()
            table = lpf["frequency_port" if kind == "PORT" else "frequency_net"]
            if name in table:
                report.fail("%s: FREQUENCY for %s given twice" % (where, name))
            table[name] = float(mhz)
            continue
        report.fail("%s: cannot parse '%s'" % (where, line))
    return lpf


def parse_frozen(path, report):
    frozen = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit():
                report.fail("%s:%d: cannot parse '%s'" % (os.path.basename(path), number, line))
                continue
            port, site, bank, io_type = fields
            if port in frozen:
                report.fail("%s:%d: %s listed twice" % (os.path.basename(path), number, port))
            frozen[port] = {"site": site, "bank": int(bank), "io_type": io_type}
    return frozen


def load_database(path, report):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except OSError as error:
        report.fail("cannot read the Trellis database: %s" % error)
        return None
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for site, loc in database["packages"][PACKAGE].items():
        meta = metadata[(loc["row"], loc["col"], loc["pio"])]
        sites[site] = {"bank": meta["bank"], "function": meta.get("function", "")}
    return sites


def netlist_from_verilog(paths, report):
    with tempfile.TemporaryDirectory(prefix="pincheck.") as workdir:
        output = os.path.join(workdir, "ports.json")
        script = "read_verilog %s; proc; write_json %s" % (" ".join(paths), output)
        try:
            subprocess.run(["yosys", "-q", "-p", script], check=True)
            with open(output) as handle:
                return json.load(handle)
        except (OSError, ValueError, subprocess.CalledProcessError) as error:
            report.fail("yosys could not read %s: %s" % (" ".join(paths), error))
            return None


def top_ports(netlist, top, report):
    modules = netlist["modules"]
    if top not in modules:
        report.fail("module %s not found in the netlist" % top)
        return None, None
    module = modules[top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and not offset:
            ports[name] = port["direction"]
        else:
            for index in range(width):
                ports["%s[%d]" % (name, offset + index)] = port["direction"]
    return ports, set(module["netnames"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "pdet.lpf"))
    parser.add_argument("--frozen", default=os.path.join(ROOT, "constraints", "pinmap.frozen"))
    parser.add_argument("--netlist", help="yosys JSON netlist holding the top module")
    parser.add_argument("--verilog", nargs="+",
                        default=[os.path.join(ROOT, "rtl", "top", "pdet_top.v")],
                        help="Verilog read for the top module when no netlist is given")
    parser.add_argument("--top", default="pdet_top")
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()
    report = Report()

    # Read every input, any unreadable one fails the check
    print("pincheck: LPF %s" % args.lpf)
    print("pincheck: frozen map %s" % args.frozen)
    for path in (args.lpf, args.frozen):
        if not os.path.isfile(path):
            report.fail("missing file %s" % path)
    if report.problems:
        return finish(report)
    lpf = parse_lpf(args.lpf, report)
    frozen = parse_frozen(args.frozen, report)
    sites = load_database(args.database, report)

    if args.netlist is None:
        print("pincheck: top ports from %s" % " ".join(args.verilog))
        netlist = netlist_from_verilog(args.verilog, report)
    else:
        print("pincheck: top ports from %s" % args.netlist)
        try:
            with open(args.netlist) as handle:
                netlist = json.load(handle)
        except (OSError, ValueError) as error:
            report.fail("cannot read netlist %s: %s" % (args.netlist, error))
            netlist = None
    ports, nets = (None, None)
    if netlist is not None:
        ports, nets = top_ports(netlist, args.top, report)
    if ports is None or sites is None:
        return finish(report)
    print("pincheck: %d top ports, %d frozen, %d located in the LPF"
          % (len(ports), len(frozen), len(lpf["site"])))

    # Frozen map against the device database
    used = {}
    for port, entry in sorted(frozen.items()):
        site = entry["site"]
        if site not in sites:
            report.fail("%s: frozen site %s is not a %s pin" % (port, site, PACKAGE))
            continue
        if sites[site]["bank"] != entry["bank"]:
            report.fail("%s: frozen bank %d but site %s is in bank %d"
                        % (port, entry["bank"], site, sites[site]["bank"]))
        if entry["bank"] == 8:
            report.fail("%s: site %s is in configuration bank 8" % (port, site))
        if site in used:
            report.fail("%s: frozen site %s also holds %s" % (port, site, used[site]))
        used[site] = port

    # LPF against the frozen map
    for port, entry in sorted(frozen.items()):
        site = lpf["site"].get(port)
        if site is None:
            report.fail("%s: missing from the LPF (frozen at %s)" % (port, entry["site"]))
        elif site != entry["site"]:
            report.fail("%s: moved from %s to %s" % (port, entry["site"], site))
        settings = lpf["iobuf"].get(port)
        if settings is None or "IO_TYPE" not in settings:
            report.fail("%s: no IO_TYPE in the LPF" % port)
        elif settings["IO_TYPE"] != entry["io_type"]:
            report.fail("%s: re-typed from %s to %s" % (port, entry["io_type"], settings["IO_TYPE"]))
    holders = {}
    for port, site in sorted(lpf["site"].items()):
        if site in holders:
            report.fail("%s: LPF site %s also holds %s" % (port, site, holders[site]))
        holders[site] = port
    for port in sorted(set(lpf["site"]) - set(frozen)):
        report.fail("%s: extra pin %s not in the frozen map" % (port, lpf["site"][port]))
    for port in sorted(set(lpf["iobuf"]) - set(frozen)):
        report.fail("%s: extra IOBUF not in the frozen map" % port)
    banks = {}
    for port, entry in frozen.items():
        banks.setdefault(entry["bank"], set()).add(VOLTAGE.get(entry["io_type"]))
    for bank, voltages in sorted(banks.items()):
        if len(voltages) != 1:
            report.fail("bank %d mixes I/O voltages %s" % (bank, sorted(voltages)))

    # Top-level ports against the frozen map
    for port in sorted(set(ports) - set(frozen)):
        report.fail("%s: top-level port without a pin" % port)
    for port in sorted(set(frozen) - set(ports)):
        report.fail("%s: frozen pin with no top-level port" % port)

    # Output settings
    for port, direction in sorted(ports.items()):
        if direction == "input" or port not in frozen:
            continue
        settings = lpf["iobuf"].get(port, {})
        if "SLEWRATE" not in settings:
            report.fail("%s: output without SLEWRATE" % port)
        if frozen[port]["io_type"] == "LVCMOS33" and "DRIVE" not in settings:
            report.fail("%s: 3.3 V output without DRIVE" % port)
        if frozen[port]["io_type"] != "LVCMOS33" and "DRIVE" in settings:
            report.fail("%s: DRIVE is not applied below 3.3 V" % port)

    # Clock inputs on dedicated clock pins need a frequency
    for port, direction in sorted(ports.items()):
        if direction != "input" or port not in frozen:
            continue
        function = sites.get(frozen[port]["site"], {}).get("function", "")
        is_clock_pin = re.match(r"(PCLKT|GR_PCLK|[UL][LR]C_GPLL)", function)
        if is_clock_pin and port.endswith("CLK") and port not in lpf["frequency_port"]:
            report.fail("%s: clock input on %s without FREQUENCY" % (port, function))
    for port in sorted(lpf["frequency_port"]):
        if ports.get(port) != "input":
            report.fail("FREQUENCY PORT %s names no top-level input" % port)
    for net in sorted(lpf["frequency_net"]):
        if net not in nets:
            report.fail("FREQUENCY NET %s names no net of %s" % (net, args.top))

    return finish(report)


def finish(report):
    if report.problems:
        print("pincheck: FAILED with %d problems" % len(report.problems))
        return 1
    print("pincheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
