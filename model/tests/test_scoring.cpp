// Tree scoring tests
#include <random>

#include "harness.h"
#include "pdet/model.h"

using namespace modeltests;

namespace {

pdet::TreeTable empty_table() {
    pdet::TreeTable table;
    table.trees.assign(pdet::kTrees, pdet::Tree{});
    return table;
}

int feature(int channel, int row, int col) {
    return channel * 512 + row * 16 + col;
}

pdet::CellImage blank_cells(int width, int height) {
    pdet::CellImage cells;
    cells.width = width;
    cells.height = height;
    cells.data.assign(static_cast<size_t>(width) * height * 10, 0);
    return cells;
}

void set_cell(pdet::CellImage* cells, int x, int y, int channel, int value) {
    cells->data[(static_cast<size_t>(y) * cells->width + x) * 10 + channel] = static_cast<uint8_t>(value);
}

// Scoring rule of the specification, written out again
void score(const pdet::CellImage& cells, int row, int col, const pdet::TreeTable& table, long long* total, int* exit_tree) {
    auto value = [&](int index) {
        int channel = index >> 9, r = (index >> 4) & 31, c = index & 15;
        return channel >= 10 ? 0 : int(cells.at(col + c, row + r, channel));
    };
    *total = 0;
    *exit_tree = pdet::kTrees;
    for (int t = 0; t < pdet::kTrees; t++) {
        const pdet::Tree& tree = table.trees[t];
        bool b0 = value(tree.nodes[0].feature) >= tree.nodes[0].threshold;
        bool b1 = b0 ? value(tree.nodes[2].feature) >= tree.nodes[2].threshold
                     : value(tree.nodes[1].feature) >= tree.nodes[1].threshold;
        *total += tree.leaves[2 * b0 + b1];
        if (tree.cascade != -65536 && *total < tree.cascade) {
            *exit_tree = t;
            return;
        }
    }
}

}  // namespace

// Root, left and right node with >= and the leaf index 2*b0 + b1
MODEL_TEST(tree_node_rule, "Tree table and scoring") {
    pdet::CellImage cells = blank_cells(20, 40);
    // Window (row 2, col 3): root reads cell (10, 7) channel 3, left (18, 33) channel 0, right (3, 2) channel 9
    set_cell(&cells, 10, 7, 3, 120);
    set_cell(&cells, 18, 33, 0, 50);
    set_cell(&cells, 3, 2, 9, 200);
    struct Case {
        int t0, t1, t2, score;
        const char* name;
    };
    const Case cases[] = {
        {120, 0, 200, 1000, "root equal, right equal: leaf 3"},
        {120, 0, 201, 100, "root equal, right below: leaf 2"},
        {121, 50, 0, 10, "root below, left equal: leaf 1"},
        {121, 51, 0, 1, "root below, left below: leaf 0"},
        {0, 255, 255, 100, "threshold 0 always true at the root"},
        {255, 255, 0, 1, "threshold 255 above 120"},
    };
    for (const Case& c : cases) {
        pdet::TreeTable table = empty_table();
        pdet::Tree& tree = table.trees[0];
        tree.nodes[0] = {static_cast<uint16_t>(feature(3, 5, 7)), static_cast<uint8_t>(c.t0)};
        tree.nodes[1] = {static_cast<uint16_t>(feature(0, 31, 15)), static_cast<uint8_t>(c.t1)};
        tree.nodes[2] = {static_cast<uint16_t>(feature(9, 0, 0)), static_cast<uint8_t>(c.t2)};
        tree.leaves = {1, 10, 100, 1000};
        pdet::WindowResult result = pdet::score_window(cells, 1, 2, 3, table);
        check_eq(result.score, c.score, c.name);
        check_eq(result.exit_tree, pdet::kTrees, std::string(c.name) + ", exit tree");
        check_eq(result.trees_evaluated(), 2048, std::string(c.name) + ", trees evaluated");
        check_eq(result.scale * 1000000 + result.row * 1000 + result.col, 1002003, std::string(c.name) + ", position");
    }
}

// Channels 10 to 15 read as 0
MODEL_TEST(tree_feature_channel_range, "Tree table and scoring") {
    pdet::CellImage cells;
    cells.width = 16;
    cells.height = 32;
    cells.data.assign(16 * 32 * 10, 255);
    const int features[] = {feature(10, 0, 0), feature(12, 7, 9), feature(15, 31, 15), 8191};
    for (int index : features) {
        for (int threshold : {0, 1}) {
            pdet::TreeTable table = empty_table();
            table.trees[5].nodes[0] = {static_cast<uint16_t>(index), static_cast<uint8_t>(threshold)};
            table.trees[5].nodes[1] = {static_cast<uint16_t>(feature(0, 0, 0)), 0};
            table.trees[5].nodes[2] = {static_cast<uint16_t>(feature(0, 0, 0)), 0};
            table.trees[5].leaves = {-7, -5, 11, 13};
            pdet::WindowResult result = pdet::score_window(cells, 0, 0, 0, table);
            // Children read 255 >= 0, so b1 = 1: leaf 3 when the root passes, else leaf 1
            check_eq(result.score, threshold == 0 ? 13 : -5,
                     "feature " + text(index) + " threshold " + text(threshold));
        }
    }
    // Channel 9 at the last cell of the window reads the cell itself
    pdet::TreeTable table = empty_table();
    table.trees[0].nodes[0] = {static_cast<uint16_t>(feature(9, 31, 15)), 255};
    table.trees[0].leaves = {1, 1, 2, 2};
    check_eq(pdet::score_window(cells, 0, 0, 0, table).score, 2, "channel 9, row 31, col 15 reads 255");
}

// Soft-cascade exit and the disabled value
MODEL_TEST(cascade_exit, "Tree table and scoring") {
    pdet::CellImage cells = blank_cells(16, 32);

    // Every leaf -32768, cascade -65536 everywhere: no exit, score -32768 x 2048
    pdet::TreeTable table = empty_table();
    for (pdet::Tree& tree : table.trees) {
        tree.leaves = {-32768, -32768, -32768, -32768};
        tree.cascade = -65536;
    }
    pdet::WindowResult result = pdet::score_window(cells, 0, 0, 0, table);
    check_eq(result.exit_tree, 2048, "disabled cascade, exit tree");
    check_eq(result.score, -67108864, "disabled cascade, score");

    // Cascade -65535 everywhere: -32768 passes, -65536 after tree 1 exits
    for (pdet::Tree& tree : table.trees) tree.cascade = -65535;
    result = pdet::score_window(cells, 0, 0, 0, table);
    check_eq(result.exit_tree, 1, "cascade -65535, exit tree");
    check_eq(result.score, -65536, "cascade -65535, score at exit");
    check_eq(result.trees_evaluated(), 2, "cascade -65535, trees evaluated");

    // Equal to the cascade value does not exit, one below does
    table = empty_table();
    for (int t = 0; t < 10; t++) table.trees[t].leaves = {3, 3, 3, 3};
    table.trees[4].cascade = 15;
    table.trees[6].cascade = 22;
    result = pdet::score_window(cells, 0, 0, 0, table);
    check_eq(result.exit_tree, 6, "score 21 below cascade 22 at tree 6");
    check_eq(result.score, 21, "score at tree 6");
    check_eq(result.trees_evaluated(), 7, "trees evaluated to tree 6");

    // Largest positive cascade value exits at tree 0 on a zero leaf
    table = empty_table();
    table.trees[0].cascade = 65535;
    result = pdet::score_window(cells, 0, 0, 0, table);
    check_eq(result.exit_tree, 0, "cascade 65535 at tree 0");
    check_eq(result.trees_evaluated(), 1, "one tree evaluated");

    // A later tree that would raise the score is never applied
    table = empty_table();
    table.trees[100].leaves = {-1, -1, -1, -1};
    table.trees[100].cascade = 0;
    table.trees[101].leaves = {500, 500, 500, 500};
    result = pdet::score_window(cells, 0, 0, 0, table);
    check_eq(result.exit_tree, 100, "exit at tree 100");
    check_eq(result.score, -1, "tree 101 not applied");

    // Failing at the last tree gives exit tree 2047
    table = empty_table();
    table.trees[2047].leaves = {-5, -5, -5, -5};
    table.trees[2047].cascade = -4;
    result = pdet::score_window(cells, 0, 0, 0, table);
    check_eq(result.exit_tree, 2047, "exit at tree 2047");
    check_eq(result.trees_evaluated(), 2048, "2048 trees evaluated");

    // Largest accumulation: 2048 x 32767
    table = empty_table();
    for (pdet::Tree& tree : table.trees) tree.leaves = {32767, 32767, 32767, 32767};
    check_eq(pdet::score_window(cells, 0, 0, 0, table).score, 67106816, "2048 x 32767");
}

// Random tables and cells against the rule written out again
MODEL_TEST(score_window_random, "Tree table and scoring") {
    std::mt19937 random(17);
    pdet::CellImage cells = blank_cells(40, 50);
    for (auto& byte : cells.data) byte = static_cast<uint8_t>(random() % 256);
    for (int variant = 0; variant < 3; variant++) {
        pdet::TreeTable table = empty_table();
        for (pdet::Tree& tree : table.trees) {
            for (auto& node : tree.nodes) {
                // One in sixteen features names a channel of 10 or more
                int channel = random() % 16 == 0 ? 10 + static_cast<int>(random() % 6) : static_cast<int>(random() % 10);
                node.feature = static_cast<uint16_t>(feature(channel, random() % 32, random() % 16));
                node.threshold = static_cast<uint8_t>(random() % 256);
            }
            for (auto& leaf : tree.leaves) leaf = static_cast<int16_t>(static_cast<int>(random() % 2001) - 1000);
            if (variant == 1) tree.cascade = static_cast<int>(random() % 40001) - 30000;
            if (variant == 2) tree.cascade = random() % 4 ? -65536 : static_cast<int>(random() % 3001) - 3000;
        }
        long long mismatches = 0, total = 0;
        std::string first;
        for (int row = 0; row + 32 <= 50; row += 3)
            for (int col = 0; col + 16 <= 40; col += 5) {
                long long expected_score;
                int expected_exit;
                score(cells, row, col, table, &expected_score, &expected_exit);
                pdet::WindowResult result = pdet::score_window(cells, 2, row, col, table);
                total++;
                if (result.score != expected_score || result.exit_tree != expected_exit) {
                    if (!mismatches)
                        first = "window (" + text(row) + "," + text(col) + ") score " + text(result.score) + " exit " +
                                text(result.exit_tree) + ", expected " + text(expected_score) + " exit " +
                                text(expected_exit);
                    mismatches++;
                }
            }
        check_bulk("table variant " + text(variant), mismatches, total, first);
    }
}
