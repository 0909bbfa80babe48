// Model self-consistency and speed
#include <chrono>
#include <cstdio>
#include <cstring>
#include <random>

#include "pdet/model.h"

using namespace pdet;

namespace {

int failures = 0;

void check(bool condition, const char* what) {
    std::printf("%s: %s\n", condition ? "pass" : "FAIL", what);
    if (!condition) ++failures;
}

// Draw a street-like test card: ramps, blocks, stripes and noise.
Frame test_frame(int width, int height, uint32_t seed) {
    std::mt19937 random(seed);
    Frame frame;
    frame.width = width;
    frame.height = height;
    frame.y.resize(static_cast<size_t>(width) * height);
    frame.c.resize(frame.y.size());
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            const size_t i = static_cast<size_t>(y) * width + x;
            frame.y[i] = static_cast<uint8_t>(16 + (x * 219 / width + y * 3) % 220);
            frame.c[i] = static_cast<uint8_t>(128 + ((x / 8 + y / 8) % 2 ? 40 : -40) * ((x & 1) ? 1 : -1));
        }
    for (int block = 0; block < 60; ++block) {
        const int bw = 8 + random() % (width / 4), bh = 16 + random() % (height / 3);
        const int bx = random() % (width - bw), by = random() % (height - bh);
        const uint8_t luma = static_cast<uint8_t>(random() % 256);
        const uint8_t cb = static_cast<uint8_t>(random() % 256), cr = static_cast<uint8_t>(random() % 256);
        for (int y = by; y < by + bh; ++y)
            for (int x = bx; x < bx + bw; ++x) {
                const size_t i = static_cast<size_t>(y) * width + x;
                frame.y[i] = luma;
                frame.c[i] = (x & 1) ? cr : cb;
            }
    }
    for (auto& value : frame.y) value = static_cast<uint8_t>(std::min(255, std::max(0, value + static_cast<int>(random() % 9) - 4)));
    return frame;
}

TreeTable test_table(uint32_t seed, bool cascade) {
    std::mt19937 random(seed);
    TreeTable table;
    table.trees.resize(kTrees);
    int32_t trace = 0;
    for (Tree& tree : table.trees) {
        for (TreeNode& node : tree.nodes) {
            const int channel = random() % 11;
            node.feature = static_cast<uint16_t>(channel << 9 | (random() % 32) << 4 | random() % 16);
            node.threshold = static_cast<uint8_t>(random() % 256);
        }
        for (auto& leaf : tree.leaves) leaf = static_cast<int16_t>(static_cast<int>(random() % 2001) - 1000);
        trace += 60;
        tree.cascade = cascade ? std::max(-65536, std::min(65535, -4000 + trace)) : kCascadeDisabled;
    }
    return table;
}

}  // namespace

int main(int argc, char** argv) {
    bool full = false, plant = false;
    for (int i = 1; i < argc; ++i) {
        full = full || std::strcmp(argv[i], "--full") == 0;
        plant = plant || std::strcmp(argv[i], "--plant") == 0;
    }

    // Compare the computed geometry with the generated tables
    for (const Geometry& table : {Geometry::full(), Geometry::ci()}) {
        const Geometry made = Geometry::make(table.width, table.height);
        bool same = true;
        for (int k = 0; k < kScales; ++k) same = same && std::memcmp(&made.scales[k], &table.scales[k], sizeof(tables::ScaleGeometry)) == 0;
        std::printf("geometry %dx%d\n", table.width, table.height);
        check(same, "Geometry::make matches the generated table");
    }

    const Geometry defaults;
    bool same_default = defaults.width == 1280 && defaults.height == 720;
    for (int k = 0; k < kScales; ++k)
        same_default = same_default && std::memcmp(&defaults.scales[k], &tables::kFullScales[k], sizeof(tables::ScaleGeometry)) == 0;
    check(same_default, "a default Geometry is the 1280x720 one");

    // Pack and unpack a tree record
    const TreeTable table = test_table(7, true);
    bool round_trip = true;
    for (const Tree& tree : table.trees) {
        const Tree back = TreeTable::unpack(TreeTable::pack(tree));
        round_trip = round_trip && back.cascade == tree.cascade && back.leaves == tree.leaves;
        for (int n = 0; n < 3; ++n)
            round_trip = round_trip && back.nodes[n].feature == tree.nodes[n].feature && back.nodes[n].threshold == tree.nodes[n].threshold;
    }
    check(round_trip, "tree records survive pack and unpack");

    // Score every window twice, fast and plain
    const Geometry geometry = Geometry::ci();
    const Frame frame = test_frame(geometry.width, geometry.height, 11);
    Pyramid pyramid;
    compute_pyramid(frame, geometry, &pyramid);
    std::vector<WindowResult> windows;
    score_all(pyramid, table, geometry, &windows);
    // Change one leaf of the plain scorer's copy when asked, to show that the comparison fails
    TreeTable plain_table = table;
    if (plant) plain_table.trees[0].leaves = {{1, 2, 3, 4}};
    bool same_scores = true;
    for (const WindowResult& w : windows) {
        const WindowResult plain = score_window(pyramid.smoothed[w.scale], w.scale, w.row, w.col, plain_table);
        same_scores = same_scores && plain.score == w.score && plain.exit_tree == w.exit_tree;
    }
    int total = 0;
    for (const auto& scale : geometry.scales) total += scale.windows;
    check(static_cast<int>(windows.size()) == total, "score_all scores every window of the geometry");
    check(same_scores, "score_all agrees with score_window");

    // Time one full frame with no cascade exit
    if (full) {
        const Geometry big = Geometry::full();
        const Frame street = test_frame(big.width, big.height, 5);
        const TreeTable deep = test_table(9, false);
        auto start = std::chrono::steady_clock::now();
        Pyramid levels;
        compute_pyramid(street, big, &levels);
        const double pyramid_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        std::vector<WindowResult> results;
        score_all(levels, deep, big, &results);
        DetectionList list;
        CandidateList candidates;
        collect_candidates(results, 0, &candidates);
        select_held_boxes(candidates, big, &list);
        const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        std::printf("1280x720, 2048 trees, no exit: pyramid %.2f s, all stages %.2f s, %zu windows, %u candidates\n",
                    pyramid_seconds, seconds, results.size(), candidates.arrived);
        check(seconds < 5.0, "a full frame through every stage takes under 5 s");
    }

    std::printf("%d failed\n", failures);
    return failures ? 1 : 0;
}
