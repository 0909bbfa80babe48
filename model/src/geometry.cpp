// Scale geometry
#include <cmath>

#include "pdet/model.h"

namespace pdet {

namespace {

Geometry from_table(int width, int height, const tables::ScaleGeometry* scales) {
    Geometry geometry;
    geometry.width = width;
    geometry.height = height;
    for (int k = 0; k < kScales; ++k) geometry.scales[k] = scales[k];
    return geometry;
}

int round_half_up(double value) { return static_cast<int>(std::floor(value + 0.5)); }

}  // namespace

Geometry Geometry::full() { return from_table(tables::kFullWidth, tables::kFullHeight, tables::kFullScales); }

Geometry Geometry::ci() { return from_table(tables::kCiWidth, tables::kCiHeight, tables::kCiScales); }

// Follow tools/gen_tables.py step for step, so that any size gives the generator's numbers.
Geometry Geometry::make(int width, int height) {
    Geometry geometry;
    geometry.width = width;
    geometry.height = height;

    // Size each scale
    for (int k = 0; k < kScales; ++k) {
        tables::ScaleGeometry& s = geometry.scales[k];
        s = tables::ScaleGeometry{};
        s.k = k;
        if (k % 4 == 0) {
            s.img_w = width >> (k / 4);
            s.img_h = height >> (k / 4);
        } else {
            s.img_w = round_half_up(width * std::pow(2.0, -k / 4.0));
            s.img_h = round_half_up(height * std::pow(2.0, -k / 4.0));
        }
        s.cells_w = s.img_w >> 2;
        s.cells_h = s.img_h >> 2;
        s.win_rows = s.cells_h - 31 > 0 ? s.cells_h - 31 : 0;
        s.win_cols = s.cells_w - 15 > 0 ? s.cells_w - 15 : 0;
        s.windows = s.win_rows * s.win_cols;
        s.bands = (s.win_rows + 15) / 16;
        s.box_q = round_half_up(4096 * std::pow(2.0, k / 4.0));
    }

    // Derive resampling steps and gains from the source octave
    const int source_octave[kScales] = {0, 0, 0, 4, 4, 4, 4, 8, 8, 8};
    const double lambda[3] = {0.0, 0.11, 0.11};
    for (int k = 0; k < kScales; ++k) {
        tables::ScaleGeometry& s = geometry.scales[k];
        const tables::ScaleGeometry& o = geometry.scales[source_octave[k]];
        s.src = o.k;
        s.step_x = s.cells_w ? round_half_up(o.cells_w * 65536.0 / s.cells_w) : 0;
        s.step_y = s.cells_h ? round_half_up(o.cells_h * 65536.0 / s.cells_h) : 0;
        const double ratio = std::pow(2.0, (o.k - s.k) / 4.0);
        int gain[3];
        for (int g = 0; g < 3; ++g) gain[g] = round_half_up(256.0 * std::pow(ratio, -lambda[g]));
        s.gain_luv = gain[0];
        s.gain_mag = gain[1];
        s.gain_orient = gain[2];
    }
    return geometry;
}

}  // namespace pdet
