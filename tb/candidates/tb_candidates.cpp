// Candidate unit testbench against the reference model's select_boxes
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcandidate_unit.h"
#include "pdet/model.h"
#include "verilated.h"

namespace {

// Bounds of doc/spec/candidates.rst, in core cycles. --stall-bound and --close-bound lower them
// to see the checks fail.
long kStallBound = 4160;
long kCloseBound = 45200;

// The watchdog stops the run at twice the longest legal wait of a handshake, so that a wait that
// only overruns a bound still ends with its measured figure. A close on offer waits for the list
// before it and for a candidate of its frame in the input register. An early candidate of F + 2
// may wait for the close of F to be taken and for its list.
long candidate_limit() { return 2 * kStallBound; }
long early_limit() { return 2 * (2 * kCloseBound + kStallBound); }
long close_offer_limit() { return 2 * (kCloseBound + kStallBound); }
long list_limit() { return 2 * kCloseBound; }

int failures = 0;

void fail(const std::string& what) {
    if (failures < 30)
        std::printf("candidates-test: FAIL %s\n", what.c_str());
    ++failures;
}

pdet::Geometry test_geometry() {
    if (IMAGE_WIDTH == pdet::tables::kFullWidth && IMAGE_HEIGHT == pdet::tables::kFullHeight)
        return pdet::Geometry::full();
    return pdet::Geometry::ci();
}

struct Window {
    int scale, row, col;
};

// One candidate or close in its stream, with the conditions that let it go
struct CandItem {
    int instance;
    pdet::Candidate cand;
    int gap;
    int after_published;  // offered only once this many lists are published
    bool early;           // in a case that breaks the two-open-frames rule, not held to the stall bound
};

struct CloseItem {
    int instance;
    int gap;
    size_t after_accepted;  // offered only once this many candidates are accepted
};

struct FrameInstance {
    uint16_t frame = 0;
    int status = 0;
    std::vector<pdet::Candidate> cands;
};

struct Published {
    uint16_t frame;
    int status;
    bool overflow, box_limit;
    int candidates, boxes;
    std::vector<std::array<uint8_t, 12>> words;
};

class Bench {
public:
    explicit Bench(uint32_t seed) : rng_(seed), geometry_(test_geometry()) {
        context_ = std::make_unique<VerilatedContext>();
        dut_ = std::make_unique<Vcandidate_unit>(context_.get(), "dut");
        for (int k = 0; k < pdet::kScales; ++k)
            for (int r = 0; r < geometry_.scales[k].win_rows; ++r)
                for (int c = 0; c < geometry_.scales[k].win_cols; ++c)
                    windows_.push_back({k, r, c});
        idle_inputs();
        dut_->rst = 1;
        dut_->cand_port_rst = 1;
        dut_->close_port_rst = 1;
        for (int i = 0; i < 4; ++i)
            tick();
        dut_->rst = 0;
        dut_->cand_port_rst = 0;
        dut_->close_port_rst = 0;
    }

    std::mt19937& rng() { return rng_; }
    const pdet::Geometry& geometry() const { return geometry_; }
    const std::vector<Window>& windows() const { return windows_; }

    // Distinct windows in random order
    std::vector<Window> pick_windows(size_t count) {
        std::vector<Window> all = windows_;
        std::shuffle(all.begin(), all.end(), rng_);
        if (count < all.size())
            all.resize(count);
        return all;
    }

    pdet::Candidate make(const Window& w, int32_t score) {
        pdet::Candidate c;
        c.scale = w.scale;
        c.row = w.row;
        c.col = w.col;
        c.score = score;
        return c;
    }

    int32_t random_score(int32_t low, int32_t high) {
        return std::uniform_int_distribution<int32_t>(low, high)(rng_);
    }

    // Queue frames: the tail of each frame's candidates is mixed with the head of the next, and
    // a frame's close waits for its own candidates and a few of the next frame's.
    void queue_frames(const std::vector<FrameInstance>& frames, int max_gap, int overlap, bool keep_rule = true,
                      size_t lead = 3) {
        std::vector<int> ids;
        for (const FrameInstance& f : frames) {
            ids.push_back(static_cast<int>(instances_.size()));
            instances_.push_back(f);
        }
        std::vector<std::pair<int, pdet::Candidate>> order;
        size_t cursor = 0;
        std::vector<size_t> ends(ids.size());
        std::vector<size_t> starts(ids.size());
        for (size_t i = 0; i < ids.size(); ++i) {
            const std::vector<pdet::Candidate>& own = instances_[ids[i]].cands;
            // Mix the first part of this frame with the last candidates of the previous one only
            size_t mixed = std::min<size_t>(own.size(), static_cast<size_t>(overlap));
            size_t from = order.size();
            while (from > cursor && i > 0 && order[from - 1].first == ids[i - 1])
                --from;
            std::vector<std::pair<int, pdet::Candidate>> tail(order.begin() + static_cast<long>(from), order.end());
            order.resize(from);
            std::vector<std::pair<int, pdet::Candidate>> head;
            for (size_t j = 0; j < mixed; ++j)
                head.push_back({ids[i], own[j]});
            std::vector<std::pair<int, pdet::Candidate>> merged;
            size_t a = 0, b = 0;
            while (a < tail.size() || b < head.size()) {
                bool take_tail = b == head.size() || (a < tail.size() && (rng_() & 1));
                merged.push_back(take_tail ? tail[a++] : head[b++]);
            }
            order.insert(order.end(), merged.begin(), merged.end());
            for (size_t j = mixed; j < own.size(); ++j)
                order.push_back({ids[i], own[j]});
            cursor = order.size() - std::min<size_t>(order.size(), static_cast<size_t>(overlap));
        }
        for (size_t i = 0; i < ids.size(); ++i) {
            starts[i] = order.size();
            ends[i] = 0;
            for (size_t p = 0; p < order.size(); ++p)
                if (order[p].first == ids[i]) {
                    starts[i] = std::min(starts[i], p);
                    ends[i] = p + 1;
                }
        }
        size_t base = cand_total_;
        std::uniform_int_distribution<int> gap(0, max_gap);
        for (size_t p = 0; p < order.size(); ++p) {
            int which = 0;
            while (ids[which] != order[p].first)
                ++which;
            // A frame's candidates wait until the frame two before it is published
            int after = 0;
            if (keep_rule && which >= 2)
                after = published_base_ + which - 1;
            // A held candidate of F + 2 stalls the whole stream until F is published, so no
            // candidate of such a case is held to the stall bound
            cand_queue_.push_back({order[p].first, order[p].second, gap(rng_), after, !keep_rule});
        }
        for (size_t i = 0; i < ids.size(); ++i) {
            // Let up to lead of the next frame's candidates go first, never one of the frame after
            size_t after = instances_[ids[i]].cands.empty() ? (i ? ends[i - 1] : 0) : ends[i];
            if (i + 1 < ids.size()) {
                size_t limit = i + 2 < ids.size() ? starts[i + 2] : order.size();
                size_t seen = 0, extra_end = 0;
                for (size_t p = 0; p < order.size() && seen < lead; ++p)
                    if (order[p].first == ids[i + 1]) {
                        ++seen;
                        extra_end = p + 1;
                    }
                after = std::max(after, std::min(extra_end, limit));
            }
            close_queue_.push_back({ids[i], gap(rng_), base + after});
            if (lead == 0)
                close_queue_.back().gap = 0;
        }
        cand_total_ += order.size();
        published_base_ += static_cast<int>(ids.size());
    }

    // Run until every queued item is through and every list is published
    bool run(long limit) {
        long start = cycle_;
        while (!cand_queue_.empty() || !close_queue_.empty() || pending_closes_ > 0) {
            step();
            if (cycle_ - start > limit) {
                char text[200];
                std::snprintf(text, sizeof text,
                              "time-out after %ld cycles: %zu candidates queued (next of frame %u, after %d lists), "
                              "%zu closes queued (next of frame %u, after %zu candidates), %zu accepted, %d published",
                              limit, cand_queue_.size(),
                              cand_queue_.empty() ? 0u : instances_[cand_queue_.front().instance].frame,
                              cand_queue_.empty() ? 0 : cand_queue_.front().after_published, close_queue_.size(),
                              close_queue_.empty() ? 0u : instances_[close_queue_.front().instance].frame,
                              close_queue_.empty() ? size_t(0) : close_queue_.front().after_accepted, cand_accepted_,
                              published_);
                fail(text);
                return false;
            }
        }
        for (int i = 0; i < 4; ++i)
            step();
        return true;
    }

    // Offer the other camera's transfers and check that this unit never takes them
    void check_camera_filter() {
        idle_inputs();
        dut_->cand_valid = 1;
        dut_->cand_camera = 1;
        dut_->cand_frame = 3;
        dut_->close_valid = 1;
        dut_->close_camera = 1;
        dut_->close_frame = 7;
        for (int i = 0; i < 50; ++i) {
            dut_->eval();
            if (dut_->cand_ready || dut_->close_ready)
                fail("a transfer of the other camera was accepted");
            tick();
        }
        idle_inputs();
        tick();
    }

    // Reset in the middle of traffic, then offer a candidate and a close in the first cycle after it
    void reset_now(int cycles) {
        std::printf("candidates-test: reset for %d cycles at cycle %ld (%zu candidates, %zu closes, %d lists pending, "
                    "%zu boxes written)\n",
                    cycles, cycle_, cand_queue_.size(), close_queue_.size(), pending_closes_, list_.size());
        dut_->rst = 1;
        dut_->cand_port_rst = 1;
        dut_->close_port_rst = 1;
        dut_->cand_valid = 1;
        dut_->cand_camera = 0;
        dut_->close_valid = 1;
        dut_->close_camera = 0;
        for (int i = 0; i < cycles; ++i) {
            dut_->eval();
            if (dut_->cand_ready || dut_->close_ready)
                fail("a port accepted a transfer in reset");
            tick();
            if (dut_->list_publish || dut_->list_wr_valid)
                fail("a list was written in reset");
        }
        dut_->rst = 0;
        dut_->cand_port_rst = 0;
        dut_->close_port_rst = 0;
        idle_inputs();
        cand_queue_.clear();
        close_queue_.clear();
        expected_.clear();
        close_cycles_.clear();
        pending_closes_ = 0;
        list_.clear();
        cand_offered_ = false;
        close_offered_ = false;
        cand_accepted_ = cand_total_;
        published_base_ = published_;
    }

    void advance(long cycles) {
        for (long i = 0; i < cycles; ++i)
            step();
    }

    // Run until a close has been taken, or until its first box has been written
    void advance_to_close(bool first_box) {
        while ((pending_closes_ == 0 || (first_box && list_.empty())) &&
               (!cand_queue_.empty() || !close_queue_.empty() || pending_closes_ > 0))
            step();
    }

    int stalls_over() const { return stalls_over_; }
    long worst_stall() const { return worst_stall_; }
    long worst_early() const { return worst_early_; }
    long worst_close_offer() const { return worst_close_offer_; }
    long worst_close() const { return worst_close_; }
    long cycle() const { return cycle_; }
    int published() const { return published_; }

private:
    void idle_inputs() {
        dut_->cand_valid = 0;
        dut_->cand_camera = 0;
        dut_->cand_frame = 0;
        dut_->cand_scale = 0;
        dut_->cand_row = 0;
        dut_->cand_col = 0;
        dut_->cand_score = 0;
        dut_->close_valid = 0;
        dut_->close_camera = 0;
        dut_->close_frame = 0;
        dut_->close_status = 0;
    }

    void tick() {
        dut_->clk = 1;
        dut_->eval();
        dut_->clk = 0;
        dut_->eval();
        ++cycle_;
    }

    void expect(int instance) {
        const FrameInstance& f = instances_[instance];
        Published e{};
        e.frame = f.frame;
        e.status = f.status;
        if (f.status <= 1) {
            pdet::DetectionList list;
            pdet::select_boxes(f.cands, geometry_, &list);
            e.overflow = list.candidate_overflow;
            e.box_limit = list.box_limit;
            e.candidates = list.candidates;
            e.boxes = static_cast<int>(list.boxes.size());
            for (const pdet::Box& b : list.boxes)
                e.words.push_back(pdet::pack_box(b));
        }
        expected_.push_back(e);
    }

    void compare(const Published& got) {
        if (expected_.empty()) {
            fail("cycle " + std::to_string(cycle_) + ": list of frame " + std::to_string(got.frame) +
                 " published with no close outstanding");
            return;
        }
        Published e = expected_.front();
        expected_.pop_front();
        char text[256];
        std::snprintf(text, sizeof text,
                      "frame %u: got status %d overflow %d limit %d candidates %d boxes %d, model %u %d %d %d %d %d",
                      got.frame, got.status, got.overflow, got.box_limit, got.candidates, got.boxes, e.frame, e.status,
                      e.overflow, e.box_limit, e.candidates, e.boxes);
        if (got.frame != e.frame || got.status != e.status || got.overflow != e.overflow ||
            got.box_limit != e.box_limit || got.candidates != e.candidates || got.boxes != e.boxes ||
            static_cast<int>(got.words.size()) != got.boxes) {
            fail(text);
            return;
        }
        for (int i = 0; i < e.boxes; ++i) {
            if (i >= static_cast<int>(got.words.size()) || got.words[i] != e.words[i]) {
                pdet::Box want = pdet::unpack_box(e.words[i]);
                std::snprintf(text, sizeof text, "frame %u box %d differs, model x %d y %d w %d h %d score %d k %d",
                              e.frame, i, want.x, want.y, want.w, want.h, want.score, want.scale);
                if (i < static_cast<int>(got.words.size())) {
                    pdet::Box have = pdet::unpack_box(got.words[i]);
                    char more[128];
                    std::snprintf(more, sizeof more, ", unit x %d y %d w %d h %d score %d k %d", have.x, have.y, have.w,
                                  have.h, have.score, have.scale);
                    std::strncat(text, more, sizeof text - std::strlen(text) - 1);
                }
                fail(text);
                return;
            }
        }
        ++matched_;
    }

    // Stop the run when a handshake makes no progress, naming it and the state of the others
    void watchdog() {
        char text[320];
        std::string stalled;
        if (cand_offered_) {
            const CandItem& item = cand_queue_.front();
            long limit = item.early ? early_limit() : candidate_limit();
            if (cand_wait_ > limit) {
                std::snprintf(text, sizeof text, "cand_ready low for %ld cycles with a%s candidate of frame %u on offer",
                              cand_wait_, item.early ? "n early" : "", instances_[item.instance].frame);
                stalled = text;
            }
        }
        if (stalled.empty() && pending_closes_ > 0 && cycle_ - close_cycles_.front() > list_limit()) {
            std::snprintf(text, sizeof text, "list_publish missing %ld cycles after the close of frame %u was taken",
                          cycle_ - close_cycles_.front(), expected_.front().frame);
            stalled = text;
        }
        if (stalled.empty() && close_offered_ && close_wait_ > close_offer_limit()) {
            std::snprintf(text, sizeof text, "close_ready low for %ld cycles with the close of frame %u on offer",
                          close_wait_, instances_[close_queue_.front().instance].frame);
            stalled = text;
        }
        if (stalled.empty())
            return;

        std::printf("candidates-test: FAIL watchdog: %s\n", stalled.c_str());
        ++failures;
        std::snprintf(text, sizeof text,
                      "cycle %ld: candidate %s, close %s, %d lists owed, %zu boxes written since the last publish, "
                      "%d lists published",
                      cycle_, cand_offered_ ? "on offer" : "idle", close_offered_ ? "on offer" : "idle",
                      pending_closes_, list_.size(), published_);
        std::printf("candidates-test: watchdog state at %s\n", text);
        std::printf("candidates-test: watchdog limits %ld cycles for a candidate, %ld for an early candidate, %ld for "
                    "a close on offer, %ld for a list\n",
                    candidate_limit(), early_limit(), close_offer_limit(), list_limit());
        std::printf("candidates-test: FAILED, %d failures\n", failures);
        std::exit(1);
    }

    void step() {
        // Drive the candidate stream
        if (!cand_offered_ && !cand_queue_.empty()) {
            CandItem& item = cand_queue_.front();
            if (published_ >= item.after_published) {
                if (item.gap > 0) {
                    --item.gap;
                } else {
                    const pdet::Candidate& c = item.cand;
                    dut_->cand_valid = 1;
                    dut_->cand_camera = 0;
                    // The unit takes the two low bits of the frame number only
                    dut_->cand_frame = instances_[item.instance].frame & 3;
                    dut_->cand_scale = c.scale;
                    dut_->cand_row = c.row;
                    dut_->cand_col = c.col;
                    dut_->cand_score = static_cast<uint32_t>(c.score) & 0xffffff;
                    cand_offered_ = true;
                    cand_wait_ = 0;
                }
            }
        }
        if (!close_offered_ && !close_queue_.empty()) {
            CloseItem& item = close_queue_.front();
            if (cand_accepted_ >= item.after_accepted) {
                if (item.gap > 0) {
                    --item.gap;
                } else {
                    dut_->close_valid = 1;
                    dut_->close_camera = 0;
                    dut_->close_frame = instances_[item.instance].frame;
                    dut_->close_status = instances_[item.instance].status;
                    close_offered_ = true;
                    close_wait_ = 0;
                }
            }
        }
        dut_->eval();

        // Sample the outputs of this cycle
        if (dut_->list_wr_valid) {
            std::array<uint8_t, 12> word{};
            for (int i = 0; i < 12; ++i)
                word[i] = static_cast<uint8_t>(dut_->list_wr_box[i / 4] >> (8 * (i % 4)));
            int index = dut_->list_wr_index;
            if (index != static_cast<int>(list_.size()))
                fail("box written at index " + std::to_string(index) + " after " + std::to_string(list_.size()) + " boxes");
            list_.push_back(word);
        }
        if (dut_->list_publish) {
            Published got{};
            got.frame = dut_->list_pub_frame;
            got.status = dut_->list_pub_status;
            got.overflow = dut_->list_pub_overflow;
            got.box_limit = dut_->list_pub_box_limit;
            got.candidates = dut_->list_pub_candidates;
            got.boxes = dut_->list_pub_boxes;
            got.words = list_;
            list_.clear();
            compare(got);
            ++published_;
            --pending_closes_;
            long took = cycle_ - close_cycles_.front();
            close_cycles_.pop_front();
            worst_close_ = std::max(worst_close_, took);
            if (took > kCloseBound)
                fail("close to publish took " + std::to_string(took) + " cycles, bound " + std::to_string(kCloseBound));
        }

        bool cand_fire = dut_->cand_valid && dut_->cand_ready;
        bool close_fire = dut_->close_valid && dut_->close_ready;
        tick();
        if (close_offered_ && !close_fire)
            ++close_wait_;
        watchdog();

        if (cand_offered_) {
            if (cand_fire) {
                const CandItem& item = cand_queue_.front();
                ++cand_accepted_;
                if (item.early) {
                    worst_early_ = std::max(worst_early_, cand_wait_);
                } else {
                    worst_stall_ = std::max(worst_stall_, cand_wait_);
                    if (cand_wait_ > kStallBound) {
                        ++stalls_over_;
                        fail("cand_ready low for " + std::to_string(cand_wait_) + " cycles, bound " +
                             std::to_string(kStallBound));
                    }
                }
                cand_queue_.pop_front();
                cand_offered_ = false;
                dut_->cand_valid = 0;
            } else {
                ++cand_wait_;
            }
        }
        if (close_offered_ && close_fire) {
            worst_close_offer_ = std::max(worst_close_offer_, close_wait_);
            close_wait_ = 0;
            expect(close_queue_.front().instance);
            close_queue_.pop_front();
            close_offered_ = false;
            dut_->close_valid = 0;
            ++pending_closes_;
            close_cycles_.push_back(cycle_ - 1);
        }
    }

    std::mt19937 rng_;
    pdet::Geometry geometry_;
    std::vector<Window> windows_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vcandidate_unit> dut_;
    long cycle_ = 0;

    std::vector<FrameInstance> instances_;
    std::deque<CandItem> cand_queue_;
    std::deque<CloseItem> close_queue_;
    std::deque<Published> expected_;
    std::deque<long> close_cycles_;
    std::vector<std::array<uint8_t, 12>> list_;
    size_t cand_total_ = 0;
    size_t cand_accepted_ = 0;
    int published_base_ = 0;
    int published_ = 0;
    int pending_closes_ = 0;
    int matched_ = 0;
    bool cand_offered_ = false;
    bool close_offered_ = false;
    long cand_wait_ = 0;
    long close_wait_ = 0;
    long worst_stall_ = 0;
    long worst_early_ = 0;
    long worst_close_offer_ = 0;
    long worst_close_ = 0;
    int stalls_over_ = 0;

public:
    int matched() const { return matched_; }
};

FrameInstance frame_of(uint16_t number, int status, std::vector<pdet::Candidate> cands) {
    FrameInstance f;
    f.frame = number;
    f.status = status;
    f.cands = std::move(cands);
    return f;
}

// Random candidates on distinct windows
std::vector<pdet::Candidate> random_set(Bench& bench, size_t count, int32_t low, int32_t high) {
    std::vector<pdet::Candidate> out;
    for (const Window& w : bench.pick_windows(count))
        out.push_back(bench.make(w, bench.random_score(low, high)));
    return out;
}

// Non-overlapping scale-0 windows in a grid, the best scores of the frame
std::vector<pdet::Candidate> grid_set(Bench& bench, int32_t score_base) {
    std::vector<pdet::Candidate> out;
    const pdet::tables::ScaleGeometry& s = bench.geometry().scales[0];
    int32_t score = score_base;
    for (int r = 0; r < s.win_rows; r += 11)
        for (int c = 0; c < s.win_cols; c += 6)
            out.push_back(bench.make({0, r, c}, score--));
    return out;
}

void report(const char* name, Bench& bench, int before_matched, long before_cycle) {
    std::printf("candidates-test: %-26s %4d lists matched, %8ld cycles, worst stall %ld, worst close %ld\n", name,
                bench.matched() - before_matched, bench.cycle() - before_cycle, bench.worst_stall(),
                bench.worst_close());
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], "--seed=", 7) == 0)
            seed = static_cast<uint32_t>(std::strtoul(argv[i] + 7, nullptr, 10));
        else if (std::strncmp(argv[i], "--stall-bound=", 14) == 0)
            kStallBound = std::strtol(argv[i] + 14, nullptr, 10);
        else if (std::strncmp(argv[i], "--close-bound=", 14) == 0)
            kCloseBound = std::strtol(argv[i] + 14, nullptr, 10);

    Bench bench(seed);
    const pdet::Geometry& g = bench.geometry();
    std::printf("candidates-test: %dx%d geometry, %zu windows, seed %u\n", g.width, g.height, bench.windows().size(), seed);
    const int32_t kMax = (1 << 23) - 1;
    const int32_t kMin = -(1 << 23);
    uint16_t number = 0;
    int matched = 0;
    long cycle = 0;

    auto mark = [&]() {
        matched = bench.matched();
        cycle = bench.cycle();
    };

    // Empty frames and small random sets
    mark();
    {
        std::vector<FrameInstance> frames;
        frames.push_back(frame_of(number++, 0, {}));
        for (int i = 0; i < 12; ++i)
            frames.push_back(frame_of(number++, i % 5 == 4 ? 1 : 0,
                                      random_set(bench, 1 + bench.rng()() % 60, -5000, 5000)));
        frames.push_back(frame_of(number++, 0, {}));
        bench.queue_frames(frames, 40, 0);
        bench.run(5000000);
    }
    report("small and empty", bench, matched, cycle);

    // Equal scores, the same set offered in both orders
    mark();
    for (int round = 0; round < 3; ++round) {
        std::vector<pdet::Candidate> set;
        for (const Window& w : bench.pick_windows(300))
            set.push_back(bench.make(w, 1000 + static_cast<int32_t>(bench.rng()() % 4)));
        std::vector<pdet::Candidate> reversed(set.rbegin(), set.rend());
        std::vector<FrameInstance> frames;
        frames.push_back(frame_of(number++, 0, set));
        frames.push_back(frame_of(number++, 0, reversed));
        bench.queue_frames(frames, 3, 0);
        bench.run(5000000);
    }
    report("equal scores both orders", bench, matched, cycle);

    // Scores at the clamp limits, and candidates with one score overlapping in one place
    mark();
    {
        std::vector<FrameInstance> frames;
        std::vector<pdet::Candidate> set = random_set(bench, 200, kMin, kMax);
        for (size_t i = 0; i < set.size(); i += 3)
            set[i].score = (i & 1) ? kMax : kMin;
        frames.push_back(frame_of(number++, 0, set));
        bench.queue_frames(frames, 5, 0);
        bench.run(5000000);
    }
    report("score limits", bench, matched, cycle);

    // Boxes at the right and bottom edges of every scale
    mark();
    {
        std::vector<pdet::Candidate> set;
        for (int k = 0; k < pdet::kScales; ++k) {
            const pdet::tables::ScaleGeometry& s = g.scales[k];
            if (s.windows == 0)
                continue;
            set.push_back(bench.make({k, s.win_rows - 1, s.win_cols - 1}, 900 - k));
            set.push_back(bench.make({k, 0, s.win_cols - 1}, 800 - k));
            set.push_back(bench.make({k, s.win_rows - 1, 0}, 700 - k));
            set.push_back(bench.make({k, 0, 0}, 600 - k));
        }
        std::vector<FrameInstance> frames;
        frames.push_back(frame_of(number++, 0, set));
        std::vector<pdet::Candidate> reversed(set.rbegin(), set.rend());
        frames.push_back(frame_of(number++, 1, reversed));
        bench.queue_frames(frames, 2, 0);
        bench.run(5000000);
    }
    report("image edges", bench, matched, cycle);

    // More than 64 kept boxes
    mark();
    {
        std::vector<pdet::Candidate> set = grid_set(bench, 100000);
        std::vector<pdet::Candidate> more = random_set(bench, 400, -1000, 99000);
        set.insert(set.end(), more.begin(), more.end());
        std::shuffle(set.begin(), set.end(), bench.rng());
        std::vector<FrameInstance> frames;
        frames.push_back(frame_of(number++, 0, set));
        frames.push_back(frame_of(number++, 0, random_set(bench, 1500, -100, 100)));
        bench.queue_frames(frames, 1, 0);
        bench.run(5000000);
    }
    report("box limit", bench, matched, cycle);

    // More than 2048 candidates: rising quality, falling quality and random order
    mark();
    {
        size_t many = std::min<size_t>(bench.windows().size(), 3200);
        std::vector<pdet::Candidate> set = random_set(bench, many, -200000, 200000);
        std::sort(set.begin(), set.end(), pdet::candidate_before);
        std::vector<pdet::Candidate> rising(set.rbegin(), set.rend());
        std::vector<pdet::Candidate> shuffled = set;
        std::shuffle(shuffled.begin(), shuffled.end(), bench.rng());
        std::vector<FrameInstance> frames;
        frames.push_back(frame_of(number++, 0, rising));
        frames.push_back(frame_of(number++, 0, set));
        frames.push_back(frame_of(number++, 1, shuffled));
        frames.push_back(frame_of(number++, 0, random_set(bench, 2048, -3, 3)));
        frames.push_back(frame_of(number++, 0, random_set(bench, 2049, -3, 3)));
        bench.queue_frames(frames, 0, 0);
        bench.run(20000000);
    }
    report("over 2048 candidates", bench, matched, cycle);

    // Worst case for the close: 63 kept boxes, then 1985 candidates that each meet every group
    mark();
    {
        std::vector<pdet::Candidate> set = grid_set(bench, 1000000);
        if (set.size() > 63)
            set.resize(63);
        std::vector<pdet::Box> kept;
        for (const pdet::Candidate& c : set)
            kept.push_back(pdet::rescale(c, g));
        std::vector<pdet::Candidate> rest;
        for (const Window& w : bench.pick_windows(bench.windows().size())) {
            pdet::Candidate c = bench.make(w, bench.random_score(-1000, 1000));
            pdet::Box box = pdet::rescale(c, g);
            bool suppressed = false;
            for (const pdet::Box& k : kept) {
                int64_t width = std::min(box.x + box.w, k.x + k.w) - std::max(box.x, k.x);
                int64_t height = std::min(box.y + box.h, k.y + k.h) - std::max(box.y, k.y);
                int64_t overlap = width > 0 && height > 0 ? width * height : 0;
                if (3 * overlap > static_cast<int64_t>(box.w) * box.h + static_cast<int64_t>(k.w) * k.h)
                    suppressed = true;
            }
            for (const pdet::Candidate& k : set)
                if (k.scale == c.scale && k.row == c.row && k.col == c.col)
                    suppressed = false;
            if (suppressed)
                rest.push_back(c);
            if (rest.size() + set.size() == 2100)
                break;
        }
        set.insert(set.end(), rest.begin(), rest.end());
        std::shuffle(set.begin(), set.end(), bench.rng());
        std::vector<FrameInstance> frames;
        frames.push_back(frame_of(number++, 0, set));
        bench.queue_frames(frames, 0, 0);
        bench.run(20000000);
    }
    report("worst close", bench, matched, cycle);

    // Back-to-back frames that overlap, bad, lost and dropped closes, and the frame number wrap
    mark();
    {
        number = 65530;
        std::vector<FrameInstance> frames;
        for (int i = 0; i < 14; ++i) {
            int status = (i % 7 == 3) ? 2 : (i % 7 == 5) ? 3 : (i % 7 == 6) ? 4 : (i % 4 == 1) ? 1 : 0;
            size_t count = (i % 5 == 2) ? 2300 : 5 + bench.rng()() % 400;
            if (status == 4)
                count = 0;
            frames.push_back(frame_of(number++, status, random_set(bench, count, -20000, 20000)));
        }
        bench.queue_frames(frames, 6, 40);
        bench.run(40000000);
    }
    report("back to back", bench, matched, cycle);

    // Candidates of frame F + 2 offered before frame F is published wait for its store
    mark();
    {
        std::vector<FrameInstance> frames;
        for (int i = 0; i < 4; ++i)
            frames.push_back(frame_of(number++, 0, random_set(bench, 1800, -5000, 5000)));
        bench.queue_frames(frames, 0, 1900, false);
        bench.run(20000000);
    }
    report("early frame F + 2", bench, matched, cycle);

    // The other camera's transfers
    bench.check_camera_filter();
    std::printf("candidates-test: camera filter checked\n");

    // Resets in mid-traffic: while candidates arrive, during a merge and during suppression.
    // Each is followed by a candidate and a close in the first cycle after it.
    mark();
    for (int round = 0; round < 5; ++round) {
        std::vector<FrameInstance> frames;
        for (int i = 0; i < 3; ++i)
            frames.push_back(frame_of(number++, 0, random_set(bench, 700, -5000, 5000)));
        bench.queue_frames(frames, 2, 30);
        if (round < 3)
            bench.advance(2000 + round * 9000);
        else
            bench.advance_to_close(round == 4);
        bench.reset_now(3 + round);
        std::vector<FrameInstance> after;
        after.push_back(frame_of(number++, 0, {}));
        after.push_back(frame_of(number++, 0, random_set(bench, 100, -5000, 5000)));
        after.push_back(frame_of(number++, 0, random_set(bench, 50, -5000, 5000)));
        bench.queue_frames(after, 0, 0, true, 0);
        bench.run(5000000);
    }
    // A reset while the unit is idle and would take the candidate on offer
    bench.reset_now(2);
    {
        std::vector<FrameInstance> frames;
        frames.push_back(frame_of(number++, 0, random_set(bench, 20, -5000, 5000)));
        bench.queue_frames(frames, 0, 0);
        bench.run(1000000);
    }
    report("resets", bench, matched, cycle);

    std::printf("candidates-test: %d lists published, %d matched the model\n", bench.published(), bench.matched());
    if (bench.matched() == 0 || bench.matched() != bench.published())
        fail("not every published list matched the model");
    std::printf("candidates-test: worst cand_ready stall %ld cycles (bound %ld), worst close to publish %ld cycles "
                "(bound %ld)\n",
                bench.worst_stall(), kStallBound, bench.worst_close(), kCloseBound);
    std::printf("candidates-test: worst early candidate wait %ld cycles (watchdog %ld), worst close on offer %ld "
                "cycles (watchdog %ld)\n",
                bench.worst_early(), early_limit(), bench.worst_close_offer(), close_offer_limit());
    if (failures) {
        std::printf("candidates-test: FAILED, %d failures\n", failures);
        return 1;
    }
    std::printf("candidates-test: passed\n");
    return 0;
}
