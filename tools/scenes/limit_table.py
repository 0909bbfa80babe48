#!/usr/bin/env python3
"""Tree table at the budget limit"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

DISABLED = -65536
FRAME_ROW = re.compile(r"^camera (\d) frame (\d+): ([0-9.]+) trees/window")


def read_table(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if len(line) != 36:
                sys.exit(f"limit_table: {path}:{number} is not a 36-digit record")
            records.append(int(line, 16))
    if len(records) != 2048:
        sys.exit(f"limit_table: {path} holds {len(records)} records, expected 2048")
    return records


def read_threshold(path, name):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == name:
                return int(fields[1])
    sys.exit(f"limit_table: {path} gives no threshold for {name}")


# Lower every enabled cascade threshold (bits 143:127, signed) by the same amount
def lowered(records, offset):
    out = []
    for record in records:
        cascade = (record >> 127) & 0x1FFFF
        if cascade & 0x10000:
            cascade -= 0x20000
        if cascade != DISABLED:
            cascade = max(DISABLED + 1, cascade - offset)
        record = (record & ((1 << 127) - 1)) | ((cascade & 0x1FFFF) << 127)
        out.append(record)
    return out


def write_table(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write(f"{record:036x}\n")


# Trees a window of every frame, as the model counts them, one model process a camera
def measure(model, table, threshold, videos, frames, work):
    processes = []
    for camera, video in enumerate(videos):
        out = os.path.join(work, f"cam{camera}")
        command = [model, "--table", table, "--threshold", str(threshold), "--dumps", "none",
                   "--frames", str(frames), "--out", out, video]
        processes.append(subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True))
    counts = {}
    for camera, process in enumerate(processes):
        text, _ = process.communicate()
        if process.returncode != 0:
            sys.exit(f"limit_table: the model failed on {videos[camera]}:\n{text}")
        for line in text.splitlines():
            row = FRAME_ROW.match(line)
            if row:
                counts[(camera, int(row.group(2)))] = float(row.group(3))
    expected = len(videos) * frames
    if len(counts) != expected:
        sys.exit(f"limit_table: the model reported {len(counts)} frames, expected {expected}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", default="tests/cases/table_budget.tbl")
    parser.add_argument("--thresholds", default="tests/cases/detection_thresholds.txt")
    parser.add_argument("--model", default="build/model/pdet_model")
    parser.add_argument("--videos", nargs=2, default=["build/scenes/test_cam0.yc", "build/scenes/test_cam1.yc"])
    parser.add_argument("--frames", type=int, default=12, help="frames a camera that the full-size cases send")
    parser.add_argument("--low", type=float, default=30.0)
    parser.add_argument("--high", type=float, default=32.0)
    parser.add_argument("--out", default="tests/cases/table_limit.tbl")
    parser.add_argument("--sidecar", default="tests/cases/table_limit.txt")
    args = parser.parse_args()

    records = read_table(args.budget)
    threshold = read_threshold(args.thresholds, os.path.basename(args.budget))
    target = (args.low + args.high) / 2

    with tempfile.TemporaryDirectory(prefix="limit_table.") as work:
        trial = os.path.join(work, "table.tbl")

        def mean_at(offset):
            write_table(trial, lowered(records, offset))
            counts = measure(args.model, trial, threshold, args.videos, args.frames, work)
            mean = sum(counts.values()) / len(counts)
            print(f"limit_table: offset {offset:6d}: frames from {min(counts.values()):.2f} to "
                  f"{max(counts.values()):.2f} trees a window, mean {mean:.2f}", flush=True)
            return mean, counts

        # Bracket the offset, then bisect it on the mean
        low, high = 0, 64
        while mean_at(high)[0] < target:
            low, high = high, high * 2
            if high > 65536:
                sys.exit("limit_table: no offset reaches the target")
        while high - low > 1:
            middle = (low + high) // 2
            if mean_at(middle)[0] < target:
                low = middle
            else:
                high = middle
        mean_low, counts_low = mean_at(low)
        mean_high, counts_high = mean_at(high)
        offset, counts = (low, counts_low) if abs(mean_low - target) <= abs(mean_high - target) else (high, counts_high)

    # Every frame must fall inside the band, not only the mean
    outside = {key: value for key, value in counts.items() if not args.low <= value <= args.high}
    for (camera, frame), value in sorted(counts.items()):
        print(f"limit_table: camera {camera} frame {frame:2d}: {value:.2f} trees a window", flush=True)
    if outside:
        sys.exit(f"limit_table: FAILED, {len(outside)} frames outside {args.low} to {args.high} at offset {offset}")

    write_table(args.out, lowered(records, offset))
    name = os.path.basename(args.out)
    with open(args.sidecar, "w") as handle:
        handle.write(f"# Generated by tools/scenes/limit_table.py from {os.path.basename(args.budget)}, do not edit.\n")
        handle.write(f"# Every cascade threshold lowered by {offset}. Frames 0 to {args.frames - 1} of both full-size\n")
        handle.write(f"# test sequences average {min(counts.values()):.2f} to {max(counts.values()):.2f} trees a window.\n")
        handle.write(f"{name} {threshold}\n")
    print(f"limit_table: wrote {args.out} and {args.sidecar}, offset {offset}, "
          f"{min(counts.values()):.2f} to {max(counts.values()):.2f} trees a window", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
