// Color conversion tests
#include <algorithm>
#include <cstdio>
#include <random>

#include "harness.h"
#include "pdet/model.h"
#include "reference.h"

using namespace modeltests;

namespace {

struct LuvCase {
    int y, cb, cr, l, u, v;
    const char* name;
};

void check_luv(const LuvCase& c) {
    uint8_t l, u, v;
    pdet::ycbcr_to_luv(c.y, c.cb, c.cr, &l, &u, &v);
    std::string where = std::string(c.name) + " (" + text(c.y) + "," + text(c.cb) + "," + text(c.cr) + ")";
    check_eq(l, c.l, where + " L");
    check_eq(u, c.u, where + " U");
    check_eq(v, c.v, where + " V");
}

}  // namespace

// Black and white at the limits of the limited range, worked by hand
MODEL_TEST(color_limited_range_extremes, "Color conversion") {
    // Y 16: R = G = B = 0, so D = 0 and L = 0, U = 87672604 >> 20 = 83, V = 133227406 >> 20 = 127
    check_luv({16, 128, 128, 0, 83, 127, "black"});

    // Y 235: R = G = B = (4769*219 + 2048) >> 12 = 255, Y = 65536, LTAB[min(1024, 1023)] = 255,
    // D = 1259419, p = 20, f = 205, RTAB = 54604, u14 = 3243, v14 = 7678, U = 83, V = 127
    check_luv({235, 128, 128, 255, 83, 127, "white"});

    // Full-range codes outside the limited range saturate RGB
    check_luv({0, 128, 128, 0, 83, 127, "below black"});
    check_luv({255, 128, 128, 255, 83, 127, "above white"});

    // Primaries of BT.709 in limited range: red gives R = 256 before clamp8
    check_luv({63, 102, 240, 139, 250, 163, "red"});
    check_luv({173, 42, 26, 223, 0, 226, "green"});
    check_luv({32, 240, 118, 82, 75, 5, "blue"});

    // Chroma extremes where two of R, G and B clamp
    check_luv({235, 16, 240, 238, 100, 211, "Y 235 Cb 16 Cr 240"});
    check_luv({16, 240, 16, 122, 60, 15, "Y 16 Cb 240 Cr 16"});
    check_luv({0, 0, 0, 136, 33, 188, "all zero"});
    check_luv({255, 255, 255, 234, 100, 106, "all 255"});
}

// XYZ seen through L, which is LTAB[Y >> 6], and through u and v
MODEL_TEST(color_xyz_matrix, "Color conversion") {
    // Gray R = G = B = g gives Y = (65793 g + 128) >> 8, so L follows the table index
    for (int luma = 16; luma <= 235; luma++) {
        reference::Luv expected = reference::luv(luma, 128, 128);
        uint8_t l, u, v;
        pdet::ycbcr_to_luv(luma, 128, 128, &l, &u, &v);
        check_eq(l, expected.l, "gray Y " + text(luma) + " L");
        check_eq(u, expected.u, "gray Y " + text(luma) + " U");
        check_eq(v, expected.v, "gray Y " + text(luma) + " V");
    }

    // Pure green (R 0, G 255, B 0): X = 22384, Y = 46311, Z = 8491, L = LTAB[723] = 223
    check_luv({153, 0, 0, 223, 0, 226, "R 0 G 255 B 0"});
}

// Every YCbCr triple against the independent arithmetic
MODEL_TEST(color_exhaustive, "Color conversion") {
    long long mismatches = 0, total = 0;
    std::string first;
    for (int y = 0; y < 256; y++)
        for (int cb = 0; cb < 256; cb++)
            for (int cr = 0; cr < 256; cr++) {
                reference::Luv expected = reference::luv(y, cb, cr);
                uint8_t l, u, v;
                pdet::ycbcr_to_luv(y, cb, cr, &l, &u, &v);
                total++;
                if (l != expected.l || u != expected.u || v != expected.v) {
                    if (!mismatches)
                        first = "(" + text(y) + "," + text(cb) + "," + text(cr) + ") gave " + text(int(l)) + " " +
                                text(int(u)) + " " + text(int(v)) + ", expected " + text(expected.l) + " " +
                                text(expected.u) + " " + text(expected.v);
                    mismatches++;
                }
            }
    check_bulk("all 16,777,216 triples", mismatches, total, first);
}

// The L table and the clamp of its index at 1023
MODEL_TEST(color_l_table, "Color conversion") {
    for (int i = 0; i < 1024; i++) check_eq(pdet::tables::kLTable[i], reference::l_table(i), "LTAB[" + text(i) + "]");

    // Hand values: the linear segment ends at i = 9, LTAB[9] = round(2.55 * 24389/27 * 9/1024) = 20
    check_eq(pdet::tables::kLTable[9], 20, "LTAB[9]");
    check_eq(pdet::tables::kLTable[10], 22, "LTAB[10]");
    check_eq(pdet::tables::kLTable[1023], 255, "LTAB[1023]");

    // Y 236 to 255 give Y >> 6 = 1024 or more, which must read LTAB[1023]
    for (int luma = 236; luma <= 255; luma++) {
        uint8_t l, u, v;
        pdet::ycbcr_to_luv(luma, 128, 128, &l, &u, &v);
        check_eq(l, 255, "L at gray Y " + text(luma));
    }
}

// D = 0 gives u14 = v14 = 0
MODEL_TEST(color_reciprocal_zero, "Color conversion") {
    long long count = 0, mismatches = 0;
    std::string first;
    for (int y = 0; y < 256; y++)
        for (int cb = 0; cb < 256; cb++)
            for (int cr = 0; cr < 256; cr++) {
                if (reference::luv(y, cb, cr).d != 0) continue;
                count++;
                uint8_t l, u, v;
                pdet::ycbcr_to_luv(y, cb, cr, &l, &u, &v);
                if (l != 0 || u != 83 || v != 127) {
                    if (!mismatches) first = "(" + text(y) + "," + text(cb) + "," + text(cr) + ")";
                    mismatches++;
                }
            }
    check_eq(count, 18901, "triples with R = G = B = 0");
    check_bulk("L, U, V = 0, 83, 127 where D = 0", mismatches, count, first);
}

// D an exact power of two (f = 0, RTAB 65536) and D just below one (f = 1023)
MODEL_TEST(color_reciprocal_powers_of_two, "Color conversion") {
    // D = 2^18: X = 22336, Y = 13759, u14 = 22336 >> 2 = 5584, v14 = (9*13759) >> 4 = 7739
    check_luv({61, 122, 194, 135, 176, 129, "D 2^18"});
    check_luv({63, 109, 236, 138, 238, 149, "D 2^18"});
    check_luv({69, 102, 119, 143, 70, 178, "D 2^18"});

    // D = 2^19
    check_luv({93, 167, 219, 170, 163, 75, "D 2^19"});
    check_luv({97, 165, 122, 172, 78, 84, "D 2^19"});
    check_luv({114, 94, 203, 186, 156, 163, "D 2^19"});
    check_luv({120, 81, 130, 190, 85, 187, "D 2^19"});

    // D = 131039: p = 16, f = 1023, RTAB[1023] = 32784
    check_luv({0, 0, 59, 107, 43, 175, "D 131039"});
    check_eq(reference::luv(0, 0, 59).d, 131039, "D of (0,0,59) in the test's own arithmetic");
}

// U and V at the ends of their reachable range
MODEL_TEST(color_uv_range, "Color conversion") {
    check_luv({153, 0, 0, 223, 0, 226, "U low"});
    check_luv({38, 0, 255, 138, 251, 163, "U high"});
    check_luv({5, 255, 151, 95, 85, 0, "V low"});
    check_luv({169, 0, 31, 223, 2, 227, "V high"});

    // Find the range of U and V before clamp8 over every input. It is 0..251 and 0..227, so no input
    // reaches the clamp and the four cases above are the extremes the model can show.
    long long u_min = 1 << 20, u_max = -(1 << 20), v_min = 1 << 20, v_max = -(1 << 20);
    for (int y = 0; y < 256; y++)
        for (int cb = 0; cb < 256; cb++)
            for (int cr = 0; cr < 256; cr++) {
                reference::Luv expected = reference::luv(y, cb, cr);
                u_min = std::min(u_min, expected.u_raw);
                u_max = std::max(u_max, expected.u_raw);
                v_min = std::min(v_min, expected.v_raw);
                v_max = std::max(v_max, expected.v_raw);
            }
    require(u_min == 0 && u_max == 251 && v_min == 0 && v_max == 227,
            "U before clamp8 in " + text(u_min) + ".." + text(u_max) + ", V in " + text(v_min) + ".." + text(v_max));
}

// Both pixels of a pair use the pair's Cb and Cr
MODEL_TEST(color_422_pairing, "Pixel format") {
    pdet::Frame frame;
    frame.width = 8;
    frame.height = 2;
    const int luma[8] = {16, 235, 120, 60, 200, 90, 150, 30};
    const int chroma[8] = {16, 240, 240, 16, 128, 200, 90, 60};
    for (int y = 0; y < 2; y++)
        for (int x = 0; x < 8; x++) {
            frame.y.push_back(static_cast<uint8_t>(y ? 255 - luma[x] : luma[x]));
            frame.c.push_back(static_cast<uint8_t>(y ? 255 - chroma[x] : chroma[x]));
        }
    pdet::LuvImage image;
    pdet::color_convert(frame, &image);
    bool sized = image.width == 8 && image.height == 2 && image.l.size() == 16 && image.u.size() == 16 &&
                 image.v.size() == 16;
    require(sized, "8x2 LUV image");
    if (!sized) return;
    for (int y = 0; y < 2; y++)
        for (int x = 0; x < 8; x++) {
            int pair = x & ~1;
            int cb = frame.c[y * 8 + pair], cr = frame.c[y * 8 + pair + 1];
            reference::Luv expected = reference::luv(frame.y[y * 8 + x], cb, cr);
            std::string where = "(" + text(x) + "," + text(y) + ")";
            check_eq(image.l[y * 8 + x], expected.l, where + " L");
            check_eq(image.u[y * 8 + x], expected.u, where + " U");
            check_eq(image.v[y * 8 + x], expected.v, where + " V");
        }

    // Column 1 of row 0 is Y 235 with Cb 16, Cr 240 of its pair, not Cb 240 of column 2
    check_eq(image.l[1], 238, "column 1 L by hand");
    check_eq(image.u[1], 100, "column 1 U by hand");
    check_eq(image.v[1], 211, "column 1 V by hand");
}
