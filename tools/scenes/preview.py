#!/usr/bin/env python3
"""Frame preview with truth and detection boxes, written as a binary PPM."""
import argparse
import sys

import numpy as np


def read_frame(prefix, frame):
    with open(prefix + ".txt") as f:
        width, height, frames, camera = (int(v) for v in f.read().split())
    if not 0 <= frame < frames:
        sys.exit("preview: frame %d out of range (%d frames)" % (frame, frames))
    raw = np.fromfile(prefix + ".yc", dtype=np.uint8, count=2 * width * height, offset=2 * width * height * frame)
    raw = raw.reshape(height, width, 2).astype(np.float64)
    y = raw[:, :, 0]
    cb = np.repeat(raw[:, 0::2, 1], 2, axis=1)
    cr = np.repeat(raw[:, 1::2, 1], 2, axis=1)
    luma = (y - 16.0) / 219.0
    pb = (cb - 128.0) / 224.0
    pr = (cr - 128.0) / 224.0
    r = luma + 1.5748 * pr
    b = luma + 1.8556 * pb
    g = (luma - 0.2126 * r - 0.0722 * b) / 0.7152
    rgb = np.clip(np.stack([r, g, b], axis=2) * 255.0 + 0.5, 0, 255).astype(np.uint8)
    return rgb


def draw_box(image, x, y, w, h, colour):
    height, width, _ = image.shape
    x0, y0, x1, y1 = int(x), int(y), int(x + w) - 1, int(y + h) - 1
    for xa, xb, ya, yb in ((x0, x1, y0, y0 + 1), (x0, x1, y1 - 1, y1), (x0, x0 + 1, y0, y1), (x1 - 1, x1, y0, y1)):
        xa, xb = max(xa, 0), min(xb, width - 1)
        ya, yb = max(ya, 0), min(yb, height - 1)
        if xa <= xb and ya <= yb:
            image[ya:yb + 1, xa:xb + 1] = colour


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="sequence path without extension")
    parser.add_argument("frame", type=int)
    parser.add_argument("output", help="PPM file to write")
    parser.add_argument("--boxes", help="detections: lines 'frame x y w h [score]'")
    args = parser.parse_args()

    image = read_frame(args.prefix, args.frame)
    try:
        with open(args.prefix + ".gt") as f:
            for line in f:
                frame, _, x, y, w, h = (int(v) for v in line.split())
                if frame == args.frame:
                    draw_box(image, x, y, w, h, (0, 255, 0))
    except FileNotFoundError:
        pass
    if args.boxes:
        with open(args.boxes) as f:
            for line in f:
                fields = line.split()
                if int(fields[0]) == args.frame:
                    draw_box(image, *(float(v) for v in fields[1:5]), (255, 0, 255))
    with open(args.output, "wb") as f:
        f.write(b"P6\n%d %d\n255\n" % (image.shape[1], image.shape[0]))
        f.write(image.tobytes())
    print("preview: wrote %s" % args.output)


if __name__ == "__main__":
    main()
