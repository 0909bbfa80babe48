#!/usr/bin/env python3
# SPI budget check on planted faults
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHECK = os.path.join(ROOT, "tools", "spi_budget.py")
INTERFACE = os.path.join(ROOT, "doc", "interface.rst")

# Figures of the closing run in the SPI tables of the specification
REQUIREMENTS = {
    "MOSI setup before SCLK rise": 2.26,
    "MOSI hold after SCLK rise": 12.95,
    "SCLK high time and low time": 13.03,
    "CS_N fall to first SCLK rise": 12.38,
    "last SCLK rise to CS_N rise": 13.76,
    "CS_N high between selects": 12.91,
}
MISO_TERMS = {
    "MISO valid at the FPGA pin": 52.16,
    "margin at 6 MHz": 20.17,
}
EARLIEST = 36.74


def run(sdf, interface=INTERFACE):
    result = subprocess.run([sys.executable, CHECK, sdf, "--interface", interface],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def figures(output):
    # Needed figure of each requirement row, value of each MISO row
    found = {}
    for line in output.splitlines():
        fields = line.split()
        for name in REQUIREMENTS:
            if line.startswith(name + " "):
                found[name] = float(fields[-3])
        for name in MISO_TERMS:
            if line.startswith(name + " "):
                found[name] = float(fields[-1])
        match = re.match(r"spi_budget: earliest MISO change .* = (-?[\d.]+) ns", line)
        if match:
            found["earliest MISO change"] = float(match.group(1))
    return found


def plant(source, target, change):
    # Copy an SDF through change(line, instance), which returns the new line or None to drop it
    edited = 0
    instance = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = re.match(r"\s*\(INSTANCE\s*(.*?)\)\s*$", line)
            if match:
                instance = match.group(1)
            new = change(line, instance)
            if new != line:
                edited += 1
            if new is not None:
                writer.write(new)
    return edited


def raise_route(pad, delay):
    def change(line, instance):
        if not re.search(r"\(INTERCONNECT .*%s\\\$tr_io/" % pad, line):
            return line
        return re.sub(r"\((\d+):(\d+):(\d+)\)",
                      lambda match: "(%s)" % ":".join(str(int(value) + delay) for value in match.groups()), line)
    return change


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--sdf", help="routed SDF to plant into, instead of the small generated one")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    problems = []

    def expect(case, sdf, reason, interface=INTERFACE):
        code, output = run(sdf, interface)
        with open(os.path.join(args.build, case + ".txt"), "w") as handle:
            handle.write(output)
        failures = [line for line in output.splitlines() if line.startswith("spi_budget: FAIL")]
        print("selftest: %s: exit %d, %s" % (case, code, failures[0] if failures else "no failure line"))
        if reason is None and (code != 0 or failures):
            problems.append("%s should pass" % case)
        if reason is not None and (code != 1 or not any(reason in line for line in failures)):
            problems.append("%s should fail on '%s'" % (case, reason))
        return output

    # Make or take the good SDF
    if args.sdf:
        good = args.sdf
    else:
        good = os.path.join(args.build, "spi.sdf")
        subprocess.run([sys.executable, os.path.join(HERE, "make_sdf.py"), good], check=True)
    print("selftest: good SDF %s" % good)

    # Check the good SDF, and the closing-run figures on the small one
    output = expect("good", good, None)
    found = figures(output)
    if not args.sdf:
        expected = dict(REQUIREMENTS, **MISO_TERMS)
        expected["earliest MISO change"] = EARLIEST
        for name, value in expected.items():
            if name not in found or abs(found[name] - value) > 0.005:
                problems.append("%s is %s, not %.2f as in the specification" % (name, found.get(name), value))
        print("selftest: %d figures compared with the specification" % len(expected))
    margins = {}
    latest = None
    for line in output.splitlines():
        if line.startswith("MOSI setup before SCLK rise "):
            margins["mosi"] = float(line.split()[-1])
        match = re.match(r"spi_budget: interface figures .*MISO valid after SCLK fall ([\d.]+)", line)
        if match:
            latest = float(match.group(1))
        if line.startswith("MISO valid at the FPGA pin "):
            margins["miso"] = latest - float(line.split()[-1])
    if len(margins) != 2:
        problems.append("good case printed no MOSI setup or MISO valid row")
        margins = {"mosi": 10.0, "miso": 10.0}

    # Raise the MOSI route just past its setup budget
    planted = os.path.join(args.build, "mosi_late.sdf")
    delay = int((margins["mosi"] + 0.5) * 1000)
    if plant(good, planted, raise_route("SPI_MOSI", delay)) != 1:
        problems.append("MOSI route not found to raise")
    print("selftest: MOSI route raised by %d ps" % delay)
    expect("mosi_late", planted, "MOSI setup before SCLK rise")

    # Drop the CS_N pad route
    planted = os.path.join(args.build, "cs_n_missing.sdf")
    if plant(good, planted, lambda line, instance: None if "(INTERCONNECT SPI_CS_N\\$tr_io/O" in line else line) != 1:
        problems.append("CS_N route not found to remove")
    expect("cs_n_missing", planted, "SPI_CS_N")

    # Raise the MISO route past the valid time
    planted = os.path.join(args.build, "miso_late.sdf")
    delay = int((margins["miso"] + 0.5) * 1000)
    if plant(good, planted, raise_route("SPI_MISO", delay)) != 1:
        problems.append("MISO route not found to raise")
    print("selftest: MISO route raised by %d ps" % delay)
    expect("miso_late", planted, "MISO valid")

    # Drop the clock to output delay of the MISO register
    planted = os.path.join(args.build, "miso_delay_missing.sdf")
    if plant(good, planted, lambda line, instance: None if instance == "host.spi.spi_miso_TRELLIS_FF_Q"
             and "(IOPATH CLK Q" in line else line) != 1:
        problems.append("MISO clock to output delay not found to remove")
    expect("miso_delay_missing", planted, "clock to output")

    # Cut the file short
    planted = os.path.join(args.build, "cut.sdf")
    with open(good) as reader, open(planted, "w") as writer:
        for number, line in enumerate(reader):
            if number > 20 and "(CELL" in line:
                break
            writer.write(line)
    expect("cut", planted, "cut short")

    # Drop a row of the interface table
    interface = os.path.join(args.build, "interface.rst")
    with open(INTERFACE) as reader, open(interface, "w") as writer:
        writer.writelines(line for line in reader if not line.startswith("MOSI hold after SCLK rise "))
    expect("interface_row_missing", good, "MOSI hold after SCLK rise", interface)

    # Remove the large copies
    if args.sdf:
        for name in ("mosi_late", "cs_n_missing", "miso_late", "miso_delay_missing", "cut"):
            os.remove(os.path.join(args.build, name + ".sdf"))

    for problem in problems:
        print("selftest: FAIL " + problem)
    if problems:
        print("selftest: FAILED with %d problems" % len(problems))
        return 1
    print("selftest: PASS, the check passes the good SDF and fails every planted fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
