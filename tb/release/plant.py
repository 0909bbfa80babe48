#!/usr/bin/env python3
"""Copy the design file list with one line removed from one file"""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, help="design file list, one path a line")
    parser.add_argument("--file", required=True, help="the file to change")
    parser.add_argument("--drop", required=True, help="the line to remove, without indentation")
    parser.add_argument("--out", required=True, help="folder for the changed file and the new list")
    args = parser.parse_args()

    with open(args.files) as handle:
        sources = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if args.file not in sources:
        print(f"plant: FAILED, {args.file} is not in {args.files}, so the fault cannot be planted")
        return 1

    with open(args.file) as handle:
        lines = handle.read().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if line.strip() == args.drop]
    if len(hits) != 1:
        print(f"plant: FAILED, '{args.drop}' occurs {len(hits)} times in {args.file}, expected once")
        return 1

    os.makedirs(args.out, exist_ok=True)
    changed = os.path.join(args.out, os.path.basename(args.file))
    with open(changed, "w") as handle:
        handle.writelines(lines[:hits[0]] + lines[hits[0] + 1:])
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for source in sources:
            handle.write((changed if source == args.file else source) + "\n")
    print(f"plant: removed '{args.drop}' at {args.file}:{hits[0] + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
