// Engine unit testbench
#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstdarg>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <tuple>
#include <vector>

#include "Vdetect_engines.h"
#include "Vdetect_engines___024root.h"
#include "pdet/model.h"
#include "verilated.h"

namespace {

constexpr int kRingColumns = 64;
constexpr double kClockMhz = 90.0;
// the engines carry the two low bits of the frame number
constexpr int kFrameMask = 3;

int failures = 0;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...) {
    if (failures < 20) {
        va_list args;
        va_start(args, format);
        std::printf("FAIL: ");
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
    }
    ++failures;
}

// Synthetic frame: shaded background, blocks, bars and noise, different for each seed
pdet::Frame make_frame(int width, int height, uint32_t seed) {
    pdet::Frame frame;
    frame.width = width;
    frame.height = height;
    frame.y.resize(static_cast<size_t>(width) * height);
    frame.c.resize(static_cast<size_t>(width) * height);
    std::mt19937 rng(seed);
    std::vector<std::tuple<int, int, int, int, int>> blocks;
    for (int i = 0; i < 40; ++i) {
        int w = 8 + static_cast<int>(rng() % (width / 3));
        int h = 8 + static_cast<int>(rng() % (height / 2));
        blocks.emplace_back(static_cast<int>(rng() % width), static_cast<int>(rng() % height), w, h,
                            static_cast<int>(rng() % 200));
    }
    for (int y = 0; y < height; ++y) {
        for (int x = 0; x < width; ++x) {
            int luma = 40 + (x * 80) / width + (y * 60) / height;
            int chroma = 128 + ((x / 32 + y / 32) % 3 - 1) * 20;
            for (const auto& [bx, by, bw, bh, level] : blocks) {
                if (x >= bx && x < bx + bw && y >= by && y < by + bh) {
                    luma = 16 + level;
                    chroma = 90 + level / 3 + ((x & 1) ? 30 : 0);
                }
            }
            if (((x / 6) % 7) == 0 && y > height / 3) luma = 200;
            luma += static_cast<int>(rng() % 17) - 8;
            frame.y[static_cast<size_t>(y) * width + x] = static_cast<uint8_t>(std::clamp(luma, 16, 235));
            frame.c[static_cast<size_t>(y) * width + x] = static_cast<uint8_t>(std::clamp(chroma, 16, 240));
        }
    }
    return frame;
}

// Table with deep windows: the budget table with cascades only at trees 300 and 1400, set so that some
// windows exit there and the rest pass
pdet::TreeTable deep_windows_table(const pdet::TreeTable& base, const std::vector<const pdet::CellImage*>& scales) {
    pdet::TreeTable table = base;
    for (auto& tree : table.trees) tree.cascade = pdet::kCascadeDisabled;
    std::vector<int32_t> at300, at1400;
    for (const pdet::CellImage* cells : scales) {
        for (int row = 0; row + 32 <= cells->height; row += 3) {
            for (int col = 0; col + 16 <= cells->width; col += 3) {
                int32_t score = 0;
                for (int t = 0; t <= 1400; ++t) {
                    const pdet::Tree& tree = table.trees[t];
                    auto value = [&](uint16_t f) {
                        int ch = f >> 9;
                        return ch >= pdet::kChannels ? 0 : cells->at(col + (f & 15), row + ((f >> 4) & 31), ch);
                    };
                    bool b0 = value(tree.nodes[0].feature) >= tree.nodes[0].threshold;
                    const pdet::TreeNode& child = tree.nodes[b0 ? 2 : 1];
                    bool b1 = value(child.feature) >= child.threshold;
                    score += tree.leaves[2 * b0 + b1];
                    if (t == 300) at300.push_back(score);
                }
                at1400.push_back(score);
            }
        }
    }
    std::sort(at300.begin(), at300.end());
    std::sort(at1400.begin(), at1400.end());
    table.trees[300].cascade = std::clamp(at300[at300.size() / 3], -65535, 65535);
    table.trees[1400].cascade = std::clamp(at1400[at1400.size() / 3], -65535, 65535);
    return table;
}

// Scattered deep windows: the root of tree t compares channel t % 9 of the window's cell in column 0
// and row 2 * (t % 9) with t / 9 + 1, and a failed root ends the window at that tree, so those nine
// bytes set each window's depth exactly. Each byte belongs to one window only, and the nine lie in
// different banks, so consecutive roots of a window do not meet in one bank.
constexpr int kDepthChannels = 9;

pdet::TreeTable scattered_table(const pdet::TreeTable& base) {
    pdet::TreeTable table = base;
    for (int t = 0; t < pdet::kTrees; ++t) {
        pdet::Tree& tree = table.trees[t];
        int ch = t % kDepthChannels;
        tree.nodes[0].feature = static_cast<uint16_t>((ch << 9) | ((2 * ch) << 4));
        tree.nodes[0].threshold = static_cast<uint8_t>(t / kDepthChannels + 1);
        tree.leaves = {-32768, -32768, 1, 1};
        tree.cascade = 0;
    }
    return table;
}

// Draw the depths of the cycle model's deep case: 1950 passing windows a camera, spread evenly over
// every 49th band column, and a geometric crowd that keeps the mean at 32 trees. Windows are in
// ring order (scale, band, camera, column, row), and the generator and its seed are the model's.
std::vector<int> scattered_depths(const pdet::Geometry& geometry, int cameras) {
    constexpr int kDeepPerCamera = 1950, kSpacing = 49;
    constexpr double kMean = 32.0;
    std::vector<std::pair<int, int>> order;
    for (int k = 0; k < pdet::kScales; ++k) {
        const auto& s = geometry.scales[k];
        for (int b = 0; b < s.bands; ++b)
            for (int cam = 0; cam < cameras; ++cam)
                for (int col = 0; col < s.win_cols; ++col)
                    for (int r = 0; r < std::min(16, s.win_rows - 16 * b); ++r) order.emplace_back(cam, col);
    }
    std::vector<char> deep(order.size(), 0);
    for (int cam = 0; cam < cameras; ++cam) {
        std::vector<long> candidates;
        for (long i = 0; i < static_cast<long>(order.size()); ++i)
            if (order[i].first == cam && order[i].second % kSpacing == kSpacing / 2) candidates.push_back(i);
        long n = std::min<long>(kDeepPerCamera, static_cast<long>(candidates.size()));
        for (long j = 0; j < n; ++j) deep[candidates[j * candidates.size() / n]] = 1;
    }
    long total = static_cast<long>(order.size());
    long ndeep = std::count(deep.begin(), deep.end(), 1);
    double crowd = (kMean * total - static_cast<double>(ndeep) * pdet::kTrees) / (total - ndeep);
    std::mt19937_64 rng(1);
    std::vector<int> depths(order.size());
    for (long i = 0; i < total; ++i) {
        if (deep[i]) {
            depths[i] = pdet::kTrees;
        } else if (crowd <= 1.0) {
            depths[i] = 1;
        } else {
            std::geometric_distribution<int> dist(1.0 / crowd);
            depths[i] = std::min(pdet::kTrees, 1 + dist(rng));
        }
    }
    return depths;
}

// Cells for the scattered case: noise, with each window's nine depth bytes
std::vector<pdet::Pyramid> scattered_pyramids(const pdet::Geometry& geometry, const std::vector<int>& depths,
                                              int cameras) {
    std::vector<pdet::Pyramid> pyramids(cameras);
    for (int cam = 0; cam < cameras; ++cam) {
        std::mt19937 rng(77 + cam);
        for (int k = 0; k < pdet::kScales; ++k) {
            pdet::CellImage& cells = pyramids[cam].smoothed[k];
            cells.width = geometry.scales[k].cells_w;
            cells.height = geometry.scales[k].cells_h;
            cells.data.resize(static_cast<size_t>(cells.width) * cells.height * pdet::kChannels);
            for (uint8_t& value : cells.data) value = static_cast<uint8_t>(rng());
        }
    }
    long i = 0;
    for (int k = 0; k < pdet::kScales; ++k) {
        const auto& s = geometry.scales[k];
        for (int b = 0; b < s.bands; ++b)
            for (int cam = 0; cam < cameras; ++cam)
                for (int col = 0; col < s.win_cols; ++col)
                    for (int r = 0; r < std::min(16, s.win_rows - 16 * b); ++r, ++i) {
                        pdet::CellImage& cells = pyramids[cam].smoothed[k];
                        int exit = depths[i] - 1;
                        for (int ch = 0; ch < kDepthChannels; ++ch) {
                            int value = depths[i] >= pdet::kTrees ? 255
                                        : exit / kDepthChannels + (ch < exit % kDepthChannels ? 1 : 0);
                            cells.data[(static_cast<size_t>(16 * b + r + 2 * ch) * cells.width + col) * pdet::kChannels +
                                       ch] = static_cast<uint8_t>(value);
                        }
                    }
    }
    return pyramids;
}

struct Band {
    int camera, scale, index, first_row, rows_read, cells_w, win_rows, win_cols;
    long first_column;
};

struct Window {
    int band, camera, frame, scale, row, col;
    long column;
    pdet::WindowResult expect;
    bool admitted = false, done = false, skipped = false, candidate_seen = false, in_flush = false;
};

struct Case {
    std::string name;
    pdet::TreeTable table;       // loaded into the engines
    pdet::TreeTable reference;   // scored by the model
    int32_t threshold = 0;
    int flush_camera = -1;       // flush this camera's frame once flush_after of its windows are done
    long flush_after = 0;
    bool flush_help = false;     // flush the frame of the window that the help unit holds
    long reset_after = 0;        // reset the unit once this many windows are done, then run the case again
    double cand_stall = 0.3;
    double write_gap = 0.1;
};

class Bench {
public:
    Bench(const pdet::Geometry& geometry, const std::vector<pdet::Pyramid>& pyramids, uint32_t seed)
        : geometry_(geometry), pyramids_(pyramids), rng_(seed) {
        top_ = std::make_unique<Vdetect_engines>();
        top_->rst = 1;
        for (int i = 0; i < 8; ++i) tick();
        top_->rst = 0;
        for (int i = 0; i < 4; ++i) tick();
    }

    bool run(const Case& c, const std::string& depth_path, double* rate, long* cycles);

private:
    void tick() {
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        top_->eval();
        ++cycle_;
    }
    void load_table(const pdet::TreeTable& table);
    void plan(const Case& c);

    const pdet::Geometry& geometry_;
    const std::vector<pdet::Pyramid>& pyramids_;
    std::mt19937 rng_;
    std::unique_ptr<Vdetect_engines> top_;
    long cycle_ = 0;
    std::vector<Band> bands_;
    std::vector<Window> windows_;
    std::vector<int> column_band_;
    long columns_ = 0;
    std::map<std::tuple<int, int, int, int>, long> index_;
};

void Bench::load_table(const pdet::TreeTable& table) {
    // wait for idle, then write every record through the table port
    long guard = 0;
    while (!top_->engines_idle && guard++ < 100000) tick();
    if (!top_->engines_idle) fail("engines never idle before the table load");
    for (int t = 0; t < pdet::kTrees; ++t) {
        std::array<uint8_t, 18> bytes = pdet::TreeTable::pack(table.trees[t]);
        for (int w = 0; w < 5; ++w) {
            uint32_t word = 0;
            for (int b = 0; b < 4 && 4 * w + b < 18; ++b) word |= static_cast<uint32_t>(bytes[4 * w + b]) << (8 * b);
            top_->tbl_wr_data[w] = word;
        }
        top_->tbl_wr_addr = t;
        top_->tbl_wr_valid = 1;
        top_->clk = 0;
        top_->eval();
        long wait = 0;
        while (!top_->tbl_wr_ready && wait++ < 1000) {
            tick();
            top_->clk = 0;
            top_->eval();
        }
        if (!top_->tbl_wr_ready) fail("table port never ready");
        tick();
    }
    top_->tbl_wr_valid = 0;
    tick();
}

void Bench::plan(const Case& c) {
    bands_.clear();
    windows_.clear();
    index_.clear();
    column_band_.clear();
    long column = 0;
    int cameras = static_cast<int>(pyramids_.size());
    for (int k = 0; k < pdet::kScales; ++k) {
        const auto& s = geometry_.scales[k];
        for (int b = 0; b < s.bands; ++b) {
            for (int cam = 0; cam < cameras; ++cam) {
                Band band{cam, k, b, 16 * b, std::min(16 * b + 46, s.cells_h - 1) - 16 * b + 1, s.cells_w,
                          std::min(16, s.win_rows - 16 * b), s.win_cols, column};
                int id = static_cast<int>(bands_.size());
                for (int col = 0; col < band.win_cols; ++col) {
                    for (int r = 0; r < band.win_rows; ++r) {
                        Window w;
                        w.band = id;
                        w.camera = cam;
                        w.frame = 100 + cam;
                        w.scale = k;
                        w.row = band.first_row + r;
                        w.col = col;
                        w.column = column + col;
                        w.expect = pdet::score_window(pyramids_[cam].smoothed[k], k, w.row, col, c.reference);
                        index_[{cam, k, w.row, col}] = static_cast<long>(windows_.size());
                        windows_.push_back(w);
                    }
                }
                for (int i = 0; i < band.cells_w; ++i) column_band_.push_back(id);
                column += band.cells_w;
                bands_.push_back(band);
            }
        }
    }
    columns_ = column;
}

bool Bench::run(const Case& c, const std::string& depth_path, double* rate, long* cycles_out) {
    std::printf("case %s: loading table\n", c.name.c_str());
    std::fflush(stdout);
    load_table(c.table);
    plan(c);
    top_->det_threshold = static_cast<uint32_t>(c.threshold) & 0xffffff;

    long useful = 0;
    for (const Window& w : windows_) useful += 2L * w.expect.trees_evaluated();
    std::printf("case %s: %zu windows, %zu bands, %ld ring columns, %.2f trees a window\n", c.name.c_str(),
                windows_.size(), bands_.size(), columns_, useful / 2.0 / windows_.size());
    std::fflush(stdout);

    if (!depth_path.empty()) {
        std::ofstream out(depth_path);
        out << "# camera scale row col trees, written by the engine testbench\n";
        for (const Window& w : windows_)
            out << w.camera << ' ' << w.scale << ' ' << w.row << ' ' << w.col << ' ' << w.expect.trees_evaluated()
                << '\n';
    }

    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    int failures_before = failures;
    long total = static_cast<long>(windows_.size());
    for (int pass = c.reset_after > 0 ? 0 : 1; pass < 2; ++pass) {
    for (Window& w : windows_) {
        w.admitted = w.done = w.skipped = w.candidate_seen = w.in_flush = false;
    }
    int flush_cam = c.flush_camera;
    long write_column = 0, retire_column = 0;
    int write_cell = 0;
    long next_window = 0, oldest = 0, done_count = 0, skipped_count = 0, camera_done = 0;
    long first_admit = -1, last_done = 0, last_progress = cycle_;
    bool flush_sent = false, flush_finished = false;
    int flush_frame = -1;
    long flush_pending = 0, flushed_count = 0;

    while (done_count + skipped_count < total || (flush_sent && !flush_finished)) {
        if (pass == 0 && done_count >= c.reset_after) break;
        top_->clk = 0;
        top_->eval();

        // outputs of the cycle
        // the internal report signals name the window of each done
        auto* root = top_->rootp;
        bool report = root->detect_engines__DOT__report_valid;
        bool flushed = root->detect_engines__DOT__report_flushed;
        if (report && !top_->done_valid) fail("report without a done");
        if (top_->done_valid) {
            int scale = root->detect_engines__DOT__report_scale;
            int row = root->detect_engines__DOT__report_row;
            int col = root->detect_engines__DOT__report_col;
            auto key = std::make_tuple(static_cast<int>(top_->done_camera), scale, row, col);
            auto it = index_.find(key);
            if (it == index_.end() || !windows_[it->second].admitted || windows_[it->second].done) {
                fail("done for unknown, unadmitted or finished window camera %d scale %d row %d col %d",
                     top_->done_camera, scale, row, col);
            } else {
                Window& w = windows_[it->second];
                w.done = true;
                ++done_count;
                if (w.camera == flush_cam) ++camera_done;
                last_done = cycle_;
                last_progress = cycle_;
                if (top_->done_frame != (w.frame & kFrameMask) || top_->done_ring_col != w.column % kRingColumns)
                    fail("done fields of window %d/%d/%d: frame %d ring col %d", w.scale, w.row, w.col,
                         top_->done_frame, top_->done_ring_col);
                bool expect_candidate = w.expect.exit_tree == pdet::kTrees && w.expect.score >= c.threshold;
                if (flush_finished && w.camera == flush_cam)
                    fail("done after flush_done for window %d/%d/%d", w.scale, w.row, w.col);
                if (w.in_flush) --flush_pending;
                if (flushed) {
                    if (!w.in_flush) fail("window %d/%d/%d flushed but not in the flushed frame", w.scale, w.row, w.col);
                    ++flushed_count;
                } else {
                    int32_t score = static_cast<int32_t>(root->detect_engines__DOT__report_score << 4) >> 4;
                    int exit_tree = root->detect_engines__DOT__report_exit;
                    if (!report || root->detect_engines__DOT__report_frame != (w.frame & kFrameMask))
                        fail("window %d/%d/%d done without its report", w.scale, w.row, w.col);
                    if (exit_tree != w.expect.exit_tree || score != w.expect.score)
                        fail("window camera %d scale %d row %d col %d: exit %d score %d, model exit %d score %d",
                             w.camera, w.scale, w.row, w.col, exit_tree, score, w.expect.exit_tree, w.expect.score);
                    if (expect_candidate != w.candidate_seen)
                        fail("window %d/%d/%d: candidate %s", w.scale, w.row, w.col,
                             expect_candidate ? "missing" : "unexpected");
                }
            }
        }
        if (top_->flush_done) {
            if (!flush_sent || flush_finished) fail("flush_done without a flush");
            flush_finished = true;
            if (flush_pending != 0) fail("flush_done with %ld windows of the frame still out", flush_pending);
            std::printf("case %s: flush_done at cycle %ld\n", c.name.c_str(), cycle_);
        }
        bool cand_ready = uniform(rng_) >= c.cand_stall;
        if (top_->cand_valid && cand_ready) {
            auto key = std::make_tuple(static_cast<int>(top_->cand_camera), static_cast<int>(top_->cand_scale),
                                       static_cast<int>(top_->cand_row), static_cast<int>(top_->cand_col));
            auto it = index_.find(key);
            if (it == index_.end()) {
                fail("candidate for unknown window");
            } else {
                Window& w = windows_[it->second];
                int32_t clamped = std::clamp(w.expect.score, -(1 << 23), (1 << 23) - 1);
                int32_t score = static_cast<int32_t>(top_->cand_score << 8) >> 8;
                if (w.candidate_seen || w.done || w.expect.exit_tree != pdet::kTrees ||
                    w.expect.score < c.threshold || score != clamped || top_->cand_frame != (w.frame & kFrameMask))
                    fail("candidate window %d/%d/%d score %d (model exit %d score %d)", w.scale, w.row, w.col, score,
                         w.expect.exit_tree, w.expect.score);
                w.candidate_seen = true;
            }
        }

        // retire ring columns whose windows are all done
        while (oldest < total && (windows_[oldest].done || windows_[oldest].skipped)) ++oldest;
        long limit = oldest < total ? windows_[oldest].column : columns_;
        if (retire_column < write_column && retire_column < limit) ++retire_column;

        // skip windows of a flushed frame
        while (next_window < total && flush_sent && windows_[next_window].camera == flush_cam &&
               !windows_[next_window].admitted) {
            windows_[next_window].skipped = true;
            ++skipped_count;
            ++next_window;
        }

        // inputs of the cycle
        top_->cand_ready = cand_ready;
        bool write = write_column < columns_ && write_column - retire_column < kRingColumns &&
                     uniform(rng_) >= c.write_gap;
        top_->cache_wr_valid = write;
        if (write) {
            const Band& band = bands_[column_band_[write_column]];
            const pdet::CellImage& cells = pyramids_[band.camera].smoothed[band.scale];
            int col = static_cast<int>(write_column - band.first_column);
            int row = band.first_row + write_cell;
            top_->cache_wr_col = static_cast<uint8_t>(write_column % kRingColumns);
            top_->cache_wr_row = static_cast<uint8_t>(write_cell);
            uint32_t words[3] = {0, 0, 0};
            for (int ch = 0; ch < pdet::kChannels; ++ch) words[ch / 4] |= static_cast<uint32_t>(cells.at(col, row, ch)) << (8 * (ch % 4));
            top_->cache_wr_data[0] = words[0];
            top_->cache_wr_data[1] = words[1];
            top_->cache_wr_data[2] = words[2];
        }
        bool offer = next_window < total && windows_[next_window].column + 15 < write_column;
        top_->win_valid = offer;
        if (offer) {
            const Window& w = windows_[next_window];
            top_->win_camera = w.camera;
            top_->win_frame = w.frame & kFrameMask;
            top_->win_scale = w.scale;
            top_->win_row = w.row;
            top_->win_col = w.col;
            top_->win_ring_col = static_cast<uint8_t>(w.column % kRingColumns);
            top_->win_ring_row = static_cast<uint8_t>(w.row - bands_[w.band].first_row);
        }
        // the help unit's state is read through Verilator's public access to pick the moment
        if (c.flush_help && !flush_sent && flush_cam < 0 && top_->rootp->detect_engines__DOT__help__DOT__active)
            flush_cam = static_cast<int>(top_->rootp->detect_engines__DOT__help__DOT__window & 1);
        bool flush_now = flush_cam >= 0 && !flush_sent && (c.flush_help || camera_done >= c.flush_after);
        top_->flush_valid = flush_now;
        if (flush_now) {
            flush_frame = 100 + flush_cam;
            top_->flush_camera = flush_cam;
            top_->flush_frame = flush_frame & kFrameMask;
            top_->eval();
            for (long i = 0; i < next_window; ++i) {
                Window& w = windows_[i];
                if (w.camera == flush_cam && w.admitted && !w.done) {
                    w.in_flush = true;
                    ++flush_pending;
                }
            }
            if (offer && windows_[next_window].camera == flush_cam && top_->win_ready) {
                windows_[next_window].in_flush = true;
                ++flush_pending;
            }
            std::printf("case %s: flush of camera %d frame %d at cycle %ld with %ld windows out\n", c.name.c_str(),
                        flush_cam, flush_frame, cycle_, flush_pending);
        }
        top_->eval();
        bool write_fire = write && top_->cache_wr_ready;
        bool admit_fire = offer && top_->win_ready;

        // clock edge
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        if (flush_now) flush_sent = true;

        if (write_fire && ++write_cell == bands_[column_band_[write_column]].rows_read) {
            write_cell = 0;
            ++write_column;
        }
        if (admit_fire) {
            windows_[next_window].admitted = true;
            if (first_admit < 0) first_admit = cycle_;
            ++next_window;
            last_progress = cycle_;
        }
        if (cycle_ - last_progress > 200000) {
            fail("no progress for 200000 cycles: %ld of %ld windows done, %ld skipped", done_count, total,
                 skipped_count);
            break;
        }
        if (cycle_ % 500000 == 0) {
            std::printf("case %s: cycle %ld, %ld of %ld windows done\n", c.name.c_str(), cycle_, done_count, total);
            std::fflush(stdout);
        }
    }

    if (pass == 0) {
        // reset in mid-traffic: nothing may be accepted or reported while it lasts
        std::printf("case %s: reset at cycle %ld with %ld windows done\n", c.name.c_str(), cycle_, done_count);
        top_->rst = 1;
        for (int i = 0; i < 6; ++i) {
            top_->win_valid = 1;
            top_->cache_wr_valid = 1;
            top_->tbl_wr_valid = 1;
            top_->clk = 0;
            top_->eval();
            if (i > 0 && (top_->win_ready || top_->cache_wr_ready || top_->tbl_wr_ready || top_->done_valid ||
                          top_->cand_valid))
                fail("a port is ready or reporting during reset");
            top_->clk = 1;
            top_->eval();
            ++cycle_;
        }
        top_->rst = 0;
        top_->tbl_wr_valid = 0;
        std::printf("case %s: running again from the first cycle after reset\n", c.name.c_str());
        continue;
    }

    for (int i = 0; i < 8; ++i) tick();
    for (const Window& w : windows_)
        if (!w.done && !w.skipped) fail("window %d/%d/%d never reported", w.scale, w.row, w.col);
    long guard = 0;
    while (!top_->engines_idle && guard++ < 1000) tick();
    if (!top_->engines_idle) fail("engines not idle at the end");

    if (c.flush_camera >= 0 || c.flush_help) {
        if (!flush_finished) fail("flush never finished");
        if (flushed_count == 0) fail("the flush abandoned no window in flight");
        std::printf("case %s: %ld windows reported flushed, %ld never admitted\n", c.name.c_str(), flushed_count,
                    skipped_count);
    }

    if (c.flush_camera >= 0 || c.flush_help) {
        useful = 0;
        for (const Window& w : windows_)
            if (w.done && !w.in_flush && !w.skipped) useful += 2L * w.expect.trees_evaluated();
    }
    long cycles = last_done - first_admit;
    *rate = cycles > 0 ? useful * kClockMhz / cycles : 0.0;
    *cycles_out = cycles;
    std::printf("case %s: %ld cycles from first admission to last done, %ld useful fetches, %.1f million a second\n",
                c.name.c_str(), cycles, useful, *rate);
    }
    std::printf("case %s: %s\n", c.name.c_str(), failures == failures_before ? "pass" : "FAIL");
    std::fflush(stdout);
    return failures == failures_before;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string cases = "budget,deep,deepwin,flush,flushhelp,reset", budget_path = "tests/cases/table_budget.tbl",
                deep_path = "tests/cases/table_deep.tbl", depth_prefix, corrupt;
    int width = 320, height = 256;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string option = argv[i];
        std::string value = argv[i + 1];
        if (option == "--cases")
            cases = value;
        else if (option == "--budget")
            budget_path = value;
        else if (option == "--deep")
            deep_path = value;
        else if (option == "--size")
            std::sscanf(value.c_str(), "%dx%d", &width, &height);
        else if (option == "--depths")
            depth_prefix = value;
        else if (option == "--corrupt")
            corrupt = value;
        else if (option.rfind("+", 0) != 0) {
            std::printf("FAIL: unknown option %s\n", option.c_str());
            return 2;
        }
    }

    // tables and scenes
    pdet::TreeTable budget, deep;
    std::string error;
    if (!budget.load(budget_path, &error) || !deep.load(deep_path, &error)) {
        std::printf("FAIL: %s\n", error.c_str());
        return 1;
    }
    pdet::Geometry geometry = pdet::Geometry::make(width, height);
    std::vector<pdet::Pyramid> pyramids(2);
    std::vector<const pdet::CellImage*> scales;
    std::unique_ptr<Bench> bench;
    if (cases != "scattered") {
        for (int cam = 0; cam < 2; ++cam) {
            std::printf("computing the pyramid of camera %d (%dx%d)\n", cam, width, height);
            std::fflush(stdout);
            pdet::compute_pyramid(make_frame(width, height, 7 + 31 * cam), geometry, &pyramids[cam]);
        }
        bench = std::make_unique<Bench>(geometry, pyramids, 12345);
        for (const auto& p : pyramids) scales.push_back(&p.smoothed[0]);
    }

    // the scattered case writes its own cells into the ring and runs on a bench of its own
    std::vector<pdet::Pyramid> scattered;
    std::unique_ptr<Bench> scattered_bench;

    // a bad reference shows that the comparison fails
    auto reference = [&](pdet::TreeTable table) {
        if (corrupt == "leaf") table.trees[0].leaves[0] += 1;
        return table;
    };

    int result = 0;
    size_t start = 0;
    while (start <= cases.size()) {
        size_t end = cases.find(',', start);
        std::string name = cases.substr(start, end == std::string::npos ? std::string::npos : end - start);
        start = end == std::string::npos ? cases.size() + 1 : end + 1;
        Case c;
        c.name = name;
        if (name == "budget" || name == "reset") {
            c.table = budget;
            if (name == "reset") c.reset_after = 3000;
        } else if (name == "deep") {
            c.table = deep;
        } else if (name == "deepwin" || name == "flush" || name == "flushhelp") {
            c.table = deep_windows_table(budget, scales);
            if (name == "flush") {
                c.flush_camera = 1;
                c.flush_after = 150;
            } else if (name == "flushhelp") {
                c.flush_help = true;
            }
        } else if (name == "scattered") {
            c.table = scattered_table(budget);
            std::printf("case scattered: drawing the depths and writing them into the cells\n");
            std::fflush(stdout);
            std::vector<int> depths = scattered_depths(geometry, 2);
            scattered = scattered_pyramids(geometry, depths, 2);
            // a bad depth byte shows that the construction check fails
            if (corrupt == "depth") scattered[0].smoothed[0].data[0] ^= 1;
            // check the construction: every window must end exactly at its drawn depth
            long i = 0, wrong = 0;
            for (int k = 0; k < pdet::kScales; ++k) {
                const auto& sg = geometry.scales[k];
                for (int b = 0; b < sg.bands; ++b)
                    for (int cam = 0; cam < 2; ++cam)
                        for (int col = 0; col < sg.win_cols; ++col)
                            for (int r = 0; r < std::min(16, sg.win_rows - 16 * b); ++r, ++i)
                                if (pdet::score_window(scattered[cam].smoothed[k], k, 16 * b + r, col, c.table)
                                        .trees_evaluated() != depths[i])
                                    ++wrong;
            }
            if (wrong != 0) fail("scattered case: %ld windows do not end at their drawn depth", wrong);
            if (!depth_prefix.empty() && !c.table.save(depth_prefix + "_scattered.tbl"))
                fail("cannot write %s_scattered.tbl", depth_prefix.c_str());
            scattered_bench = std::make_unique<Bench>(geometry, scattered, 54321);
        } else {
            std::printf("FAIL: unknown case %s\n", name.c_str());
            return 2;
        }
        c.threshold = 0;
        c.reference = reference(c.table);
        double rate = 0.0;
        long cycles = 0;
        std::string depth_path = depth_prefix.empty() ? "" : depth_prefix + "_" + name + ".txt";
        Bench& target = name == "scattered" ? *scattered_bench : *bench;
        if (!target.run(c, depth_path, &rate, &cycles)) result = 1;
        if (!depth_prefix.empty()) {
            std::ofstream out(depth_prefix + "_" + name + ".rate");
            out << rate << " " << cycles << "\n";
        }
    }
    std::printf("%s: %d failures\n", result ? "FAIL" : "PASS", failures);
    return result;
}
