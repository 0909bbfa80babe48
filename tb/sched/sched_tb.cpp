// Frame control and scheduler testbench
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <unordered_set>
#include <vector>

#include "Vdetect_sched.h"
#include "Vdetect_sched___024root.h"
#include "pdet/model.h"
#include "verilated.h"

namespace {

constexpr int kRingColumns = 64;
constexpr int kRingRows = 47;
constexpr int kBuffers = 4;
constexpr uint64_t kNever = ~0ull;

enum Status { kGood = 0, kPartial = 1, kBad = 2, kLost = 3, kDropped = 4 };
const char* kStatusNames[] = {"good", "partial", "bad", "lost", "dropped", "5", "6", "7"};

uint64_t cycle = 0;
int failures = 0;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char text[600];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

void fail(const std::string& what) {
    if (failures < 40)
        std::printf("sched-test: FAIL at cycle %llu: %s\n", static_cast<unsigned long long>(cycle), what.c_str());
    ++failures;
}

int plus_int(int argc, char** argv, const char* name, int fallback) {
    const std::string key = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], key.c_str(), key.size()) == 0) return std::atoi(argv[i] + key.size());
    return fallback;
}

std::string plus_string(int argc, char** argv, const char* name, const char* fallback) {
    const std::string key = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], key.c_str(), key.size()) == 0) return argv[i] + key.size();
    return fallback;
}

// Run settings, with presets per case
struct Settings {
    std::string name = "basic";
    int frames = 4;
    uint64_t period = 160000;
    uint64_t phase = 53000;
    double active = 0.80;
    double tail = 0.25;
    uint32_t close_timer = 136000;
    int engine_slots = 96;
    int delay_min = 40, delay_max = 1000;
    int slow_percent = 1;
    int slow_min = 2000, slow_max = 10000;
    int win_ready_percent = 85;
    int cmd_ready_percent = 75;
    int latency_min = 6, latency_max = 30;
    int cache_ready_percent = 80;
    int close_ready_percent = 50;
    int close_busy_max = 300;
    int bad_camera = -1, bad_frame = -1, bad_count = 1;
    double bad_fraction = 0.5;
    std::array<int, 2> lost_frame{{-1, -1}};
    std::array<uint64_t, 2> lost_cycles{{40000, 40000}};
    uint64_t restart_gap = 0;
    bool tail_after_cut = false;
    uint64_t stray_delay = 0;
    std::array<uint64_t, 2> hold_after_restart{{0, 0}};
    int reset_before_timer = -1;
    int reset_camera = -1, reset_frame = -1;
    int sdram_frame = -1;
    uint64_t port_down = 3000;
    uint64_t pulse_delay = 4;
    int disable_frame = -1, enable_frame = -1;
    int hold_camera = -1, hold_frame = -1, hold_until = -1;
    bool share = false;
    bool deep_share = false;
    bool slot_share = false;
    uint64_t fast_from = kNever;
    int fast_slots = 96;
    int fast_min = 40, fast_max = 1000;
    bool expect_held = true;
    int plant = 0;
};

// One frame as its camera sends it
struct Capture {
    int id = 0;
    int camera = 0;
    int number = 0;
    int index = 0;
    uint64_t start = 0, end = 0, cut = kNever;
    bool end_pulse = true, end_good = true;
    std::array<pdet::CellImage, 10> cells, smoothed;
    bool generated = false;
    bool started = false;
    bool expect_close = false;
    std::set<int> allowed{kGood};
    bool closed = false;
    int status = -1;
    uint64_t close_cycle = 0;
    int rows_total = 0, rows_written = 0, rows_due = 0;
    bool writer_dropped = false;
    std::array<bool, 10> scale_started{};
    std::array<int, 10> scale_rows{};
    std::array<int, 160> band_admitted{};
    int resumed_bands = 0;
    bool written_sent = false;
    int in_engine = 0;
    bool flushed = false;
    uint64_t windows_total = 0;
    std::unordered_set<uint32_t> admitted;
    bool must_be_open_at_loss = false;
    int generation = 0;
    bool restarted = false;
    bool stray_sent = false;
};

struct RowEvent {
    uint64_t time;
    int capture;
    int scale;
    int row;
    bool forced = false;
    bool operator<(const RowEvent& other) const {
        if (time != other.time) return time < other.time;
        if (capture != other.capture) return capture < other.capture;
        if (scale != other.scale) return scale < other.scale;
        return row < other.row;
    }
};

struct ReadWord {
    uint32_t address;
    uint64_t ready;
    bool error;
    int owner;
};

struct EngineWindow {
    int capture;
    int camera;
    int number;
    int ring_col;
    uint64_t due;
};

struct CameraEvents {
    uint64_t lost_on = kNever, lost_off = kNever, reset_on = kNever, reset_off = kNever;
    uint64_t hold_until = 0;
};

class Bench {
public:
    Bench(const Settings& settings, const pdet::Geometry& geometry, uint32_t seed)
        : s_(settings), geometry_(geometry), rng_(seed), seed_(seed) {}

    int run();

private:
    const Settings s_;
    const pdet::Geometry geometry_;
    std::mt19937 rng_;
    uint32_t seed_;
    std::unique_ptr<Vdetect_sched> top_;

    std::vector<Capture> captures_;
    std::array<CameraEvents, 2> camera_events_;
    std::set<RowEvent> rows_;
    std::deque<int> written_queue_;
    std::array<int, 2> capturing_{{-1, -1}};

    // frame that holds each buffer, from the unit's buffer state
    std::array<int, kBuffers> holder_{{-1, -1, -1, -1}};
    std::array<int, kBuffers> last_started_{{-1, -1, -1, -1}};
    std::array<int, kBuffers> last_state_{{0, 0, 0, 0}};
    std::array<int, kBuffers> strays_pending_{{0, 0, 0, 0}};

    // enable timeline
    uint64_t disable_at_ = kNever, enable_at_ = kNever;
    bool final_disable_ = false;

    // memory: owner capture of each row, -1 for stale contents
    std::vector<int> row_owner_;
    uint32_t garbage_epoch_ = 1;
    std::deque<ReadWord> reads_;
    uint64_t port_up_at_ = 0;
    uint64_t sdram_reset_at_ = kNever;
    bool sdram_reset_pulse_ = false;

    // ring
    std::array<std::array<std::array<uint8_t, 10>, kRingRows>, kRingColumns> ring_{};
    std::array<int, kRingColumns> in_use_{};

    // engines
    std::vector<EngineWindow> engine_;
    bool flush_pending_ = false;
    int flush_camera_ = 0, flush_number_ = 0;
    int flush_done_delay_ = 0;

    // candidate units
    std::array<uint64_t, 2> close_busy_until_{{0, 0}};
    std::array<std::array<int, 8>, 2> close_counts_{};
    std::array<int, 2> last_ordered_{{-1, -1}};

    // share
    std::array<uint64_t, 2> windows_by_camera_{{0, 0}};

    // share as the bench sees it, in window-cycles, camera 0 up and camera 1 down for each window
    // in the engines while the other camera has a band waiting
    int64_t balance_ = 0;
    uint64_t share_wait_ = 0, share_bound_ = 0;
    std::array<uint64_t, 2> owed_since_{{kNever, kNever}};
    std::array<uint64_t, 2> given_at_{{0, 0}};
    std::array<bool, 2> owed_reported_{{false, false}};
    std::array<uint64_t, 2> longest_wait_{{0, 0}};
    std::array<int, 2> long_waits_{{0, 0}};
    std::array<int64_t, 2> contended_{{0, 0}};
    uint64_t contended_from_ = kNever;
    int last_capture_ = -1, last_band_ = -1;

    // protocol state from the previous cycle
    bool last_win_stall_ = false, last_close_stall_ = false, last_cmd_stall_ = false, last_cache_stall_ = false;
    uint64_t last_win_key_ = 0, last_close_key_ = 0, last_cmd_key_ = 0, last_cache_key_ = 0;

    uint64_t admitted_total_ = 0;
    int late_windows_ = 0;
    uint64_t read_words_ = 0;
    uint64_t last_progress_ = 0;
    bool retire_known_ = false;
    bool retire_last_ = false;
    int retire_pointer_last_ = 0;
    int alloc_last_ = 0;
    uint64_t free_last_ = 0;
    uint64_t retirements_ = 0;
    uint64_t flag_rise_retiring_ = 0;
    uint64_t flag_rise_after_ = 0;
    bool idle_seen_while_disabled_ = false;
    bool loss_checked_ = false;
    bool last_enable_ = false;
    bool reader_stopping_ = false;

    int percent() { return std::uniform_int_distribution<int>(0, 99)(rng_); }
    int between(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }

    const pdet::tables::ScaleGeometry& scale(int k) const { return geometry_.scales[k]; }
    int row_index(int buffer, int k, int row) const { return (buffer * 10 + k) * 256 + row; }

    void plan();
    void generate(Capture& capture);
    void drive_inputs(uint64_t now);
    void sample_outputs(uint64_t now);
    void after_edge(uint64_t now);
    uint64_t read_word(uint32_t address, int owner) const;
    void admit_window(uint64_t now);
    void take_close(uint64_t now);
    void write_cache();
    void final_checks();
    void check_deep_share();
    bool live(const Capture& capture, uint64_t now) const;
    bool waiting(int camera, uint64_t now, uint64_t since = 0) const;
    void follow_share(uint64_t now);
    void check_slot_share();
    bool fast(uint64_t now) const { return now >= s_.fast_from; }
    void track_buffers();
    void check_retire(uint64_t now);
    Capture* held(int camera, int number, const char* what);
};

// Lay out every frame of both cameras, with the faults of the case
void Bench::plan() {
    const uint64_t active = static_cast<uint64_t>(s_.active * s_.period);
    for (int camera = 0; camera < 2; ++camera) {
        int64_t base = 2000 + camera * s_.phase;
        int number = camera == 0 ? 0 : 100;
        int generation = 0;
        uint64_t not_before = 0;
        for (int index = 0; index < s_.frames; ++index) {
            const uint64_t start = static_cast<uint64_t>(base + index * static_cast<int64_t>(s_.period));
            if (start < not_before) continue;
            Capture capture;
            capture.id = static_cast<int>(captures_.size());
            capture.camera = camera;
            capture.number = number & 0xffff;
            capture.index = index;
            capture.start = start;
            capture.end = start + active;
            capture.generation = generation;
            capture.restarted = number == 0 && generation > 0;
            uint64_t back = kNever;
            if (camera == s_.bad_camera && index >= s_.bad_frame && index < s_.bad_frame + s_.bad_count) {
                capture.end = start + static_cast<uint64_t>(active * s_.bad_fraction);
                capture.end_good = false;
                capture.cut = capture.end;
                capture.allowed = {kBad};
                if (s_.bad_count > 1) {
                    capture.allowed.insert(kDropped);
                    back = capture.end;
                }
            }
            if (camera == s_.bad_camera && index == s_.bad_frame + s_.bad_count && s_.bad_count > 1)
                capture.allowed = {kGood, kDropped};
            if (index == s_.lost_frame[camera]) {
                const uint64_t when = start + s_.period / 50;
                capture.cut = when;
                capture.end_pulse = false;
                capture.allowed = {kLost};
                camera_events_[camera].lost_on = when;
                camera_events_[camera].reset_on = when + 3;
                camera_events_[camera].lost_off = when + s_.lost_cycles[camera];
                camera_events_[camera].reset_off = when + s_.lost_cycles[camera] + 20;
                not_before = when + s_.lost_cycles[camera] + 1000;
                back = camera_events_[camera].reset_off;
                number = -1;
            }
            if (camera == s_.reset_camera && index == s_.reset_frame) {
                const uint64_t when = start + active / 3;
                capture.cut = when;
                capture.end_pulse = false;
                capture.allowed = {kBad};
                camera_events_[camera].reset_on = when;
                camera_events_[camera].reset_off = when + 40;
                not_before = when + 100;
                back = when + 40;
                number = -1;
            }

            // The camera may start again soon after it is back or after a short frame
            if (back != kNever) {
                if (number == -1) ++generation;
                if (s_.hold_after_restart[camera] > 0)
                    camera_events_[camera].hold_until = back + s_.restart_gap + s_.hold_after_restart[camera];
                if (s_.restart_gap > 0)
                    base = static_cast<int64_t>(back + s_.restart_gap) - (index + 1) * static_cast<int64_t>(s_.period);
            }
            ++number;
            captures_.push_back(std::move(capture));
        }
    }

    // previous frame of the lost camera must still be open when the clock stops
    for (auto& capture : captures_)
        if (capture.index == s_.lost_frame[capture.camera] - 1) capture.must_be_open_at_loss = true;

    // enable timeline
    for (const auto& capture : captures_) {
        if (capture.camera != 0) continue;
        if (capture.index == s_.disable_frame) disable_at_ = capture.start + active * 2 / 5;
        if (capture.index == s_.enable_frame) enable_at_ = capture.start - s_.period / 4;
        if (capture.index == s_.sdram_frame) {
            sdram_reset_at_ = capture.start + active * 3 / 10;
            if (s_.reset_before_timer >= 0)
                sdram_reset_at_ = capture.end + s_.close_timer - static_cast<uint64_t>(s_.reset_before_timer);
        }
    }
    if (s_.share)
        for (auto& capture : captures_) capture.allowed = {kGood, kPartial};
    if (s_.deep_share)
        for (auto& capture : captures_) capture.allowed = {kPartial};
    if (s_.slot_share)
        for (auto& capture : captures_)
            if (!capture.allowed.count(kLost)) capture.allowed = {kGood, kPartial};
    if (s_.hold_camera >= 0)
        for (auto& capture : captures_) capture.allowed.insert(kDropped);
    if (s_.name == "timer" || s_.name == "reset_at_timer")
        for (auto& capture : captures_) capture.allowed = {kPartial};
    if (s_.restart_gap > 0)
        for (auto& capture : captures_) {
            if (capture.restarted) capture.allowed = {kGood, kDropped};
            if (capture.must_be_open_at_loss) capture.allowed = {kGood, kPartial};
        }
    // Rows of camera 1 frame 100 are discarded while its dropped frames are captured
    if (s_.name == "overtake")
        for (auto& capture : captures_)
            if (capture.camera == 1 && capture.index == 0) capture.allowed = {kGood, kPartial};

    // rows of every scale, later scales lagging into the next frame
    for (auto& capture : captures_) {
        const uint64_t tail = static_cast<uint64_t>(s_.tail * s_.period);
        for (int k = 0; k < 10; ++k) {
            const int height = scale(k).cells_h;
            const uint64_t lag = tail * k / 9;
            for (int row = 0; row < height; ++row) {
                const uint64_t time = capture.start + (row + 1) * active / height + lag;
                ++capture.rows_total;
                // With tails after the cut, rows whose source lines came before it still follow
                if ((s_.tail_after_cut ? time - lag : time) >= capture.cut) continue;
                rows_.insert({time, capture.id, k, row});
                ++capture.rows_due;
            }
            capture.windows_total += static_cast<uint64_t>(scale(k).windows);
        }
    }
}

// Random cells for each scale, and the smoothed cells the ring must hold
void Bench::generate(Capture& capture) {
    std::mt19937 rng(seed_ * 7919u + capture.id * 104729u + 17u);
    for (int k = 0; k < 10; ++k) {
        pdet::CellImage& cells = capture.cells[k];
        cells.width = scale(k).cells_w;
        cells.height = scale(k).cells_h;
        cells.data.resize(static_cast<size_t>(cells.width) * cells.height * pdet::kChannels);
        for (auto& byte : cells.data) byte = static_cast<uint8_t>(rng());
        pdet::smooth_cells(cells, &capture.smoothed[k]);
    }
    if (s_.plant == 1 && capture.id == 0) {
        capture.smoothed[0].data[(5 * capture.smoothed[0].width + 7) * pdet::kChannels + 3] ^= 0x10;
        std::printf("sched-test: planted one wrong expected byte in frame %d scale 0\n", capture.number);
    }
    capture.generated = true;
}

uint64_t Bench::read_word(uint32_t address, int owner) const {
    const int word = address & 511;
    const int row = (address >> 9) & 255;
    const int k = (address >> 17) & 15;
    if (owner < 0 || k > 9) {
        uint64_t hash = (static_cast<uint64_t>(address) << 20) ^ (garbage_epoch_ * 0x9e3779b97f4a7c15ull);
        hash ^= hash >> 29;
        hash *= 0xbf58476d1ce4e5b9ull;
        return hash ^ (hash >> 31);
    }
    const pdet::CellImage& cells = captures_[owner].cells[k];
    uint64_t value = 0;
    for (int i = 0; i < 8; ++i) {
        const int byte = word * 8 + i;
        const int cell = byte / 10;
        uint8_t data = 0;
        if (cell < cells.width) data = cells.at(cell, row, byte % 10);
        value |= static_cast<uint64_t>(data) << (8 * i);
    }
    return value;
}

void Bench::drive_inputs(uint64_t now) {
    Vdetect_sched& top = *top_;

    // host
    bool enable = now >= 100;
    if (now >= disable_at_ && now < enable_at_) enable = false;
    if (final_disable_) enable = false;
    top.detect_enable = enable;
    top.close_timer = s_.close_timer;
    if (now == disable_at_) {
        for (auto& capture : captures_) {
            if (!capture.started || !capture.expect_close || capture.closed) continue;
            capture.allowed = capturing_[capture.camera] == capture.id ? std::set<int>{kPartial}
                                                                       : std::set<int>{kPartial, kGood};
            std::printf("sched-test: disabled at cycle %llu with camera %d frame %d open\n",
                        static_cast<unsigned long long>(now), capture.camera, capture.number);
        }
    }

    // cameras
    top.frame_start = 0;
    top.frame_end = 0;
    top.frame_good = 0;
    uint32_t numbers = 0;
    uint8_t lost = 0, reset = 0;
    for (int camera = 0; camera < 2; ++camera) {
        const CameraEvents& events = camera_events_[camera];
        if (now >= events.lost_on && now < events.lost_off) lost |= 1 << camera;
        if (now >= events.reset_on && now < events.reset_off) reset |= 1 << camera;
    }
    for (auto& capture : captures_) {
        const int camera = capture.camera;
        if (now == capture.start) {
            if (!capture.generated) generate(capture);
            capture.started = true;
            capture.expect_close = enable;
            if (!enable) capture.allowed = {};
            // A number repeats while the earlier frame is open only after the camera restarts
            for (const auto& old : captures_)
                if (old.id != capture.id && old.camera == camera && old.number == capture.number && old.started &&
                    old.expect_close && !old.closed && old.generation == capture.generation)
                    fail(format("camera %d frame %d starts again while the earlier one is open", camera,
                                capture.number));
            const int buffer = camera * 2 + (capture.number & 1);
            // A frame that follows a restart or a short frame must meet an earlier frame's buffer
            // still held or still being written
            if (s_.restart_gap > 0 && s_.expect_held && (capture.restarted || capture.allowed.count(kDropped))) {
                if (holder_[buffer] >= 0)
                    std::printf("sched-test: camera %d frame %d starts at cycle %llu while frame %d holds buffer %d\n",
                                camera, capture.number, static_cast<unsigned long long>(now),
                                captures_[holder_[buffer]].number, buffer);
                else if (strays_pending_[buffer] > 0)
                    std::printf("sched-test: camera %d frame %d starts at cycle %llu while a late row of buffer %d "
                                "is still to come\n", camera, capture.number, static_cast<unsigned long long>(now),
                                buffer);
                else if (capture.restarted || capture.index >= s_.bad_frame + 2)
                    fail(format("camera %d frame %d found buffer %d free and written, the case is not exercised",
                                camera, capture.number, buffer));
            }
            last_started_[buffer] = capture.id;
            capturing_[camera] = capture.id;
            top.frame_start |= 1 << camera;
            numbers |= static_cast<uint32_t>(capture.number) << (16 * camera);
        }
        if (capture.end_pulse && now == capture.end) {
            top.frame_end |= 1 << camera;
            if (capture.end_good) top.frame_good |= 1 << camera;
            numbers |= static_cast<uint32_t>(capture.number) << (16 * camera);
            capturing_[camera] = -1;
        }
        if (!capture.end_pulse && now == capture.cut) capturing_[camera] = -1;
    }
    top.frame_number = numbers;
    top.cam_lost = lost;
    top.camera_rst = reset;

    // a loss must find the previous frame still open
    for (int camera = 0; camera < 2; ++camera) {
        if (now != camera_events_[camera].lost_on) continue;
        for (const auto& capture : captures_)
            if (capture.must_be_open_at_loss && capture.camera == camera) {
                loss_checked_ = true;
                if (capture.closed)
                    fail(format("camera %d frame %d closed before the loss, the case is not exercised", camera,
                                capture.number));
                else
                    std::printf("sched-test: camera %d lost at cycle %llu with frame %d still open\n", camera,
                                static_cast<unsigned long long>(now), capture.number);
            }
    }

    // SDRAM reset: reads in flight fail and the contents are lost. The pulse and the fall of
    // port_up follow a few cycles later, and reads granted until then fail as well.
    top.sdram_reset_seen = 0;
    if (now == sdram_reset_at_) {
        for (auto& word : reads_) {
            word.error = true;
            word.ready = std::min(word.ready, now + 2);
        }
        std::fill(row_owner_.begin(), row_owner_.end(), -1);
        ++garbage_epoch_;
        port_up_at_ = now + s_.pulse_delay + s_.port_down;
        sdram_reset_pulse_ = true;
        for (auto& capture : captures_) {
            if (!capture.started || !capture.expect_close || capture.closed) continue;
            const bool capturing = capturing_[capture.camera] == capture.id;
            capture.allowed = (capturing || capture.rows_written < capture.rows_total) ? std::set<int>{kBad}
                                                                                        : std::set<int>{kBad, kGood};
            // A close timer that fires before the unit has taken the reset makes the frame partial
            const uint64_t timer_fires = capture.end + s_.close_timer;
            if (capture.end_pulse && capture.end_good && timer_fires + 8 >= now &&
                timer_fires <= now + s_.pulse_delay + 8)
                capture.allowed.insert(kPartial);
            std::printf("sched-test: SDRAM reset at cycle %llu, camera %d frame %d open and expected bad\n",
                        static_cast<unsigned long long>(now), capture.camera, capture.number);
        }
    } else if (sdram_reset_pulse_ && now == sdram_reset_at_ + s_.pulse_delay) {
        top.sdram_reset_seen = 1;
        sdram_reset_pulse_ = false;
        std::fill(row_owner_.begin(), row_owner_.end(), -1);
        ++garbage_epoch_;
        for (auto& word : reads_) word.error = true;
    }
    const bool port_up = now >= 20 && !(sdram_reset_at_ != kNever && now >= sdram_reset_at_ + s_.pulse_delay &&
                                        now < port_up_at_);
    top.port_up = port_up;

    // writer: one row report a cycle, dropped frames stay dropped
    top.row_done_valid = 0;
    if (port_up && !rows_.empty() && rows_.begin()->time <= now) {
        const RowEvent event = *rows_.begin();
        rows_.erase(rows_.begin());
        Capture& capture = captures_[event.capture];
        const int buffer = capture.camera * 2 + (capture.number & 1);
        // A frame whose first row of a scale meets the new-frame drop is discarded whole
        const bool first_of_scale = !capture.scale_started[static_cast<size_t>(event.scale)];
        capture.scale_started[static_cast<size_t>(event.scale)] = true;
        const bool refused = first_of_scale && ((top.drop_new_frame >> buffer) & 1);
        if (!event.forced && !capture.writer_dropped && (((top.drop_buffer >> buffer) & 1) || refused)) {
            capture.writer_dropped = true;
            // A write already offered when the bit rises is granted later, with its report
            if (s_.stray_delay > 0 && capture.rows_written > 0 && !capture.stray_sent) {
                RowEvent late = event;
                late.time = now + s_.stray_delay;
                late.forced = true;
                rows_.insert(late);
                capture.stray_sent = true;
                ++strays_pending_[buffer];
                std::printf("sched-test: camera %d frame %d scale %d row %d written late, at cycle %llu\n",
                            capture.camera, capture.number, event.scale, event.row,
                            static_cast<unsigned long long>(late.time));
            }
        }
        if (event.forced) --strays_pending_[buffer];
        if (event.forced || !capture.writer_dropped) {
            if (holder_[buffer] >= 0 && holder_[buffer] != capture.id)
                fail(format("write into a buffer owned by another frame: camera %d frame %d into buffer %d, held "
                            "by frame %d", capture.camera, capture.number, buffer, captures_[holder_[buffer]].number));
            const int index = row_index(buffer, event.scale, event.row);
            const int previous = row_owner_[index];
            if (previous >= 0 && previous != capture.id) {
                const Capture& old = captures_[previous];
                if (!old.closed || old.in_engine != 0)
                    fail(format("buffer %d written by camera %d frame %d while frame %d still holds it", buffer,
                                capture.camera, capture.number, old.number));
            }
            for (const auto& word : reads_)
                if (((word.address >> 21) & 3) == static_cast<uint32_t>(buffer) && word.owner >= 0 &&
                    word.owner != capture.id)
                    fail(format("buffer %d written while a read of frame %d is in flight", buffer,
                                captures_[word.owner].number));
            row_owner_[index] = capture.id;
            ++capture.rows_written;
            capture.scale_rows[event.scale] = std::max(capture.scale_rows[event.scale], event.row + 1);
            top.row_done_valid = 1;
            top.row_done_camera = capture.camera;
            top.row_done_frame = capture.number;
            top.row_done_scale = event.scale;
            top.row_done_row = event.row;
            if (capture.rows_written == capture.rows_total) written_queue_.push_back(capture.id);
        }
    }
    top.frame_written_valid = 0;
    if (!written_queue_.empty()) {
        const Capture& capture = captures_[written_queue_.front()];
        written_queue_.pop_front();
        top.frame_written_valid = 1;
        top.frame_written_camera = capture.camera;
        top.frame_written_frame = capture.number;
    }

    // SDRAM read port
    top.cmd_ready = port_up && reads_.size() < 96 && percent() < s_.cmd_ready_percent;
    top.rdata_valid = 0;
    top.rdata_error = 0;
    if (!reads_.empty() && reads_.front().ready <= now) {
        const ReadWord word = reads_.front();
        reads_.pop_front();
        top.rdata_valid = 1;
        top.rdata_error = word.error;
        top.rdata = word.error ? 0 : read_word(word.address, word.owner);
    }

    // window cache
    top.cache_wr_ready = percent() < s_.cache_ready_percent;

    // engines: one done report a cycle, flushed windows first
    const int slots = fast(now) ? s_.fast_slots : s_.engine_slots;
    const int delay_min = fast(now) ? s_.fast_min : s_.delay_min;
    const int delay_max = fast(now) ? s_.fast_max : s_.delay_max;
    top.win_ready = static_cast<int>(engine_.size()) < slots && percent() < s_.win_ready_percent;
    // The engines give the window of the oldest ring column more slots, so it never stays slow
    if (!engine_.empty() && engine_.front().due > now + delay_max)
        engine_.front().due = now + between(delay_min, delay_max);

    top.done_valid = 0;
    int pick = -1;
    for (size_t i = 0; i < engine_.size(); ++i)
        if (engine_[i].due <= now && (pick < 0 || engine_[i].due < engine_[pick].due)) pick = static_cast<int>(i);
    if (pick >= 0) {
        const EngineWindow window = engine_[pick];
        engine_.erase(engine_.begin() + pick);
        Capture& capture = captures_[window.capture];
        if (capture.closed) fail(format("done report after the close of camera %d frame %d", window.camera,
                                        window.number));
        --capture.in_engine;
        for (int i = 0; i < 16; ++i) --in_use_[(window.ring_col + i) % kRingColumns];
        top.done_valid = 1;
        top.done_ring_col = window.ring_col;
        top.done_camera = window.camera;
        top.done_frame = window.number;
    }
    top.flush_done = 0;
    if (flush_pending_) {
        bool left = false;
        for (const auto& window : engine_)
            if (window.camera == flush_camera_ && window.number == flush_number_) left = true;
        if (!left && --flush_done_delay_ <= 0) {
            top.flush_done = 1;
            flush_pending_ = false;
        }
    }
    top.engines_idle = engine_.empty();

    // candidate units: one close at a time per camera
    const int close_camera = top.close_camera;
    bool hold = false;
    if (s_.hold_camera == close_camera) {
        uint64_t from = kNever, until = 0;
        for (const auto& capture : captures_) {
            if (capture.camera != s_.hold_camera) continue;
            if (capture.index == s_.hold_frame) from = capture.start;
            if (capture.index == s_.hold_until) until = capture.start + s_.period / 5;
        }
        hold = now >= from && now < until;
    }
    const CameraEvents& held_events = camera_events_[close_camera];
    const uint64_t gone = std::min(held_events.lost_on, held_events.reset_on);
    if (gone != kNever && now >= gone && now < held_events.hold_until) hold = true;
    top.close_ready = !hold && now >= close_busy_until_[close_camera] && percent() < s_.close_ready_percent;
}

void Bench::write_cache() {
    Vdetect_sched& top = *top_;
    const int col = top.cache_wr_col;
    const int row = top.cache_wr_row;
    if (row >= kRingRows) {
        fail(format("ring row %d written", row));
        return;
    }
    if (in_use_[col] > 0) fail(format("ring column %d rewritten while %d windows use it", col, in_use_[col]));
    if (top.win_valid) {
        const int offset = (col - static_cast<int>(top.win_ring_col) + kRingColumns) % kRingColumns;
        if (offset < 16) fail(format("ring column %d rewritten under the offered window", col));
    }
    for (int ch = 0; ch < 10; ++ch) {
        const int bit = ch * 8;
        ring_[col][row][ch] = static_cast<uint8_t>(top.cache_wr_data[bit / 32] >> (bit % 32));
    }
}

void Bench::admit_window(uint64_t now) {
    Vdetect_sched& top = *top_;
    const int camera = top.win_camera;
    const int number = top.win_frame;
    const int k = top.win_scale;
    const int row = top.win_row;
    const int col = top.win_col;
    const int ring_col = top.win_ring_col;
    const int ring_row = top.win_ring_row;
    Capture* holder = held(camera, number, "window");
    if (!holder) return;
    Capture& capture = *holder;
    const std::string where = format("camera %d frame %d scale %d row %d col %d", camera, number, k, row, col);
    if (!capture.expect_close) fail("window of a frame taken while disabled: " + where);
    if (capture.closed) fail("window after the close: " + where);
    if (capture.flushed) fail("window after the flush: " + where);
    // The walker stops within a few cycles of the disable. Windows it loaded before may still
    // wait in the ring's two window registers and the two of the output slice.
    if (disable_at_ != kNever && now > disable_at_ + 8 && now < enable_at_ && capture.start < disable_at_ &&
        ++late_windows_ > 4)
        fail("window admitted after detection was disabled: " + where);
    if (k > 9 || row >= scale(k).win_rows || col >= scale(k).win_cols) {
        fail("window outside its scale: " + where);
        return;
    }
    if (ring_row != row % 16) fail(format("ring row %d for %s", ring_row, where.c_str()));
    const uint32_t key = (static_cast<uint32_t>(k) << 20) | (row << 10) | col;
    if (!capture.admitted.insert(key).second) {
        fail("window admitted twice: " + where);
    } else {
        // A band whose windows resume after another band's was cut
        const int band = k * 16 + row / 16;
        if ((last_capture_ != capture.id || last_band_ != band) && capture.band_admitted[band] > 0)
            ++capture.resumed_bands;
        last_capture_ = capture.id;
        last_band_ = band;
        ++capture.band_admitted[band];

        given_at_[camera] = now;
    }

    // every cell of the window must be in the ring
    const pdet::CellImage& expected = capture.smoothed[k];
    bool reported = false;
    for (int dc = 0; dc < 16 && !reported; ++dc)
        for (int dr = 0; dr < 32 && !reported; ++dr)
            for (int ch = 0; ch < 10; ++ch) {
                const uint8_t have = ring_[(ring_col + dc) % kRingColumns][ring_row + dr][ch];
                const uint8_t want = expected.at(col + dc, row + dr, ch);
                if (have != want) {
                    fail(format("ring cell of %s at +%d,+%d channel %d is %d, expected %d", where.c_str(), dr, dc,
                                ch, have, want));
                    reported = true;
                    break;
                }
            }

    ++capture.in_engine;
    for (int i = 0; i < 16; ++i) ++in_use_[(ring_col + i) % kRingColumns];
    const bool slow = percent() < s_.slow_percent;
    int delay = slow ? between(s_.slow_min, s_.slow_max) : between(s_.delay_min, s_.delay_max);
    if (fast(now)) delay = between(s_.fast_min, s_.fast_max);
    engine_.push_back({capture.id, camera, number, ring_col, now + delay});
    ++windows_by_camera_[camera];
    ++admitted_total_;
    last_progress_ = now;
}

void Bench::take_close(uint64_t now) {
    Vdetect_sched& top = *top_;
    const int camera = top.close_camera;
    const int number = top.close_frame;
    const int status = top.close_status;
    // A buffer close names the frame that holds the buffer. A dropped close names the oldest
    // frame of that number without a close, and no frame of that number may be open then.
    Capture* target = nullptr;
    if (status != kDropped) {
        target = held(camera, number, "close");
        if (!target) return;
    } else {
        const int holder = holder_[camera * 2 + (number & 1)];
        if (holder >= 0 && captures_[holder].number == number && !captures_[holder].closed)
            fail(format("dropped close of camera %d frame %d while frame %d is open", camera, number, number));
        for (auto& capture : captures_)
            if (!target && capture.camera == camera && capture.number == number && capture.started &&
                !capture.closed && capture.id != holder)
                target = &capture;
        if (!target) {
            fail(format("dropped close of unknown camera %d frame %d", camera, number));
            return;
        }
    }
    Capture& capture = *target;
    const std::string where = format("camera %d frame %d", camera, number);
    if (!capture.expect_close) fail("close of a frame started while disabled: " + where);
    if (capture.closed) fail("second close of " + where);
    if (!capture.allowed.count(status)) {
        std::string allowed;
        for (int value : capture.allowed) allowed += std::string(" ") + kStatusNames[value];
        fail(format("%s closed %s, expected%s", where.c_str(), kStatusNames[status & 7],
                    allowed.empty() ? " no close" : allowed.c_str()));
    }
    if (capture.in_engine != 0) fail(format("%s closed with %d windows in the engines", where.c_str(),
                                            capture.in_engine));
    if (status == kGood && capture.admitted.size() != capture.windows_total)
        fail(format("%s closed good after %zu of %llu windows", where.c_str(), capture.admitted.size(),
                    static_cast<unsigned long long>(capture.windows_total)));
    if (status == kDropped && !capture.admitted.empty()) fail("dropped frame had windows: " + where);
    // Every close of a camera, dropped ones too, must follow the order of the frame starts
    if (capture.id < last_ordered_[camera])
        fail(format("%s closed %s after frame %d, a later frame of its camera", where.c_str(),
                    kStatusNames[status & 7], captures_[last_ordered_[camera]].number));
    else
        last_ordered_[camera] = capture.id;
    capture.closed = true;
    capture.status = status;
    capture.close_cycle = now;
    ++close_counts_[camera][status & 7];
    close_busy_until_[camera] = now + between(2, s_.close_busy_max);
    last_progress_ = now;
    std::printf("sched-test: cycle %llu close camera %d frame %d %s, %zu of %llu windows\n",
                static_cast<unsigned long long>(now), camera, number, kStatusNames[status & 7],
                capture.admitted.size(), static_cast<unsigned long long>(capture.windows_total));
}

// Transfers at this edge, and protocol holds
void Bench::sample_outputs(uint64_t now) {
    Vdetect_sched& top = *top_;

    const uint64_t win_key = (static_cast<uint64_t>(top.win_camera) << 63) ^
                             (static_cast<uint64_t>(top.win_frame) << 40) ^ (static_cast<uint64_t>(top.win_scale) << 36) ^
                             (static_cast<uint64_t>(top.win_row) << 24) ^ (static_cast<uint64_t>(top.win_col) << 12) ^
                             (static_cast<uint64_t>(top.win_ring_col) << 4) ^ top.win_ring_row;
    if (last_win_stall_ && (!top.win_valid || win_key != last_win_key_)) fail("window changed while stalled");
    last_win_stall_ = top.win_valid && !top.win_ready;
    last_win_key_ = win_key;

    const uint64_t close_key = (static_cast<uint64_t>(top.close_camera) << 20) ^
                               (static_cast<uint64_t>(top.close_frame) << 3) ^ top.close_status;
    if (last_close_stall_ && (!top.close_valid || close_key != last_close_key_)) fail("close changed while stalled");
    last_close_stall_ = top.close_valid && !top.close_ready;
    last_close_key_ = close_key;

    const uint64_t cmd_key = (static_cast<uint64_t>(top.cmd_addr) << 8) ^ (static_cast<uint64_t>(top.cmd_len) << 1) ^
                             top.cmd_write;
    // The reader withdraws an offered command only in the cycle after it stops on an abort or a
    // read error, which the arbiter allows because it grants in the same cycle it sees the command
    if (last_cmd_stall_ && !top.cmd_valid && !reader_stopping_) fail("read command withdrawn before it was taken");
    reader_stopping_ = top.rootp->detect_sched__DOT__ring__DOT__reader_abort || (top.rdata_valid && top.rdata_error);
    if (last_cmd_stall_ && top.cmd_valid && cmd_key != last_cmd_key_) fail("read command changed while stalled");
    last_cmd_stall_ = top.cmd_valid && !top.cmd_ready;
    last_cmd_key_ = cmd_key;

    const uint64_t cache_key = (static_cast<uint64_t>(top.cache_wr_col) << 56) ^
                               (static_cast<uint64_t>(top.cache_wr_row) << 48) ^ top.cache_wr_data[0] ^
                               (static_cast<uint64_t>(top.cache_wr_data[1]) << 16);
    if (last_cache_stall_ && (!top.cache_wr_valid || cache_key != last_cache_key_))
        fail("cache write changed while stalled");
    last_cache_stall_ = top.cache_wr_valid && !top.cache_wr_ready;
    last_cache_key_ = cache_key;

    // read commands
    if (top.cmd_valid && top.cmd_ready) {
        const uint32_t address = top.cmd_addr;
        const int length = top.cmd_len;
        if (top.cmd_write) fail("write command from the band reader");
        if (length < 2 || length > 32 || (length & 1) || (address & 511) + length > 512)
            fail(format("bad read command %06x length %d", address, length));
        const int buffer = (address >> 21) & 3;
        const int k = (address >> 17) & 15;
        const int row = (address >> 9) & 255;
        const int owner = k <= 9 ? row_owner_[row_index(buffer, k, row)] : -1;
        uint64_t ready = now + between(s_.latency_min, s_.latency_max);
        if (!reads_.empty()) ready = std::max(ready, reads_.back().ready + 1);
        const bool late = sdram_reset_pulse_ && now >= sdram_reset_at_;
        for (int i = 0; i < length; ++i) reads_.push_back({address + i, ready + i, late, owner});
        read_words_ += length;
        if (owner < 0 && sdram_reset_at_ == kNever)
            fail(format("read of buffer %d scale %d row %d before it was written", buffer, k, row));
        last_progress_ = now;
    }

    if (top.cache_wr_valid && top.cache_wr_ready) write_cache();
    if (top.win_valid && top.win_ready) admit_window(now);
    if (top.close_valid && top.close_ready) take_close(now);

    if (top.flush_valid) {
        const int camera = top.flush_camera;
        const int number = top.flush_frame;
        if (flush_pending_) fail("flush while another flush is pending");
        Capture* holder = held(camera, number, "flush");
        if (holder && holder->closed) {
            fail(format("flush of camera %d frame %d, which is not open", camera, number));
        } else if (holder) {
            holder->flushed = true;
            for (auto& window : engine_)
                if (window.camera == camera && window.number == number)
                    window.due = std::min(window.due, now + between(1, 30));
        }
        flush_pending_ = true;
        flush_camera_ = camera;
        flush_number_ = number;
        flush_done_delay_ = between(1, 6);
    }

    // channel flush follows a loss or camera reset
    for (int camera = 0; camera < 2; ++camera) {
        const CameraEvents& events = camera_events_[camera];
        const bool gone = (events.lost_on != kNever && now >= events.lost_on + 3 && now < events.lost_off) ||
                          (events.reset_on != kNever && now >= events.reset_on + 3 && now < events.reset_off);
        if (gone && !((top.channel_flush >> camera) & 1))
            fail(format("channel flush of camera %d low while the camera is gone", camera));
    }

    // idle: only when disabled and nothing is open
    const bool was_enabled = last_enable_;
    last_enable_ = top.detect_enable;
    if (top.detect_idle) {
        if (top.detect_enable && was_enabled) fail("detection idle while enabled");
        if (!engine_.empty()) fail("detection idle with windows in the engines");
        for (const auto& capture : captures_)
            if (capture.started && capture.expect_close && !capture.closed)
                fail(format("detection idle with camera %d frame %d open", capture.camera, capture.number));
        if (disable_at_ != kNever && now > disable_at_ && now < enable_at_) idle_seen_while_disabled_ = true;
    }
}

// The frame that holds the buffer of a window, flush or close
Capture* Bench::held(int camera, int number, const char* what) {
    const int holder = holder_[camera * 2 + (number & 1)];
    if (holder < 0 || captures_[holder].number != number) {
        fail(format("%s of camera %d frame %d, which holds no buffer", what, camera, number));
        return nullptr;
    }
    return &captures_[holder];
}

// Follow the buffer states after each edge. A buffer is released and taken again only after the
// close of its frame has been taken.
void Bench::track_buffers() {
    Vdetect_sched& top = *top_;
    for (int b = 0; b < kBuffers; ++b) {
        const int state = top.rootp->detect_sched__DOT__state[b];
        if (state == last_state_[b]) continue;
        if (last_state_[b] == 0) {
            const int taker = last_started_[b];
            if (taker < 0) {
                fail(format("buffer %d taken with no frame start", b));
            } else {
                if (holder_[b] >= 0) fail(format("buffer %d taken while frame %d holds it", b,
                                                  captures_[holder_[b]].number));
                holder_[b] = taker;
            }
        }
        if (state == 0 && holder_[b] >= 0) {
            if (!captures_[holder_[b]].closed)
                fail(format("buffer %d released before the close of frame %d was taken", b,
                            captures_[holder_[b]].number));
            holder_[b] = -1;
        }
        last_state_[b] = state;
    }
}

// The column at the retire pointer, or the one after it while a column retires, retires in the
// next cycle exactly when its free flag is set and it has been allocated
void Bench::check_retire(uint64_t now) {
    Vdetect_sched& top = *top_;
    const bool retire = top.rootp->detect_sched__DOT__ring__DOT__retire;
    const int pointer = top.rootp->detect_sched__DOT__ring__DOT__retire_pointer;
    const int alloc = top.rootp->detect_sched__DOT__ring__DOT__alloc_pointer;
    const uint64_t free = top.rootp->detect_sched__DOT__ring__DOT__column_free;
    if (retire_known_) {
        const int at = retire_last_ ? (retire_pointer_last_ + 1) & 4095 : retire_pointer_last_;
        const bool ready = at != alloc_last_ && ((free_last_ >> (at & 63)) & 1);
        if (pointer != at) fail(format("retire pointer at %d, expected %d", pointer, at));
        if (ready && !retire)
            fail(format("ring column %d free at the retire pointer in cycle %llu but not retired in the next",
                        at & 63, static_cast<unsigned long long>(now - 1)));
        if (retire && !ready) fail(format("ring column %d retired before its free flag was set", at & 63));
        if (retire) ++retirements_;

        // Count the flags of the column after a retiring one that rise during the retirement
        // or in the cycle after it
        const int next = (pointer + 1) & 63;
        if (retire && ((pointer + 1) & 4095) != alloc && ((free >> next) & 1) && !((free_last_ >> next) & 1))
            ++flag_rise_retiring_;
        if (retire_last_ && at != alloc && ((free >> (at & 63)) & 1) && !((free_last_ >> (at & 63)) & 1))
            ++flag_rise_after_;
    }
    retire_known_ = true;
    retire_last_ = retire;
    retire_pointer_last_ = pointer;
    alloc_last_ = alloc;
    free_last_ = free;
}

void Bench::final_checks() {
    Vdetect_sched& top = *top_;
    int expected = 0, closed = 0;
    for (const auto& capture : captures_) {
        if (!capture.started) continue;
        if (capture.expect_close) {
            ++expected;
            if (capture.closed)
                ++closed;
            else
                fail(format("camera %d frame %d never closed", capture.camera, capture.number));
        }
    }
    std::printf("sched-test: %llu ring columns retired, the next column's flag rose in %llu retire cycles "
                "and in %llu cycles after one\n",
                static_cast<unsigned long long>(retirements_), static_cast<unsigned long long>(flag_rise_retiring_),
                static_cast<unsigned long long>(flag_rise_after_));
    if (!engine_.empty()) fail(format("%zu windows left in the engines", engine_.size()));
    if (!rows_.empty()) fail(format("%zu rows never written", rows_.size()));

    // counters: dropped, partial, bad, lost per camera
    const uint64_t counters = top.counters;
    for (int camera = 0; camera < 2; ++camera) {
        const int order[4] = {kDropped, kPartial, kBad, kLost};
        for (int i = 0; i < 4; ++i) {
            const int have = static_cast<int>((counters >> (32 * camera + 8 * i)) & 255);
            const int want = close_counts_[camera][order[i]] & 255;
            if (have != want)
                fail(format("camera %d %s counter %d, %d closes seen", camera, kStatusNames[order[i]], have, want));
        }
    }
    if (disable_at_ != kNever && !idle_seen_while_disabled_) fail("detection never went idle while disabled");
    if ((s_.lost_frame[0] >= 0 || s_.lost_frame[1] >= 0) && !loss_checked_)
        fail("the loss case found no previous frame");
    if (s_.name == "drop") {
        bool dropped = false;
        for (const auto& capture : captures_)
            if (capture.camera == s_.hold_camera && capture.status == kDropped) dropped = true;
        if (!dropped) fail("no frame was dropped while the close was held");
    }
    if (s_.name == "overtake") {
        // Check that camera 1 frame 102 was dropped and its close still waited when frame 103 started
        const Capture* dropped = nullptr;
        const Capture* later = nullptr;
        for (const auto& capture : captures_) {
            if (capture.camera != 1) continue;
            if (capture.number == 102) dropped = &capture;
            if (capture.number == 103) later = &capture;
        }
        if (!dropped || !later || dropped->status != kDropped || later->start >= dropped->close_cycle)
            fail("camera 1 frame 103 did not start while the dropped close of frame 102 waited");
        else
            std::printf("sched-test: dropped close of camera 1 frame 102 taken at cycle %llu, frame 103 started "
                        "at cycle %llu and closed %s\n",
                        static_cast<unsigned long long>(dropped->close_cycle),
                        static_cast<unsigned long long>(later->start), kStatusNames[later->status & 7]);
    }
    if (s_.share) {
        const double total = static_cast<double>(windows_by_camera_[0] + windows_by_camera_[1]);
        const double share = total > 0 ? windows_by_camera_[0] / total : 0.0;
        int partial = 0;
        for (const auto& capture : captures_) partial += capture.status == kPartial;
        std::printf("sched-test: share camera 0 %llu windows, camera 1 %llu windows (%.1f%%), %d partial frames\n",
                    static_cast<unsigned long long>(windows_by_camera_[0]),
                    static_cast<unsigned long long>(windows_by_camera_[1]), 100.0 * share, partial);
        if (share < 0.4 || share > 0.6) fail("the cameras did not get about half of the windows each");
        if (partial == 0) fail("the share case was not over budget");
    }
    if (s_.deep_share) check_deep_share();
    if (s_.slot_share) check_slot_share();
    std::printf("sched-test: %d of %d expected closes, %llu windows admitted, %llu words read\n", closed,
                expected, static_cast<unsigned long long>(admitted_total_),
                static_cast<unsigned long long>(read_words_));
}

// Windows given to the frames after each camera's first and before its last. Every band outlasts
// the close timer, so from the first frame on both cameras have a band waiting all the time and
// each must get half. The engines hold at most engine_slots windows, under 3% of the count.
void Bench::check_deep_share() {
    std::array<uint64_t, 2> given{{0, 0}};
    for (const auto& capture : captures_)
        if (capture.index >= 1 && capture.index <= s_.frames - 2) given[capture.camera] += capture.admitted.size();
    const double total = static_cast<double>(given[0] + given[1]);
    const double share = total > 0 ? given[0] / total : 0.0;
    std::printf("sched-test: frames 1 to %d, camera 0 given %llu windows, camera 1 %llu (%.1f%% to camera 0)\n",
                s_.frames - 2, static_cast<unsigned long long>(given[0]), static_cast<unsigned long long>(given[1]),
                100.0 * share);
    if (share < 0.45 || share > 0.55)
        fail(format("camera 0 was given %.1f%% of the windows while every band outlasts the close timer, "
                    "not 45 to 55%%", 100.0 * share));
}

// A frame can have bands read until its buffer is killed or closed, or its frame is late. The
// bench knows every kill of this case from its own events: the timer after a good end, a bad end
// and a loss. The unit makes a frame late once its timer is at most its sampled window latency and
// an eighth; no window of the bench's engines takes longer than delay_max from its admission, so
// the bench stops counting a frame as waiting once its timer is at most 9/8 of delay_max and 100
// cycles for the registers.
bool Bench::live(const Capture& capture, uint64_t now) const {
    if (!capture.started || !capture.expect_close || capture.closed || capture.flushed || capture.writer_dropped)
        return false;
    if (now >= capture.cut) return false;
    const uint64_t late = static_cast<uint64_t>(s_.delay_max) * 9 / 8 + 100;
    return !(capture.end_pulse && capture.end_good) || now + late < capture.end + s_.close_timer;
}

// A camera waits while a live frame of it, from the given start on, has a ready band with windows
// not yet admitted
bool Bench::waiting(int camera, uint64_t now, uint64_t since) const {
    for (const auto& capture : captures_) {
        if (capture.camera != camera || capture.start < since || !live(capture, now)) continue;
        for (int k = 0; k < 10; ++k) {
            const auto& geometry = scale(k);
            for (int band = 0; band < geometry.bands; ++band) {
                const int last_row = std::min(16 * band + 47, geometry.cells_h - 1);
                if (capture.scale_rows[k] <= last_row) break;
                const int windows = geometry.win_cols * std::min(16, geometry.win_rows - 16 * band);
                if (capture.band_admitted[k * 16 + band] < windows) return true;
            }
        }
    }
    return false;
}

// Count engine time as the balance does and time how long a camera owed engine time goes without
// a window. The unit counts a window from its walker's load, up to four windows (two ring
// registers and two of the output slice) before the bench admits it, and those can wait there for
// a whole window delay while the engines are full. A camera therefore counts as owed only when it
// is more than eight windows of delay_max behind, which covers those windows at the two starts of
// contention in this case.
void Bench::follow_share(uint64_t now) {
    const int64_t window_time = s_.delay_max;
    const int64_t slack = 8 * window_time;
    const int lost_camera = s_.lost_frame[0] >= 0 ? 0 : 1;
    const uint64_t back = camera_events_[lost_camera].reset_off;
    if (contended_from_ == kNever && now >= back && waiting(lost_camera, now, back)) {
        contended_from_ = now;
        std::printf("sched-test: camera %d back with a band ready at cycle %llu, balance %lld window-cycles\n",
                    lost_camera, static_cast<unsigned long long>(now), static_cast<long long>(balance_));
    }

    // add this cycle's contended engine time
    std::array<int64_t, 2> in_engines{{0, 0}};
    for (const auto& window : engine_) ++in_engines[window.camera];
    const std::array<bool, 2> ready{{waiting(0, now), waiting(1, now)}};
    for (int camera = 0; camera < 2; ++camera) {
        if (!ready[1 - camera]) continue;
        balance_ += camera == 0 ? in_engines[0] : -in_engines[1];
        if (now >= contended_from_ && !fast(now)) contended_[camera] += in_engines[camera];
    }

    for (int camera = 0; camera < 2; ++camera) {
        const bool behind = camera == 0 ? balance_ < -slack : balance_ > slack;
        const bool owed = behind && ready[camera];
        if (owed && owed_since_[camera] == kNever) {
            owed_since_[camera] = now;
            owed_reported_[camera] = false;
        }
        if (owed_since_[camera] == kNever) continue;
        const uint64_t wait = now - owed_since_[camera];
        if (!owed || given_at_[camera] >= owed_since_[camera]) {
            // Report each wait that needed a cut, as it ends
            if (wait > share_wait_) {
                std::printf("sched-test: camera %d owed from cycle %llu waited %llu cycles\n", camera,
                            static_cast<unsigned long long>(owed_since_[camera]),
                            static_cast<unsigned long long>(wait));
                ++long_waits_[camera];
            }
            owed_since_[camera] = kNever;
            continue;
        }
        longest_wait_[camera] = std::max(longest_wait_[camera], wait);
        if (wait > share_bound_ && !owed_reported_[camera]) {
            const int64_t owed_time = camera == 0 ? -balance_ : balance_;
            fail(format("camera %d owed %lld window-cycles (%.1f windows of %lld cycles) with a band ready since "
                        "cycle %llu and given none for %llu cycles", camera, static_cast<long long>(owed_time),
                        static_cast<double>(owed_time) / window_time, static_cast<long long>(window_time),
                        static_cast<unsigned long long>(owed_since_[camera]), static_cast<unsigned long long>(wait)));
            owed_reported_[camera] = true;
        }
    }
}

void Bench::check_slot_share() {
    std::printf("sched-test: longest wait of an owed camera %llu cycles (camera 0) and %llu cycles (camera 1), "
                "bound %llu\n", static_cast<unsigned long long>(longest_wait_[0]),
                static_cast<unsigned long long>(longest_wait_[1]), static_cast<unsigned long long>(share_bound_));
    if (long_waits_[0] + long_waits_[1] == 0)
        fail("no owed camera waited past the share wait, the cut is not exercised");

    const double total = static_cast<double>(contended_[0] + contended_[1]);
    const double share = total > 0 ? contended_[0] / total : 0.0;
    std::printf("sched-test: contended engine time after the return, camera 0 %lld, camera 1 %lld window-cycles "
                "(%.1f%% to camera 0)\n",
                static_cast<long long>(contended_[0]), static_cast<long long>(contended_[1]), 100.0 * share);
    if (contended_from_ == kNever) fail("the lost camera never had a band ready after its return");
    if (share < 0.45 || share > 0.55)
        fail(format("camera 0 had %.1f%% of the contended engine time after the return, not 45 to 55%%",
                    100.0 * share));

    int good_after_cut = 0;
    for (const auto& capture : captures_) {
        if (capture.status != kGood || capture.resumed_bands == 0) continue;
        ++good_after_cut;
        std::printf("sched-test: camera %d frame %d closed good with all %zu windows after %d cut%s\n",
                    capture.camera, capture.number, capture.admitted.size(), capture.resumed_bands,
                    capture.resumed_bands == 1 ? "" : "s");
    }
    if (good_after_cut == 0) fail("no frame closed good after a cut, the rest is not exercised");
}

int Bench::run() {
    top_ = std::make_unique<Vdetect_sched>();
    Vdetect_sched& top = *top_;
    row_owner_.assign(kBuffers * 10 * 256, -1);
    plan();
    std::printf("sched-test: case %s, %zu frames, %dx%d, period %llu cycles, close timer %u\n", s_.name.c_str(),
                captures_.size(), geometry_.width, geometry_.height, static_cast<unsigned long long>(s_.period),
                s_.close_timer);

    // Bound the wait of a camera owed windows. After the share wait the head band is cut at its
    // next window. The owed camera's band lies behind it in the ring, so its first window needs the
    // cut band's windows out of the engines (delay_max) and its own first two chunks read (at most
    // 49 rows of 24 and 20 words, which the reader takes in about 2,200 cycles, 2,500 allowed). If
    // the head is in its last 15 columns, which have no window to cut at, the next band of the same
    // camera takes the head and is cut at its first window, which costs the same again. The 100
    // cycles cover the registers between the choice, the walker and the bench.
    share_wait_ = std::max<uint64_t>(s_.close_timer / 16, 4096);
    share_bound_ = share_wait_ + 2 * (static_cast<uint64_t>(s_.delay_max) + 2500) + 100;

    uint64_t last_start = 0;
    for (const auto& capture : captures_) last_start = std::max(last_start, capture.start);
    const uint64_t planned_end = last_start + static_cast<uint64_t>((s_.active + s_.tail) * s_.period) + 1000;
    const uint64_t limit = planned_end + 20 * s_.period + 4000000;

    // reset
    top.rst = 1;
    top.cmd_rst = 1;
    top.clk = 0;
    top.eval();
    for (int i = 0; i < 4; ++i) {
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
    }
    top.rst = 0;
    top.cmd_rst = 0;

    uint64_t idle_at = kNever;
    for (cycle = 0; cycle < limit; ++cycle) {
        drive_inputs(cycle);
        top.clk = 0;
        top.eval();
        sample_outputs(cycle);
        top.clk = 1;
        top.eval();
        track_buffers();
        check_retire(cycle);
        if (s_.slot_share) follow_share(cycle);

        if (cycle % 200000 == 0 && cycle > 0)
            std::printf("sched-test: cycle %llu, %llu windows admitted, %zu in the engines\n",
                        static_cast<unsigned long long>(cycle), static_cast<unsigned long long>(admitted_total_),
                        engine_.size());

        // wait for every close, then disable and wait for idle
        if (!final_disable_ && cycle > planned_end && rows_.empty()) {
            bool open = false;
            for (const auto& capture : captures_)
                if (capture.started && capture.expect_close && !capture.closed) open = true;
            if (!open) {
                final_disable_ = true;
                std::printf("sched-test: all frames closed at cycle %llu, disabling\n",
                            static_cast<unsigned long long>(cycle));
            }
        }
        if (final_disable_ && top.detect_idle) {
            idle_at = cycle;
            break;
        }
        if (cycle > planned_end && cycle - last_progress_ > 2000000) {
            fail("no progress for 2,000,000 cycles");
            break;
        }
        if (failures > 40) break;
    }
    if (idle_at == kNever) fail("detection never went idle after the final disable");
    final_checks();
    top.final();
    if (failures) {
        std::printf("sched-test: FAILED, %d errors\n", failures);
        return 1;
    }
    std::printf("PASS %s\n", s_.name.c_str());
    return 0;
}

Settings preset(const std::string& name) {
    Settings s;
    s.name = name;
    if (name == "basic") {
    } else if (name == "bad") {
        s.frames = 5;
        s.bad_camera = 1;
        s.bad_frame = 2;
    } else if (name == "lost") {
        s.frames = 6;
        s.lost_frame[1] = 2;
    } else if (name == "camreset") {
        s.frames = 5;
        s.reset_camera = 0;
        s.reset_frame = 1;
    } else if (name == "sdram") {
        s.frames = 5;
        s.sdram_frame = 2;
    } else if (name == "timer") {
        s.close_timer = 1500;
        s.tail = 0.30;
    } else if (name == "disable") {
        s.frames = 6;
        s.disable_frame = 1;
        s.enable_frame = 4;
    } else if (name == "drop") {
        s.frames = 6;
        s.hold_camera = 0;
        s.hold_frame = 1;
        s.hold_until = 3;
    } else if (name == "share") {
        s.frames = 8;
        s.share = true;
        s.phase = 80000;
        s.engine_slots = 24;
        s.delay_min = 800;
        s.delay_max = 1200;
        s.slow_percent = 0;
    } else if (name == "deep_share") {
        // Windows of about 10,000 cycles in 24 slots: a scale-0 band of 1,040 windows takes some
        // 430,000 cycles, longer than the close timer and the frame period
        s.frames = 8;
        s.deep_share = true;
        s.engine_slots = 24;
        s.delay_min = 9000;
        s.delay_max = 11000;
        s.slow_percent = 0;
    } else if (name == "slot_share") {
        // Windows as deep as in deep_share, in 48 slots, so the reader ends a scale-0 band and the
        // scheduler fills the reader's slot some 55,000 cycles after the band takes the head. Camera
        // 1 starts 84,000 cycles after camera 0, so its first band is ready while camera 0 holds both
        // slots, and it does so again when camera 1 returns from its loss in frame 2. The engines
        // speed up at cycle 1,280,000, so that a frame with cut bands can still close good.
        s.frames = 9;
        s.slot_share = true;
        s.phase = 84000;
        s.engine_slots = 48;
        s.delay_min = 9000;
        s.delay_max = 11000;
        s.slow_percent = 0;
        s.lost_frame[1] = 2;
        s.lost_cycles[1] = 100000;
        s.fast_from = 1280000;
    } else if (name == "restart") {
        // camera 0 reset in frame 0 and started again within the drain time, a row of the old
        // frame 0 still being written after the new frame 0 starts
        s.frames = 5;
        s.reset_camera = 0;
        s.reset_frame = 0;
        s.restart_gap = 1000;
        s.tail_after_cut = true;
        s.stray_delay = 2000;
    } else if (name == "relost") {
        // both cameras lost in frame 1 while frame 0 is open, back after a short time and
        // numbering from 0, camera 1 with its closes held over the return
        s.frames = 5;
        s.lost_frame = {{1, 1}};
        s.lost_cycles = {{2000, 20000}};
        s.restart_gap = 1000;
        s.hold_after_restart = {{0, 20000}};
    } else if (name == "short") {
        // camera 0 frames 0 to 2 end bad after a few rows and the next frame follows at once,
        // while rows of the earlier frames are still being written
        s.frames = 5;
        s.bad_camera = 0;
        s.bad_frame = 0;
        s.bad_count = 3;
        s.bad_fraction = 0.023;
        s.restart_gap = 500;
        s.tail_after_cut = true;
        s.stray_delay = 1000;
    } else if (name == "overtake") {
        // camera 0 lost in frame 1 and back numbering from 0, so its new frame 0 is dropped while
        // the old frame 0 is still scored. Meanwhile camera 1 frames 101 to 103 end bad early, 102
        // is dropped and 103 may take the buffer of 101.
        s.frames = 5;
        s.phase = 8000;
        s.tail = 0.5;
        s.lost_frame = {{1, -1}};
        s.lost_cycles[0] = 2000;
        s.restart_gap = 1000;
        s.expect_held = false;
        s.bad_camera = 1;
        s.bad_frame = 1;
        s.bad_count = 3;
        s.bad_fraction = 0.05;
    } else if (name == "reset_at_timer") {
        // SDRAM reset a few cycles before a close timer fires, over budget
        s.frames = 5;
        s.sdram_frame = 2;
        s.reset_before_timer = 2;
        s.close_timer = 30000;
        s.port_down = 200;
        s.pulse_delay = 20;
    } else {
        std::printf("sched-test: unknown case %s\n", name.c_str());
        std::exit(2);
    }
    return s;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const std::string name = plus_string(argc, argv, "case", "basic");
    Settings settings = preset(name);
    settings.frames = plus_int(argc, argv, "frames", settings.frames);
    settings.plant = plus_int(argc, argv, "plant", 0);
    settings.reset_before_timer = plus_int(argc, argv, "before", settings.reset_before_timer);
    settings.tail = plus_int(argc, argv, "tail", static_cast<int>(settings.tail * 100)) / 100.0;
    const int period = plus_int(argc, argv, "period", 0);
    if (period > 0) {
        const double ratio = static_cast<double>(period) / settings.period;
        settings.period = period;
        settings.phase = static_cast<uint64_t>(settings.phase * ratio);
        settings.close_timer = static_cast<uint32_t>(settings.close_timer * ratio);
        for (auto& cycles : settings.lost_cycles) cycles = static_cast<uint64_t>(cycles * ratio);
        settings.restart_gap = static_cast<uint64_t>(settings.restart_gap * ratio);
    }
    const uint32_t seed = static_cast<uint32_t>(plus_int(argc, argv, "seed", 1));
    const pdet::Geometry geometry = IMAGE_WIDTH == 1280 ? pdet::Geometry::full() : pdet::Geometry::ci();
    Bench bench(settings, geometry, seed);
    return bench.run();
}
