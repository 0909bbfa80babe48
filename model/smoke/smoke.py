#!/usr/bin/env python3
"""Model smoke test"""
import argparse
import os
import subprocess
import sys

import numpy as np

import crosscheck

WIDTH, HEIGHT, FRAMES = 320, 256, 2
WINDOWS = 4112
CELL_SIZES = [(80, 64), (67, 53), (56, 45), (47, 38), (40, 32), (33, 27), (28, 22), (23, 19), (20, 16), (16, 13)]
COLOR = (63, 102, 240)

results = []


def check(condition, what):
    print("%s: %s" % ("pass" if condition else "FAIL", what), flush=True)
    results.append(bool(condition))


def write_video(path, frames, camera):
    with open(path, "wb") as f:
        for y, c in frames:
            f.write(np.stack([y, c], axis=-1).astype(np.uint8).tobytes())
    with open(os.path.splitext(path)[0] + ".txt", "w") as f:
        f.write("%d %d %d %d\n" % (frames[0][0].shape[1], frames[0][0].shape[0], len(frames), camera))


def read_video(path, frames):
    raw = np.fromfile(path, dtype=np.uint8).reshape(frames, HEIGHT, WIDTH, 2)
    return [(raw[i, :, :, 0], raw[i, :, :, 1]) for i in range(frames)]


def scene(random, shift, width=WIDTH, height=HEIGHT):
    """Draw ramps, blocks and dark upright figures on a noisy background."""
    yy, xx = np.mgrid[0:height, 0:width]
    luma = 16 + (xx * 219 // WIDTH + yy // 2) % 220
    chroma = np.where(xx % 2 == 0, 110, 150) + 0 * yy
    for _ in range(25):
        w, h = random.integers(8, 80), random.integers(8, 100)
        x, y = random.integers(0, width - w), random.integers(0, height - h)
        luma[y:y + h, x:x + w] = random.integers(16, 236)
        chroma[y:y + h, x:x + w:2] = random.integers(16, 241)
        chroma[y:y + h, x + 1:x + w:2] = random.integers(16, 241)
    for x0 in (60 + shift, 200 - shift):
        luma[40:230, x0 + 20:x0 + 44] = 40
        luma[40:70, x0 + 24:x0 + 40] = 150
    luma = luma + random.integers(-3, 4, size=luma.shape)
    return np.clip(luma, 0, 255).astype(np.uint8), np.clip(chroma, 0, 255).astype(np.uint8)


def write_table(path, random, cascade_on=True):
    lines = []
    trace = 0
    for t in range(2048):
        record = 0
        for n in range(3):
            feature = int(random.integers(0, 11)) << 9 | int(random.integers(0, 32)) << 4 | int(random.integers(0, 16))
            record |= (feature | int(random.integers(0, 256)) << 13) << (21 * n)
        for leaf in range(4):
            record |= (int(random.integers(-300, 301)) & 0xffff) << (63 + 16 * leaf)
        trace += 3
        cascade = -65536 if t % 2 or not cascade_on else max(-65536, -3000 + trace)
        record |= (cascade & 0x1ffff) << 127
        lines.append("%036x" % record)
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    return lines


def draw(frame, boxes):
    y, c = frame[0].copy(), frame[1].copy()
    for bx, by, bw, bh in boxes:
        for row in range(by, by + bh):
            for col in range(bx, bx + bw):
                if col < bx + 2 or col >= bx + bw - 2 or row < by + 2 or row >= by + bh - 2:
                    y[row, col] = COLOR[0]
                    c[row, col] = COLOR[1] if col % 2 == 0 else COLOR[2]
    return y, c


def read_list(path):
    data = open(path, "rb").read()
    header = np.frombuffer(data[:20], dtype="<u4")
    boxes = []
    for i in range(int(header[4])):
        value = int.from_bytes(data[20 + 12 * i:32 + 12 * i], "little")
        boxes.append((value & 0x7ff, (value >> 16) & 0x7ff, (value >> 32) & 0x7ff, (value >> 48) & 0x7ff))
    return header, boxes, len(data) == 20 + 12 * int(header[4])


def run(command):
    print("run: " + " ".join(command), flush=True)
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--consistency", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected pixel, so the run must fail")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    random = np.random.default_rng(1)

    # Internal consistency of the library
    done = run([args.consistency])
    sys.stdout.write(done.stdout)
    check(done.returncode == 0, "library consistency checks")

    # Generate two cameras, a table and a malformed copy of it
    inputs = {}
    for camera in (0, 1):
        frames = [scene(random, 12 * i + 30 * camera) for i in range(FRAMES)]
        path = os.path.join(args.work, "in_cam%d.yc" % camera)
        write_video(path, frames, camera)
        inputs[camera] = (path, frames)
    table = os.path.join(args.work, "table.tbl")
    lines = write_table(table, random)

    # Run the model on both cameras
    out = os.path.join(args.work, "out")
    done = run([args.tool, "--table", table, "--threshold", "-400", "--out", out, inputs[0][0], inputs[1][0]])
    sys.stdout.write(done.stdout)
    sys.stderr.write(done.stderr)
    check(done.returncode == 0, "pdet_model runs two cameras")

    for camera in (0, 1):
        folder = os.path.join(out, "cam%d" % camera)
        lists = []
        for index in range(FRAMES):
            frame = os.path.join(folder, "frame%04d" % index)
            sizes = {name: os.path.getsize(os.path.join(frame, name)) if os.path.exists(os.path.join(frame, name)) else -1
                     for name in ("luv0.bin", "luv1.bin", "luv2.bin", "cells.bin", "smoothed.bin", "windows.bin",
                                  "candidates.bin", "list.bin", "summary.txt")}
            check(sizes["luv0.bin"] == 8 + 3 * WIDTH * HEIGHT and sizes["luv2.bin"] == 8 + 3 * WIDTH * HEIGHT // 16,
                  "camera %d frame %d octave planes have their size" % (camera, index))
            cells = sum(8 + w * h * 10 for w, h in CELL_SIZES)
            check(sizes["cells.bin"] == cells and sizes["smoothed.bin"] == cells,
                  "camera %d frame %d cells of ten scales" % (camera, index))
            check(sizes["windows.bin"] == 4 + 12 * WINDOWS, "camera %d frame %d scores %d windows" % (camera, index, WINDOWS))
            windows = np.fromfile(os.path.join(frame, "windows.bin"), dtype="<u4", count=1)
            check(windows.size == 1 and windows[0] == WINDOWS, "camera %d frame %d window count" % (camera, index))
            header, boxes, whole = read_list(os.path.join(frame, "list.bin"))
            check(whole and header[0] == index and len(boxes) <= 64, "camera %d frame %d list layout" % (camera, index))
            summary = dict(line.split(None, 1) for line in open(os.path.join(frame, "summary.txt")) if not line.startswith("box "))
            check(int(summary["boxes"]) == len(boxes) and int(summary["windows"]) == WINDOWS,
                  "camera %d frame %d summary agrees with the dumps" % (camera, index))
            lists.append(boxes)

        # Check the output video against the previous frame's list
        output = read_video(os.path.join(out, "cam%d.yc" % camera), FRAMES)
        frames = inputs[camera][1]
        expected = [frames[0]] + [draw(frames[i], lists[i - 1]) for i in range(1, FRAMES)]
        if args.plant and camera == 0:
            expected[1][0][0, 0] ^= 1
        same = all(np.array_equal(output[i][0], expected[i][0]) and np.array_equal(output[i][1], expected[i][1])
                   for i in range(FRAMES))
        check(same, "camera %d output video carries the previous frame's boxes" % camera)
        check(sum(len(b) for b in lists) > 0, "camera %d lists hold boxes to draw" % camera)

    summary = open(os.path.join(out, "summary.txt")).read().splitlines()
    check(len(summary) == 2 + 2 * FRAMES and summary[-1].startswith("average trees per window"),
          "run summary has one line a frame and camera and the average")

    # Recompute the first frame of each camera
    for camera in (0, 1):
        print("crosscheck camera %d frame 0" % camera, flush=True)
        crosscheck.check_frame(inputs[camera][0], 0, os.path.join(out, "cam%d" % camera, "frame0000"), table, -400, 300,
                               lambda ok, what: check(ok, "camera %d frame 0 %s" % (camera, what)))

    # Make every window a candidate, so that the keep overflows
    flat = os.path.join(args.work, "flat.tbl")
    write_table(flat, random, cascade_on=False)
    out_flat = os.path.join(args.work, "out_flat")
    done = run([args.tool, "--table", flat, "--threshold", str(-2**27), "--out", out_flat, inputs[0][0]])
    sys.stdout.write(done.stdout)
    check(done.returncode == 0, "pdet_model runs with every window a candidate")
    folder = os.path.join(out_flat, "cam0", "frame0001")
    header, boxes, whole = read_list(os.path.join(folder, "list.bin"))
    check(whole and header[2] & 1 and header[3] == 2048, "overflow flag is set with 2048 candidates held")
    print("crosscheck every window a candidate", flush=True)
    crosscheck.check_frame(inputs[0][0], 1, folder, flat, -2**27, 40,
                           lambda ok, what: check(ok, "flat table frame 1 %s" % what))

    # Fill the list to its limit on a 640x480 frame, a size outside the generated tables
    wide = os.path.join(args.work, "in_wide.yc")
    write_video(wide, [scene(random, 0, 640, 480)], 1)
    out_wide = os.path.join(args.work, "out_wide")
    done = run([args.tool, "--table", flat, "--threshold", str(-2**27), "--out", out_wide, wide])
    sys.stdout.write(done.stdout)
    check(done.returncode == 0, "pdet_model runs at 640x480")
    folder = os.path.join(out_wide, "cam1", "frame0000")
    header, boxes, whole = read_list(os.path.join(folder, "list.bin"))
    check(whole and header[2] == 3 and len(boxes) == 64, "box-limit flag is set with 64 boxes")
    print("crosscheck 640x480", flush=True)
    crosscheck.check_frame(wide, 0, folder, flat, -2**27, 20, lambda ok, what: check(ok, "640x480 %s" % what))

    # Reject malformed tables, naming the line
    bad_cases = {
        "digit": (lines[:16] + [lines[16][:20] + "g" + lines[16][21:]] + lines[17:], ":17: column 21"),
        "length": (lines[:99] + [lines[99] + "0"] + lines[100:], ":100: 37 characters"),
        "count_2047": (lines[:2047], ":2048: end of file after 2047 lines"),
        "count_2049": (lines + [lines[0]], ":2049: more than 2048 lines"),
    }
    for name, (body, message) in bad_cases.items():
        path = os.path.join(args.work, "bad_%s.tbl" % name)
        with open(path, "w") as f:
            f.write("\n".join(body) + "\n")
        done = run([args.tool, "--table", path, "--threshold", "0", "--out", os.path.join(args.work, "bad"), inputs[0][0]])
        check(done.returncode != 0 and message in done.stderr, "table with bad %s is rejected (%s)" % (name, done.stderr.strip()))

    # Reject a video whose sidecar disagrees with its length
    path = os.path.join(args.work, "bad_video.yc")
    write_video(path, inputs[0][1], 0)
    with open(os.path.splitext(path)[0] + ".txt", "w") as f:
        f.write("%d %d %d 0\n" % (WIDTH, HEIGHT, FRAMES + 1))
    done = run([args.tool, "--table", table, "--threshold", "0", "--out", os.path.join(args.work, "bad"), path])
    check(done.returncode != 0 and "bytes, the sidecar gives" in done.stderr, "video shorter than its sidecar is rejected")

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
