// Channel computation tests
#include <cmath>
#include <random>

#include "harness.h"
#include "pdet/model.h"
#include "reference.h"

using namespace modeltests;

namespace {

using Planes = std::array<reference::Plane, 3>;

pdet::LuvImage to_image(const Planes& planes) {
    pdet::LuvImage image;
    image.width = planes[0].width;
    image.height = planes[0].height;
    for (int i = 0; i < image.width * image.height; i++) {
        image.l.push_back(static_cast<uint8_t>(planes[0].values[i]));
        image.u.push_back(static_cast<uint8_t>(planes[1].values[i]));
        image.v.push_back(static_cast<uint8_t>(planes[2].values[i]));
    }
    return image;
}

Planes constant_planes(int width, int height, int l, int u, int v) {
    Planes planes{reference::Plane(width, height), reference::Plane(width, height), reference::Plane(width, height)};
    for (int i = 0; i < width * height; i++) {
        planes[0].values[i] = l;
        planes[1].values[i] = u;
        planes[2].values[i] = v;
    }
    return planes;
}

Planes random_planes(int width, int height, unsigned seed) {
    std::mt19937 random(seed);
    Planes planes = constant_planes(width, height, 0, 0, 0);
    for (int c = 0; c < 3; c++) {
        // Blocks and ramps with noise so that every channel wins somewhere
        int base = random() % 256, slope = static_cast<int>(random() % 9) - 4;
        for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++) {
                int value = base + slope * (x + y) + static_cast<int>(random() % 31) - 15;
                if (((x / 5) + (y / 7) + c) % 3 == 0) value += 90;
                planes[c].at(x, y) = reference::clamp8(value);
            }
    }
    return planes;
}

int pixel(const std::vector<uint16_t>& values, int width, int x, int y) {
    return values[static_cast<size_t>(y) * width + x];
}

bool sizes_ok(const pdet::PixelChannels& pixels, int width, int height) {
    size_t n = static_cast<size_t>(width) * height;
    bool ok = pixels.width == width && pixels.height == height && pixels.smooth[0].size() == n &&
              pixels.smooth[1].size() == n && pixels.smooth[2].size() == n && pixels.selected.size() == n &&
              pixels.gx.size() == n && pixels.gy.size() == n && pixels.magnitude.size() == n &&
              pixels.angle.size() == n && pixels.normalized.size() == n;
    require(ok, "pixel channel planes of " + text(width) + "x" + text(height));
    return ok;
}

}  // namespace

// 2x2 averages with rounding, per channel
MODEL_TEST(octave_downsample_rounding, "Octave images") {
    Planes planes = constant_planes(4, 4, 0, 0, 0);
    // Blocks of L: (1,1,1,2) -> 1, (1,2,2,2) -> 2, (0,0,0,2) -> 1, (255,255,255,254) -> 255
    const int blocks[4][4] = {{1, 1, 1, 2}, {1, 2, 2, 2}, {0, 0, 0, 2}, {255, 255, 255, 254}};
    const int expected_l[4] = {1, 2, 1, 255};
    // Blocks of U: (0,0,0,1) -> 0, (3,3,3,4) -> 3, (0,0,1,1) -> 1, (10,20,30,41) -> 25
    const int blocks_u[4][4] = {{0, 0, 0, 1}, {3, 3, 3, 4}, {0, 0, 1, 1}, {10, 20, 30, 41}};
    const int expected_u[4] = {0, 3, 1, 25};
    for (int b = 0; b < 4; b++) {
        int bx = 2 * (b % 2), by = 2 * (b / 2);
        for (int i = 0; i < 4; i++) {
            planes[0].at(bx + i % 2, by + i / 2) = blocks[b][i];
            planes[1].at(bx + i % 2, by + i / 2) = blocks_u[b][i];
            planes[2].at(bx + i % 2, by + i / 2) = 255 - blocks[b][i];
        }
    }
    pdet::LuvImage out;
    pdet::octave_downsample(to_image(planes), &out);
    if (out.width != 2 || out.height != 2 || out.l.size() != 4 || out.u.size() != 4 || out.v.size() != 4)
        return require(false, "2x2 output");
    for (int b = 0; b < 4; b++) {
        check_eq(out.l[b], expected_l[b], "L block " + text(b));
        check_eq(out.u[b], expected_u[b], "U block " + text(b));
    }
    // V blocks are 255 minus the L blocks: (254,254,254,253) -> 254, (255,255,255,253) -> 255
    check_eq(out.v[0], 254, "V block 0");
    check_eq(out.v[1], 253, "V block 1");
    check_eq(out.v[2], 255, "V block 2");
    check_eq(out.v[3], 0, "V block 3");

    // Random image against the formula
    Planes random = random_planes(32, 24, 7);
    pdet::octave_downsample(to_image(random), &out);
    long long mismatches = 0;
    for (int c = 0; c < 3; c++) {
        reference::Plane expected = reference::downsample(random[c]);
        const std::vector<uint8_t>& got = c == 0 ? out.l : c == 1 ? out.u : out.v;
        if (got.size() != expected.values.size()) return require(false, "random plane size");
        for (size_t i = 0; i < got.size(); i++) mismatches += got[i] != expected.values[i];
    }
    check_bulk("random 32x24", mismatches, 3 * 16 * 12, "");
}

// Impulses at a corner, an edge and the interior
MODEL_TEST(smoothing_edges_corners, "Smoothing and gradient") {
    // Impulses of 102 make the weighted sums 2 modulo 4, so every value below depends on the + 2
    Planes planes = constant_planes(8, 8, 0, 0, 0);
    planes[0].at(0, 0) = 102;
    planes[1].at(3, 0) = 102;
    planes[2].at(4, 4) = 102;
    pdet::PixelChannels pixels;
    pdet::pixel_channels(to_image(planes), &pixels);
    if (!sizes_ok(pixels, 8, 8)) return;

    // Corner: the clamped taps give weight 3 x 3 to P(0,0), so S = (918 + 2) >> 2 = 230
    check_eq(pixel(pixels.smooth[0], 8, 0, 0), 230, "L corner S(0,0)");
    check_eq(pixel(pixels.smooth[0], 8, 1, 0), 77, "L S(1,0) = (306 + 2) >> 2");
    check_eq(pixel(pixels.smooth[0], 8, 0, 1), 77, "L S(0,1)");
    check_eq(pixel(pixels.smooth[0], 8, 1, 1), 26, "L S(1,1)");
    check_eq(pixel(pixels.smooth[0], 8, 2, 0), 0, "L S(2,0)");

    // Top edge: weight 2 x 3, S = (612 + 2) >> 2 = 153
    check_eq(pixel(pixels.smooth[1], 8, 3, 0), 153, "U edge S(3,0)");
    check_eq(pixel(pixels.smooth[1], 8, 2, 0), 77, "U edge S(2,0)");
    check_eq(pixel(pixels.smooth[1], 8, 3, 1), 51, "U edge S(3,1)");

    // Interior: weight 4, S = 102
    check_eq(pixel(pixels.smooth[2], 8, 4, 4), 102, "V S(4,4)");
    check_eq(pixel(pixels.smooth[2], 8, 5, 5), 26, "V S(5,5)");

    // Every other pixel against the formula
    long long mismatches = 0;
    for (int c = 0; c < 3; c++) {
        reference::Plane expected = reference::smooth_pixels(planes[c]);
        for (int i = 0; i < 64; i++) mismatches += pixels.smooth[c][i] != expected.values[i];
    }
    check_bulk("all S of the impulse image", mismatches, 192, "");

    // A constant image stays constant at 4P, corners included
    Planes flat = constant_planes(8, 4, 255, 1, 0);
    pdet::pixel_channels(to_image(flat), &pixels);
    if (!sizes_ok(pixels, 8, 4)) return;
    for (int y = 0; y < 4; y++)
        for (int x = 0; x < 8; x++) {
            check_eq(pixel(pixels.smooth[0], 8, x, y), 1020, "flat L S(" + text(x) + "," + text(y) + ")");
            check_eq(pixel(pixels.smooth[1], 8, x, y), 4, "flat U S(" + text(x) + "," + text(y) + ")");
        }
}

// Gradient with replicated edges on ramps
MODEL_TEST(gradient_edges, "Smoothing and gradient") {
    // L = 10x: S is 10, 40, 80, ... 240, 270 and gx is 30, 70, 80, 80, 80, 80, 70, 30
    Planes planes = constant_planes(8, 4, 0, 50, 50);
    for (int y = 0; y < 4; y++)
        for (int x = 0; x < 8; x++) planes[0].at(x, y) = 10 * x;
    pdet::PixelChannels pixels;
    pdet::pixel_channels(to_image(planes), &pixels);
    if (!sizes_ok(pixels, 8, 4)) return;
    const int smooth_row[8] = {10, 40, 80, 120, 160, 200, 240, 270};
    const int gx_row[8] = {30, 70, 80, 80, 80, 80, 70, 30};
    for (int y = 0; y < 4; y++)
        for (int x = 0; x < 8; x++) {
            std::string where = "(" + text(x) + "," + text(y) + ")";
            check_eq(pixel(pixels.smooth[0], 8, x, y), smooth_row[x], "S" + where);
            check_eq(pixels.gx[y * 8 + x], gx_row[x], "gx" + where);
            check_eq(pixels.gy[y * 8 + x], 0, "gy" + where);
            check_eq(pixels.selected[y * 8 + x], 0, "selected" + where);
        }

    // V = 20y going down: gy is 60, 140, 160, ..., 140, 60, with V selected
    planes = constant_planes(4, 8, 50, 50, 0);
    for (int y = 0; y < 8; y++)
        for (int x = 0; x < 4; x++) planes[2].at(x, y) = 20 * y;
    pdet::pixel_channels(to_image(planes), &pixels);
    if (!sizes_ok(pixels, 4, 8)) return;
    const int gy_column[8] = {60, 140, 160, 160, 160, 160, 140, 60};
    for (int y = 0; y < 8; y++)
        for (int x = 0; x < 4; x++) {
            std::string where = "(" + text(x) + "," + text(y) + ")";
            check_eq(pixels.gy[y * 4 + x], gy_column[y], "gy" + where);
            check_eq(pixels.gx[y * 4 + x], 0, "gx" + where);
            check_eq(pixels.selected[y * 4 + x], 2, "selected" + where);
        }
}

// L before U before V when gx^2 + gy^2 ties
MODEL_TEST(channel_selection_ties, "Smoothing and gradient") {
    struct Case {
        int lx, ly, ux, uy, vx, vy, selected, gx, gy;
        const char* name;
    };
    // A ramp a*x + b*y has interior gradient (8a, 8b)
    const Case cases[] = {
        {3, 4, 5, 0, 0, 5, 0, 24, 32, "L = U = V, L kept"},
        {0, 0, 0, 5, 4, 3, 1, 0, 40, "U = V above L, U kept"},
        {5, 0, 0, 0, 0, 5, 0, 40, 0, "L = V above U, L kept"},
        {3, 4, 4, 3, 0, 0, 0, 24, 32, "L = U with swapped components"},
        {-3, 4, 3, -4, 0, 0, 0, -24, 32, "L = U with opposite sign"},
        {1, 0, 2, 0, 2, 1, 2, 16, 8, "V strictly largest"},
        {0, 0, 0, 0, 0, 0, 0, 0, 0, "all zero, L kept"},
    };
    for (const Case& c : cases) {
        Planes planes = constant_planes(16, 16, 0, 0, 0);
        const int slopes[3][2] = {{c.lx, c.ly}, {c.ux, c.uy}, {c.vx, c.vy}};
        for (int ch = 0; ch < 3; ch++)
            for (int y = 0; y < 16; y++)
                for (int x = 0; x < 16; x++) planes[ch].at(x, y) = 128 + slopes[ch][0] * (x - 8) + slopes[ch][1] * (y - 8);
        pdet::PixelChannels pixels;
        pdet::pixel_channels(to_image(planes), &pixels);
        if (!sizes_ok(pixels, 16, 16)) return;
        int index = 8 * 16 + 8;
        check_eq(pixels.selected[index], c.selected, std::string(c.name) + " selected");
        check_eq(pixels.gx[index], c.gx, std::string(c.name) + " gx");
        check_eq(pixels.gy[index], c.gy, std::string(c.name) + " gy");
    }
}

// CORDIC at the listed angles
MODEL_TEST(cordic_angles, "Magnitude and orientation") {
    struct Case {
        int gx, gy, magnitude, angle;
        double degrees;
    };
    // Angles of 1/256 of 30 degrees, so 15 degrees is 128 and 179 degrees is 1527.5. The pseudo-code
    // ends one unit above the true angle for most inputs. For (64, 0), x runs 256, 384, 416, 420, 421,
    // 422, 422, 422, 423, 424, 425 and z ends at -767, so M = 106 and theta = 1.
    const Case cases[] = {
        {1000, 0, 1647, 1, 0},        {966, 259, 1646, 129, 15},     {866, 500, 1647, 255, 30},
        {707, 707, 1646, 383, 45},    {0, 1000, 1647, 769, 90},      {-707, 707, 1646, 1151, 135},
        {-1000, 17, 1646, 1529, 179}, {-1000, 0, 1647, 1, 180},      {0, -1000, 1647, 769, 270},
        {-966, -259, 1646, 129, 195}, {1020, 1020, 2375, 383, 45},   {64, 0, 106, 1, 0},
    };
    for (const Case& c : cases) {
        int magnitude = -1, angle = -1;
        pdet::cordic(c.gx, c.gy, &magnitude, &angle);
        std::string where = "(" + text(c.gx) + "," + text(c.gy) + ")";
        check_eq(magnitude, c.magnitude, "M " + where);
        check_eq(angle, c.angle, "theta " + where);

        // The exact angle and gain 1.6468 agree within the CORDIC's own error
        double ideal = std::fmod(c.degrees, 180.0) * 1536.0 / 180.0;
        double length = std::hypot(c.gx, c.gy) * 1.64676;
        check_true(std::fabs(angle - ideal) <= 2.0, "theta " + where + " within 2 of " + text(ideal));
        check_true(std::fabs(magnitude - length) <= 0.01 * length + 1, "M " + where + " near " + text(length));
    }

    // Zero gradient: every step takes the y >= 0 branch, z = 853 and theta = (853 + 768) mod 1536 = 85
    int magnitude = -1, angle = -1;
    pdet::cordic(0, 0, &magnitude, &angle);
    check_eq(magnitude, 0, "M of zero gradient");
    check_eq(angle, 85, "theta of zero gradient");
}

// CORDIC over the whole 11-bit gradient range
MODEL_TEST(cordic_exhaustive, "Magnitude and orientation") {
    long long mismatches = 0, total = 0;
    std::string first;
    for (int gx = -1020; gx <= 1020; gx++)
        for (int gy = -1020; gy <= 1020; gy++) {
            int magnitude, angle, expected_magnitude, expected_angle;
            pdet::cordic(gx, gy, &magnitude, &angle);
            reference::cordic(gx, gy, &expected_magnitude, &expected_angle);
            total++;
            if (magnitude != expected_magnitude || angle != expected_angle) {
                if (!mismatches) first = "(" + text(gx) + "," + text(gy) + ")";
                mismatches++;
            }
        }
    check_bulk("gx, gy in -1020..1020", mismatches, total, first);
}

// Normalization by the smoothed magnitude and its saturation
MODEL_TEST(normalization, "Magnitude and orientation") {
    // Dn = 16: p = 4, f = 0, NTAB 65536, so Mn = 4M up to 252 and saturated from M = 64
    check_eq(pdet::normalize_magnitude(0, 0), 0, "M 0, Msm 0");
    check_eq(pdet::normalize_magnitude(4, 0), 16, "M 4, Msm 0");
    check_eq(pdet::normalize_magnitude(63, 0), 252, "M 63, Msm 0");
    check_eq(pdet::normalize_magnitude(64, 0), 255, "M 64, Msm 0 saturates 256");
    check_eq(pdet::normalize_magnitude(2375, 0), 255, "M 2375, Msm 0");

    // Dn = 64, a power of two: Mn = 48 * 65536 >> 16 = 48
    check_eq(pdet::normalize_magnitude(48, 48), 48, "M 48, Msm 48");

    // Dn = 116: p = 6, f = 208, NTAB = round(2^24 / 464) = 36158, Mn = 3615800 >> 16 = 55
    check_eq(pdet::normalize_magnitude(100, 100), 55, "M 100, Msm 100");
    check_eq(pdet::normalize_magnitude(2375, 2375), 63, "M 2375, Msm 2375");
    check_eq(pdet::normalize_magnitude(2375, 1000), 149, "M 2375, Msm 1000");

    // The table against its formula
    for (int f = 0; f < 256; f++)
        check_eq(pdet::tables::kNormTable[f], reference::norm_table(f), "NTAB[" + text(f) + "]");
    for (int f = 0; f < 1024; f++)
        check_eq(pdet::tables::kRecipTable[f], reference::recip_table(f), "RTAB[" + text(f) + "]");

    // All M and Msm
    long long mismatches = 0, total = 0;
    std::string first;
    for (int m = 0; m <= 2375; m++)
        for (int s = 0; s <= 2375; s++) {
            total++;
            if (pdet::normalize_magnitude(m, s) != reference::normalize(m, s)) {
                if (!mismatches) first = "(" + text(m) + "," + text(s) + ")";
                mismatches++;
            }
        }
    check_bulk("M, Msm in 0..2375", mismatches, total, first);
}

// Every per-pixel plane of random images against the independent chain
MODEL_TEST(pixel_channels_random, "Smoothing and gradient") {
    const int sizes[3][2] = {{32, 24}, {16, 16}, {40, 8}};
    for (int s = 0; s < 3; s++) {
        int width = sizes[s][0], height = sizes[s][1];
        Planes planes = random_planes(width, height, 11 + s);
        reference::Pixels expected = reference::pixel_channels(planes);
        pdet::PixelChannels pixels;
        pdet::pixel_channels(to_image(planes), &pixels);
        if (!sizes_ok(pixels, width, height)) return;
        long long mismatches[9] = {0, 0, 0, 0, 0, 0, 0, 0, 0};
        for (int i = 0; i < width * height; i++) {
            for (int c = 0; c < 3; c++) mismatches[c] += pixels.smooth[c][i] != expected.smooth[c].values[i];
            mismatches[3] += pixels.selected[i] != expected.selected.values[i];
            mismatches[4] += pixels.gx[i] != expected.gx.values[i];
            mismatches[5] += pixels.gy[i] != expected.gy.values[i];
            mismatches[6] += pixels.magnitude[i] != expected.magnitude.values[i];
            mismatches[7] += pixels.angle[i] != expected.angle.values[i];
            mismatches[8] += pixels.normalized[i] != expected.normalized.values[i];
        }
        const char* names[9] = {"S of L", "S of U", "S of V", "selected", "gx", "gy", "M", "theta", "Mn"};
        for (int f = 0; f < 9; f++)
            check_bulk(std::string(names[f]) + " at " + text(width) + "x" + text(height), mismatches[f], width * height, "");

        // Mn from the model's own M planes, so the Msm edges are tested alone
        long long normalized_mismatches = 0;
        reference::Plane magnitude(width, height);
        for (int i = 0; i < width * height; i++) magnitude.values[i] = pixels.magnitude[i];
        for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++) {
                int smoothed = static_cast<int>((reference::triangle_sum(magnitude, x, y) + 8) >> 4);
                normalized_mismatches += pixels.normalized[y * width + x] !=
                                         reference::normalize(magnitude.at(x, y), smoothed);
            }
        check_bulk("Mn from the model's M", normalized_mismatches, width * height, "");
    }
}

namespace {

// Per-pixel input of cell_sums, one plane a field
struct PixelPlan {
    int width, height;
    std::vector<int> smooth_l, smooth_u, smooth_v, normalized, angle;
    PixelPlan(int w, int h)
        : width(w), height(h), smooth_l(w * h, 0), smooth_u(w * h, 0), smooth_v(w * h, 0), normalized(w * h, 0),
          angle(w * h, 0) {}
};

pdet::PixelChannels to_pixels(const PixelPlan& plan) {
    pdet::PixelChannels pixels;
    pixels.width = plan.width;
    pixels.height = plan.height;
    size_t n = static_cast<size_t>(plan.width) * plan.height;
    for (int c = 0; c < 3; c++) pixels.smooth[c].resize(n);
    pixels.selected.assign(n, 0);
    pixels.gx.assign(n, 0);
    pixels.gy.assign(n, 0);
    pixels.magnitude.resize(n);
    pixels.angle.resize(n);
    pixels.normalized.resize(n);
    for (size_t i = 0; i < n; i++) {
        pixels.smooth[0][i] = static_cast<uint16_t>(plan.smooth_l[i]);
        pixels.smooth[1][i] = static_cast<uint16_t>(plan.smooth_u[i]);
        pixels.smooth[2][i] = static_cast<uint16_t>(plan.smooth_v[i]);
        pixels.angle[i] = static_cast<uint16_t>(plan.angle[i]);
        pixels.normalized[i] = static_cast<uint8_t>(plan.normalized[i]);
        // M is set far from Mn so that a sum of M instead of Mn shows
        pixels.magnitude[i] = static_cast<uint16_t>(2000 - plan.normalized[i]);
    }
    return pixels;
}

void check_cell(const pdet::CellImage& cells, int x, int y, const std::array<int, 10>& expected, const std::string& name) {
    static const char* channels[10] = {"L", "U", "V", "M", "O0", "O1", "O2", "O3", "O4", "O5"};
    for (int c = 0; c < 10; c++) check_eq(cells.at(x, y, c), expected[c], name + " " + channels[c]);
}

// One cell of a 4-pixel-wide column band
void fill_cell(PixelPlan* plan, int cell, int normalized, int angle) {
    for (int y = 0; y < 4; y++)
        for (int x = 4 * cell; x < 4 * cell + 4; x++) {
            plan->normalized[y * plan->width + x] = normalized;
            plan->angle[y * plan->width + x] = angle;
        }
}

}  // namespace

// Orientation split on fixed Mn and theta, with hand sums
MODEL_TEST(orientation_split, "Magnitude and orientation") {
    PixelPlan plan(16, 4);
    fill_cell(&plan, 0, 100, 0);
    fill_cell(&plan, 1, 100, 128);
    fill_cell(&plan, 2, 100, 256);
    fill_cell(&plan, 3, 100, 1535);
    pdet::CellImage cells;
    pdet::cell_sums(to_pixels(plan), &cells);
    if (cells.width != 4 || cells.height != 1 || cells.data.size() != 40) return require(false, "one row of 4 cells");

    // 0 degrees: 16 x 100 x 256 = 409600, (409600 + 1024) >> 11 = 200, M = (1600 + 4) >> 3 = 200
    check_cell(cells, 0, 0, {0, 0, 0, 200, 200, 0, 0, 0, 0, 0}, "theta 0");
    // 15 degrees: 12800 a pixel to each of bins 0 and 1, 204800 a cell, byte 100 each
    check_cell(cells, 1, 0, {0, 0, 0, 200, 100, 100, 0, 0, 0, 0}, "theta 128");
    // 30 degrees: all of it in bin 1
    check_cell(cells, 2, 0, {0, 0, 0, 200, 0, 200, 0, 0, 0, 0}, "theta 256");
    // 179.9 degrees: b0 = 5, w1 = 255 goes to bin 0 (408000 -> 199), w0 = 1 to bin 5 (1600 -> 1)
    check_cell(cells, 3, 0, {0, 0, 0, 200, 199, 0, 0, 0, 0, 1}, "theta 1535");
}

// Cell quantization: rounding points and saturation
MODEL_TEST(cell_quantization, "Cell sums and quantization") {
    PixelPlan plan(16, 4);
    fill_cell(&plan, 0, 255, 0);
    fill_cell(&plan, 1, 100, 1408);
    // Cell 2: one pixel adds 4 x 256 = 1024 to O0, which rounds up to 1, and M sum 4 gives 1
    plan.normalized[8] = 4;
    // Cell 3: O0 sum 2 x 256 + 1 = 513 and O1 255 round to 0, M sum 3 gives 0
    plan.normalized[12] = 2;
    plan.normalized[13] = 1;
    plan.angle[13] = 255;
    for (int y = 0; y < 4; y++)
        for (int x = 0; x < 16; x++) {
            int i = y * 16 + x;
            int cell = x / 4;
            int s = cell == 0 ? 1020 : cell == 1 ? 2 : cell == 2 ? 1 : (y * 4 + x % 4);
            plan.smooth_l[i] = s;
            plan.smooth_u[i] = 1020 - s;
            plan.smooth_v[i] = 511;
        }
    pdet::CellImage cells;
    pdet::cell_sums(to_pixels(plan), &cells);
    if (cells.width != 4 || cells.height != 1 || cells.data.size() != 40)
        return require(false, "one row of 4 cells");

    // Mn 255 at 0 degrees: M sum 4080 -> 510 and O0 sum 1044480 -> 510, both saturate to 255.
    // L sum 16320 -> (16320 + 32) >> 6 = 255, V sum 8176 -> 128.
    check_cell(cells, 0, 0, {255, 0, 128, 255, 255, 0, 0, 0, 0, 0}, "saturated");
    // theta 1408 is in bin 5 with w1 = 128, which wraps to bin 0
    check_cell(cells, 1, 0, {1, 255, 128, 200, 100, 0, 0, 0, 0, 100}, "wrap from bin 5");
    check_cell(cells, 2, 0, {0, 255, 128, 1, 1, 0, 0, 0, 0, 0}, "rounding up");
    // L sum 0 + 1 + ... + 15 = 120 -> 2, U sum 16200 -> 253
    check_cell(cells, 3, 0, {2, 253, 128, 0, 0, 0, 0, 0, 0, 0}, "rounding down");
}

// Edges at 0, 15 and 30 degrees through the whole octave chain
MODEL_TEST(r3_edge_cells, "Magnitude and orientation; design review R3") {
    // A ramp L = 128 + a(x - 5) + b(y - 5) has S = 4L and gradient (8a, 8b) inside. Cell (1, 1)
    // reads only pixels 1 to 10, which the ramp keeps in range, so each of its pixels has the same
    // M, theta and Msm = M. Its L sum is 4(2048 + 8a + 8b).
    struct Case {
        int a, b;
        std::array<int, 10> cell;
        const char* name;
    };
    const Case cases[] = {
        // (64, 0): M 106, theta 1. Dn 122, f 232, NTAB 34380, Mn 55.
        // O0 = (16 x 55 x 255 + 1024) >> 11 = 110, O1 = (16 x 55 + 1024) >> 11 = 0
        {8, 0, {132, 100, 100, 110, 110, 0, 0, 0, 0, 0}, "0 degrees"},
        // (88, 24) at 15.26 degrees: M 151, theta 129. Dn 167, f 78, NTAB 50231, Mn 57.
        // O0 = (16 x 57 x 127 + 1024) >> 11 = 57, O1 = (16 x 57 x 129 + 1024) >> 11 = 57
        {11, 3, {135, 100, 100, 114, 57, 57, 0, 0, 0, 0}, "15 degrees"},
        // (96, 56) at 30.26 degrees: M 183, theta 259. Dn 199, f 142, NTAB 42154, Mn 58.
        // O1 = (16 x 58 x 253 + 1024) >> 11 = 115, O2 = (16 x 58 x 3 + 1024) >> 11 = 1
        {12, 7, {138, 100, 100, 116, 0, 115, 1, 0, 0, 0}, "30 degrees"},
    };
    for (const Case& c : cases) {
        Planes planes = constant_planes(16, 16, 0, 100, 100);
        for (int y = 0; y < 16; y++)
            for (int x = 0; x < 16; x++) planes[0].at(x, y) = reference::clamp8(128 + c.a * (x - 5) + c.b * (y - 5));
        pdet::CellImage cells;
        pdet::octave_channels(to_image(planes), &cells);
        if (cells.width != 4 || cells.height != 4 || cells.data.size() != 160) return require(false, "4x4 cells");
        check_cell(cells, 1, 1, c.cell, c.name);
    }
}

// Octave cells of random images against the independent chain
MODEL_TEST(octave_cells_random, "Cell sums and quantization") {
    const int sizes[3][2] = {{32, 24}, {16, 16}, {64, 8}};
    for (int s = 0; s < 3; s++) {
        int width = sizes[s][0], height = sizes[s][1];
        Planes planes = random_planes(width, height, 21 + s);
        reference::Pixels pixels = reference::pixel_channels(planes);
        std::vector<std::array<int, 10>> expected = reference::cells(pixels.smooth, pixels.normalized, pixels.angle);
        pdet::CellImage cells;
        pdet::octave_channels(to_image(planes), &cells);
        if (cells.width != width / 4 || cells.height != height / 4 ||
            cells.data.size() != expected.size() * 10)
            return require(false, "cell image size at " + text(width) + "x" + text(height));
        long long mismatches = 0;
        std::string first;
        for (size_t i = 0; i < expected.size(); i++)
            for (int c = 0; c < 10; c++)
                if (cells.data[i * 10 + c] != expected[i][c]) {
                    if (!mismatches) first = "cell " + text(i) + " channel " + text(c);
                    mismatches++;
                }
        check_bulk("cells at " + text(width) + "x" + text(height), mismatches, expected.size() * 10, first);
    }
}
