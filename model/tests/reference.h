// Independent arithmetic from the specification
#pragma once
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <vector>

namespace reference {

inline int clamp8(long long value) {
    return static_cast<int>(std::min<long long>(255, std::max<long long>(0, value)));
}

inline long long round_half_up(double value) {
    return static_cast<long long>(std::floor(value + 0.5));
}

inline int leading_one(long long value) {
    int index = -1;
    while (value) {
        value >>= 1;
        index++;
    }
    return index;
}

// Constant tables from their defining formulas
inline int l_table(int index) {
    double y = index / 1024.0;
    double lightness = y > std::pow(6.0 / 29.0, 3) ? 116.0 * std::cbrt(y) - 16.0 : std::pow(29.0 / 3.0, 3) * y;
    return static_cast<int>(std::min<long long>(255, round_half_up(2.55 * lightness)));
}

inline long long recip_table(int f) {
    return round_half_up(67108864.0 / (1024 + f));
}

inline long long norm_table(int f) {
    return round_half_up(16777216.0 / (256 + f));
}

inline const std::array<int, 1024>& ltab() {
    static const std::array<int, 1024> table = [] {
        std::array<int, 1024> values{};
        for (int i = 0; i < 1024; i++) values[i] = l_table(i);
        return values;
    }();
    return table;
}

inline const std::array<long long, 1024>& rtab() {
    static const std::array<long long, 1024> table = [] {
        std::array<long long, 1024> values{};
        for (int i = 0; i < 1024; i++) values[i] = recip_table(i);
        return values;
    }();
    return table;
}

inline const std::array<long long, 256>& ntab() {
    static const std::array<long long, 256> table = [] {
        std::array<long long, 256> values{};
        for (int i = 0; i < 256; i++) values[i] = norm_table(i);
        return values;
    }();
    return table;
}

// Color conversion with its intermediate values
struct Luv {
    int r, g, b;
    long long x, y, z, d;
    long long u14, v14, u_raw, v_raw;
    int l, u, v;
};

inline Luv luv(int luma, int cb, int cr) {
    Luv out{};
    long long y = luma - 16, b = cb - 128, r = cr - 128;
    out.r = clamp8((4769 * y + 7343 * r + 2048) >> 12);
    out.g = clamp8((4769 * y - 873 * b - 2183 * r + 2048) >> 12);
    out.b = clamp8((4769 * y + 8652 * b + 2048) >> 12);
    out.x = (28329LL * out.r + 22472LL * out.g + 11733LL * out.b + 128) >> 8;
    out.y = (14607LL * out.r + 46493LL * out.g + 4693LL * out.b + 128) >> 8;
    out.z = (1328LL * out.r + 8524LL * out.g + 61791LL * out.b + 128) >> 8;
    out.l = ltab()[std::min<long long>(out.y >> 6, 1023)];
    out.d = out.x + 15 * out.y + 3 * out.z;
    if (out.d > 0) {
        int p = leading_one(out.d);
        int f = static_cast<int>(((out.d << 10) >> p) & 1023);
        out.u14 = (out.x * rtab()[f]) >> p;
        out.v14 = (9 * out.y * rtab()[f]) >> (p + 2);
    }
    out.u_raw = (static_cast<long long>(out.l) * 308 * (out.u14 - 3241) + 87672604) >> 20;
    out.v_raw = (static_cast<long long>(out.l) * 308 * (out.v14 - 7673) + 133227406) >> 20;
    out.u = clamp8(out.u_raw);
    out.v = clamp8(out.v_raw);
    return out;
}

// Vectoring CORDIC exactly as written
inline void cordic(int gx, int gy, int* magnitude, int* angle) {
    static const int atan_steps[11] = {384, 227, 120, 61, 31, 15, 8, 4, 2, 1, 0};
    if (gy < 0 || (gy == 0 && gx < 0)) {
        gx = -gx;
        gy = -gy;
    }
    int x = 4 * gy, y = -4 * gx, z = 0;
    for (int i = 0; i < 11; i++) {
        int x_old = x, y_old = y;
        if (y_old < 0) {
            x = x_old - (y_old >> i);
            y = y_old + (x_old >> i);
            z -= atan_steps[i];
        } else {
            x = x_old + (y_old >> i);
            y = y_old - (x_old >> i);
            z += atan_steps[i];
        }
    }
    *angle = ((z + 768) % 1536 + 1536) % 1536;
    *magnitude = x >> 2;
}

inline int normalize(int magnitude, int smoothed) {
    long long dn = smoothed + 16;
    int p = leading_one(dn);
    int f = static_cast<int>(((dn << 8) >> p) & 255);
    return static_cast<int>(std::min<long long>(255, (magnitude * ntab()[f]) >> (p + 10)));
}

// Plane with clamped reads
struct Plane {
    int width = 0, height = 0;
    std::vector<int> values;
    Plane() = default;
    Plane(int w, int h) : width(w), height(h), values(static_cast<size_t>(w) * h, 0) {}
    int& at(int x, int y) { return values[static_cast<size_t>(y) * width + x]; }
    int at(int x, int y) const { return values[static_cast<size_t>(y) * width + x]; }
    int clamped(int x, int y) const {
        return at(std::min(std::max(x, 0), width - 1), std::min(std::max(y, 0), height - 1));
    }
};

// Weighted 3x3 triangle sum with replicated edges
inline long long triangle_sum(const Plane& plane, int x, int y) {
    static const int weights[3] = {1, 2, 1};
    long long sum = 0;
    for (int j = -1; j <= 1; j++)
        for (int i = -1; i <= 1; i++) sum += weights[i + 1] * weights[j + 1] * plane.clamped(x + i, y + j);
    return sum;
}

inline Plane smooth_pixels(const Plane& plane) {
    Plane out(plane.width, plane.height);
    for (int y = 0; y < plane.height; y++)
        for (int x = 0; x < plane.width; x++) out.at(x, y) = static_cast<int>((triangle_sum(plane, x, y) + 2) >> 2);
    return out;
}

inline Plane downsample(const Plane& plane) {
    Plane out(plane.width / 2, plane.height / 2);
    for (int y = 0; y < out.height; y++)
        for (int x = 0; x < out.width; x++)
            out.at(x, y) = (plane.at(2 * x, 2 * y) + plane.at(2 * x + 1, 2 * y) + plane.at(2 * x, 2 * y + 1) +
                            plane.at(2 * x + 1, 2 * y + 1) + 2) >> 2;
    return out;
}

// Per-pixel channels of one octave
struct Pixels {
    std::array<Plane, 3> smooth;
    Plane selected, gx, gy, magnitude, angle, normalized;
};

inline Pixels pixel_channels(const std::array<Plane, 3>& luv) {
    Pixels out;
    int width = luv[0].width, height = luv[0].height;
    for (int c = 0; c < 3; c++) out.smooth[c] = smooth_pixels(luv[c]);
    out.selected = out.gx = out.gy = out.magnitude = out.angle = out.normalized = Plane(width, height);
    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            long long best = -1;
            for (int c = 0; c < 3; c++) {
                const Plane& s = out.smooth[c];
                int gx = s.clamped(x + 1, y) - s.clamped(x - 1, y);
                int gy = s.clamped(x, y + 1) - s.clamped(x, y - 1);
                long long energy = 1LL * gx * gx + 1LL * gy * gy;
                if (energy > best) {
                    best = energy;
                    out.selected.at(x, y) = c;
                    out.gx.at(x, y) = gx;
                    out.gy.at(x, y) = gy;
                }
            }
            cordic(out.gx.at(x, y), out.gy.at(x, y), &out.magnitude.at(x, y), &out.angle.at(x, y));
        }
    }
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            int smoothed = static_cast<int>((triangle_sum(out.magnitude, x, y) + 8) >> 4);
            out.normalized.at(x, y) = normalize(out.magnitude.at(x, y), smoothed);
        }
    return out;
}

// Cell bytes L, U, V, M, O0..O5 from per-pixel values
inline std::vector<std::array<int, 10>> cells(const std::array<Plane, 3>& smooth, const Plane& normalized,
                                              const Plane& angle) {
    int cells_w = normalized.width >> 2, cells_h = normalized.height >> 2;
    std::vector<std::array<int, 10>> out(static_cast<size_t>(cells_w) * cells_h);
    for (int cy = 0; cy < cells_h; cy++) {
        for (int cx = 0; cx < cells_w; cx++) {
            long long luv_sum[3] = {0, 0, 0}, magnitude_sum = 0, orient[6] = {0, 0, 0, 0, 0, 0};
            for (int y = 4 * cy; y < 4 * cy + 4; y++) {
                for (int x = 4 * cx; x < 4 * cx + 4; x++) {
                    for (int c = 0; c < 3; c++) luv_sum[c] += smooth[c].at(x, y);
                    int mn = normalized.at(x, y), theta = angle.at(x, y);
                    magnitude_sum += mn;
                    int b0 = theta >> 8, b1 = (b0 + 1) % 6, w1 = theta & 255, w0 = 256 - w1;
                    orient[b0] += mn * w0;
                    orient[b1] += mn * w1;
                }
            }
            std::array<int, 10>& cell = out[static_cast<size_t>(cy) * cells_w + cx];
            for (int c = 0; c < 3; c++) cell[c] = static_cast<int>((luv_sum[c] + 32) >> 6);
            cell[3] = static_cast<int>(std::min<long long>(255, (magnitude_sum + 4) >> 3));
            for (int o = 0; o < 6; o++) cell[4 + o] = static_cast<int>(std::min<long long>(255, (orient[o] + 1024) >> 11));
        }
    }
    return out;
}

// Bilinear resampling of byte cells with one gain per channel
struct CellPlanes {
    int width = 0, height = 0;
    std::vector<int> data;  // ten bytes a cell
    int at(int x, int y, int c) const { return data[(static_cast<size_t>(y) * width + x) * 10 + c]; }
};

inline void resample_axis(int source, int j, long long step, int* i0, int* i1, int* frac) {
    long long s = (((2LL * j + 1) * step) >> 1) - 32768;
    s = std::min<long long>(std::max<long long>(s, 0), static_cast<long long>(source - 1) * 65536);
    *i0 = static_cast<int>(s >> 16);
    *frac = static_cast<int>((s >> 8) & 255);
    *i1 = std::min(*i0 + 1, source - 1);
}

inline CellPlanes resample(const CellPlanes& source, int width, int height, long long step_x, long long step_y,
                           const std::array<int, 10>& gains) {
    CellPlanes out;
    out.width = width;
    out.height = height;
    out.data.assign(static_cast<size_t>(width) * height * 10, 0);
    for (int i = 0; i < height; i++) {
        int y0, y1, fy;
        resample_axis(source.height, i, step_y, &y0, &y1, &fy);
        for (int j = 0; j < width; j++) {
            int x0, x1, fx;
            resample_axis(source.width, j, step_x, &x0, &x1, &fx);
            for (int c = 0; c < 10; c++) {
                long long h0 = 1LL * source.at(x0, y0, c) * (256 - fx) + 1LL * source.at(x1, y0, c) * fx;
                long long h1 = 1LL * source.at(x0, y1, c) * (256 - fx) + 1LL * source.at(x1, y1, c) * fx;
                long long v = h0 * (256 - fy) + h1 * fy;
                out.data[(static_cast<size_t>(i) * width + j) * 10 + c] =
                    static_cast<int>(std::min<long long>(255, (v * gains[c] + (1LL << 23)) >> 24));
            }
        }
    }
    return out;
}

inline CellPlanes smooth_cells(const CellPlanes& in) {
    CellPlanes out = in;
    static const int weights[3] = {1, 2, 1};
    for (int y = 0; y < in.height; y++)
        for (int x = 0; x < in.width; x++)
            for (int c = 0; c < 10; c++) {
                long long sum = 0;
                for (int j = -1; j <= 1; j++)
                    for (int i = -1; i <= 1; i++) {
                        int xs = std::min(std::max(x + i, 0), in.width - 1);
                        int ys = std::min(std::max(y + j, 0), in.height - 1);
                        sum += weights[i + 1] * weights[j + 1] * in.at(xs, ys, c);
                    }
                out.data[(static_cast<size_t>(y) * in.width + x) * 10 + c] = static_cast<int>((sum + 8) >> 4);
            }
    return out;
}

// Scale geometry from the formulas of the specification
struct Scale {
    int k, img_w, img_h, cells_w, cells_h, win_rows, win_cols, windows, bands, src;
    long long step_x, step_y, box_q;
    int gain_luv, gain_mag, gain_orient;
};

inline std::array<Scale, 10> scales(int width, int height) {
    static const int sources[10] = {0, 0, 0, 4, 4, 4, 4, 8, 8, 8};
    std::array<Scale, 10> out{};
    for (int k = 0; k < 10; k++) {
        Scale& s = out[k];
        s.k = k;
        double factor = std::pow(2.0, -k / 4.0);
        if (k % 4 == 0) {
            s.img_w = width >> (k / 4);
            s.img_h = height >> (k / 4);
        } else {
            s.img_w = static_cast<int>(round_half_up(width * factor));
            s.img_h = static_cast<int>(round_half_up(height * factor));
        }
        s.cells_w = s.img_w >> 2;
        s.cells_h = s.img_h >> 2;
        s.win_rows = std::max(0, s.cells_h - 31);
        s.win_cols = std::max(0, s.cells_w - 15);
        s.windows = s.win_rows * s.win_cols;
        s.bands = (s.win_rows + 15) / 16;
        s.src = sources[k];
        s.box_q = round_half_up(4096.0 * std::pow(2.0, k / 4.0));
        s.gain_luv = 256;
        double ratio = std::pow(2.0, -(k - s.src) / 4.0);
        s.gain_mag = s.gain_orient = static_cast<int>(round_half_up(256.0 * std::pow(ratio, -0.11)));
    }
    for (int k = 0; k < 10; k++) {
        Scale& s = out[k];
        const Scale& o = out[s.src];
        s.step_x = s.cells_w > 0 ? round_half_up(o.cells_w * 65536.0 / s.cells_w) : 0;
        s.step_y = s.cells_h > 0 ? round_half_up(o.cells_h * 65536.0 / s.cells_h) : 0;
    }
    return out;
}

// Window box with the cut at the image edges
struct Rect {
    int x, y, w, h;
};

inline Rect window_box(int row, int col, long long q, int width, int height) {
    Rect box;
    box.x = static_cast<int>((4LL * col * q + 2048) >> 12);
    box.y = static_cast<int>((4LL * row * q + 2048) >> 12);
    box.w = static_cast<int>((64 * q + 2048) >> 12);
    box.h = static_cast<int>((128 * q + 2048) >> 12);
    box.w = std::max(0, std::min(box.w, width - box.x));
    box.h = std::max(0, std::min(box.h, height - box.y));
    return box;
}

inline long long overlap(const Rect& a, const Rect& b) {
    long long w = std::min(a.x + a.w, b.x + b.w) - std::max(a.x, b.x);
    long long h = std::min(a.y + a.h, b.y + b.h) - std::max(a.y, b.y);
    return w > 0 && h > 0 ? w * h : 0;
}

}  // namespace reference
