#!/usr/bin/env python3
"""Pin and bank plan of pdet_top on the LFE5U-85F in CABGA554.

This script wrote constraints/pdet.lpf and constraints/pinmap.frozen once, at
the pin freeze. The board is in layout on that pinout, so the script is kept
as the record of how each site was chosen and must not be rerun to change a
pin. It refuses to overwrite the committed files. Use --out-dir to write a
fresh copy elsewhere and compare it with the frozen one.
"""
import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANK_IO_TYPE = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33", 3: "LVCMOS33",
                4: "LVCMOS33", 6: "LVCMOS18", 7: "LVCMOS18"}

# Output drive by signal class: (DRIVE mA, SLEWRATE)
DRIVE_FAST = ("8", "FAST")
DRIVE_SLOW = ("4", "SLOW")

# Trellis sets DRIVE only on 3.3 V banks, so 1.8 V outputs carry SLEWRATE alone
# and keep the default drive strength.
DRIVE_BANKS = (0, 1, 2, 3, 4)

CLOCK_PORTS = [("REF_CLK", 25), ("CAM0_PCLK", 75), ("CAM1_PCLK", 75)]
CLOCK_NETS = [("clk_core", 90), ("clk_sdram", 125), ("clk_capture", 125)]


def bus(name, width, start=0):
    return ["%s[%d]" % (name, i) for i in range(start, start + width)]


def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = []
    for site, loc in database["packages"][PACKAGE].items():
        meta = metadata[(loc["row"], loc["col"], loc["pio"])]
        pins.append({"site": site, "bank": meta["bank"], "row": loc["row"],
                     "col": loc["col"], "pio": loc["pio"],
                     "function": meta.get("function", "")})
    return pins


def edge_order(pins, bank, descending=False):
    """Pins of one bank in order along the die edge."""
    chosen = [p for p in pins if p["bank"] == bank]
    if bank in (2, 3, 6, 7):
        key = lambda p: (p["row"], p["pio"])
    else:
        key = lambda p: (p["col"], p["pio"])
    return sorted(chosen, key=key, reverse=descending)


def by_function(pins, function):
    found = [p for p in pins if p["function"] == function]
    if len(found) != 1:
        sys.exit("pin_plan: no unique pin with function %s" % function)
    return found[0]


class Plan:
    def __init__(self):
        self.entries = []
        self.used = set()
        self.notes = []

    def place(self, port, pin, direction, drive=None):
        if pin["site"] in self.used:
            sys.exit("pin_plan: site %s used twice" % pin["site"])
        self.used.add(pin["site"])
        self.entries.append({"port": port, "site": pin["site"], "bank": pin["bank"],
                             "io_type": BANK_IO_TYPE[pin["bank"]],
                             "direction": direction, "drive": drive,
                             "function": pin["function"]})

    def place_list(self, ports, pins, direction, drive=None):
        free = [p for p in pins if p["site"] not in self.used]
        if len(free) < len(ports):
            sys.exit("pin_plan: %d ports but %d free pins" % (len(ports), len(free)))
        for port, pin in zip(ports, free):
            self.place(port, pin, direction, drive)


def plan_camera(plan, pins, index, bank):
    prefix = "CAM%d_" % index
    clock = by_function(pins, "PCLKT%d_0" % bank)
    plan.place(prefix + "PCLK", clock, "input")

    # Order the rest by distance from the clock pin, so the bus sits around it
    rest = sorted((p for p in pins if p["bank"] == bank and p is not clock),
                  key=lambda p: (abs(p["row"] - clock["row"]), p["row"], p["pio"]))
    inputs = [prefix + "HSYNC", prefix + "VSYNC", prefix + "DE"] + bus(prefix + "D", 16)
    plan.place_list(inputs, rest, "input")
    plan.place_list([prefix + "RESET_N", prefix + "PWDN"], rest, "output", DRIVE_SLOW)


def plan_sdram_data(plan, pins):
    right = edge_order(pins, 2) + edge_order(pins, 3)
    lanes = []
    for lane in range(8):
        lanes.append(bus("SDRAM_DQ", 8, 8 * lane) + ["SDRAM_DQM[%d]" % lane])
    device0 = [port for lane in lanes[:4] for port in lane]
    device1 = [port for lane in lanes[4:] for port in lane]

    # Fill device 0 from the top of bank 2 and device 1 from the bottom of bank 3
    for port, pin in zip(device0, right[:len(device0)]):
        plan.place(port, pin, "inout" if "DQ[" in port else "output", DRIVE_FAST)
    tail = right[len(right) - len(device1):]
    for port, pin in zip(device1, tail):
        plan.place(port, pin, "inout" if "DQ[" in port else "output", DRIVE_FAST)
    plan.notes.append(
        "Bank 2 has 32 pins and SDRAM device 0 needs 36, so device 0 continues "
        "into the top tile of bank 3 (row 47) and device 1 takes the bottom 36 "
        "pins of bank 3. The 8 pins of rows 50 and 53 stay free between them.")


def plan_top(plan, pins):
    bank1 = edge_order(pins, 1, descending=True)
    reference = by_function(pins, "URC_GPLL1T_IN")
    plan.place("REF_CLK", reference, "input")

    # Keep the complement of the clock input free
    plan.used.add(by_function(pins, "URC_GPLL1C_IN")["site"])

    plan.place_list(bus("SDRAM_CLK", 2), bank1, "output", DRIVE_FAST)
    command = ["SDRAM_CKE", "SDRAM_CS_N", "SDRAM_RAS_N", "SDRAM_CAS_N", "SDRAM_WE_N"]
    command += bus("SDRAM_BA", 2) + bus("SDRAM_A", 13)
    plan.place_list(command, bank1, "output", DRIVE_FAST)

    # Place video 0, then the first half of video 1, along bank 0 from the left
    bank0 = edge_order(pins, 0)
    video0 = ["VID0_PCLK"] + bus("VID0_D", 16) + ["VID0_HSYNC", "VID0_VSYNC", "VID0_DE"]
    plan.place_list(video0, bank0, "output", DRIVE_FAST)
    video1 = ["VID1_PCLK", "VID1_HSYNC", "VID1_VSYNC", "VID1_DE"] + bus("VID1_D", 8)
    plan.place_list(video1, bank0, "output", DRIVE_FAST)

    # Continue video 1 at the left end of bank 1, next to bank 0
    plan.place_list(bus("VID1_D", 8, 8), edge_order(pins, 1), "output", DRIVE_FAST)


def plan_bottom(plan, pins):
    bank4 = edge_order(pins, 4)
    plan.place_list(["SPI_SCLK", "SPI_CS_N", "SPI_MOSI"], bank4, "input")
    plan.place_list(["SPI_MISO", "HOST_IRQ_N"], bank4, "output", DRIVE_SLOW)
    plan.place_list(["HOST_RESET_N"], bank4, "input")
    plan.place_list(bus("LED", 2), bank4, "output", DRIVE_SLOW)


def write_lpf(plan, path):
    lines = ["# Generated once by tools/pin_plan.py from the Trellis database",
             "# (LFE5U-85F, %s). Frozen with the board pinout, do not edit." % PACKAGE,
             "", "# Clocks"]
    for port, mhz in CLOCK_PORTS:
        lines.append('FREQUENCY PORT "%s" %d MHZ;' % (port, mhz))
    for net, mhz in CLOCK_NETS:
        lines.append('FREQUENCY NET "%s" %d MHZ;' % (net, mhz))

    groups = [("Reference clock", ("REF_CLK",)),
              ("Camera 0, bank 7", ("CAM0_",)),
              ("Camera 1, bank 6", ("CAM1_",)),
              ("SDRAM data, banks 2 and 3", ("SDRAM_DQ",)),
              ("SDRAM clock, command and address, bank 1",
               ("SDRAM_CLK", "SDRAM_CKE", "SDRAM_CS_N", "SDRAM_RAS_N", "SDRAM_CAS_N",
                "SDRAM_WE_N", "SDRAM_BA", "SDRAM_A[")),
              ("Video out 0, bank 0", ("VID0_",)),
              ("Video out 1, banks 0 and 1", ("VID1_",)),
              ("Host port and status, bank 4", ("SPI_", "HOST_", "LED"))]
    done = set()
    for title, prefixes in groups:
        lines += ["", "# " + title]
        for entry in plan.entries:
            if entry["port"] in done or not entry["port"].startswith(prefixes):
                continue
            done.add(entry["port"])
            settings = "IO_TYPE=%s" % entry["io_type"]
            if entry["drive"] and entry["bank"] in DRIVE_BANKS:
                settings += " DRIVE=%s SLEWRATE=%s" % entry["drive"]
            elif entry["drive"]:
                settings += " SLEWRATE=%s" % entry["drive"][1]
            lines.append('LOCATE COMP "%s" SITE "%s";' % (entry["port"], entry["site"]))
            lines.append('IOBUF PORT "%s" %s;' % (entry["port"], settings))
    if len(done) != len(plan.entries):
        sys.exit("pin_plan: ports left out of the LPF groups")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_frozen(plan, path):
    lines = ["# Generated once by tools/pin_plan.py from the Trellis database",
             "# (LFE5U-85F, %s). Frozen with the board pinout, do not edit." % PACKAGE,
             "# port site bank io_type"]
    def natural(entry):
        name, _, index = entry["port"].rstrip("]").partition("[")
        return (entry["bank"], name, int(index) if index else -1)

    for entry in sorted(plan.entries, key=natural):
        lines.append("%-16s %-5s %d %s" % (entry["port"], entry["site"],
                                           entry["bank"], entry["io_type"]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--out-dir", default=os.path.join(ROOT, "constraints"))
    args = parser.parse_args()

    lpf = os.path.join(args.out_dir, "pdet.lpf")
    frozen = os.path.join(args.out_dir, "pinmap.frozen")
    for path in (lpf, frozen):
        if os.path.exists(path):
            sys.exit("pin_plan: %s exists and the pin map is frozen, "
                     "write to another --out-dir" % path)

    print("pin_plan: reading %s" % args.database)
    pins = load_pins(args.database)
    plan = Plan()

    # Leave the configuration bank out
    plan.used.update(p["site"] for p in pins if p["bank"] == 8)

    plan_camera(plan, pins, 0, 7)
    plan_camera(plan, pins, 1, 6)
    plan_sdram_data(plan, pins)
    plan_top(plan, pins)
    plan_bottom(plan, pins)

    counts = {}
    for entry in plan.entries:
        counts[entry["bank"]] = counts.get(entry["bank"], 0) + 1
    for bank in sorted(counts):
        total = sum(1 for p in pins if p["bank"] == bank)
        print("pin_plan: bank %d uses %d of %d pins" % (bank, counts[bank], total))
    for note in plan.notes:
        print("pin_plan: note: " + note)

    os.makedirs(args.out_dir, exist_ok=True)
    write_lpf(plan, lpf)
    write_frozen(plan, frozen)
    print("pin_plan: wrote %d ports to %s and %s" % (len(plan.entries), lpf, frozen))


if __name__ == "__main__":
    main()
