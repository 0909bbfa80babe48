#!/usr/bin/env python3
"""Pin check on the frozen LPF and on broken copies of it."""
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LPF = os.path.join(ROOT, "constraints", "pdet.lpf")
FROZEN = os.path.join(ROOT, "constraints", "pinmap.frozen")
TOP = os.path.join(ROOT, "rtl", "top", "pdet_top.v")
PINCHECK = os.path.join(ROOT, "tools", "pincheck.py")
PIN_PLAN = os.path.join(ROOT, "tools", "pin_plan.py")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def substitute(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise RuntimeError("pattern %r not found" % pattern)
    return changed


def run_pincheck(lpf, verilog=TOP):
    result = subprocess.run([sys.executable, PINCHECK, "--lpf", lpf, "--verilog", verilog],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    build = os.path.join(ROOT, "build", "flow")
    os.makedirs(build, exist_ok=True)
    workdir = tempfile.mkdtemp(prefix="pins_test.", dir=build)
    original = read(LPF)

    # Each case: name, LPF text, Verilog path, expected exit, text the report must contain
    cases = []
    cases.append(("frozen LPF passes", original, TOP, 0, "pincheck: PASS"))
    cases.append(("moved pin", substitute(original, r'^(LOCATE COMP "CAM0_D\[3\]" SITE )"M4"', r'\1"C4"'),
                  TOP, 1, "CAM0_D[3]: moved from M4 to C4"))
    swapped = substitute(original, r'^(LOCATE COMP "SDRAM_DQ\[0\]" SITE )"C25"', r'\1"SWAP"')
    swapped = substitute(swapped, r'^(LOCATE COMP "SDRAM_DQ\[1\]" SITE )"C26"', r'\1"C25"')
    swapped = swapped.replace('"SWAP"', '"C26"')
    cases.append(("swapped pins", swapped, TOP, 1, "SDRAM_DQ[1]: moved from C26 to C25"))
    cases.append(("missing pin", substitute(original, r'^LOCATE COMP "LED\[1\]".*\n', ""),
                  TOP, 1, "LED[1]: missing from the LPF"))
    cases.append(("extra pin", original + 'LOCATE COMP "SPARE" SITE "AB26";\n',
                  TOP, 1, "SPARE: extra pin AB26"))
    cases.append(("re-typed pin", substitute(original, r'^(IOBUF PORT "CAM1_DE" IO_TYPE=)LVCMOS18', r'\1LVCMOS33'),
                  TOP, 1, "CAM1_DE: re-typed from LVCMOS18 to LVCMOS33"))
    cases.append(("pin without IO_TYPE", substitute(original, r'^IOBUF PORT "SPI_MOSI".*\n', ""),
                  TOP, 1, "SPI_MOSI: no IO_TYPE"))
    cases.append(("unparsable line", original + 'LOCATE COMP "VID0_DE" SITE C9\n',
                  TOP, 1, "cannot parse"))
    cases.append(("clock without frequency", substitute(original, r'^FREQUENCY PORT "CAM1_PCLK".*\n', ""),
                  TOP, 1, "CAM1_PCLK: clock input"))
    cases.append(("output without slew rate",
                  substitute(original, r'^(IOBUF PORT "SDRAM_CKE" IO_TYPE=LVCMOS33 DRIVE=8) SLEWRATE=FAST', r'\1'),
                  TOP, 1, "SDRAM_CKE: output without SLEWRATE"))

    # A top level that grew a port the board does not have
    grown = os.path.join(workdir, "pdet_top_grown.v")
    write(grown, substitute(read(TOP), r"^(\s*input  wire        HOST_RESET_N,)$",
                            r"\1\n    input  wire        SPARE_IN,"))
    cases.append(("port without pin", original, grown, 1, "SPARE_IN: top-level port without a pin"))

    passed = failed = 0
    for index, (name, text, verilog, expected, needle) in enumerate(cases):
        lpf = os.path.join(workdir, "case%02d.lpf" % index)
        write(lpf, text)
        code, output = run_pincheck(lpf, verilog)
        good = code == expected and needle in output
        print("test_pincheck: %-26s exit %d, expected %d: %s" % (name, code, expected,
                                                                "ok" if good else "WRONG"))
        if not good:
            print(output)
        passed += good
        failed += not good

    # The generator still reproduces the frozen files exactly
    fresh = os.path.join(workdir, "fresh")
    result = subprocess.run([sys.executable, PIN_PLAN, "--out-dir", fresh],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    same = result.returncode == 0 and all(
        read(os.path.join(fresh, name)) == read(path)
        for name, path in (("pdet.lpf", LPF), ("pinmap.frozen", FROZEN)))
    print("test_pincheck: %-26s %s" % ("generator reproduces map", "ok" if same else "WRONG"))
    if not same:
        print(result.stdout)
    passed += same
    failed += not same

    # The generator refuses to overwrite the frozen files
    result = subprocess.run([sys.executable, PIN_PLAN], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    refused = result.returncode != 0 and "frozen" in result.stdout
    print("test_pincheck: %-26s %s" % ("generator keeps freeze", "ok" if refused else "WRONG"))
    passed += refused
    failed += not refused

    shutil.rmtree(workdir)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
