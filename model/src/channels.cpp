// Pixel channels and octave cells
#include <algorithm>
#include <cstdlib>

#include "pdet/model.h"

namespace pdet {

namespace {

int clamp8(int64_t value) { return static_cast<int>(std::min<int64_t>(255, std::max<int64_t>(0, value))); }

int leading_one(uint32_t value) { return 31 - __builtin_clz(value); }

int clamp_index(int value, int size) { return value < 0 ? 0 : (value >= size ? size - 1 : value); }

// Sum of the 3x3 triangle [1 2 1] x [1 2 1] with edge replication, before rounding.
template <typename In>
void triangle_sum(const In* in, int width, int height, std::vector<int32_t>* out) {
    std::vector<int32_t> rows(static_cast<size_t>(width) * height);
    for (int y = 0; y < height; ++y) {
        const In* line = in + static_cast<size_t>(y) * width;
        int32_t* dst = rows.data() + static_cast<size_t>(y) * width;
        for (int x = 0; x < width; ++x) {
            const int left = line[clamp_index(x - 1, width)];
            const int right = line[clamp_index(x + 1, width)];
            dst[x] = left + 2 * line[x] + right;
        }
    }
    out->resize(rows.size());
    for (int y = 0; y < height; ++y) {
        const int32_t* up = rows.data() + static_cast<size_t>(clamp_index(y - 1, height)) * width;
        const int32_t* mid = rows.data() + static_cast<size_t>(y) * width;
        const int32_t* down = rows.data() + static_cast<size_t>(clamp_index(y + 1, height)) * width;
        int32_t* dst = out->data() + static_cast<size_t>(y) * width;
        for (int x = 0; x < width; ++x) dst[x] = up[x] + 2 * mid[x] + down[x];
    }
}

}  // namespace

void ycbcr_to_luv(int y_in, int cb, int cr, uint8_t* l_out, uint8_t* u_out, uint8_t* v_out) {
    using namespace tables;

    // Convert BT.709 limited range to RGB
    const int y = y_in - 16, b = cb - 128, r = cr - 128;
    const int red = clamp8((kYuvY * y + kYuvRCr * r + 2048) >> 12);
    const int green = clamp8((kYuvY * y - kYuvGCb * b - kYuvGCr * r + 2048) >> 12);
    const int blue = clamp8((kYuvY * y + kYuvBCb * b + 2048) >> 12);

    // Convert RGB to XYZ with 16 fractional bits
    const int64_t x = (kXyzCoef[0] * red + kXyzCoef[1] * green + kXyzCoef[2] * blue + 128) >> 8;
    const int64_t yy = (kXyzCoef[3] * red + kXyzCoef[4] * green + kXyzCoef[5] * blue + 128) >> 8;
    const int64_t z = (kXyzCoef[6] * red + kXyzCoef[7] * green + kXyzCoef[8] * blue + 128) >> 8;

    // Look up L
    const int l = kLTable[std::min<int64_t>(yy >> 6, 1023)];

    // Take u and v through one reciprocal of D
    const int64_t d = x + 15 * yy + 3 * z;
    int64_t u14 = 0, v14 = 0;
    if (d > 0) {
        const int p = leading_one(static_cast<uint32_t>(d));
        const int f = static_cast<int>(((d << 10) >> p) & 1023);
        const int64_t recip = kRecipTable[f];
        u14 = (x * recip) >> p;
        v14 = (9 * yy * recip) >> (p + 2);
    }

    // Scale U and V to bytes
    const int64_t du = u14 - kUn14, dv = v14 - kVn14;
    *l_out = static_cast<uint8_t>(l);
    *u_out = static_cast<uint8_t>(clamp8((l * kUvGain * du + kOffU) >> 20));
    *v_out = static_cast<uint8_t>(clamp8((l * kUvGain * dv + kOffV) >> 20));
}

void color_convert(const Frame& frame, LuvImage* luv) {
    luv->width = frame.width;
    luv->height = frame.height;
    const size_t pixels = static_cast<size_t>(frame.width) * frame.height;
    luv->l.resize(pixels);
    luv->u.resize(pixels);
    luv->v.resize(pixels);
    for (int y = 0; y < frame.height; ++y) {
        for (int x = 0; x < frame.width; ++x) {
            const size_t i = static_cast<size_t>(y) * frame.width + x;
            const size_t pair = i - (x & 1);
            ycbcr_to_luv(frame.y[i], frame.c[pair], frame.c[pair + 1], &luv->l[i], &luv->u[i], &luv->v[i]);
        }
    }
}

void octave_downsample(const LuvImage& in, LuvImage* out) {
    const int width = in.width / 2, height = in.height / 2;
    out->width = width;
    out->height = height;
    const std::vector<uint8_t>* source[3] = {&in.l, &in.u, &in.v};
    std::vector<uint8_t>* target[3] = {&out->l, &out->u, &out->v};
    for (int ch = 0; ch < 3; ++ch) {
        const uint8_t* src = source[ch]->data();
        target[ch]->resize(static_cast<size_t>(width) * height);
        for (int y = 0; y < height; ++y) {
            const uint8_t* top = src + static_cast<size_t>(2 * y) * in.width;
            const uint8_t* bottom = top + in.width;
            for (int x = 0; x < width; ++x) {
                const int sum = top[2 * x] + top[2 * x + 1] + bottom[2 * x] + bottom[2 * x + 1];
                (*target[ch])[static_cast<size_t>(y) * width + x] = static_cast<uint8_t>((sum + 2) >> 2);
            }
        }
    }
}

void cordic(int gx, int gy, int* magnitude, int* angle) {
    if (gy < 0 || (gy == 0 && gx < 0)) {
        gx = -gx;
        gy = -gy;
    }
    int x = 4 * gy, y = -4 * gx, z = 0;
    for (int i = 0; i <= 10; ++i) {
        const int xs = x >> i, ys = y >> i;
        if (y < 0) {
            x -= ys;
            y += xs;
            z -= tables::kAtanTable[i];
        } else {
            x += ys;
            y -= xs;
            z += tables::kAtanTable[i];
        }
    }
    *angle = ((z + 768) % 1536 + 1536) % 1536;
    *magnitude = x >> 2;
}

int normalize_magnitude(int magnitude, int smoothed_magnitude) {
    const uint32_t dn = static_cast<uint32_t>(smoothed_magnitude + tables::kNormConst);
    const int p = leading_one(dn);
    const int f = static_cast<int>(((dn << 8) >> p) & 255);
    const int64_t scaled = (static_cast<int64_t>(magnitude) * tables::kNormTable[f]) >> (p + 10);
    return static_cast<int>(std::min<int64_t>(255, scaled));
}

void pixel_channels(const LuvImage& luv, PixelChannels* pixels) {
    const int width = luv.width, height = luv.height;
    const size_t count = static_cast<size_t>(width) * height;
    pixels->width = width;
    pixels->height = height;

    // Smooth L, U and V
    const std::vector<uint8_t>* planes[3] = {&luv.l, &luv.u, &luv.v};
    std::vector<int32_t> sums;
    for (int ch = 0; ch < 3; ++ch) {
        triangle_sum(planes[ch]->data(), width, height, &sums);
        std::vector<uint16_t>& smooth = pixels->smooth[ch];
        smooth.resize(count);
        for (size_t i = 0; i < count; ++i) smooth[i] = static_cast<uint16_t>((sums[i] + 2) >> 2);
    }

    // Select the strongest gradient and take it through the CORDIC
    pixels->selected.resize(count);
    pixels->gx.resize(count);
    pixels->gy.resize(count);
    pixels->magnitude.resize(count);
    pixels->angle.resize(count);
    for (int y = 0; y < height; ++y) {
        const size_t up = static_cast<size_t>(clamp_index(y - 1, height)) * width;
        const size_t down = static_cast<size_t>(clamp_index(y + 1, height)) * width;
        const size_t row = static_cast<size_t>(y) * width;
        for (int x = 0; x < width; ++x) {
            const int left = clamp_index(x - 1, width), right = clamp_index(x + 1, width);
            int best_gx = 0, best_gy = 0, best_energy = -1, best_ch = 0;
            for (int ch = 0; ch < 3; ++ch) {
                const uint16_t* s = pixels->smooth[ch].data();
                const int gx = s[row + right] - s[row + left];
                const int gy = s[down + x] - s[up + x];
                const int energy = gx * gx + gy * gy;
                if (energy > best_energy) {
                    best_energy = energy;
                    best_gx = gx;
                    best_gy = gy;
                    best_ch = ch;
                }
            }
            int magnitude, angle;
            cordic(best_gx, best_gy, &magnitude, &angle);
            const size_t i = row + x;
            pixels->selected[i] = static_cast<uint8_t>(best_ch);
            pixels->gx[i] = static_cast<int16_t>(best_gx);
            pixels->gy[i] = static_cast<int16_t>(best_gy);
            pixels->magnitude[i] = static_cast<uint16_t>(magnitude);
            pixels->angle[i] = static_cast<uint16_t>(angle);
        }
    }

    // Normalize the magnitude by its triangle average
    triangle_sum(pixels->magnitude.data(), width, height, &sums);
    pixels->normalized.resize(count);
    for (size_t i = 0; i < count; ++i) {
        const int smoothed = (sums[i] + 8) >> 4;
        pixels->normalized[i] = static_cast<uint8_t>(normalize_magnitude(pixels->magnitude[i], smoothed));
    }
}

void cell_sums(const PixelChannels& pixels, CellImage* cells) {
    const int cells_w = pixels.width >> 2, cells_h = pixels.height >> 2;
    cells->width = cells_w;
    cells->height = cells_h;
    cells->data.assign(static_cast<size_t>(cells_w) * cells_h * kChannels, 0);
    for (int cy = 0; cy < cells_h; ++cy) {
        for (int cx = 0; cx < cells_w; ++cx) {
            int32_t luv[3] = {0, 0, 0};
            int32_t magnitude = 0;
            int32_t orient[6] = {0, 0, 0, 0, 0, 0};

            // Sum the 16 pixels
            for (int dy = 0; dy < 4; ++dy) {
                for (int dx = 0; dx < 4; ++dx) {
                    const size_t i = static_cast<size_t>(4 * cy + dy) * pixels.width + 4 * cx + dx;
                    for (int ch = 0; ch < 3; ++ch) luv[ch] += pixels.smooth[ch][i];
                    const int mn = pixels.normalized[i];
                    const int theta = pixels.angle[i];
                    const int b0 = theta >> 8;
                    const int b1 = (b0 + 1) % 6;
                    const int w1 = theta & 255;
                    magnitude += mn;
                    orient[b0] += mn * (256 - w1);
                    orient[b1] += mn * w1;
                }
            }

            // Quantize to bytes
            uint8_t* out = &cells->data[(static_cast<size_t>(cy) * cells_w + cx) * kChannels];
            for (int ch = 0; ch < 3; ++ch) out[ch] = static_cast<uint8_t>((luv[ch] + 32) >> 6);
            out[3] = static_cast<uint8_t>(std::min(255, (magnitude + 4) >> 3));
            for (int b = 0; b < 6; ++b) out[4 + b] = static_cast<uint8_t>(std::min(255, (orient[b] + 1024) >> 11));
        }
    }
}

void octave_channels(const LuvImage& luv, CellImage* cells) {
    PixelChannels pixels;
    pixel_channels(luv, &pixels);
    cell_sums(pixels, cells);
}

}  // namespace pdet
