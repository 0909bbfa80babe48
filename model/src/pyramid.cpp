// Resampled scales and cell smoothing
#include <algorithm>
#include <stdexcept>

#include "pdet/model.h"

namespace pdet {

namespace {

struct Tap {
    int first = 0, second = 0, fraction = 0;
};

// Map destination positions onto the source grid, as the resampler does.
std::vector<Tap> resample_taps(int destination, int source, int step) {
    std::vector<Tap> taps(destination);
    const int64_t limit = static_cast<int64_t>(source - 1) * 65536;
    for (int j = 0; j < destination; ++j) {
        int64_t position = (((2 * static_cast<int64_t>(j) + 1) * step) >> 1) - 32768;
        position = std::min(limit, std::max<int64_t>(0, position));
        taps[j].first = static_cast<int>(position >> 16);
        taps[j].fraction = static_cast<int>((position >> 8) & 255);
        taps[j].second = std::min(taps[j].first + 1, source - 1);
    }
    return taps;
}

int clamp_index(int value, int size) { return value < 0 ? 0 : (value >= size ? size - 1 : value); }

}  // namespace

void resample_scale(const CellImage& source, const tables::ScaleGeometry& scale, CellImage* out) {
    out->width = scale.cells_w;
    out->height = scale.cells_h;
    out->data.assign(static_cast<size_t>(scale.cells_w) * scale.cells_h * kChannels, 0);
    if (scale.cells_w == 0 || scale.cells_h == 0 || source.width == 0 || source.height == 0) return;

    const std::vector<Tap> columns = resample_taps(scale.cells_w, source.width, scale.step_x);
    const std::vector<Tap> rows = resample_taps(scale.cells_h, source.height, scale.step_y);
    int64_t gain[kChannels];
    for (int ch = 0; ch < kChannels; ++ch) gain[ch] = ch < 3 ? scale.gain_luv : (ch == 3 ? scale.gain_mag : scale.gain_orient);

    for (int i = 0; i < scale.cells_h; ++i) {
        const Tap& ty = rows[i];
        for (int j = 0; j < scale.cells_w; ++j) {
            const Tap& tx = columns[j];
            uint8_t* dst = &out->data[(static_cast<size_t>(i) * scale.cells_w + j) * kChannels];
            for (int ch = 0; ch < kChannels; ++ch) {
                const int64_t h0 = source.at(tx.first, ty.first, ch) * (256 - tx.fraction) +
                                   source.at(tx.second, ty.first, ch) * tx.fraction;
                const int64_t h1 = source.at(tx.first, ty.second, ch) * (256 - tx.fraction) +
                                   source.at(tx.second, ty.second, ch) * tx.fraction;
                const int64_t v = h0 * (256 - ty.fraction) + h1 * ty.fraction;
                dst[ch] = static_cast<uint8_t>(std::min<int64_t>(255, (v * gain[ch] + (1 << 23)) >> 24));
            }
        }
    }
}

void smooth_cells(const CellImage& in, CellImage* out) {
    const int width = in.width, height = in.height;
    out->width = width;
    out->height = height;
    out->data.assign(in.data.size(), 0);
    for (int y = 0; y < height; ++y) {
        const int rows[3] = {clamp_index(y - 1, height), y, clamp_index(y + 1, height)};
        for (int x = 0; x < width; ++x) {
            const int cols[3] = {clamp_index(x - 1, width), x, clamp_index(x + 1, width)};
            for (int ch = 0; ch < kChannels; ++ch) {
                static const int weight[3] = {1, 2, 1};
                int sum = 0;
                for (int a = 0; a < 3; ++a)
                    for (int b = 0; b < 3; ++b) sum += weight[a] * weight[b] * in.at(cols[b], rows[a], ch);
                out->data[(static_cast<size_t>(y) * width + x) * kChannels + ch] = static_cast<uint8_t>((sum + 8) >> 4);
            }
        }
    }
}

void compute_pyramid(const Frame& frame, const Geometry& geometry, Pyramid* pyramid) {
    if (frame.width != geometry.width || frame.height != geometry.height)
        throw std::invalid_argument("frame size differs from the geometry");

    // Build the three octave images
    color_convert(frame, &pyramid->octaves[0]);
    octave_downsample(pyramid->octaves[0], &pyramid->octaves[1]);
    octave_downsample(pyramid->octaves[1], &pyramid->octaves[2]);

    // Compute octave cells directly
    for (int octave = 0; octave < 3; ++octave) octave_channels(pyramid->octaves[octave], &pyramid->cells[4 * octave]);

    // Resample the scales between the octaves
    for (int k = 0; k < kScales; ++k) {
        const tables::ScaleGeometry& scale = geometry.scales[k];
        if (scale.src == k) continue;
        resample_scale(pyramid->cells[scale.src], scale, &pyramid->cells[k]);
    }

    // Smooth every scale
    for (int k = 0; k < kScales; ++k) smooth_cells(pyramid->cells[k], &pyramid->smoothed[k]);
}

}  // namespace pdet
