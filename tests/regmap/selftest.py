#!/usr/bin/env python3
# Register map check on planted faults
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHECK = os.path.join(ROOT, "tools", "regmap_check.py")
SOURCES = {
    "interface": os.path.join(ROOT, "doc", "interface.rst"),
    "header": os.path.join(ROOT, "tb", "top", "host_map.h"),
    "regs": os.path.join(ROOT, "rtl", "host", "host_regs.v"),
    "mailbox": os.path.join(ROOT, "rtl", "host", "mailbox.v"),
}

# Planted copies: file, text replaced, replacement and a text that a FAIL line must contain
PLANTS = [
    ("guide moves IRQ_ENABLE", "interface",
     "   * - 0x0013\n     - ``IRQ_ENABLE``", "   * - 0x0016\n     - ``IRQ_ENABLE``", "IRQ_ENABLE"),
    ("header loses kCloseTimer", "header",
     "constexpr uint16_t kCloseTimer = 0x1c;", "", "kCloseTimer missing"),
    ("camera read label of CLOSE_STATUS moved", "regs",
     "6'h1a: camera_byte", "6'h1b: camera_byte", "CLOSE_STATUS"),
    ("write label of TABLE_INDEX high byte moved", "regs",
     "8'h21: table_index", "8'h22: table_index", "TABLE_INDEX"),
    ("header byte label of DRAWN moved", "mailbox",
     "4'd7:  header_byte", "4'd14: header_byte", "DRAWN"),
    ("newest list of camera 1 decoded at 0x0C00", "regs",
     "bus_addr[11:10] == 2'd2", "bus_addr[11:10] == 2'd3", "newest lists"),
    ("read label in a form the check cannot read", "regs",
     "8'h13: register_byte", "8'd19: register_byte", "cannot check"),
]


def run(paths):
    command = [sys.executable, CHECK] + ["--%s=%s" % (name, path) for name, path in sorted(paths.items())]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    shutil.rmtree(args.build, ignore_errors=True)
    os.makedirs(args.build)
    misses = []

    # Run the check on the committed files
    print("regmap-selftest: committed files")
    code, output = run(SOURCES)
    print("".join("    " + line + "\n" for line in output.splitlines()[-2:]), end="")
    if code != 0 or not output.splitlines()[-1].startswith("regmap: passed"):
        misses.append("committed files: exit %d" % code)

    # Run it on each planted copy
    for title, key, old, new, expected in PLANTS:
        folder = os.path.join(args.build, title.replace(" ", "_"))
        os.makedirs(folder)
        with open(SOURCES[key]) as reader:
            text = reader.read()
        if text.count(old) != 1:
            misses.append("%s: the planted text occurs %d times" % (title, text.count(old)))
            print("regmap-selftest: FAIL %s, cannot plant" % title)
            continue
        paths = dict(SOURCES)
        paths[key] = os.path.join(folder, os.path.basename(SOURCES[key]))
        with open(paths[key], "w") as writer:
            writer.write(text.replace(old, new))
        code, output = run(paths)
        with open(os.path.join(folder, "regmap.txt"), "w") as writer:
            writer.write(output)
        caught = [line for line in output.splitlines() if line.startswith("regmap: FAIL") and expected in line]
        print("regmap-selftest: %s: exit %d, %d matching FAIL lines" % (title, code, len(caught)))
        for line in caught[:2]:
            print("    " + line)
        if code != 1 or not caught:
            misses.append("%s: not caught" % title)

    # Run it with a missing file
    paths = dict(SOURCES)
    paths["mailbox"] = os.path.join(args.build, "missing", "mailbox.v")
    code, output = run(paths)
    print("regmap-selftest: missing mailbox.v: exit %d" % code)
    if code != 1 or "regmap: FAIL cannot check" not in output:
        misses.append("missing file: not caught")

    if misses:
        for miss in misses:
            print("regmap-selftest: FAIL " + miss)
        return 1
    print("regmap-selftest: passed, the committed files agree and %d broken copies fail" % (len(PLANTS) + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
