#!/usr/bin/env python3
# SPI pin budget of a routed run
import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from hold_check import CheckError, split_pin, unescape  # noqa: E402
from timing_report import read_targets  # noqa: E402

# The SDF leaves the pad buffers empty, so their LVCMOS33 figures come from the Trellis database
# of speed grade 8 (PAD to PADDI and PADDO to PAD).
INPUT_BUFFER = (0.921, 0.970)
OUTPUT_BUFFER = (1.819, 2.193)

# Assumed board and device figures
BOARD_SKEW = 1.0
BOARD_DELAY = 1.0
HOST_SETUP = 10.0
SLOW_SLEW = 2.0

INPUTS = ("SPI_SCLK", "SPI_MOSI", "SPI_CS_N")
MISO = "SPI_MISO"

INTERFACE_ROWS = {
    "sclk_frequency": ("SCLK frequency", "max", "MHz"),
    "sclk_width": ("SCLK high time, SCLK low time", "min", "ns"),
    "cs_setup": ("CS_N fall to first SCLK rise", "min", "ns"),
    "cs_hold": ("last SCLK rise to CS_N rise", "min", "ns"),
    "cs_high": ("CS_N high between selects", "min", "ns"),
    "mosi_setup": ("MOSI setup before SCLK rise", "min", "ns"),
    "mosi_hold": ("MOSI hold after SCLK rise", "min", "ns"),
    "miso_held": ("MISO held after SCLK fall", "min", "ns"),
    "miso_valid": ("MISO valid after SCLK fall", "max", "ns"),
}


def corners(*texts):
    # Smallest minimum and largest maximum of the rise and fall triples, in ns
    low = high = None
    for text in texts:
        if text is None:
            continue
        values = text.strip("()").split(":")
        if len(values) != 3 or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in values):
            raise CheckError("delay %s is not min:typ:max" % text)
        low = float(values[0]) if low is None else min(low, float(values[0]))
        high = float(values[2]) if high is None else max(high, float(values[2]))
    return low / 1000.0, high / 1000.0


def read_sdf(path, keep):
    cell_re = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
    type_re = re.compile(r'^\s*\(CELLTYPE\s+"([^"]*)"\)')
    inter_re = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([^)]*\))(?:\s+(\([^)]*\)))?\)\s*$")
    iopath_re = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+(\([^)]*\))(?:\s+(\([^)]*\)))?\)\s*$")
    check_re = re.compile(r"^\s*\(SETUPHOLD\s+\((posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)"
                          r"\s+(\([^)]*\))\s+(\([^)]*\))\)\s*$")
    interconnect = []
    cell_types = {}
    iopaths = collections.defaultdict(list)
    checks = collections.defaultdict(list)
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
                source, sink = split_pin(source), split_pin(sink)
                if keep(source[0]) or keep(sink[0]):
                    interconnect.append((source, sink, corners(rise, fall)))
                continue
            match = type_re.match(line)
            if match:
                cell_type = match.group(1)
                continue
            match = cell_re.match(line)
            if match:
                cell = unescape(match.group(1).strip())
                if keep(cell):
                    cell_types[cell] = cell_type
                continue
            match = iopath_re.match(line)
            if match:
                start, end, rise, fall = match.groups()
                if keep(cell):
                    iopaths[cell].append((start, end, corners(rise, fall)))
                continue
            match = check_re.match(line)
            if match:
                _, data, _, clock, setup, hold = match.groups()
                if keep(cell):
                    checks[cell].append((data, clock, corners(setup)[1], corners(hold)[1]))
                continue
            if any(word in line for word in ("INTERCONNECT", "IOPATH", "SETUP", "HOLD", "RECOVERY", "REMOVAL")):
                raise CheckError("line %d of %s not understood: %s" % (lines, path, line.strip()))
    if not header:
        raise CheckError("%s is not an SDF file" % path)
    if depth != 0:
        raise CheckError("%s ends with %d open parentheses, it is cut short" % (path, depth))
    return interconnect, cell_types, iopaths, checks


def read_interface(path):
    # Take the simple tables of the SPI protocol section
    with open(path) as handle:
        lines = handle.read().splitlines()
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and re.fullmatch(r"-{3,}", lines[index + 1])]
    starts = [index for index in headings if lines[index].strip() == "SPI protocol"]
    if len(starts) != 1:
        raise CheckError("%s has %d SPI protocol sections, not one" % (path, len(starts)))
    ends = [index for index in headings if index > starts[0]] + [len(lines)]
    lines = lines[starts[0] + 2:ends[0]]

    rows = {}
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    for first, second, third in zip(borders, borders[1:], borders[2:]):
        spans = [match.span() for match in re.finditer(r"=+", lines[first])]
        if second != first + 2 or len(spans) != 3 or not lines[first + 1].startswith("Parameter "):
            continue
        for line in lines[second + 1:third]:
            cells = [line[begin:(end if number < len(spans) - 1 else None)].strip()
                     for number, (begin, end) in enumerate(spans)]
            rows[cells[0]] = {"min": cells[1], "max": cells[2]}

    figures = {}
    for key, (name, column, unit) in INTERFACE_ROWS.items():
        text = rows.get(name, {}).get(column, "")
        match = re.fullmatch(r"(\d+(?:\.\d+)?) %s" % unit, text)
        if not match:
            raise CheckError("%s: SPI row '%s' has no %s figure in %s" % (path, name, column, unit))
        figures[key] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--targets", default=os.path.join(ROOT, "flow", "timing_targets.txt"))
    parser.add_argument("--clock", default="clk_core", help="clock of the SPI port")
    parser.add_argument("--sync", default="host.spi.sync_pins", help="synchronizer of the SPI pins")
    parser.add_argument("--miso", default="host.spi.spi_miso", help="MISO register")
    args = parser.parse_args()

    try:
        return check(args)
    except (OSError, ValueError, CheckError) as error:
        print("spi_budget: FAIL cannot check: %s" % error)
        return 1


def check(args):
    problems = []

    def fail(message):
        problems.append(message)
        print("spi_budget: FAIL " + message)

    # Core clock and leaf skew
    targets = read_targets(args.targets)
    frequency = [value for kind, name, value in targets if kind == "clock" and name == args.clock]
    leaf = [value for kind, name, value in targets if kind == "skew" and name == "leaf"]
    if len(frequency) != 1 or len(leaf) != 1:
        raise CheckError("%s needs one clock line for %s and one leaf skew line" % (args.targets, args.clock))
    period = 1000.0 / frequency[0]
    leaf = leaf[0]
    print("spi_budget: %s at %.1f MHz (%.3f ns), leaf skew %.2f ns" % (args.clock, frequency[0], period, leaf))

    interface = read_interface(args.interface)
    print("spi_budget: interface figures from %s: %s" % (args.interface, ", ".join(
        "%s %g" % (INTERFACE_ROWS[key][0], value) for key, value in interface.items())))

    # Routed delays of the SPI cells
    print("spi_budget: reading %s" % args.sdf)
    pads = {name + "$tr_io" for name in INPUTS + (MISO,)}
    clock_buffer = "$gbuf$" + args.clock

    def keep(cell):
        if cell is None:
            raise CheckError("%s has a delay outside a cell" % args.sdf)
        return cell in pads or cell.startswith(args.sync + ".") or cell.startswith(args.miso)

    interconnect, cell_types, iopaths, checks = read_sdf(args.sdf, keep)
    print("spi_budget: %d interconnect arcs and %d cells of the SPI port" % (len(interconnect), len(cell_types)))

    def clock_of(cell):
        drivers = [source for source, sink, _ in interconnect if sink == (cell, "CLK")]
        if [driver[0] for driver in drivers] != [clock_buffer]:
            raise CheckError("%s/CLK is not driven by %s alone" % (cell, clock_buffer))

    # Pad to its first synchronizer flop
    arrival = {}
    window = (0.0, 0.0)
    for name in INPUTS:
        pad = name + "$tr_io"
        if cell_types.get(pad) != "TRELLIS_IO":
            raise CheckError("pad buffer %s is missing" % pad)
        sinks = [(sink, delay) for source, sink, delay in interconnect
                 if source == (pad, "O") and sink[0].startswith(args.sync + ".")]
        if len(sinks) != 1:
            raise CheckError("%s/O reaches %d flops of %s, not one" % (pad, len(sinks), args.sync))
        (flop, pin), route = sinks[0]
        if cell_types.get(flop) != "TRELLIS_FF":
            raise CheckError("%s/O drives %s, which is not a flip-flop" % (pad, flop))
        clock_of(flop)
        limits = [(setup, hold) for data, clock, setup, hold in checks.get(flop, ()) if data == pin and clock == "CLK"]
        if not limits:
            raise CheckError("%s has no setup and hold for %s" % (flop, pin))
        window = (max(window[0], max(item[0] for item in limits)), max(window[1], max(item[1] for item in limits)))
        arrival[name] = (INPUT_BUFFER[0] + route[0], INPUT_BUFFER[1] + route[1])
        print("spi_budget: %s to %s/%s, route %.3f to %.3f ns, with the input buffer %.3f to %.3f ns"
              % (name, flop, pin, route[0], route[1], arrival[name][0], arrival[name][1]))
    setup, hold = window
    flop_window = setup + hold
    print("spi_budget: synchronizer setup %.3f ns and hold %.3f ns" % (setup, hold))

    # MISO register to its pad
    pad = MISO + "$tr_io"
    if cell_types.get(pad) != "TRELLIS_IO":
        raise CheckError("pad buffer %s is missing" % pad)
    drivers = [(source, delay) for source, sink, delay in interconnect if sink == (pad, "I")]
    if len(drivers) != 1:
        raise CheckError("%s/I has %d drivers in the SDF, not one" % (pad, len(drivers)))
    (register, pin), miso_route = drivers[0]
    if not register.startswith(args.miso) or cell_types.get(register) != "TRELLIS_FF" or pin != "Q":
        raise CheckError("%s/I is driven by %s/%s, not by the Q of the MISO register %s"
                         % (pad, register, pin, args.miso))
    clock_of(register)
    clock_to_output = [delay for start, end, delay in iopaths.get(register, ()) if start == "CLK" and end == "Q"]
    if len(clock_to_output) != 1:
        raise CheckError("%s has %d clock to output delays, not one" % (register, len(clock_to_output)))
    clock_to_output = clock_to_output[0]
    print("spi_budget: %s/Q to %s, clock to output %.3f to %.3f ns, route %.3f to %.3f ns"
          % (register, MISO, clock_to_output[0], clock_to_output[1], miso_route[0], miso_route[1]))

    # Requirements at the FPGA pins
    sclk, mosi, cs_n = arrival["SPI_SCLK"], arrival["SPI_MOSI"], arrival["SPI_CS_N"]
    rows = [
        ("MOSI setup before SCLK rise", "mosi_setup",
         [mosi[1], -sclk[0], flop_window, leaf, BOARD_SKEW]),
        ("MOSI hold after SCLK rise", "mosi_hold",
         [period, sclk[1], -mosi[0], flop_window, leaf, BOARD_SKEW]),
        ("SCLK high time and low time", "sclk_width",
         [period, flop_window, sclk[1] - sclk[0], BOARD_SKEW]),
        ("CS_N fall to first SCLK rise", "cs_setup",
         [period, cs_n[1], -sclk[0], flop_window, leaf, BOARD_SKEW]),
        ("last SCLK rise to CS_N rise", "cs_hold",
         [period, sclk[1], -cs_n[0], flop_window, leaf, BOARD_SKEW]),
        ("CS_N high between selects", "cs_high",
         [period, flop_window, cs_n[1] - cs_n[0], BOARD_SKEW]),
    ]
    print()
    print("%-30s %-58s %7s %9s %7s" % ("Requirement at the FPGA pins", "Terms (ns)", "Needed", "Interface", "Margin"))
    for name, key, terms in rows:
        needed = sum(terms)
        text = ("%.3f" % terms[0]) + "".join(" %s %.3f" % ("-" if term < 0 else "+", abs(term)) for term in terms[1:])
        print("%-30s %-58s %7.3f %9.3f %7.3f" % (name, text, needed, interface[key], interface[key] - needed))
        if needed > interface[key]:
            fail("%s needs %.3f ns, more than the interface figure of %.3f ns" % (name, needed, interface[key]))

    # MISO valid after the falling SCLK edge
    half_period = 500.0 / interface["sclk_frequency"]
    miso_terms = [
        ("SCLK input buffer and route to the synchronizer", sclk[1]),
        ("wait for the first edge that samples SCLK low", period),
        ("two more core edges to the MISO register", 2 * period),
        ("leaf skew (assumed)", leaf),
        ("MISO register clock to output", clock_to_output[1]),
        ("route to the pad", miso_route[1]),
        ("LVCMOS33 output buffer", OUTPUT_BUFFER[1]),
        ("slow slew at 4 mA (assumed)", SLOW_SLEW),
    ]
    valid = sum(value for _, value in miso_terms)
    total = valid + BOARD_DELAY + HOST_SETUP
    margin = half_period - total
    print()
    print("%-52s %10s" % ("Term", "Value (ns)"))
    for name, value in miso_terms:
        print("%-52s %10.3f" % (name, value))
    print("%-52s %10.3f" % ("MISO valid at the FPGA pin", valid))
    print("%-52s %10.3f" % ("board delay and host setup (assumed)", BOARD_DELAY + HOST_SETUP))
    print("%-52s %10.3f" % ("total", total))
    print("%-52s %10.3f" % ("margin at %g MHz" % interface["sclk_frequency"], margin))
    if valid > interface["miso_valid"]:
        fail("MISO valid %.3f ns after the falling SCLK edge, later than the interface figure of %.3f ns"
             % (valid, interface["miso_valid"]))
    if margin < 0:
        fail("MISO margin at %g MHz is %.3f ns" % (interface["sclk_frequency"], margin))

    # Earliest MISO change
    earliest = sclk[0] - flop_window + 2 * period + clock_to_output[0] + miso_route[0] + OUTPUT_BUFFER[0]
    print()
    print("spi_budget: earliest MISO change %.3f - %.3f + %.3f + %.3f + %.3f + %.3f = %.3f ns, interface %.3f ns"
          % (sclk[0], flop_window, 2 * period, clock_to_output[0], miso_route[0], OUTPUT_BUFFER[0],
             earliest, interface["miso_held"]))
    if earliest < interface["miso_held"]:
        fail("MISO changes %.3f ns after the falling SCLK edge, earlier than the interface figure of %.3f ns"
             % (earliest, interface["miso_held"]))

    if problems:
        print("spi_budget: FAILED with %d problems" % len(problems))
        return 1
    print("spi_budget: PASS, smallest margin %.3f ns (%s)" % min(
        [(interface[key] - sum(terms), name) for name, key, terms in rows]
        + [(margin, "MISO at %g MHz" % interface["sclk_frequency"]),
           (interface["miso_valid"] - valid, "MISO valid"),
           (earliest - interface["miso_held"], "MISO held")]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
