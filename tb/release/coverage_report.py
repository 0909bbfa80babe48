#!/usr/bin/env python3
"""Line coverage of the RTL from the lcov file of verilator_coverage"""

import argparse
import glob
import os
import subprocess
import sys


def read_info(path):
    """Return {source file: {line: count}} from an lcov file, failing on any unknown record."""
    files = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            tag, _, value = line.partition(":")
            if line == "end_of_record":
                current = None
            elif tag == "SF":
                current = files.setdefault(os.path.normpath(value), {})
            elif tag == "DA" and current is not None:
                fields = value.split(",")
                line_number, count = int(fields[0]), int(fields[1])
                current[line_number] = max(current.get(line_number, 0), count)
            elif tag in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
                continue
            else:
                raise ValueError(f"{path}:{number}: unexpected record '{line}'")
    return files


def rtl_sources(root):
    """Verilog files under rtl/, the committed ones where the tree is a git checkout."""
    try:
        listed = subprocess.run(["git", "-C", root, "ls-files", "rtl/*.v"], capture_output=True, text=True,
                                check=True).stdout.split()
        return [os.path.join(root, path) for path in listed]
    except (OSError, subprocess.CalledProcessError):
        return glob.glob(os.path.join(root, "rtl", "**", "*.v"), recursive=True)


def line_ranges(lines):
    """Write sorted line numbers as ranges, 3-5, 9."""
    ranges = []
    for line in lines:
        if ranges and line == ranges[-1][1] + 1:
            ranges[-1][1] = line
        else:
            ranges.append([line, line])
    return ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in ranges)


def relative(path, root):
    absolute = path if os.path.isabs(path) else os.path.join(root, path)
    return os.path.relpath(os.path.normpath(absolute), root)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--files", required=True, help="design file list of pdet_top")
    parser.add_argument("--logs", nargs="*", default=[], help="case logs, for their verdicts")
    parser.add_argument("--minimum", type=float, required=True, help="least total line coverage, percent")
    parser.add_argument("--uncovered", help="file for the uncovered lines of each RTL file, with their text")
    args = parser.parse_args()

    try:
        raw = read_info(args.info)
    except (OSError, ValueError) as error:
        print(f"coverage: FAILED, {error}")
        return 1
    coverage = {}
    for path, lines in raw.items():
        merged = coverage.setdefault(relative(path, args.root), {})
        for line, count in lines.items():
            merged[line] = max(merged.get(line, 0), count)

    with open(args.files) as handle:
        design = [relative(line.strip(), args.root) for line in handle
                  if line.strip() and not line.startswith("#")]
    on_disk = sorted(relative(path, args.root) for path in rtl_sources(args.root))

    # Headers that the design includes count as its own lines
    design += sorted(path for path in coverage if path.startswith("rtl/") and path.endswith(".vh"))

    # Case verdicts, for the record
    for log in args.logs:
        with open(log) as handle:
            verdicts = [line.strip() for line in handle if line.startswith("tb: ") and
                        (line.rstrip().endswith(": PASS") or line.rstrip().endswith(": FAIL"))]
        verdict = verdicts[-1] if verdicts else "no verdict, the run did not finish"
        print(f"coverage: {os.path.basename(log)}: {verdict}")

    # Per file, the RTL of pdet_top only
    failed = False
    total_lines = 0
    total_hit = 0
    print(f"coverage: {'file':<40} {'lines':>7} {'hit':>7} {'percent':>8}")
    for path in design:
        lines = coverage.get(path, {})
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        figure = f"{100.0 * hit / len(lines):7.1f}%" if lines else "no line points"
        print(f"coverage: {path:<40} {len(lines):>7} {hit:>7} {figure:>8}")

    # Uncovered lines with their text
    if args.uncovered:
        with open(args.uncovered, "w") as listing:
            for path in design:
                missed = sorted(line for line, count in coverage.get(path, {}).items() if count == 0)
                if not missed:
                    continue
                listing.write(f"{path}: {len(missed)} lines, {line_ranges(missed)}\n")
                try:
                    with open(os.path.join(args.root, path)) as handle:
                        text = handle.read().splitlines()
                except OSError:
                    text = []
                for line in missed:
                    source = text[line - 1].rstrip() if line <= len(text) else ""
                    listing.write(f"  {line:5d}: {source}\n")
        print(f"coverage: uncovered lines are listed in {args.uncovered}")

    # What is left out, and RTL that the design does not contain
    excluded = sorted(path for path in coverage if path not in design)
    for path in excluded:
        if path.startswith("rtl/"):
            print(f"coverage: FAILED, {path} has line points but is not in {args.files}")
            failed = True
        else:
            print(f"coverage: excluded, not design RTL: {path} ({len(coverage[path])} lines)")
    outside = [path for path in on_disk if path not in design]
    for path in outside:
        print(f"coverage: FAILED, {path} is not part of pdet_top, so none of its lines is covered")
        failed = True

    if total_lines == 0:
        print("coverage: FAILED, no RTL line was measured")
        return 1
    percent = 100.0 * total_hit / total_lines
    print(f"coverage: total {total_hit} of {total_lines} RTL lines, {percent:.1f}% "
          f"(at least {args.minimum:.0f}% needed)")
    if percent < args.minimum:
        print(f"coverage: FAILED, {percent:.1f}% is below {args.minimum:.0f}%")
        failed = True
    print("coverage: FAILED" if failed else "coverage: passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
