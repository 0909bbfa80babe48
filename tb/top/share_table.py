#!/usr/bin/env python3
"""Table of the engine share of the share cases at many camera offsets.

Reads the log of each named case, written by run_cases.py, and prints one row a case. For
deep-share-X: camera 1's offset X, the windows that each camera scored in frames 1 to 3, camera 0's
share, and the windows admitted for each camera in every frame the log lists. For return-share-X
and return-share-early-X: the offset, and camera 0's share of the windows given and of those scored
over the frames that the case counts. Fails when a log is missing or lacks a figure, or when a share
lies outside 45 to 55% and the case's check is not in the known-miss list.
"""
import argparse
import os
import re
import sys

DEEP = re.compile(r"frames 1 to 3: camera 0 scored (\d+) windows, camera 1 (\d+) \(([\d.]+)% to camera 0\)")
RETURN = re.compile(r"camera 0 (was given|scored) (\d+) windows, camera 1 (\d+) \(([\d.]+)% to camera 0\)")
FRAME = re.compile(r"^tb:\s+frame (\d+): camera 1 last line [^,]+, windows (\d+) and (\d+) admitted")
CASE = re.compile(r"^(deep-share|return-share|return-share-early)-(\d+(?:\.\d+)?)$")
LOW, HIGH = 45.0, 55.0
CHECK = {"deep-share": "engine share", "return-share": "return share", "return-share-early": "return share"}


def read_known_misses(path):
    """Return {case: {check: reason}} from the known-miss list, failing on a line it cannot read."""
    misses = {}
    if not path:
        return misses
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 3 or not all(fields):
                sys.exit(f"share: FAIL, cannot read line {number} of {path}")
            misses.setdefault(fields[0], {})[fields[1]] = fields[2]
    return misses


def read_case(logs, case):
    """Return a row (kind, offset ms, [(what, camera 0, camera 1, share %)], frames, case) or an error text."""
    match = CASE.match(case)
    if not match:
        return f"{case}: not a deep-share-X, return-share-X or return-share-early-X case"
    kind = match.group(1)
    path = os.path.join(logs, case + ".log")
    if not os.path.exists(path):
        return f"{case}: no log {path}"
    shares = {}
    frames = []
    with open(path) as log:
        for line in log:
            if kind == "deep-share":
                found = DEEP.search(line)
                if found:
                    shares["scored"] = (int(found.group(1)), int(found.group(2)), float(found.group(3)))
            else:
                # The figure is printed as progress and again in a failure text; the first counts
                found = RETURN.search(line)
                if found and found.group(1) not in shares:
                    shares[found.group(1)] = (int(found.group(2)), int(found.group(3)), float(found.group(4)))
            found = FRAME.match(line)
            if found:
                frames.append((int(found.group(2)), int(found.group(3))))
    wanted = ["scored"] if kind == "deep-share" else ["was given", "scored"]
    missing = [what for what in wanted if what not in shares]
    if missing:
        return f"{case}: no '{missing[0]}' share line in {path}"
    if kind == "deep-share" and not frames:
        return f"{case}: no per-frame window line in {path}"
    return (kind, float(match.group(2)), [(what,) + shares[what] for what in wanted], frames, case)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--logs", required=True, help="folder of the case logs")
    parser.add_argument("--known-misses", default="", help="listed misses: case | check | reason")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    known = read_known_misses(args.known_misses)

    rows = []
    errors = []
    for case in args.cases:
        result = read_case(args.logs, case)
        if isinstance(result, str):
            errors.append(result)
        else:
            rows.append(result)

    print("share: case                offset ms  figure      camera 0  camera 1  camera 0 share  "
          "admitted per frame (camera 0/camera 1)")
    outside = 0
    listed = 0
    shares = []
    for kind, offset, figures, frames, case in sorted(rows):
        per_frame = " ".join(f"{a}/{b}" for a, b in frames) if kind == "deep-share" else ""
        miss = CHECK[kind] in known.get(case, {})
        case_outside = False
        for what, count0, count1, share in figures:
            verdict = ""
            if not LOW <= share <= HIGH:
                case_outside = True
                verdict = "  OUTSIDE 45 to 55%, listed miss" if miss else "  OUTSIDE 45 to 55%"
                listed += miss
                outside += not miss
            shares.append(share)
            print(f"share: {kind:18s}  {offset:9.3f}  {what:10s}  {count0:8d}  {count1:8d}  {share:13.1f}%  "
                  f"{per_frame}{verdict}")
        if miss and not case_outside:
            print(f"share: {case}: listed miss '{CHECK[kind]}' no longer fails; remove it from the list")
    for error in errors:
        print(f"share: FAIL {error}")
    if shares:
        print(f"share: {len(rows)} cases, {len(shares)} figures, camera 0's share {min(shares):.1f} to "
              f"{max(shares):.1f}%, {outside + listed} outside 45 to 55% ({listed} of them listed misses)")
    if errors or outside or not rows:
        print("share: FAIL")
        return 1
    print("share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
