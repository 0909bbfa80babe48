// Candidate, suppression and overlay tests
#include <algorithm>
#include <random>

#include "harness.h"
#include "pdet/model.h"
#include "reference.h"

using namespace modeltests;

namespace {

// Total order of the specification, written out again
bool before(const pdet::Candidate& a, const pdet::Candidate& b) {
    if (a.score != b.score) return a.score > b.score;
    if (a.scale != b.scale) return a.scale < b.scale;
    if (a.row != b.row) return a.row < b.row;
    return a.col < b.col;
}

pdet::WindowResult window(int scale, int row, int col, int32_t score, int exit_tree = pdet::kTrees) {
    pdet::WindowResult result;
    result.scale = scale;
    result.row = row;
    result.col = col;
    result.score = score;
    result.exit_tree = exit_tree;
    return result;
}

pdet::Candidate candidate(int scale, int row, int col, int32_t score) {
    pdet::Candidate c;
    c.scale = scale;
    c.row = row;
    c.col = col;
    c.score = score;
    return c;
}

// Geometry built from the formulas alone
pdet::Geometry geometry_of(int width, int height) {
    pdet::Geometry geometry;
    geometry.width = width;
    geometry.height = height;
    std::array<reference::Scale, 10> scales = reference::scales(width, height);
    for (int k = 0; k < 10; k++) {
        const reference::Scale& s = scales[k];
        geometry.scales[k] = {s.k, s.img_w, s.img_h, s.cells_w, s.cells_h, s.win_rows, s.win_cols, s.windows,
                              s.bands, s.src, static_cast<int>(s.step_x), static_cast<int>(s.step_y),
                              static_cast<int>(s.box_q), s.gain_luv, s.gain_mag, s.gain_orient};
    }
    return geometry;
}

std::string name_of(const pdet::Candidate& c) {
    return "(" + text(c.scale) + "," + text(c.row) + "," + text(c.col) + "," + text(c.score) + ")";
}

void check_box(const pdet::Box& box, int x, int y, int w, int h, const std::string& name) {
    check_eq(box.x, x, name + " x");
    check_eq(box.y, y, name + " y");
    check_eq(box.w, w, name + " w");
    check_eq(box.h, h, name + " h");
}

}  // namespace

// Higher score, then smaller k, row and column
MODEL_TEST(candidate_order, "Candidates and boxes") {
    const pdet::Candidate a = candidate(3, 10, 20, 500);
    check_true(pdet::candidate_before(candidate(9, 99, 99, 501), a), "higher score first");
    check_true(pdet::candidate_before(candidate(2, 99, 99, 500), a), "equal score, smaller k first");
    check_true(pdet::candidate_before(candidate(3, 9, 99, 500), a), "equal score and k, smaller row first");
    check_true(pdet::candidate_before(candidate(3, 10, 19, 500), a), "equal score, k and row, smaller column first");
    check_true(!pdet::candidate_before(a, candidate(3, 10, 19, 500)), "larger column after");
    check_true(!pdet::candidate_before(a, a), "a candidate is not before itself");
    check_true(pdet::candidate_before(candidate(0, 0, 0, -5), candidate(0, 0, 1, -5)), "negative scores");
    check_true(pdet::candidate_before(candidate(9, 0, 0, -4), candidate(0, 0, 0, -5)), "-4 before -5");

    // Random sets with many equal scores sort the same way as the order written out again
    std::mt19937 random(3);
    std::vector<pdet::Candidate> list;
    for (int i = 0; i < 500; i++)
        list.push_back(candidate(random() % 10, random() % 20, random() % 20, static_cast<int>(random() % 5) - 2));
    long long mismatches = 0, total = 0;
    for (const auto& x : list)
        for (const auto& y : list) {
            total++;
            mismatches += pdet::candidate_before(x, y) != before(x, y);
        }
    check_bulk("all ordered pairs of 500 candidates", mismatches, total, "");
}

// Threshold, exit and the 24-bit clamp
MODEL_TEST(collect_threshold_clamp, "Tree table and scoring; Candidates and boxes") {
    std::vector<pdet::WindowResult> windows = {
        window(0, 0, 0, 100),                  // at the threshold: candidate
        window(0, 0, 1, 99),                   // below
        window(0, 0, 2, 1000, 2047),           // failed the cascade at the last tree
        window(0, 0, 3, 1000, 5),              // exited early
        window(1, 4, 4, 9000000),              // clamps to 8388607
        window(0, 7, 7, 8388607),              // equal after the clamp, smaller k first
        window(0, 7, 6, 8388608),              // clamps to 8388607, smaller column first
        window(2, 0, 0, 101),
    };
    pdet::CandidateList list;
    pdet::collect_candidates(windows, 100, &list);
    check_eq(list.arrived, 5, "candidates arrived");
    check_true(!list.overflow, "no overflow");
    check_eq(static_cast<long long>(list.kept.size()), 5, "candidates held");
    if (list.kept.size() != 5) return;
    const pdet::Candidate expected[5] = {candidate(0, 7, 6, 8388607), candidate(0, 7, 7, 8388607),
                                         candidate(1, 4, 4, 8388607), candidate(2, 0, 0, 101),
                                         candidate(0, 0, 0, 100)};
    for (int i = 0; i < 5; i++)
        check_eq(name_of(list.kept[i]) == name_of(expected[i]), true,
                 "held " + text(i) + " is " + name_of(list.kept[i]) + ", expected " + name_of(expected[i]));

    // The threshold is compared with the 28-bit score before the clamp
    windows = {window(0, 0, 0, 9000000), window(0, 0, 1, -9000000), window(0, 0, 2, -9000001)};
    pdet::collect_candidates(windows, 8500000, &list);
    check_eq(static_cast<long long>(list.kept.size()), 1, "score 9000000 against threshold 8500000");
    if (!list.kept.empty()) check_eq(list.kept[0].score, 8388607, "clamped high");
    pdet::collect_candidates(windows, -9000000, &list);
    check_eq(static_cast<long long>(list.kept.size()), 2, "threshold -9000000");
    if (list.kept.size() == 2) check_eq(list.kept[1].score, -8388608, "clamped low");
}

// The 2048 best are kept whatever the arrival order
MODEL_TEST(candidate_keep_overflow, "Candidates and boxes") {
    std::mt19937 random(9);
    struct Plan {
        int count;
        bool ties;
    };
    const Plan plans[] = {{2100, false}, {2100, true}, {2048, false}, {2049, true}, {4000, true}};
    for (const Plan& plan : plans) {
        std::vector<pdet::WindowResult> windows;
        for (int i = 0; i < plan.count; i++) {
            int32_t score = plan.ties ? 1000 + static_cast<int>(random() % 3) : 1000 + i * 7;
            windows.push_back(window(i % 10, (i / 10) % 40, i / 400, score));
        }
        std::vector<pdet::Candidate> all;
        for (const auto& w : windows) all.push_back(candidate(w.scale, w.row, w.col, w.score));
        std::sort(all.begin(), all.end(), before);
        all.resize(std::min<size_t>(all.size(), 2048));
        std::string where = text(plan.count) + (plan.ties ? " with ties" : " distinct");

        // Arrival in the best order, the worst order and a shuffled order
        std::string first_boxes;
        for (int order = 0; order < 3; order++) {
            std::vector<pdet::WindowResult> arrival = windows;
            if (order == 0)
                std::sort(arrival.begin(), arrival.end(), [](const auto& a, const auto& b) {
                    return before(candidate(a.scale, a.row, a.col, a.score), candidate(b.scale, b.row, b.col, b.score));
                });
            if (order == 1)
                std::sort(arrival.begin(), arrival.end(), [](const auto& a, const auto& b) {
                    return before(candidate(b.scale, b.row, b.col, b.score), candidate(a.scale, a.row, a.col, a.score));
                });
            if (order == 2) std::shuffle(arrival.begin(), arrival.end(), random);
            const char* orders[3] = {"best first", "worst first", "shuffled"};
            pdet::CandidateList list;
            pdet::collect_candidates(arrival, 0, &list);
            std::string name = where + ", " + orders[order];
            check_eq(list.arrived, plan.count, name + ", arrived");
            check_eq(list.overflow, plan.count > 2048, name + ", overflow");
            check_eq(static_cast<long long>(list.kept.size()), static_cast<long long>(all.size()), name + ", held");
            long long mismatches = 0;
            for (size_t i = 0; i < std::min(list.kept.size(), all.size()); i++)
                mismatches += name_of(list.kept[i]) != name_of(all[i]);
            check_bulk(name + ", held list", mismatches, static_cast<long long>(all.size()), "");

            // select_boxes applies the same keep to candidates in any order
            std::vector<pdet::Candidate> offered;
            for (const auto& w : arrival) offered.push_back(candidate(w.scale, w.row, w.col, w.score));
            pdet::DetectionList boxes;
            pdet::select_boxes(offered, pdet::Geometry::full(), &boxes);
            check_eq(boxes.candidates, static_cast<long long>(all.size()), name + ", list candidates");
            check_eq(boxes.candidates_arrived, plan.count, name + ", list candidates arrived");
            check_eq(boxes.candidate_overflow, plan.count > 2048, name + ", list overflow flag");
            std::string signature;
            for (const pdet::Box& box : boxes.boxes)
                signature += text(box.x) + "," + text(box.y) + "," + text(box.w) + "," + text(box.h) + "," +
                             text(box.score) + ";";
            if (order == 0) first_boxes = signature;
            check_true(!signature.empty() && signature == first_boxes, name + ", same boxes as best first");
        }
    }
}

// Window footprints, by hand, and the cut at the right and bottom edges
MODEL_TEST(rescale_edge_cut, "Candidates and boxes") {
    pdet::Geometry full = geometry_of(1280, 720);
    pdet::Box box = pdet::rescale(candidate(0, 5, 10, 77), full);
    check_box(box, 40, 20, 64, 128, "k 0 (5,10)");
    check_eq(box.score, 77, "score carried");
    check_eq(box.scale, 0, "scale carried");
    // q = 4871: x = (12 x 4871 + 2048) >> 12 = 14, y = 10, w = 76, h = 152
    box = pdet::rescale(candidate(1, 2, 3, -3), full);
    check_box(box, 14, 10, 76, 152, "k 1 (2,3)");
    check_eq(box.scale, 1, "scale 1 carried");
    // q = 19484: last window (5, 51) is x 970, y 95, 304 x 609, inside the image
    box = pdet::rescale(candidate(9, 5, 51, 0), full);
    check_box(box, 970, 95, 304, 609, "k 9 (5,51)");

    // 256x304, k 5 (0, 11): x = (44 x 9742 + 2048) >> 12 = 105, w 152 cut to 151
    box = pdet::rescale(candidate(5, 0, 11, 0), geometry_of(256, 304));
    check_box(box, 105, 0, 151, 304, "256x304 k 5 (0,11)");
    // 384x384, k 2 (36, 52): 294, 204, 91 x 181 cut to 90 x 180
    box = pdet::rescale(candidate(2, 36, 52, 0), geometry_of(384, 384));
    check_box(box, 294, 204, 90, 180, "384x384 k 2 (36,52)");

    // A position outside every window is cut to a width of 0, not below
    box = pdet::rescale(candidate(0, 0, 330, 0), full);
    check_box(box, 1320, 0, 0, 128, "k 0 column 330");

    // Every window of the full and the ci geometry against the formula
    const pdet::Geometry geometries[3] = {full, geometry_of(320, 256), geometry_of(384, 384)};
    for (const pdet::Geometry& geometry : geometries) {
        long long mismatches = 0, total = 0;
        std::string first;
        for (int k = 0; k < 10; k++)
            for (int row = 0; row < geometry.scales[k].win_rows; row++)
                for (int col = 0; col < geometry.scales[k].win_cols; col++) {
                    reference::Rect expected =
                        reference::window_box(row, col, geometry.scales[k].box_q, geometry.width, geometry.height);
                    pdet::Box got = pdet::rescale(candidate(k, row, col, 0), geometry);
                    total++;
                    if (got.x != expected.x || got.y != expected.y || got.w != expected.w || got.h != expected.h) {
                        if (!mismatches) first = "k " + text(k) + " (" + text(row) + "," + text(col) + ")";
                        mismatches++;
                    }
                }
        check_bulk("windows of " + text(geometry.width) + "x" + text(geometry.height), mismatches, total, first);
    }
}

// 3 I > area_a + area_b at the boundary
MODEL_TEST(suppression_boundary, "Candidates and boxes") {
    struct Case {
        int width, height;
        pdet::Candidate first, second;
        long long three_i, areas;
        bool kept;
        const char* name;
    };
    const Case cases[] = {
        // 294,204 90x180 (cut) and 276,135 108x215: I = 90 x 146 = 13140, 3I = 39420 = 16200 + 23220
        {384, 384, candidate(2, 36, 52, 900), candidate(3, 20, 41, 800), 39420, 39420, true, "3I = a + b"},
        {384, 384, candidate(3, 20, 41, 900), candidate(2, 36, 52, 800), 39420, 39420, true, "3I = a + b, swapped"},
        // 6,0 91x181 and 7,34 108x215: I = 90 x 147 = 13230, 3I = 39690 = a + b - 1
        {1280, 720, candidate(2, 0, 1, 900), candidate(3, 5, 1, 800), 39690, 39691, true, "3I = a + b - 1"},
        // 0,204 64x128 and 0,204 91x180 (cut): I = 8192, 3I = 24576 = a + b + 4
        {384, 384, candidate(0, 51, 0, 900), candidate(2, 36, 0, 800), 24576, 24572, false, "3I = a + b + 4"},
        {384, 384, candidate(2, 36, 0, 900), candidate(0, 51, 0, 800), 24576, 24572, false, "3I = a + b + 4, swapped"},
        // Same-size k 0 boxes 20 and 24 pixels apart: 3 x 44 x 128 = 16896 > 16384, 3 x 40 x 128 = 15360
        {1280, 720, candidate(0, 10, 10, 900), candidate(0, 10, 15, 800), 16896, 16384, false, "k 0, 20 apart"},
        {1280, 720, candidate(0, 10, 10, 900), candidate(0, 10, 16, 800), 15360, 16384, true, "k 0, 24 apart"},
        // Touching boxes have no intersection
        {1280, 720, candidate(0, 10, 10, 900), candidate(0, 10, 26, 800), 0, 16384, true, "k 0, touching"},
    };
    for (const Case& c : cases) {
        pdet::Geometry geometry = geometry_of(c.width, c.height);

        // The case itself, in the test's own arithmetic
        reference::Rect a = reference::window_box(c.first.row, c.first.col, geometry.scales[c.first.scale].box_q,
                                                  c.width, c.height);
        reference::Rect b = reference::window_box(c.second.row, c.second.col, geometry.scales[c.second.scale].box_q,
                                                  c.width, c.height);
        require(3 * reference::overlap(a, b) == c.three_i && 1LL * a.w * a.h + 1LL * b.w * b.h == c.areas,
                std::string(c.name) + ", 3I and areas in the test's own arithmetic");

        pdet::CandidateList held;
        held.kept = {c.first, c.second};
        held.arrived = 2;
        pdet::DetectionList list;
        pdet::select_held_boxes(held, geometry, &list);
        check_eq(static_cast<long long>(list.boxes.size()), c.kept ? 2 : 1, std::string(c.name) + ", boxes");
        if (!list.boxes.empty()) check_eq(list.boxes[0].score, 900, std::string(c.name) + ", first box");
        check_true(!list.box_limit, std::string(c.name) + ", no box limit");
    }
}

// A candidate is compared with kept boxes only
MODEL_TEST(suppression_greedy, "Candidates and boxes") {
    // B overlaps A by 56 of 64 columns, C overlaps B by 44 columns and A by 36: B goes, C stays
    pdet::CandidateList held;
    held.kept = {candidate(0, 0, 10, 30), candidate(0, 0, 12, 20), candidate(0, 0, 17, 10)};
    held.arrived = 3;
    pdet::DetectionList list;
    pdet::select_held_boxes(held, geometry_of(1280, 720), &list);
    check_eq(static_cast<long long>(list.boxes.size()), 2, "boxes kept");
    if (list.boxes.size() == 2) {
        check_eq(list.boxes[0].x, 40, "A kept");
        check_eq(list.boxes[1].x, 68, "C kept");
        check_eq(list.boxes[1].score, 10, "C score");
    }
    check_eq(list.candidates, 3, "candidates held");
}

// At most 64 boxes and the box-limit flag
MODEL_TEST(box_limit, "Candidates and boxes") {
    // 100 k 0 windows that never overlap: rows 0, 32, ..., 128 and columns 0, 16, ..., 304
    std::vector<pdet::Candidate> grid;
    for (int i = 0; i < 100; i++) grid.push_back(candidate(0, 32 * (i / 20), 16 * (i % 20), 1000 - i));
    pdet::Geometry geometry = geometry_of(1280, 720);
    struct Case {
        int count;
        bool duplicate;
        int boxes;
        bool limit;
        const char* name;
    };
    const Case cases[] = {
        {64, false, 64, false, "64 candidates"},
        {65, false, 64, true, "65 candidates"},
        {100, false, 64, true, "100 candidates"},
        {63, false, 63, false, "63 candidates"},
        {64, true, 64, true, "64 and one that would be suppressed"},
    };
    for (const Case& c : cases) {
        pdet::CandidateList held;
        held.kept.assign(grid.begin(), grid.begin() + c.count);
        // A lower-scored copy of the first window, shifted one cell, last in the order
        if (c.duplicate) held.kept.push_back(candidate(0, 0, 1, 0));
        held.arrived = static_cast<uint32_t>(held.kept.size());
        pdet::DetectionList list;
        pdet::select_held_boxes(held, geometry, &list);
        check_eq(static_cast<long long>(list.boxes.size()), c.boxes, std::string(c.name) + ", boxes");
        check_eq(list.box_limit, c.limit, std::string(c.name) + ", box-limit flag");
        if (list.boxes.size() >= 64) check_eq(list.boxes[63].score, 1000 - 63, std::string(c.name) + ", 64th box");
    }

    // Suppressed candidates do not count: 7 copies among 71 candidates leave 64 boxes and no flag
    pdet::CandidateList held;
    for (int i = 0; i < 64; i++) {
        held.kept.push_back(grid[i]);
        if (i % 10 == 0) {
            pdet::Candidate copy = grid[i];
            copy.col += 1;
            held.kept.push_back(copy);
        }
    }
    std::sort(held.kept.begin(), held.kept.end(), before);
    held.arrived = static_cast<uint32_t>(held.kept.size());
    pdet::DetectionList list;
    pdet::select_held_boxes(held, geometry, &list);
    require(held.kept.size() == 71, "71 candidates with the copies");
    check_eq(static_cast<long long>(list.boxes.size()), 64, "boxes with copies");
    check_eq(list.box_limit, false, "no flag when the 64th box is the last candidate");
}

// Outlines two pixels thick inside each box
MODEL_TEST(draw_boxes_outline, "Overlay") {
    const int width = 40, height = 30;
    pdet::Frame frame;
    frame.width = width;
    frame.height = height;
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            frame.y.push_back(static_cast<uint8_t>(50 + (x + y) % 7));
            frame.c.push_back(static_cast<uint8_t>(x % 2 ? 200 : 100));
        }
    pdet::Frame original = frame;
    struct Rect {
        int x, y, w, h;
    };
    const Rect rects[] = {{2, 3, 10, 8}, {20, 10, 3, 3}, {16, 2, 4, 5}, {0, 26, 1, 1}, {33, 22, 10, 10}, {14, 14, 2, 6}};
    pdet::DetectionList list;
    for (const Rect& r : rects) {
        pdet::Box box;
        box.x = r.x;
        box.y = r.y;
        box.w = r.w;
        box.h = r.h;
        list.boxes.push_back(box);
    }
    const std::array<uint8_t, 3> color = {63, 102, 240};
    pdet::draw_boxes(list, color, &frame);
    if (frame.y.size() != original.y.size() || frame.c.size() != original.c.size())
        return require(false, "frame size unchanged");

    long long drawn_count = 0, mismatches = 0;
    std::string first;
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            bool drawn = false;
            for (const Rect& r : rects) {
                bool inside = r.x <= x && x < r.x + r.w && r.y <= y && y < r.y + r.h;
                bool edge = x < r.x + 2 || x >= r.x + r.w - 2 || y < r.y + 2 || y >= r.y + r.h - 2;
                drawn = drawn || (inside && edge);
            }
            int i = y * width + x;
            int want_y = drawn ? color[0] : original.y[i];
            int want_c = drawn ? (x % 2 ? color[2] : color[1]) : original.c[i];
            drawn_count += drawn;
            if (frame.y[i] != want_y || frame.c[i] != want_c) {
                if (!mismatches) first = "(" + text(x) + "," + text(y) + ")";
                mismatches++;
            }
        }
    check_bulk("pixels of a 40x30 frame", mismatches, width * height, first);

    // By hand: the 10x8 box draws 80 - 6 x 4 = 56 pixels
    check_eq(frame.y[3 * width + 2], 63, "box corner drawn");
    check_eq(frame.y[4 * width + 3], 63, "second ring drawn");
    check_eq(frame.y[5 * width + 4], original.y[5 * width + 4], "third ring left alone");
    check_eq(frame.y[10 * width + 11], 63, "bottom right corner drawn");
    check_eq(frame.y[11 * width + 11], original.y[11 * width + 11], "below the box left alone");
    check_eq(frame.c[3 * width + 2], 102, "even column takes Cb");
    check_eq(frame.c[3 * width + 3], 240, "odd column takes Cr");
    // Boxes of width 4 or less are filled, and the clipped 10x10 box keeps 2 x 8 + 5 x 2 pixels
    check_eq(drawn_count, 56 + 9 + 20 + 1 + 26 + 12, "pixels drawn");
}

// List write port layout of a box
MODEL_TEST(box_word_layout, "Units and their interfaces, Lists") {
    pdet::Box box;
    box.x = 1279;
    box.y = 719;
    box.w = 304;
    box.h = 609;
    box.score = -8388608;
    box.scale = 9;
    std::array<uint8_t, 12> bytes = pdet::pack_box(box);
    // x [10:0], y [26:16], w [42:32], h [58:48], score [87:64], scale [91:88]
    const int expected[12] = {0xff, 0x04, 0xcf, 0x02, 0x30, 0x01, 0x61, 0x02, 0x00, 0x00, 0x80, 0x09};
    for (int i = 0; i < 12; i++) check_eq(bytes[i], expected[i], "byte " + text(i));
    pdet::Box back = pdet::unpack_box(bytes);
    check_eq(back.x * 1000LL + back.y, 1279719, "x and y back");
    check_eq(back.w * 1000LL + back.h, 304609, "w and h back");
    check_eq(back.score, -8388608, "score back");
    check_eq(back.scale, 9, "scale back");
}
