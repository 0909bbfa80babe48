// Tree scoring
#include <stdexcept>

#include "pdet/model.h"

namespace pdet {

namespace {

int feature_value(const CellImage& smoothed, int row, int col, uint16_t feature) {
    const int channel = feature >> 9;
    if (channel >= kChannels) return 0;
    return smoothed.at(col + (feature & 15), row + ((feature >> 4) & 31), channel);
}

// Tree with its features turned into offsets from a window's first cell in a planar copy.
struct PlacedTree {
    int32_t offset[3];
    int32_t threshold[3];
    int32_t leaves[4];
    int32_t cascade;
};

}  // namespace

WindowResult score_window(const CellImage& smoothed, int scale, int row, int col, const TreeTable& table) {
    if (table.trees.size() != static_cast<size_t>(kTrees)) throw std::invalid_argument("tree table is not loaded");
    WindowResult result;
    result.scale = scale;
    result.row = row;
    result.col = col;
    result.exit_tree = kTrees;
    int32_t score = 0;
    for (int t = 0; t < kTrees; ++t) {
        const Tree& tree = table.trees[t];
        const bool b0 = feature_value(smoothed, row, col, tree.nodes[0].feature) >= tree.nodes[0].threshold;
        const TreeNode& child = tree.nodes[b0 ? 2 : 1];
        const bool b1 = feature_value(smoothed, row, col, child.feature) >= child.threshold;
        score += tree.leaves[2 * b0 + b1];
        if (tree.cascade != kCascadeDisabled && score < tree.cascade) {
            result.exit_tree = t;
            break;
        }
    }
    result.score = score;
    return result;
}

void score_all(const Pyramid& pyramid, const TreeTable& table, const Geometry& geometry,
               std::vector<WindowResult>* windows) {
    if (table.trees.size() != static_cast<size_t>(kTrees)) throw std::invalid_argument("tree table is not loaded");
    windows->clear();
    std::vector<PlacedTree> placed(kTrees);
    std::vector<uint8_t> planes;

    for (int k = 0; k < kScales; ++k) {
        const tables::ScaleGeometry& scale = geometry.scales[k];
        if (scale.windows == 0) continue;
        const CellImage& cells = pyramid.smoothed[k];
        const int width = cells.width;
        const size_t plane = static_cast<size_t>(cells.width) * cells.height;

        // Copy the scale into 16 channel planes, channels 10 to 15 reading as 0
        planes.assign(plane * 16, 0);
        for (size_t i = 0; i < plane; ++i)
            for (int ch = 0; ch < kChannels; ++ch) planes[ch * plane + i] = cells.data[i * kChannels + ch];

        // Place every tree's features
        for (int t = 0; t < kTrees; ++t) {
            const Tree& tree = table.trees[t];
            PlacedTree& p = placed[t];
            for (int n = 0; n < 3; ++n) {
                const uint16_t f = tree.nodes[n].feature;
                p.offset[n] = static_cast<int32_t>((f >> 9) * plane + ((f >> 4) & 31) * width + (f & 15));
                p.threshold[n] = tree.nodes[n].threshold;
            }
            for (int leaf = 0; leaf < 4; ++leaf) p.leaves[leaf] = tree.leaves[leaf];
            p.cascade = tree.cascade == kCascadeDisabled ? INT32_MIN : tree.cascade;
        }

        // Score windows in raster order
        for (int row = 0; row < scale.win_rows; ++row) {
            for (int col = 0; col < scale.win_cols; ++col) {
                const uint8_t* base = planes.data() + static_cast<size_t>(row) * width + col;
                int32_t score = 0;
                int exit_tree = kTrees;
                for (int t = 0; t < kTrees; ++t) {
                    const PlacedTree& p = placed[t];
                    const int b0 = base[p.offset[0]] >= p.threshold[0];
                    const int node = 1 + b0;
                    const int b1 = base[p.offset[node]] >= p.threshold[node];
                    score += p.leaves[2 * b0 + b1];
                    if (score < p.cascade) {
                        exit_tree = t;
                        break;
                    }
                }
                WindowResult result;
                result.scale = k;
                result.row = row;
                result.col = col;
                result.score = score;
                result.exit_tree = exit_tree;
                windows->push_back(result);
            }
        }
    }
}

}  // namespace pdet
