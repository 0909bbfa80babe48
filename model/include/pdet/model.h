// Reference model interface
#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "pdet/tables.h"

namespace pdet {

inline constexpr int kChannels = 10;
inline constexpr int kScales = 10;
inline constexpr int kTrees = 2048;
inline constexpr int kWindowCellsW = 16;
inline constexpr int kWindowCellsH = 32;
inline constexpr int kMaxCandidates = 2048;
inline constexpr int kMaxBoxes = 64;
inline constexpr int32_t kCascadeDisabled = -65536;

struct Geometry {
    int width = 1280;
    int height = 720;
    std::array<tables::ScaleGeometry, kScales> scales{};
    static Geometry full();
    static Geometry ci();
    static Geometry make(int width, int height);
};

// One camera frame as the sensor sends it: per pixel Y and C (Cb on even x, Cr on odd x).
struct Frame {
    int width = 0;
    int height = 0;
    std::vector<uint8_t> y;
    std::vector<uint8_t> c;
};

// Pixel-level planes of one octave, for channel-level comparison.
struct LuvImage {
    int width = 0;
    int height = 0;
    std::vector<uint8_t> l, u, v;
};

// Cells of one scale: cells_w x cells_h, ten bytes each (L, U, V, M, O0..O5), row major.
struct CellImage {
    int width = 0;
    int height = 0;
    std::vector<uint8_t> data;
    uint8_t at(int x, int y, int ch) const { return data[(static_cast<size_t>(y) * width + x) * kChannels + ch]; }
};

struct Pyramid {
    std::array<CellImage, kScales> cells;     // as written to the frame buffer
    std::array<CellImage, kScales> smoothed;  // after cell smoothing, as scored
};

struct TreeNode {
    uint16_t feature = 0;  // 13 bits: channel << 9 | row << 4 | col
    uint8_t threshold = 0;
};

struct Tree {
    std::array<TreeNode, 3> nodes{};
    std::array<int16_t, 4> leaves{};
    int32_t cascade = kCascadeDisabled;  // 17-bit signed
};

struct TreeTable {
    std::vector<Tree> trees;  // exactly kTrees
    bool load(const std::string& path, std::string* error);
    bool save(const std::string& path) const;
    static std::array<uint8_t, 18> pack(const Tree& tree);
    static Tree unpack(const std::array<uint8_t, 18>& bytes);
};

struct WindowResult {
    int scale = 0, row = 0, col = 0;
    int32_t score = 0;   // 28-bit accumulator value at exit or after the last tree
    int exit_tree = 0;   // tree index at which the cascade test failed, or kTrees when none did
    int trees_evaluated() const { return exit_tree < kTrees ? exit_tree + 1 : kTrees; }
};

struct Candidate {
    int scale = 0, row = 0, col = 0;
    int32_t score = 0;  // clamped to 24-bit signed
};

struct Box {
    int x = 0, y = 0, w = 0, h = 0;
    int32_t score = 0;
    int scale = 0;
};

enum class FrameStatus : uint8_t { kGood = 0, kPartial = 1, kBad = 2, kLost = 3, kDropped = 4 };

struct DetectionList {
    uint16_t frame = 0;
    FrameStatus status = FrameStatus::kGood;
    bool candidate_overflow = false;
    bool box_limit = false;
    uint16_t candidates = 0;
    std::vector<Box> boxes;
};

// Stages, each exactly as doc/specification.rst defines it.
void color_convert(const Frame& frame, LuvImage* luv);
void octave_downsample(const LuvImage& in, LuvImage* out);
void octave_channels(const LuvImage& luv, CellImage* cells);
void resample_scale(const CellImage& source, const tables::ScaleGeometry& scale, CellImage* out);
void smooth_cells(const CellImage& in, CellImage* out);
void compute_pyramid(const Frame& frame, const Geometry& geometry, Pyramid* pyramid);

WindowResult score_window(const CellImage& smoothed, int scale, int row, int col, const TreeTable& table);
void score_all(const Pyramid& pyramid, const TreeTable& table, const Geometry& geometry,
               std::vector<WindowResult>* windows);

bool candidate_before(const Candidate& a, const Candidate& b);  // total order of the candidate units
Box rescale(const Candidate& c, const Geometry& geometry);
void select_boxes(std::vector<Candidate> candidates, const Geometry& geometry, DetectionList* list);
void detect(const Pyramid& pyramid, const TreeTable& table, const Geometry& geometry, int32_t threshold,
            DetectionList* list);

void draw_boxes(const DetectionList& list, const std::array<uint8_t, 3>& color_ycbcr, Frame* frame);

}  // namespace pdet
