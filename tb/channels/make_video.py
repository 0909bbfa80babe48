#!/usr/bin/env python3
"""Synthetic raw video for the channel testbench: two bytes a pixel, Y then C."""
import argparse
import sys

import numpy as np


def scene(width, height, index, rng):
    yy, xx = np.mgrid[0:height, 0:width].astype(np.float64)

    # smooth background that drifts from frame to frame
    luma = 60 + 120 * (xx / width) * (0.5 + 0.5 * np.sin(yy / height * 3.0 + index))
    cb = 128 + 40 * np.sin(xx / width * 5.0 + index * 0.7)
    cr = 128 + 40 * np.cos(yy / height * 4.0 - index * 0.4)

    # bars at many angles, each with its own colour
    for k in range(24):
        angle = np.pi * k / 24 + index * 0.05
        cx = width * (0.1 + 0.8 * rng.random())
        cy = height * (0.1 + 0.8 * rng.random())
        half_length = min(width, height) * (0.05 + 0.15 * rng.random())
        half_width = 1.0 + 4.0 * rng.random()
        along = (xx - cx) * np.cos(angle) + (yy - cy) * np.sin(angle)
        across = -(xx - cx) * np.sin(angle) + (yy - cy) * np.cos(angle)
        mask = (np.abs(along) < half_length) & (np.abs(across) < half_width)
        luma[mask] = rng.integers(0, 256)
        cb[mask] = rng.integers(0, 256)
        cr[mask] = rng.integers(0, 256)

    # filled discs and boxes that move
    for k in range(10):
        cx = (width * rng.random() + index * 7 * (k + 1)) % width
        cy = (height * rng.random() + index * 3 * (k + 1)) % height
        radius = min(width, height) * (0.02 + 0.08 * rng.random())
        if k % 2:
            mask = (xx - cx) ** 2 + (yy - cy) ** 2 < radius ** 2
        else:
            mask = (np.abs(xx - cx) < radius) & (np.abs(yy - cy) < radius * 1.7)
        luma[mask] = 16 + 219 * rng.random()
        cb[mask] = 16 + 224 * rng.random()
        cr[mask] = 16 + 224 * rng.random()

    # black, white, out-of-range and noise patches for the clamps and D = 0
    patch = max(8, width // 16)
    luma[0:patch, 0:patch] = 16
    cb[0:patch, 0:patch] = 128
    cr[0:patch, 0:patch] = 128
    luma[0:patch, width - patch:] = 235
    cb[0:patch, width - patch:] = 128
    cr[0:patch, width - patch:] = 128
    luma[height - patch:, 0:patch] = rng.integers(0, 256, (patch, patch))
    cb[height - patch:, 0:patch] = rng.integers(0, 256, (patch, patch))
    cr[height - patch:, 0:patch] = rng.integers(0, 256, (patch, patch))
    luma[height - patch:, width - patch:] = 255
    cb[height - patch:, width - patch:] = 0
    cr[height - patch:, width - patch:] = 255
    cx, cy = width // 2, height // 2
    luma[cy:cy + patch, cx:cx + 2 * patch] = np.where(
        (np.arange(2 * patch)[None, :] // 2 + np.arange(patch)[:, None] // 2) % 2, 230, 20)

    noise = rng.normal(0, 6, (height, width))
    luma = np.clip(np.rint(luma + noise), 0, 255).astype(np.uint8)
    cb = np.clip(np.rint(cb), 0, 255).astype(np.uint8)
    cr = np.clip(np.rint(cr), 0, 255).astype(np.uint8)

    # 4:2:2 pairs: Cb with the even pixel, Cr with the odd one
    chroma = np.empty((height, width), np.uint8)
    chroma[:, 0::2] = cb[:, 0::2]
    chroma[:, 1::2] = cr[:, 0::2]
    return luma, chroma


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--height", type=int, required=True)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("output")
    args = parser.parse_args()
    if args.width % 16 or args.height % 16:
        sys.exit("width and height must be multiples of 16")

    rng = np.random.default_rng(args.seed)
    with open(args.output, "wb") as out:
        for index in range(args.frames):
            luma, chroma = scene(args.width, args.height, index, rng)
            pixels = np.empty((args.height, args.width, 2), np.uint8)
            pixels[:, :, 0] = luma
            pixels[:, :, 1] = chroma
            out.write(pixels.tobytes())
            print("frame %d of %dx%d written" % (index, args.width, args.height))


if __name__ == "__main__":
    main()
