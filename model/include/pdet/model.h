// Reference model interface
#pragma once
#include <array>
#include <cstdint>
#include <cstdio>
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
    std::array<tables::ScaleGeometry, kScales> scales{{tables::kFullScales[0], tables::kFullScales[1],
                                                      tables::kFullScales[2], tables::kFullScales[3],
                                                      tables::kFullScales[4], tables::kFullScales[5],
                                                      tables::kFullScales[6], tables::kFullScales[7],
                                                      tables::kFullScales[8], tables::kFullScales[9]}};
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

// Per-pixel values of one octave between smoothing and the cell sums.
struct PixelChannels {
    int width = 0;
    int height = 0;
    std::array<std::vector<uint16_t>, 3> smooth;  // S of L, U, V (0..1020)
    std::vector<uint8_t> selected;                // channel whose gradient was kept (0 L, 1 U, 2 V)
    std::vector<int16_t> gx, gy;                  // gradient of the selected channel
    std::vector<uint16_t> magnitude;              // M (0..2375)
    std::vector<uint16_t> angle;                  // theta (0..1535)
    std::vector<uint8_t> normalized;              // Mn
};

struct Pyramid {
    std::array<CellImage, kScales> cells;     // as written to the frame buffer
    std::array<CellImage, kScales> smoothed;  // after cell smoothing, as scored
    std::array<LuvImage, 3> octaves;          // LUV images of octaves 0, 1 and 2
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
    // Record bytes, byte 0 holding bits 7:0 (the order of tbl_wr_data).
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

// Candidates held by one camera's candidate unit at the close of a frame.
struct CandidateList {
    std::vector<Candidate> kept;  // at most kMaxCandidates, in the total order
    uint32_t arrived = 0;         // candidates offered during the frame
    bool overflow = false;        // arrived > kMaxCandidates
};

struct DetectionList {
    uint16_t frame = 0;
    FrameStatus status = FrameStatus::kGood;
    bool candidate_overflow = false;
    bool box_limit = false;
    uint16_t candidates = 0;           // candidates held, min(arrived, kMaxCandidates)
    uint32_t candidates_arrived = 0;
    std::vector<Box> boxes;
};

// Raw video: frames of height lines of width pixels, byte 0 Y and byte 1 C, and a sidecar
// NAME.txt holding "width height frames camera".
struct VideoInfo {
    int width = 0;
    int height = 0;
    int frames = 0;
    int camera = 0;
};

std::string sidecar_path(const std::string& video_path);
bool read_video_info(const std::string& video_path, VideoInfo* info, std::string* error);
bool write_video_info(const std::string& video_path, const VideoInfo& info, std::string* error);

class VideoReader {
public:
    ~VideoReader();
    bool open(const std::string& path, std::string* error);
    bool read(Frame* frame, std::string* error);  // false at the end or on an error (error set)
    const VideoInfo& info() const { return info_; }
private:
    VideoInfo info_;
    std::FILE* file_ = nullptr;
    int next_ = 0;
};

class VideoWriter {
public:
    ~VideoWriter();
    bool open(const std::string& path, int width, int height, int camera, std::string* error);
    bool write(const Frame& frame, std::string* error);
    bool close(std::string* error);  // writes the sidecar with the frame count
private:
    std::string path_;
    VideoInfo info_;
    std::FILE* file_ = nullptr;
};

bool read_video(const std::string& path, VideoInfo* info, std::vector<Frame>* frames, std::string* error);
bool write_video(const std::string& path, int camera, const std::vector<Frame>& frames, std::string* error);

// Stages, each exactly as doc/specification.rst defines it.
void ycbcr_to_luv(int y, int cb, int cr, uint8_t* l, uint8_t* u, uint8_t* v);
void cordic(int gx, int gy, int* magnitude, int* angle);
int normalize_magnitude(int magnitude, int smoothed_magnitude);  // Mn from M and Msm

void color_convert(const Frame& frame, LuvImage* luv);
void octave_downsample(const LuvImage& in, LuvImage* out);
void pixel_channels(const LuvImage& luv, PixelChannels* pixels);
void cell_sums(const PixelChannels& pixels, CellImage* cells);
void octave_channels(const LuvImage& luv, CellImage* cells);
void resample_scale(const CellImage& source, const tables::ScaleGeometry& scale, CellImage* out);
void smooth_cells(const CellImage& in, CellImage* out);
void compute_pyramid(const Frame& frame, const Geometry& geometry, Pyramid* pyramid);

WindowResult score_window(const CellImage& smoothed, int scale, int row, int col, const TreeTable& table);
void score_all(const Pyramid& pyramid, const TreeTable& table, const Geometry& geometry,
               std::vector<WindowResult>* windows);

bool candidate_before(const Candidate& a, const Candidate& b);  // total order of the candidate units
void collect_candidates(const std::vector<WindowResult>& windows, int32_t threshold, CandidateList* list);
Box rescale(const Candidate& c, const Geometry& geometry);
// Applies the top-2048 keep to the candidates (any order), then suppression and the box limit.
void select_boxes(std::vector<Candidate> candidates, const Geometry& geometry, DetectionList* list);
// Suppression and the box limit on candidates already held by collect_candidates.
void select_held_boxes(const CandidateList& candidates, const Geometry& geometry, DetectionList* list);
void detect(const Pyramid& pyramid, const TreeTable& table, const Geometry& geometry, int32_t threshold,
            DetectionList* list);

void draw_boxes(const DetectionList& list, const std::array<uint8_t, 3>& color_ycbcr, Frame* frame);

// Box as on the list write port: 96 bits, byte 0 holding bits 7:0.
std::array<uint8_t, 12> pack_box(const Box& box);
Box unpack_box(const std::array<uint8_t, 12>& bytes);

}  // namespace pdet
