#!/usr/bin/env python3
"""Second reading of the model arithmetic"""
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))
import gen_tables  # noqa: E402

ATAN = gen_tables.atan_table()
L_TABLE = np.array(gen_tables.l_table(), dtype=np.int64)
RECIP = gen_tables.recip_table()
NORM = gen_tables.norm_table()


def clamp8(a):
    return np.clip(a, 0, 255)


def triangle(a):
    padded = np.pad(a, 1, mode="edge")
    rows = padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:]
    return rows[:-2] + 2 * rows[1:-1] + rows[2:]


def luv(luma, chroma):
    cb = np.repeat(chroma[:, 0::2], 2, axis=1) - 128
    cr = np.repeat(chroma[:, 1::2], 2, axis=1) - 128
    y = luma - 16
    red = clamp8((4769 * y + 7343 * cr + 2048) >> 12)
    green = clamp8((4769 * y - 873 * cb - 2183 * cr + 2048) >> 12)
    blue = clamp8((4769 * y + 8652 * cb + 2048) >> 12)
    m = gen_tables.XYZ_COEF
    x = (m[0][0] * red + m[0][1] * green + m[0][2] * blue + 128) >> 8
    yy = (m[1][0] * red + m[1][1] * green + m[1][2] * blue + 128) >> 8
    z = (m[2][0] * red + m[2][1] * green + m[2][2] * blue + 128) >> 8
    lightness = L_TABLE[np.minimum(yy >> 6, 1023)]
    d = x + 15 * yy + 3 * z
    u14 = np.zeros_like(d)
    v14 = np.zeros_like(d)
    for index in zip(*np.nonzero(d > 0)):
        value = int(d[index])
        p = value.bit_length() - 1
        f = ((value << 10) >> p) & 1023
        u14[index] = (int(x[index]) * RECIP[f]) >> p
        v14[index] = (9 * int(yy[index]) * RECIP[f]) >> (p + 2)
    u = clamp8((lightness * gen_tables.UV_GAIN * (u14 - gen_tables.UN14) + gen_tables.OFF_U) >> 20)
    v = clamp8((lightness * gen_tables.UV_GAIN * (v14 - gen_tables.VN14) + gen_tables.OFF_V) >> 20)
    return [lightness, u, v]


def cordic(gx, gy):
    if gy < 0 or (gy == 0 and gx < 0):
        gx, gy = -gx, -gy
    x, y, z = 4 * gy, -4 * gx, 0
    for i in range(11):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x >> 2, (z + 768) % 1536


def octave_cells(planes):
    height, width = planes[0].shape
    smooth = [(triangle(p) + 2) >> 2 for p in planes]

    # Keep the strongest gradient, L before U before V
    best = None
    for s in smooth:
        padded = np.pad(s, 1, mode="edge")
        gx = padded[1:-1, 2:] - padded[1:-1, :-2]
        gy = padded[2:, 1:-1] - padded[:-2, 1:-1]
        energy = gx * gx + gy * gy
        if best is None:
            best = [energy, gx, gy]
        else:
            take = energy > best[0]
            best = [np.where(take, energy, best[0]), np.where(take, gx, best[1]), np.where(take, gy, best[2])]

    magnitude = np.zeros((height, width), dtype=np.int64)
    theta = np.zeros((height, width), dtype=np.int64)
    for index in np.ndindex(height, width):
        magnitude[index], theta[index] = cordic(int(best[1][index]), int(best[2][index]))
    dn = ((triangle(magnitude) + 8) >> 4) + 16
    normalized = np.zeros_like(magnitude)
    for index in np.ndindex(height, width):
        value = int(dn[index])
        p = value.bit_length() - 1
        f = ((value << 8) >> p) & 255
        normalized[index] = min(255, (int(magnitude[index]) * NORM[f]) >> (p + 10))

    b0 = theta >> 8
    w1 = theta & 255
    orient = [np.where(b0 == b, normalized * (256 - w1), 0) + np.where((b0 + 1) % 6 == b, normalized * w1, 0)
              for b in range(6)]

    def cell_sum(a):
        return a.reshape(height // 4, 4, width // 4, 4).sum(axis=(1, 3))

    out = [(cell_sum(s) + 32) >> 6 for s in smooth]
    out.append(np.minimum(255, (cell_sum(normalized) + 4) >> 3))
    out += [np.minimum(255, (cell_sum(o) + 1024) >> 11) for o in orient]
    return np.stack(out, axis=-1)


def taps(count, source, step):
    result = []
    for j in range(count):
        position = min(max((((2 * j + 1) * step) >> 1) - 32768, 0), (source - 1) * 65536)
        first = position >> 16
        result.append((first, min(first + 1, source - 1), (position >> 8) & 255))
    return result


def resample(source, scale):
    gain = np.array([scale["gain"][0]] * 3 + [scale["gain"][1]] + [scale["gain"][2]] * 6, dtype=np.int64)
    out = np.zeros((scale["cells_h"], scale["cells_w"], 10), dtype=np.int64)
    src = source.astype(np.int64)
    columns = taps(scale["cells_w"], src.shape[1], scale["step_x"])
    for i, (y0, y1, fy) in enumerate(taps(scale["cells_h"], src.shape[0], scale["step_y"])):
        for j, (x0, x1, fx) in enumerate(columns):
            h0 = src[y0, x0] * (256 - fx) + src[y0, x1] * fx
            h1 = src[y1, x0] * (256 - fx) + src[y1, x1] * fx
            out[i, j] = np.minimum(255, ((h0 * (256 - fy) + h1 * fy) * gain + 2**23) >> 24)
    return out


def read_cells(path):
    data = open(path, "rb").read()
    offset, scales = 0, []
    for _ in range(10):
        width, height = (int(v) for v in np.frombuffer(data[offset:offset + 8], dtype="<u4"))
        offset += 8
        scales.append(np.frombuffer(data[offset:offset + width * height * 10], dtype=np.uint8).reshape(height, width, 10))
        offset += width * height * 10
    return scales


def read_table(path):
    trees = []
    for line in open(path):
        record = int(line, 16)

        def field(low, width, signed=False):
            value = (record >> low) & ((1 << width) - 1)
            return value - (1 << width) if signed and value >> (width - 1) else value
        nodes = [(field(21 * n, 13), field(21 * n + 13, 8)) for n in range(3)]
        leaves = [field(63 + 16 * i, 16, True) for i in range(4)]
        trees.append((nodes, leaves, field(127, 17, True)))
    return trees


def score(smoothed, row, col, trees):
    total = 0
    for t, (nodes, leaves, cascade) in enumerate(trees):
        def value(feature):
            channel = feature >> 9
            return 0 if channel >= 10 else int(smoothed[row + ((feature >> 4) & 31), col + (feature & 15), channel])
        b0 = int(value(nodes[0][0]) >= nodes[0][1])
        node = nodes[2] if b0 else nodes[1]
        b1 = int(value(node[0]) >= node[1])
        total += leaves[2 * b0 + b1]
        if cascade != -65536 and total < cascade:
            return total, t
    return total, 2048


def boxes(candidates, geometry, width, height):
    kept, limit = [], False
    for score_value, k, row, col in candidates:
        if len(kept) == 64:
            limit = True
            break
        q = geometry[k]["box_q"]
        x, y = (4 * col * q + 2048) >> 12, (4 * row * q + 2048) >> 12
        w = min((64 * q + 2048) >> 12, width - x)
        h = min((128 * q + 2048) >> 12, height - y)
        dropped = False
        for bx, by, bw, bh, _, _ in kept:
            ix = min(x + w, bx + bw) - max(x, bx)
            iy = min(y + h, by + bh) - max(y, by)
            inter = ix * iy if ix > 0 and iy > 0 else 0
            if 3 * inter > w * h + bw * bh:
                dropped = True
                break
        if not dropped:
            kept.append((x, y, w, h, score_value, k))
    return kept, limit


def check_frame(video, index, folder, table, threshold, sample, report):
    """Compare one frame's dumps with this reading; report(condition, text) records each result."""
    info = [int(v) for v in open(os.path.splitext(video)[0] + ".txt").read().split()]
    width, height = info[0], info[1]
    raw = np.fromfile(video, dtype=np.uint8).reshape(info[2], height, width, 2)[index].astype(np.int64)
    geometry = gen_tables.geometry(width, height)

    # Octave images and cells
    planes = luv(raw[:, :, 0], raw[:, :, 1])
    cells = read_cells(os.path.join(folder, "cells.bin"))
    for octave in range(3):
        if octave:
            planes = [(p[0::2, 0::2] + p[0::2, 1::2] + p[1::2, 0::2] + p[1::2, 1::2] + 2) >> 2 for p in planes]
        data = open(os.path.join(folder, "luv%d.bin" % octave), "rb").read()[8:]
        dumped = np.frombuffer(data, dtype=np.uint8).reshape(3, planes[0].shape[0], planes[0].shape[1])
        report(all(np.array_equal(dumped[c], planes[c]) for c in range(3)), "octave %d LUV planes" % octave)
        report(np.array_equal(octave_cells(planes), cells[4 * octave]), "octave %d cells" % octave)

    # Resampled and smoothed scales
    for scale in geometry:
        if scale["src"] != scale["k"]:
            report(np.array_equal(resample(cells[scale["src"]], scale), cells[scale["k"]]), "scale %d resampled" % scale["k"])
    smoothed = read_cells(os.path.join(folder, "smoothed.bin"))
    same = all(np.array_equal(np.stack([(triangle(cells[k][:, :, c].astype(np.int64)) + 8) >> 4 for c in range(10)], -1),
                              smoothed[k]) for k in range(10))
    report(same, "cell smoothing of ten scales")

    # Window scores, a sample of them
    trees = read_table(table)
    records = np.frombuffer(open(os.path.join(folder, "windows.bin"), "rb").read()[4:],
                            dtype=[("k", "<u2"), ("row", "<u2"), ("col", "<u2"), ("exit", "<u2"), ("score", "<i4")])
    order = [(s["k"], r, c) for s in geometry for r in range(s["win_rows"]) for c in range(s["win_cols"])]
    report(len(order) == len(records) and all((int(w["k"]), int(w["row"]), int(w["col"])) == o
                                              for w, o in zip(records, order)), "window order")
    picks = np.random.default_rng(3).choice(len(records), size=min(sample, len(records)), replace=False)
    same = all(score(smoothed[int(records[i]["k"])], int(records[i]["row"]), int(records[i]["col"]), trees) ==
               (int(records[i]["score"]), int(records[i]["exit"])) for i in picks)
    report(same, "scores and exit trees of %d windows" % len(picks))

    # Candidates and the final list from the dumped scores
    passed = [(min(max(int(w["score"]), -2**23), 2**23 - 1), int(w["k"]), int(w["row"]), int(w["col"]))
              for w in records if w["exit"] == 2048 and w["score"] >= threshold]
    passed.sort(key=lambda c: (-c[0], c[1], c[2], c[3]))
    held = passed[:2048]
    data = open(os.path.join(folder, "candidates.bin"), "rb").read()
    header = np.frombuffer(data[:12], dtype="<u4")
    dumped = np.frombuffer(data[12:], dtype=[("k", "<u2"), ("row", "<u2"), ("col", "<u2"), ("pad", "<u2"), ("score", "<i4")])
    report(list(header) == [len(passed), len(held), int(len(passed) > 2048)] and
           [(int(c["score"]), int(c["k"]), int(c["row"]), int(c["col"])) for c in dumped] == held, "candidates")
    kept, limit = boxes(held, geometry, width, height)
    data = open(os.path.join(folder, "list.bin"), "rb").read()
    header = np.frombuffer(data[:20], dtype="<u4")
    listed = []
    for i in range(int(header[4])):
        value = int.from_bytes(data[20 + 12 * i:32 + 12 * i], "little")
        fields = [(value >> shift) & 0x7ff for shift in (0, 16, 32, 48)]
        fields.append(((value >> 64) & 0xffffff) - (1 << 24 if (value >> 87) & 1 else 0))
        fields.append((value >> 88) & 15)
        listed.append(tuple(fields))
    report(listed == kept and int(header[2]) == (int(len(passed) > 2048) | (2 if limit else 0)) and
           int(header[3]) == len(held), "list of %d boxes" % len(kept))
