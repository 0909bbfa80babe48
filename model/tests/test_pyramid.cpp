// Geometry, resampling and cell smoothing tests
#include <random>

#include "harness.h"
#include "pdet/model.h"
#include "reference.h"

using namespace modeltests;

namespace {

pdet::tables::ScaleGeometry to_scale(const reference::Scale& s) {
    return {s.k, s.img_w, s.img_h, s.cells_w, s.cells_h, s.win_rows, s.win_cols, s.windows, s.bands, s.src,
            static_cast<int>(s.step_x), static_cast<int>(s.step_y), static_cast<int>(s.box_q), s.gain_luv,
            s.gain_mag, s.gain_orient};
}

// Scale entry for a resampling test of any size
pdet::tables::ScaleGeometry custom_scale(int width, int height, int step_x, int step_y, int gain_luv, int gain_other) {
    pdet::tables::ScaleGeometry s{};
    s.k = 1;
    s.cells_w = width;
    s.cells_h = height;
    s.img_w = 4 * width;
    s.img_h = 4 * height;
    s.step_x = step_x;
    s.step_y = step_y;
    s.box_q = 4871;
    s.gain_luv = gain_luv;
    s.gain_mag = gain_other;
    s.gain_orient = gain_other;
    return s;
}

pdet::CellImage to_cells(const reference::CellPlanes& planes) {
    pdet::CellImage cells;
    cells.width = planes.width;
    cells.height = planes.height;
    for (int value : planes.data) cells.data.push_back(static_cast<uint8_t>(value));
    return cells;
}

reference::CellPlanes random_cells(int width, int height, unsigned seed) {
    std::mt19937 random(seed);
    reference::CellPlanes planes;
    planes.width = width;
    planes.height = height;
    for (int i = 0; i < width * height * 10; i++) {
        int value = static_cast<int>(random() % 256);
        // Runs of 255 and 0 make the saturation and the gains show
        if (i % 37 < 5) value = 255;
        if (i % 41 < 3) value = 0;
        planes.data.push_back(value);
    }
    return planes;
}

long long count_mismatches(const pdet::CellImage& got, const reference::CellPlanes& expected, std::string* first) {
    if (got.width != expected.width || got.height != expected.height || got.data.size() != expected.data.size()) {
        *first = "size " + text(got.width) + "x" + text(got.height) + ", expected " + text(expected.width) + "x" +
                 text(expected.height);
        return static_cast<long long>(expected.data.size()) + 1;
    }
    long long mismatches = 0;
    for (size_t i = 0; i < expected.data.size(); i++)
        if (got.data[i] != expected.data[i]) {
            if (!mismatches)
                *first = "cell " + text(i / 10) + " channel " + text(i % 10) + ": " + text(int(got.data[i])) +
                         ", expected " + text(expected.data[i]);
            mismatches++;
        }
    return mismatches;
}

}  // namespace

// The scale table of the specification for 1280x720, typed in
MODEL_TEST(geometry_scale_table, "Geometry and scales") {
    struct Row {
        int img_w, img_h, cells_w, cells_h, windows, bands, src, gain;
    };
    const Row table[10] = {
        {1280, 720, 320, 180, 45445, 10, 0, 256}, {1076, 605, 269, 151, 30480, 8, 0, 261},
        {905, 509, 226, 127, 20256, 6, 0, 266},   {761, 428, 190, 107, 13300, 5, 4, 251},
        {640, 360, 160, 90, 8555, 4, 4, 256},     {538, 303, 134, 75, 5236, 3, 4, 261},
        {453, 255, 113, 63, 3136, 2, 4, 266},     {381, 214, 95, 53, 1760, 2, 8, 251},
        {320, 180, 80, 45, 910, 1, 8, 256},       {269, 151, 67, 37, 312, 1, 8, 261},
    };
    pdet::Geometry geometry = pdet::Geometry::make(1280, 720);
    require(geometry.width == 1280 && geometry.height == 720, "make(1280, 720) size");
    long long windows = 0;
    for (int k = 0; k < 10; k++) {
        const auto& s = geometry.scales[k];
        std::string where = "k " + text(k) + " ";
        require(s.k == k, where + "index");
        check_eq(s.img_w, table[k].img_w, where + "image width");
        check_eq(s.img_h, table[k].img_h, where + "image height");
        check_eq(s.cells_w, table[k].cells_w, where + "cells across");
        check_eq(s.cells_h, table[k].cells_h, where + "cells down");
        check_eq(s.windows, table[k].windows, where + "windows");
        check_eq(s.win_rows * s.win_cols, table[k].windows, where + "window rows x columns");
        check_eq(s.bands, table[k].bands, where + "bands");
        check_eq(s.src, table[k].src, where + "source");
        check_eq(s.gain_luv, 256, where + "LUV gain");
        check_eq(s.gain_mag, table[k].gain, where + "M gain");
        check_eq(s.gain_orient, table[k].gain, where + "O gain");
        windows += s.windows;
    }
    check_eq(windows, 129390, "windows a frame");
}

// Every field of make() for several sizes against the formulas, and the stored full and ci tables
MODEL_TEST(geometry_formulas, "Geometry and scales") {
    const int sizes[5][2] = {{1280, 720}, {320, 256}, {640, 480}, {256, 304}, {1920, 1088}};
    for (const auto& size : sizes) {
        pdet::Geometry geometry = pdet::Geometry::make(size[0], size[1]);
        std::array<reference::Scale, 10> expected = reference::scales(size[0], size[1]);
        for (int k = 0; k < 10; k++) {
            const auto& s = geometry.scales[k];
            const reference::Scale& e = expected[k];
            std::string where = text(size[0]) + "x" + text(size[1]) + " k " + text(k) + " ";
            const long long got[] = {s.img_w, s.img_h, s.cells_w, s.cells_h, s.win_rows, s.win_cols, s.windows,
                                     s.bands, s.src, s.box_q, s.gain_luv, s.gain_mag, s.gain_orient};
            const long long want[] = {e.img_w, e.img_h, e.cells_w, e.cells_h, e.win_rows, e.win_cols, e.windows,
                                      e.bands, e.src, e.box_q, e.gain_luv, e.gain_mag, e.gain_orient};
            const char* names[] = {"img_w", "img_h", "cells_w", "cells_h", "win_rows", "win_cols", "windows",
                                   "bands", "src", "box_q", "gain_luv", "gain_mag", "gain_orient"};
            for (int f = 0; f < 13; f++) check_eq(got[f], want[f], where + names[f]);
            // Octaves are not resampled, so their steps are not checked
            if (k % 4) {
                check_eq(s.step_x, e.step_x, where + "step_x");
                check_eq(s.step_y, e.step_y, where + "step_y");
            }
        }
    }
    pdet::Geometry full = pdet::Geometry::full(), ci = pdet::Geometry::ci();
    check_eq(full.width * 10000 + full.height, 1280 * 10000 + 720, "full() size");
    check_eq(ci.width * 10000 + ci.height, 320 * 10000 + 256, "ci() size");
    std::array<reference::Scale, 10> expected_full = reference::scales(1280, 720), expected_ci = reference::scales(320, 256);
    for (int k = 0; k < 10; k++) {
        check_eq(full.scales[k].windows, expected_full[k].windows, "full() k " + text(k) + " windows");
        check_eq(full.scales[k].box_q, expected_full[k].box_q, "full() k " + text(k) + " box_q");
        check_eq(ci.scales[k].windows, expected_ci[k].windows, "ci() k " + text(k) + " windows");
        check_eq(ci.scales[k].cells_w, expected_ci[k].cells_w, "ci() k " + text(k) + " cells_w");
        if (k % 4) check_eq(ci.scales[k].step_x, expected_ci[k].step_x, "ci() k " + text(k) + " step_x");
    }
}

// Constant cells through the gains, by hand
MODEL_TEST(resample_gains, "Intermediate scales") {
    reference::CellPlanes source;
    source.width = 4;
    source.height = 4;
    const int values[10] = {200, 255, 0, 200, 255, 100, 1, 128, 240, 0};
    for (int i = 0; i < 16; i++)
        for (int c = 0; c < 10; c++) source.data.push_back(values[c]);
    pdet::CellImage out;
    pdet::resample_scale(to_cells(source), custom_scale(3, 3, 87381, 87381, 256, 261), &out);
    if (out.width != 3 || out.height != 3 || out.data.size() != 90) return require(false, "3x3 output");

    // v = C x 65536, out = (C x 65536 x G + 2^23) >> 24 = floor(C x G / 256 + 1/2)
    // LUV at 256 stay, M 200 -> 204, O 255 -> 260 saturates, 100 -> 102, 1 -> 1, 128 -> 131, 240 -> 245
    const int expected[10] = {200, 255, 0, 204, 255, 102, 1, 131, 245, 0};
    for (int i = 0; i < 9; i++)
        for (int c = 0; c < 10; c++)
            check_eq(out.data[i * 10 + c], expected[c], "cell " + text(i) + " channel " + text(c) + " gain 261");

    // Gain 251 below one and 266 above
    pdet::resample_scale(to_cells(source), custom_scale(3, 3, 87381, 87381, 256, 251), &out);
    check_eq(out.at(2, 2, 3), 196, "M 200 at gain 251");
    check_eq(out.at(2, 2, 4), 250, "O0 255 at gain 251");
    pdet::resample_scale(to_cells(source), custom_scale(3, 3, 87381, 87381, 256, 266), &out);
    check_eq(out.at(0, 0, 8), 249, "O4 240 at gain 266");
    check_eq(out.at(2, 2, 4), 255, "O0 255 at gain 266");
}

// Source positions limited at both edges
MODEL_TEST(resample_edges, "Intermediate scales") {
    // Two source cells, L = 0 then 200 across and U = 0 then 200 down, to four with step 32768.
    // Column 0: sx = 16384 - 32768 < 0, limited to 0. Columns 1 and 2: fx = 64 and 192.
    // Column 3: sx = 81920, limited to 65536, so x0 = x1 = 1.
    reference::CellPlanes source;
    source.width = 2;
    source.height = 2;
    for (int y = 0; y < 2; y++)
        for (int x = 0; x < 2; x++)
            for (int c = 0; c < 10; c++) source.data.push_back(c == 0 ? 200 * x : c == 1 ? 200 * y : c == 9 ? 255 * x : 60);
    pdet::CellImage out;
    pdet::resample_scale(to_cells(source), custom_scale(4, 4, 32768, 32768, 256, 266), &out);
    if (out.width != 4 || out.height != 4 || out.data.size() != 160) return require(false, "4x4 output");
    const int ramp[4] = {0, 50, 150, 200};
    // O5 = 255x gains 266: 0, 66.4 -> 66, 199.2 -> 199, 264.96 -> 255
    const int orient[4] = {0, 66, 199, 255};
    for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) {
            std::string where = "(" + text(j) + "," + text(i) + ")";
            check_eq(out.at(j, i, 0), ramp[j], "L " + where);
            check_eq(out.at(j, i, 1), ramp[i], "U " + where);
            check_eq(out.at(j, i, 2), 60, "V " + where);
            check_eq(out.at(j, i, 3), 62, "M 60 at gain 266 " + where);
            check_eq(out.at(j, i, 9), orient[j], "O5 " + where);
        }

    // Downsampling 5 to 2: column 1 has sx = 212992, x0 = 3, fx = 64, x1 = 4
    reference::CellPlanes wide;
    wide.width = 5;
    wide.height = 1;
    for (int x = 0; x < 5; x++)
        for (int c = 0; c < 10; c++) wide.data.push_back(c == 0 ? 40 * x + 20 : 0);
    pdet::resample_scale(to_cells(wide), custom_scale(2, 1, 163840, 65536, 256, 256), &out);
    if (out.width != 2 || out.height != 1 || out.data.size() != 20) return require(false, "2x1 output");
    // Column 0: sx = 81920 - 32768 = 49152, x0 = 0, fx = 192: 20 x 64 + 60 x 192 -> 50
    check_eq(out.at(0, 0, 0), 50, "column 0 of 5 to 2");
    // Column 1: 140 x 192 + 180 x 64 -> 150
    check_eq(out.at(1, 0, 0), 150, "column 1 of 5 to 2");
}

// Every resampled scale of both stored geometries from random octave cells
MODEL_TEST(resample_random, "Intermediate scales") {
    const pdet::Geometry geometries[2] = {pdet::Geometry::ci(), pdet::Geometry::full()};
    for (int g = 0; g < 2; g++) {
        std::array<reference::Scale, 10> expected_scales =
            reference::scales(geometries[g].width, geometries[g].height);
        for (int k = 1; k < 10; k++) {
            if (k % 4 == 0) continue;
            const reference::Scale& scale = expected_scales[k];
            const reference::Scale& octave = expected_scales[scale.src];
            reference::CellPlanes source = random_cells(octave.cells_w, octave.cells_h, 100 * g + k);
            std::array<int, 10> gains = {256, 256, 256, scale.gain_mag, scale.gain_orient, scale.gain_orient,
                                         scale.gain_orient, scale.gain_orient, scale.gain_orient, scale.gain_orient};
            reference::CellPlanes expected =
                reference::resample(source, scale.cells_w, scale.cells_h, scale.step_x, scale.step_y, gains);
            pdet::CellImage out;
            pdet::resample_scale(to_cells(source), to_scale(scale), &out);
            std::string first;
            long long mismatches = count_mismatches(out, expected, &first);
            check_bulk(text(geometries[g].width) + "x" + text(geometries[g].height) + " k " + text(k), mismatches,
                       static_cast<long long>(expected.data.size()), first);
        }
    }
}

// Cell smoothing at corners and edges, by hand
MODEL_TEST(cell_smoothing_edges, "Cell smoothing") {
    reference::CellPlanes cells;
    cells.width = 6;
    cells.height = 5;
    cells.data.assign(6 * 5 * 10, 0);
    auto set = [&](int x, int y, int c, int value) { cells.data[(y * 6 + x) * 10 + c] = value; };
    // Impulses chosen so that the weighted sums are 8 modulo 16, which the + 8 rounds up
    set(0, 0, 0, 168);  // corner
    set(2, 0, 1, 164);  // top edge
    set(5, 2, 2, 164);  // right edge
    set(3, 2, 3, 162);  // interior
    set(5, 4, 9, 255);  // bottom right corner
    pdet::CellImage out;
    pdet::smooth_cells(to_cells(cells), &out);
    if (out.width != 6 || out.height != 5 || out.data.size() != 300) return require(false, "6x5 output");

    // Corner weight 3 x 3: (1512 + 8) >> 4 = 95, then (504 + 8) >> 4 = 32 and (168 + 8) >> 4 = 11
    check_eq(out.at(0, 0, 0), 95, "corner Q(0,0)");
    check_eq(out.at(1, 0, 0), 32, "corner Q(1,0)");
    check_eq(out.at(0, 1, 0), 32, "corner Q(0,1)");
    check_eq(out.at(1, 1, 0), 11, "corner Q(1,1)");
    // Edge weight 2 x 3: (984 + 8) >> 4 = 62
    check_eq(out.at(2, 0, 1), 62, "top edge Q(2,0)");
    check_eq(out.at(2, 1, 1), 21, "top edge Q(2,1)");
    check_eq(out.at(1, 0, 1), 31, "top edge Q(1,0)");
    check_eq(out.at(5, 2, 2), 62, "right edge Q(5,2)");
    check_eq(out.at(4, 2, 2), 21, "right edge Q(4,2)");
    check_eq(out.at(5, 1, 2), 31, "right edge Q(5,1)");
    // Interior weight 4: (648 + 8) >> 4 = 41
    check_eq(out.at(3, 2, 3), 41, "interior Q(3,2)");
    check_eq(out.at(4, 3, 3), 10, "interior Q(4,3)");
    // 255 at a corner: (2295 + 8) >> 4 = 143
    check_eq(out.at(5, 4, 9), 143, "corner Q(5,4) of 255");
    check_eq(out.at(4, 3, 9), 16, "Q(4,3) of corner 255: (255 + 8) >> 4");

    // Every value against the formula
    std::string first;
    reference::CellPlanes expected = reference::smooth_cells(cells);
    check_bulk("all of the impulse image", count_mismatches(out, expected, &first), 300, first);
}

// Cell smoothing on random cells and on small shapes
MODEL_TEST(cell_smoothing_random, "Cell smoothing") {
    const int shapes[6][2] = {{67, 53}, {16, 13}, {1, 1}, {1, 5}, {5, 1}, {2, 2}};
    for (int s = 0; s < 6; s++) {
        reference::CellPlanes cells = random_cells(shapes[s][0], shapes[s][1], 300 + s);
        pdet::CellImage out;
        pdet::smooth_cells(to_cells(cells), &out);
        std::string first;
        reference::CellPlanes expected = reference::smooth_cells(cells);
        check_bulk(text(shapes[s][0]) + "x" + text(shapes[s][1]), count_mismatches(out, expected, &first),
                   static_cast<long long>(expected.data.size()), first);
    }
}

// A 320x256 frame through every stage of the pyramid against the independent chain
MODEL_TEST(pyramid_frame, "Channel computation, Intermediate scales, Cell smoothing") {
    const int width = 320, height = 256;
    pdet::Frame frame;
    frame.width = width;
    frame.height = height;
    std::mt19937 random(5);
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            int luma = 40 + (x * 3 + y) % 180 + static_cast<int>(random() % 20);
            if ((x / 24 + y / 40) % 2) luma = 235 - luma / 2;
            frame.y.push_back(static_cast<uint8_t>(luma));
            int chroma = (x & 1) ? 128 + (y % 64) - 32 : 128 + ((x / 8) % 50) - 25;
            frame.c.push_back(static_cast<uint8_t>(chroma));
        }

    // Color, octaves and octave cells
    std::array<reference::Plane, 3> octave{reference::Plane(width, height), reference::Plane(width, height),
                                           reference::Plane(width, height)};
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            int pair = y * width + (x & ~1);
            reference::Luv luv = reference::luv(frame.y[y * width + x], frame.c[pair], frame.c[pair + 1]);
            octave[0].at(x, y) = luv.l;
            octave[1].at(x, y) = luv.u;
            octave[2].at(x, y) = luv.v;
        }
    std::array<reference::Scale, 10> scales = reference::scales(width, height);
    std::array<reference::CellPlanes, 10> cells;
    for (int o = 0; o < 3; o++) {
        if (o > 0)
            for (int c = 0; c < 3; c++) octave[c] = reference::downsample(octave[c]);
        reference::Pixels pixels = reference::pixel_channels(octave);
        std::vector<std::array<int, 10>> bytes = reference::cells(pixels.smooth, pixels.normalized, pixels.angle);
        cells[4 * o].width = octave[0].width / 4;
        cells[4 * o].height = octave[0].height / 4;
        for (const auto& cell : bytes) cells[4 * o].data.insert(cells[4 * o].data.end(), cell.begin(), cell.end());
    }

    // Resampled scales from their source octaves
    for (int k = 0; k < 10; k++) {
        if (k % 4 == 0) continue;
        const reference::Scale& s = scales[k];
        std::array<int, 10> gains = {256, 256, 256, s.gain_mag, s.gain_orient, s.gain_orient,
                                     s.gain_orient, s.gain_orient, s.gain_orient, s.gain_orient};
        cells[k] = reference::resample(cells[s.src], s.cells_w, s.cells_h, s.step_x, s.step_y, gains);
    }

    pdet::Pyramid pyramid;
    pdet::compute_pyramid(frame, pdet::Geometry::ci(), &pyramid);
    for (int k = 0; k < 10; k++) {
        std::string first;
        check_bulk("cells of k " + text(k), count_mismatches(pyramid.cells[k], cells[k], &first),
                   static_cast<long long>(cells[k].data.size()), first);
        reference::CellPlanes smoothed = reference::smooth_cells(cells[k]);
        check_bulk("smoothed cells of k " + text(k), count_mismatches(pyramid.smoothed[k], smoothed, &first),
                   static_cast<long long>(smoothed.data.size()), first);
    }
    check_eq(pyramid.octaves[2].width, 80, "octave 2 width");
    check_eq(pyramid.octaves[2].height, 64, "octave 2 height");
}
