// Channel unit testbench
#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vchannel_unit.h"
#include "pdet/model.h"
#include "verilated.h"

namespace {

enum class Plan { kGood, kShortLine, kEndBad, kFlush, kMissingEnd, kReset };

struct Options {
    std::string video;
    std::string plan = "good";
    int width = 0;
    int height = 0;
    int first_frame = 65534;
    double stall = 0.0;
    int long_stall = 0;
    double gap = 0.0;
    bool rate = false;
    int fault_row = 0;
    uint32_t seed = 1;
    uint64_t max_cycles = 0;
};

struct Word {
    int kind;
    uint16_t data;
    bool sol;
    double due;
};

struct Expected {
    pdet::LuvImage luv[3];
    pdet::CellImage cells[3];
};

struct FrameRecord {
    Plan plan = Plan::kGood;
    int video_index = 0;
    uint16_t number = 0;
    bool started = false;
    int end_pulses = 0;
    bool end_good = false;
    std::vector<uint8_t> seen[3];
    int next_cell[3] = {0, 0, 0};
    std::vector<uint32_t> luv[3];
    uint64_t end_cycle = 0;
    uint64_t last_cell_cycle = 0;
};

int failures = 0;

void fail(const char* format, ...) {
    if (failures < 40) {
        va_list args;
        va_start(args, format);
        std::fputs("FAIL: ", stdout);
        std::vprintf(format, args);
        std::fputc('\n', stdout);
        va_end(args);
    }
    ++failures;
}

Plan parse_plan(const std::string& name) {
    if (name == "good") return Plan::kGood;
    if (name == "short") return Plan::kShortLine;
    if (name == "endbad") return Plan::kEndBad;
    if (name == "flush") return Plan::kFlush;
    if (name == "missing") return Plan::kMissingEnd;
    if (name == "reset") return Plan::kReset;
    std::fprintf(stderr, "unknown frame plan '%s'\n", name.c_str());
    std::exit(2);
}

const char* plan_name(Plan plan) {
    switch (plan) {
        case Plan::kGood: return "good";
        case Plan::kShortLine: return "short line";
        case Plan::kEndBad: return "frame end bad";
        case Plan::kFlush: return "flush";
        case Plan::kMissingEnd: return "missing frame end";
        case Plan::kReset: return "unit reset";
    }
    return "?";
}

class Bench {
public:
    explicit Bench(const Options& options) : options_(options), random_(options.seed) {
        unit_ = std::make_unique<Vchannel_unit>();
    }

    int run();

private:
    void load_video();
    const Expected& expected(int index);
    void build_words(FrameRecord& record, double start, std::deque<Word>& words, std::vector<uint64_t>* flush_after,
                     std::vector<uint64_t>* reset_after);
    void tick();
    void sample_outputs();
    void check_frame(const FrameRecord& record);

    Options options_;
    std::mt19937 random_;
    std::unique_ptr<Vchannel_unit> unit_;
    std::vector<pdet::Frame> video_;
    std::map<int, Expected> expected_;
    std::vector<FrameRecord> frames_;
    std::map<uint16_t, int> frame_by_number_;
    uint64_t cycle_ = 0;
    int current_ = -1;
    bool previous_stalled_ = false;
    uint64_t previous_cell_[4] = {0, 0, 0, 0};
    int long_stall_left_ = 0;
    uint64_t cells_total_ = 0;
    uint64_t built_words_ = 0;
};

void Bench::load_video() {
    FILE* file = std::fopen(options_.video.c_str(), "rb");
    if (!file) {
        std::fprintf(stderr, "cannot open video %s\n", options_.video.c_str());
        std::exit(2);
    }
    size_t frame_bytes = static_cast<size_t>(options_.width) * options_.height * 2;
    std::vector<uint8_t> buffer(frame_bytes);
    while (std::fread(buffer.data(), 1, frame_bytes, file) == frame_bytes) {
        pdet::Frame frame;
        frame.width = options_.width;
        frame.height = options_.height;
        frame.y.resize(frame_bytes / 2);
        frame.c.resize(frame_bytes / 2);
        for (size_t i = 0; i < frame_bytes / 2; ++i) {
            frame.y[i] = buffer[2 * i];
            frame.c[i] = buffer[2 * i + 1];
        }
        video_.push_back(std::move(frame));
    }
    std::fclose(file);
    if (video_.empty()) {
        std::fprintf(stderr, "video %s holds no %dx%d frame\n", options_.video.c_str(), options_.width,
                     options_.height);
        std::exit(2);
    }
    std::printf("video: %zu frames of %dx%d from %s\n", video_.size(), options_.width, options_.height,
                options_.video.c_str());
}

const Expected& Bench::expected(int index) {
    auto found = expected_.find(index);
    if (found != expected_.end()) return found->second;
    Expected& result = expected_[index];
    pdet::color_convert(video_[index], &result.luv[0]);
    pdet::octave_downsample(result.luv[0], &result.luv[1]);
    pdet::octave_downsample(result.luv[1], &result.luv[2]);
    for (int octave = 0; octave < 3; ++octave) pdet::octave_channels(result.luv[octave], &result.cells[octave]);
    return result;
}

void Bench::build_words(FrameRecord& record, double start, std::deque<Word>& words,
                        std::vector<uint64_t>* flush_after, std::vector<uint64_t>* reset_after) {
    // Sensor timing: 3300 pixel clocks for a 1280-pixel line, scaled to the width
    const double line_clocks = 3300.0 * options_.width / 1280.0;
    const pdet::Frame& frame = video_[record.video_index];
    int rows = options_.height;
    if (record.plan != Plan::kGood) rows = options_.fault_row;
    size_t first = words.size();
    words.push_back({1, record.number, false, start});
    for (int y = 0; y < rows; ++y) {
        for (int x = 0; x < options_.width; ++x) {
            size_t i = static_cast<size_t>(y) * options_.width + x;
            words.push_back({0, static_cast<uint16_t>(frame.y[i] << 8 | frame.c[i]), x == 0,
                             start + y * line_clocks + x + 1});
        }
    }
    double after = start + (rows - 1) * line_clocks + options_.width + 2;
    switch (record.plan) {
        case Plan::kGood:
            words.push_back({2, 0, false, after});
            break;
        case Plan::kShortLine:
            for (int x = 0; x < options_.width - 6; ++x) {
                size_t i = static_cast<size_t>(rows) * options_.width + x;
                words.push_back({0, static_cast<uint16_t>(frame.y[i] << 8 | frame.c[i]), x == 0,
                                 start + rows * line_clocks + x + 1});
            }
            after = start + rows * line_clocks + options_.width;
            words.push_back({0, 0x1080, true, after});
            words.push_back({0, 0x1080, false, after + 1});
            words.push_back({3, 0, false, after + 2});
            break;
        case Plan::kEndBad:
            words.push_back({3, 0, false, after});
            break;
        case Plan::kFlush:
            flush_after->push_back(built_words_ + (words.size() - first));
            break;
        case Plan::kMissingEnd:
            break;
        case Plan::kReset:
            reset_after->push_back(built_words_ + (words.size() - first));
            break;
    }
    built_words_ += words.size() - first;
}

void Bench::tick() {
    unit_->clk = 0;
    unit_->eval();
    unit_->clk = 1;
    unit_->eval();
    ++cycle_;
}

void Bench::sample_outputs() {
    // Stream rule: a stalled cell holds
    uint64_t cell_now[4] = {unit_->sc_data[0] | (static_cast<uint64_t>(unit_->sc_data[1]) << 32),
                            unit_->sc_data[2], static_cast<uint64_t>(unit_->sc_row) << 9 | unit_->sc_col,
                            static_cast<uint64_t>(unit_->sc_frame) << 4 | unit_->sc_scale};
    if (previous_stalled_) {
        if (!unit_->sc_valid) fail("cycle %llu: sc_valid dropped while stalled", (unsigned long long)cycle_);
        else if (std::memcmp(cell_now, previous_cell_, sizeof cell_now) != 0)
            fail("cycle %llu: cell changed while stalled", (unsigned long long)cycle_);
    }
    std::memcpy(previous_cell_, cell_now, sizeof cell_now);
    previous_stalled_ = unit_->sc_valid && !unit_->sc_ready;

    // Frame events
    if (unit_->frame_start) {
        auto found = frame_by_number_.find(unit_->frame_number);
        if (found == frame_by_number_.end()) {
            fail("cycle %llu: frame_start for unknown frame %u", (unsigned long long)cycle_, unit_->frame_number);
        } else {
            current_ = found->second;
            FrameRecord& record = frames_[current_];
            if (record.started) fail("frame %u started twice", record.number);
            record.started = true;
            std::printf("cycle %10llu: frame %u started (%s)\n", (unsigned long long)cycle_, record.number,
                        plan_name(record.plan));
        }
    }
    if (unit_->frame_end) {
        auto found = frame_by_number_.find(unit_->frame_number);
        if (found == frame_by_number_.end()) {
            fail("cycle %llu: frame_end for unknown frame %u", (unsigned long long)cycle_, unit_->frame_number);
        } else {
            FrameRecord& record = frames_[found->second];
            ++record.end_pulses;
            record.end_good = unit_->frame_good;
            record.end_cycle = cycle_;
            std::printf("cycle %10llu: frame %u ended %s\n", (unsigned long long)cycle_, record.number,
                        unit_->frame_good ? "good" : "bad");
        }
    }

    // Debug LUV planes
    if (current_ >= 0) {
        FrameRecord& record = frames_[current_];
        if (unit_->luv0_valid) record.luv[0].push_back(unit_->luv0_data);
        if (unit_->luv1_valid) record.luv[1].push_back(unit_->luv1_data);
        if (unit_->luv2_valid) record.luv[2].push_back(unit_->luv2_data);
    }

    // Cells
    if (unit_->sc_valid && unit_->sc_ready) {
        ++cells_total_;
        auto found = frame_by_number_.find(unit_->sc_frame);
        int octave = unit_->sc_scale / 4;
        if (found == frame_by_number_.end()) {
            fail("cycle %llu: cell of unknown frame %u", (unsigned long long)cycle_, unit_->sc_frame);
            return;
        }
        if (unit_->sc_scale % 4 != 0 || octave > 2) {
            fail("cycle %llu: cell of scale %u", (unsigned long long)cycle_, unit_->sc_scale);
            return;
        }
        FrameRecord& record = frames_[found->second];
        const pdet::CellImage& cells = expected(record.video_index).cells[octave];
        int row = unit_->sc_row, col = unit_->sc_col;
        int index = row * cells.width + col;
        if (row >= cells.height || col >= cells.width) {
            fail("frame %u scale %d: cell (%d, %d) outside %dx%d", record.number, octave * 4, row, col, cells.width,
                 cells.height);
            return;
        }
        if (index != record.next_cell[octave])
            fail("frame %u scale %d: cell (%d, %d) out of raster order", record.number, octave * 4, row, col);
        record.next_cell[octave] = index + 1;
        record.last_cell_cycle = cycle_;
        if (record.seen[octave].empty()) record.seen[octave].assign(static_cast<size_t>(cells.width) * cells.height, 0);
        if (record.seen[octave][index]++) fail("frame %u scale %d: cell (%d, %d) twice", record.number, octave * 4, row, col);
        for (int channel = 0; channel < pdet::kChannels; ++channel) {
            int bit = channel * 8;
            uint32_t word = unit_->sc_data[bit / 32];
            int got = (word >> (bit % 32)) & 0xff;
            int want = cells.at(col, row, channel);
            if (got != want)
                fail("frame %u scale %d cell (%d, %d) channel %d: got %d, model %d", record.number, octave * 4, row,
                     col, channel, got, want);
        }
    }
}

void Bench::check_frame(const FrameRecord& record) {
    const Expected& want = expected(record.video_index);
    bool complete = record.plan == Plan::kGood;
    if (!record.started) fail("frame %u never started", record.number);
    int want_end = (record.plan == Plan::kFlush || record.plan == Plan::kReset) ? 0 : 1;
    if (record.end_pulses != want_end)
        fail("frame %u: %d frame_end pulses, expected %d", record.number, record.end_pulses, want_end);
    if (want_end && record.end_good != complete)
        fail("frame %u: frame_end %s, expected %s", record.number, record.end_good ? "good" : "bad",
             complete ? "good" : "bad");
    for (int octave = 0; octave < 3; ++octave) {
        const pdet::LuvImage& plane = want.luv[octave];
        size_t pixels = static_cast<size_t>(plane.width) * plane.height;
        const std::vector<uint32_t>& got = record.luv[octave];
        if (got.size() > pixels || (complete && got.size() != pixels))
            fail("frame %u octave %d: %zu LUV pixels, image has %zu", record.number, octave, got.size(), pixels);
        int reported = 0;
        for (size_t i = 0; i < got.size() && i < pixels; ++i) {
            uint32_t model = plane.l[i] | plane.u[i] << 8 | plane.v[i] << 16;
            if (got[i] != model && reported++ < 5)
                fail("frame %u octave %d LUV pixel (%zu, %zu): got %06x, model %06x", record.number, octave,
                     i % plane.width, i / plane.width, got[i], model);
        }
        if (reported > 5) fail("frame %u octave %d: %d LUV mismatches in all", record.number, octave, reported);
        size_t cells = static_cast<size_t>(want.cells[octave].width) * want.cells[octave].height;
        size_t count = 0;
        for (uint8_t seen : record.seen[octave]) count += seen != 0;
        if (complete && count != cells)
            fail("frame %u scale %d: %zu of %zu cells", record.number, octave * 4, count, cells);
        std::printf("frame %u scale %d: %zu of %zu cells, %zu LUV pixels checked\n", record.number, octave * 4, count,
                    cells, got.size());
    }
    if (record.end_pulses && record.last_cell_cycle > record.end_cycle)
        std::printf("frame %u: last cell %llu cycles after frame_end\n", record.number,
                    (unsigned long long)(record.last_cell_cycle - record.end_cycle));
}

int Bench::run() {
    load_video();

    // Frame sequence from the plan list
    std::vector<std::string> names;
    for (size_t start = 0; start <= options_.plan.size();) {
        size_t comma = options_.plan.find(',', start);
        if (comma == std::string::npos) comma = options_.plan.size();
        names.push_back(options_.plan.substr(start, comma - start));
        start = comma + 1;
    }
    for (size_t i = 0; i < names.size(); ++i) {
        FrameRecord record;
        record.plan = parse_plan(names[i]);
        record.video_index = static_cast<int>(i % video_.size());
        record.number = static_cast<uint16_t>(options_.first_frame + i);
        frame_by_number_[record.number] = static_cast<int>(frames_.size());
        frames_.push_back(record);
        expected(record.video_index);
    }
    std::printf("plan: %s, stall %.2f, long stall %d, gap %.2f, %s timing\n", options_.plan.c_str(), options_.stall,
                options_.long_stall, options_.gap, options_.rate ? "sensor" : "free");

    // Reset
    unit_->rst = 1;
    unit_->flush = 0;
    unit_->cap_valid = 0;
    unit_->sc_ready = 0;
    for (int i = 0; i < 8; ++i) tick();
    unit_->rst = 0;

    std::deque<Word> words;
    std::vector<uint64_t> flush_marks;
    std::vector<uint64_t> reset_marks;
    int reset_hold = 0;
    std::uniform_real_distribution<double> uniform(0.0, 1.0);

    // Sensor: 75 MHz pixel clock, 30 blanking lines a frame, one-line capture FIFO
    const double pclk_per_cycle = 75.0 / 90.0;
    const double frame_clocks = 3300.0 * options_.width / 1280.0 * (options_.height + 30);
    const size_t capture_depth = static_cast<size_t>(options_.width);
    size_t capture_peak = 0;
    bool overflow_reported = false;
    double pclk = 0.0;
    std::deque<Word> pending;

    uint64_t words_sent = 0;
    size_t next_frame = 0;
    uint64_t idle_cycles = 0;
    uint64_t last_progress = 0;
    int flush_hold = 0;
    if (options_.max_cycles == 0)
        options_.max_cycles = static_cast<uint64_t>(frames_.size() + 1) * (options_.height + 40) *
                              (3300ULL * options_.width / 1280 + 1) * 3 + 1000000;
    while (cycle_ < options_.max_cycles) {
        // Feed words
        if (options_.rate) {
            if (pending.empty() && next_frame < frames_.size()) {
                build_words(frames_[next_frame], next_frame * frame_clocks, pending, &flush_marks, &reset_marks);
                ++next_frame;
            }
            pclk += pclk_per_cycle;
            while (!pending.empty() && pending.front().due <= pclk) {
                words.push_back(pending.front());
                pending.pop_front();
            }
            size_t pixels = 0;
            for (const Word& word : words) pixels += word.kind == 0;
            capture_peak = std::max(capture_peak, pixels);
            if (pixels > capture_depth && !overflow_reported) {
                fail("cycle %llu: capture FIFO overflow, %zu pixels waiting", (unsigned long long)cycle_, pixels);
                overflow_reported = true;
            }
        } else if (words.empty() && next_frame < frames_.size()) {
            build_words(frames_[next_frame], 0.0, words, &flush_marks, &reset_marks);
            ++next_frame;
        }

        // Flush requests
        if (!flush_marks.empty() && words_sent >= flush_marks.front() && flush_hold == 0) {
            flush_hold = 4;
            flush_marks.erase(flush_marks.begin());
            std::printf("cycle %10llu: flush\n", (unsigned long long)cycle_);
        }
        unit_->flush = flush_hold > 0;
        if (flush_hold > 0) --flush_hold;

        // Unit reset in mid-traffic; the next word is offered in the first cycle after it
        if (!reset_marks.empty() && words_sent >= reset_marks.front() && reset_hold == 0) {
            reset_hold = 3;
            reset_marks.erase(reset_marks.begin());
            std::printf("cycle %10llu: unit reset\n", (unsigned long long)cycle_);
        }
        unit_->rst = reset_hold > 0;
        if (reset_hold > 0) {
            --reset_hold;
            previous_stalled_ = false;
            current_ = -1;
        }

        bool offer = !words.empty() && uniform(random_) >= options_.gap;
        unit_->cap_valid = offer;
        if (offer) {
            unit_->cap_kind = words.front().kind;
            unit_->cap_data = words.front().data;
            unit_->cap_sol = words.front().sol;
        }

        if (long_stall_left_ > 0) {
            --long_stall_left_;
            unit_->sc_ready = 0;
        } else {
            if (options_.long_stall && uniform(random_) < 1.0 / 20000) long_stall_left_ = options_.long_stall;
            unit_->sc_ready = uniform(random_) >= options_.stall;
        }

        unit_->clk = 0;
        unit_->eval();
        bool taken = offer && unit_->cap_ready;
        if (unit_->rst && unit_->cap_ready) fail("cycle %llu: cap_ready high in reset", (unsigned long long)cycle_);
        if (unit_->rst && unit_->sc_valid) fail("cycle %llu: sc_valid high in reset", (unsigned long long)cycle_);
        sample_outputs();
        unit_->clk = 1;
        unit_->eval();
        ++cycle_;
        if (taken) {
            words.pop_front();
            ++words_sent;
        }

        if (cycle_ % 1000000 == 0)
            std::printf("cycle %10llu: %llu words in, %llu cells out\n", (unsigned long long)cycle_,
                        (unsigned long long)words_sent, (unsigned long long)cells_total_);
        // Watchdog: words waiting but none taken
        if (taken || words.empty()) {
            last_progress = cycle_;
        } else if (cycle_ - last_progress > 1000000) {
            fail("cycle %llu: no capture word taken for a million cycles", (unsigned long long)cycle_);
            break;
        }
        if (words.empty() && pending.empty() && next_frame >= frames_.size() && !unit_->sc_valid) {
            if (++idle_cycles > 200000) break;
        } else {
            idle_cycles = 0;
        }
    }
    if (cycle_ >= options_.max_cycles) fail("time-out after %llu cycles", (unsigned long long)cycle_);
    if (options_.rate)
        std::printf("capture FIFO peak %zu of %zu pixels\n", capture_peak, capture_depth);

    for (const FrameRecord& record : frames_) check_frame(record);
    std::printf("%llu cycles, %llu cells, %d failures\n", (unsigned long long)cycle_,
                (unsigned long long)cells_total_, failures);
    std::printf(failures ? "channel testbench FAILED\n" : "channel testbench passed\n");
    return failures ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "%s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--video") options.video = value();
        else if (arg == "--plan") options.plan = value();
        else if (arg == "--width") options.width = std::atoi(value().c_str());
        else if (arg == "--height") options.height = std::atoi(value().c_str());
        else if (arg == "--stall") options.stall = std::atof(value().c_str());
        else if (arg == "--long-stall") options.long_stall = std::atoi(value().c_str());
        else if (arg == "--gap") options.gap = std::atof(value().c_str());
        else if (arg == "--rate") options.rate = true;
        else if (arg == "--fault-row") options.fault_row = std::atoi(value().c_str());
        else if (arg == "--seed") options.seed = static_cast<uint32_t>(std::atoi(value().c_str()));
        else if (arg == "--first-frame") options.first_frame = std::atoi(value().c_str());
        else if (arg.rfind("+verilator", 0) == 0) continue;
        else {
            std::fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    if (options.video.empty() || options.width <= 0 || options.height <= 0) {
        std::fprintf(stderr, "usage: channel_tb --video FILE --width W --height H [--plan good,short,...]\n");
        return 2;
    }
    Bench bench(options);
    return bench.run();
}
