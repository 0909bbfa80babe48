// Band reader testbench against the reference model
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
#include <string>
#include <vector>

#include "Vband_reader.h"
#include "pdet/model.h"
#include "verilated.h"

namespace {

constexpr int kBuffers = 4;
constexpr int kRingColumns = 64;
constexpr int kRingRows = 47;
constexpr uint64_t kQuietLimit = 400000;  // cycles without progress before the run is declared hung

uint64_t cycle = 0;
int failures = 0;

void fail(const std::string& what) {
    if (failures < 30)
        std::printf("bands-test: FAIL at cycle %llu: %s\n", static_cast<unsigned long long>(cycle), what.c_str());
    ++failures;
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char text[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

int plus_int(int argc, char** argv, const char* name, int fallback) {
    const std::string key = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], key.c_str(), key.size()) == 0) return std::atoi(argv[i] + key.size());
    return fallback;
}

std::string plus_string(int argc, char** argv, const char* name) {
    const std::string key = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], key.c_str(), key.size()) == 0) return argv[i] + key.size();
    return "";
}

// Synthetic street-like frame: ramps, flat boxes and noise
pdet::Frame make_image(const pdet::Geometry& geometry, std::mt19937& rng) {
    const int width = geometry.width, height = geometry.height;
    pdet::Frame frame;
    frame.width = width;
    frame.height = height;
    frame.y.resize(static_cast<size_t>(width) * height);
    frame.c.resize(frame.y.size());
    std::uniform_int_distribution<int> any(0, 255);
    const int tilt = any(rng);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            const size_t i = static_cast<size_t>(y) * width + x;
            frame.y[i] = static_cast<uint8_t>(16 + ((x * 5 + y * 3 + tilt) % 220));
            frame.c[i] = static_cast<uint8_t>(128 + ((x / 9 + y / 4) % 64) - 32);
        }
    std::uniform_int_distribution<int> cx(0, width - 1), cy(0, height - 1);
    for (int box = 0; box < width / 4; ++box) {
        const int x0 = cx(rng), y0 = cy(rng), w = 4 + cx(rng) % 120, h = 8 + cy(rng) % 160;
        const int luma = 16 + any(rng) % 220, chroma = 16 + any(rng) % 225;
        for (int y = y0; y < std::min(height, y0 + h); ++y)
            for (int x = x0; x < std::min(width, x0 + w); ++x) {
                const size_t i = static_cast<size_t>(y) * width + x;
                frame.y[i] = static_cast<uint8_t>(luma);
                frame.c[i] = static_cast<uint8_t>(chroma);
            }
    }
    std::uniform_int_distribution<int> noise(-8, 8);
    for (auto& value : frame.y) value = static_cast<uint8_t>(std::min(235, std::max(16, value + noise(rng))));
    return frame;
}

// Random cells with saturated runs, so that every sum reaches both ends of its range
void random_pyramid(const pdet::Geometry& geometry, std::mt19937& rng, pdet::Pyramid* pyramid) {
    std::uniform_int_distribution<int> any(0, 255), pick(0, 9);
    for (int k = 0; k < pdet::kScales; ++k) {
        pdet::CellImage& cells = pyramid->cells[k];
        cells.width = geometry.scales[k].cells_w;
        cells.height = geometry.scales[k].cells_h;
        cells.data.resize(static_cast<size_t>(cells.width) * cells.height * pdet::kChannels);
        int run = 0, value = 0;
        for (auto& byte : cells.data) {
            if (run == 0) {
                const int choice = pick(rng);
                value = choice < 3 ? 255 : (choice < 5 ? 0 : -1);
                run = 1 + pick(rng) * 7;
            }
            --run;
            byte = static_cast<uint8_t>(value < 0 ? any(rng) : value);
        }
        pdet::smooth_cells(cells, &pyramid->smoothed[k]);
    }
}

uint32_t row_address(int buffer, int scale, int row) {
    return (static_cast<uint32_t>(buffer) << 21) | (static_cast<uint32_t>(scale) << 17) |
           (static_cast<uint32_t>(row) << 9);
}

int row_words(int cells_w) { return (10 * cells_w + 7) / 8; }

int last_chunk(int cells_w) { return (cells_w - 1) / 16; }

struct Settings {
    int cmd_ready_percent = 100;
    int max_commands = 16;
    int latency_min = 6;
    int latency_max = 60;
    int gap_percent = 0;
    int cache_ready_percent = 100;
    int limit_lag = 0;              // columns a retired column trails cols_ready by
    int retire_permille = 500;      // chance a cycle that one more column retires
    int limit_step_permille = 500;  // chance a cycle that ring_limit rises
    int limit_step_max = 8;
    bool free_limit = false;        // ring_limit held at its maximum
    int port_down_permille = 0;     // chance a cycle that the port goes down for a while
    int late_last_percent = 0;      // chance that the last word of a command comes late
};

struct Job {
    int buffer = 0, scale = 0, band = 0, chunk = 0, ring_col = 0;
    Settings settings;
    int abort_after_writes = -1;     // abort once this many cells are in the ring
    int abort_after_cycles = -1;     // or this many cycles after the start
    int error_after_words = -1;      // SDRAM reset after this many words of the band
    int reset_after_writes = -1;     // core reset after this many cells
    bool abort_hold = false;         // keep abort high until the end
    bool measure = false;
    std::string name;
};

class Bench {
public:
    Bench(const pdet::Geometry& geometry, std::vector<pdet::Pyramid> pyramids, uint32_t seed, const std::string& plant)
        : geometry_(geometry), pyramids_(std::move(pyramids)), rng_(seed), plant_(plant) {
        top_ = std::make_unique<Vband_reader>();
        memory_.assign(size_t{1} << 23, 0);
        for (size_t i = 0; i < memory_.size(); ++i) memory_[i] = 0x5a5a000000000000ull ^ (i * 0x9e3779b1ull);
        for (int buffer = 0; buffer < kBuffers; ++buffer)
            for (int k = 0; k < pdet::kScales; ++k) {
                const pdet::CellImage& cells = pyramids_[buffer].cells[k];
                const int words = row_words(cells.width);
                for (int row = 0; row < cells.height; ++row) {
                    std::vector<uint8_t> bytes(static_cast<size_t>(words) * 8, 0);
                    std::memcpy(bytes.data(), &cells.data[static_cast<size_t>(row) * cells.width * 10],
                                static_cast<size_t>(cells.width) * 10);
                    for (int w = 0; w < words; ++w) {
                        uint64_t value = 0;
                        for (int b = 7; b >= 0; --b) value = (value << 8) | bytes[static_cast<size_t>(w) * 8 + b];
                        memory_[row_address(buffer, k, row) + w] = value;
                    }
                }
            }
        if (plant_ == "data") {
            // Change one expected byte in the middle of scale 0 of buffer 0
            pdet::CellImage& smoothed = pyramids_[0].smoothed[0];
            smoothed.data[(static_cast<size_t>(smoothed.height / 3) * smoothed.width + smoothed.width / 2) * 10 + 4] ^= 0x10;
        }
        top_->clk = 0;
        set_reset(1);
        idle_inputs();
        for (int i = 0; i < 4; ++i) step();
        set_reset(0);
    }

    bool run(std::vector<Job>& jobs);
    void report_rate() const;

private:
    void idle_inputs() {
        top_->start_valid = 0;
        abort_pin() = 0;
        top_->cmd_ready = 0;
        top_->rdata_valid = 0;
        top_->rdata = 0;
        top_->rdata_error = 0;
        top_->port_up = 1;
        top_->cache_wr_ready = 0;
        top_->ring_limit = 0;
    }

    // The request's reset copy has the same delay as the reader's reset in the product
    void set_reset(int value) {
        top_->rst = value;
        top_->cmd_rst = value;
    }

    // Verilator renames the port because abort is also a C library name
    CData& abort_pin() { return top_->__SYM__abort; }

    bool chance(int percent) { return std::uniform_int_distribution<int>(0, 99)(rng_) < percent; }
    int between(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }

    void step() {
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        top_->eval();
        ++cycle;
    }

    void begin_band(const Job& job);
    void check_command(uint32_t address, int length);
    void stop() {
        stopped_ = true;
        stop_cycle_ = cycle;
        held_valid_ = top_->cache_wr_valid && !top_->cache_wr_ready;
        for (int i = 0; i < 3; ++i) held_data_[i] = top_->cache_wr_data[i];
        held_col_ = top_->cache_wr_col;
        held_row_ = top_->cache_wr_row;
    }
    void drive_inputs();
    void observe();
    void check_end();
    void core_reset();

    struct Word {
        uint64_t due;
        uint32_t address;
        bool error;
        bool last;
    };

    pdet::Geometry geometry_;
    std::vector<pdet::Pyramid> pyramids_;
    std::mt19937 rng_;
    std::string plant_;
    std::unique_ptr<Vband_reader> top_;
    std::vector<uint64_t> memory_;

    // Client port model
    std::deque<Word> words_;
    int commands_open_ = 0;
    uint64_t last_due_ = 0;
    bool error_armed_ = false;
    int port_down_cycles_ = 0;

    // Band in progress
    const Job* job_ = nullptr;
    bool active_ = false;
    bool start_waiting_ = false;
    int start_delay_ = 0;
    int width_ = 0, height_ = 0, top_row_ = 0, first_in_ = 0, last_in_ = 0, rows_ = 0;
    int cells_w_ = 0, first_chunk_ = 0, first_cell_ = 0, ring_origin_ = 0;
    int next_chunk_ = 0, next_row_ = 0;
    uint64_t start_cycle_ = 0;
    uint64_t last_progress_ = 0;
    std::vector<uint8_t> written_;
    std::vector<int> column_count_;
    int writes_ = 0;
    int band_words_ = 0;
    int cols_ready_ = 0;
    int retired_ = 0;
    int ring_limit_ = 0;
    bool stopped_ = false;       // abort driven or error word delivered
    uint64_t stop_cycle_ = 0;
    int expected_status_ = 0;
    bool held_valid_ = false;    // a cell on offer when the band stopped
    std::array<uint32_t, 3> held_data_{};
    int held_col_ = 0, held_row_ = 0;
    bool held_used_ = false;
    bool reset_pending_ = false;
    bool checker_reset_ = false;
    bool abort_now_ = false;
    bool aborting_ = false;
    bool abort_given_ = false;
    int abort_delay_ = 0;
    bool error_done_ = false;
    bool start_after_reset_ = false;

    // Figures
    uint64_t measured_cycles_ = 0;
    uint64_t measured_words_ = 0;
    uint64_t measured_cells_ = 0;
    uint64_t total_words_ = 0;
    uint64_t total_cells_ = 0;
    uint64_t near_limit_writes_ = 0;
    uint64_t near_limit_rest_writes_ = 0;
    uint64_t frame_words_ = 0;
    uint64_t frame_cells_ = 0;
    bool previous_cmd_valid_ = false;
    bool previous_port_up_ = true;
};

void Bench::begin_band(const Job& job) {
    const pdet::tables::ScaleGeometry& scale = geometry_.scales[job.scale];
    cells_w_ = scale.cells_w;
    height_ = scale.cells_h;

    // Map a rest's band columns from cell 16f, one chunk early when the rest check is planted
    first_chunk_ = plant_ == "rest" && job.chunk > 0 ? job.chunk - 1 : job.chunk;
    first_cell_ = 16 * first_chunk_;
    width_ = cells_w_ - first_cell_;
    ring_origin_ = (job.ring_col + first_cell_) % kRingColumns;
    next_chunk_ = first_chunk_;
    top_row_ = 16 * job.band;
    first_in_ = job.band == 0 ? 0 : top_row_ - 1;
    last_in_ = std::min(top_row_ + 47, height_ - 1);
    rows_ = std::min(top_row_ + 46, height_ - 1) - top_row_ + 1;
    next_row_ = first_in_;
    written_.assign(static_cast<size_t>(width_) * rows_, 0);
    column_count_.assign(width_, 0);
    writes_ = 0;
    band_words_ = 0;
    cols_ready_ = 0;
    retired_ = 0;
    stopped_ = false;
    held_valid_ = false;
    held_used_ = false;
    expected_status_ = 0;
    error_armed_ = false;
    error_done_ = false;
    aborting_ = false;
    abort_given_ = false;
    if (rows_ > kRingRows) fail(format("band of %d rows does not fit the ring", rows_));
    if (plant_ == "twice") written_[0] = 1;
    start_cycle_ = cycle;
    last_progress_ = cycle;
    active_ = true;
}

// Check reads in order, chunk by chunk from the first and one command a row
void Bench::check_command(uint32_t address, int length) {
    const int row = (address >> 9) & 255;
    const int word = address & 511;
    const int last = last_chunk(cells_w_);
    if (next_chunk_ > last) {
        fail(format("command to row %d word %d after the band's last read", row, word));
        return;
    }

    // Chunk 0, the first chunk of a rest and a last chunk of one column are read whole
    const int chunk = next_chunk_;
    const int words = row_words(cells_w_);
    int first_word = 20 * chunk + 2;
    if (chunk == 0)
        first_word = 0;
    else if (chunk == first_chunk_ || cells_w_ - 16 * chunk == 1)
        first_word = 20 * chunk - 2;
    const int end_word = chunk == last ? words + (words & 1) : 20 * chunk + 22;
    if (row != next_row_ || word != first_word || length != end_word - first_word)
        fail(format("command to row %d word %d length %d is not the expected read of row %d word %d length %d "
                    "in chunk %d",
                    row, word, length, next_row_, first_word, end_word - first_word, chunk));

    if (++next_row_ > last_in_) {
        next_row_ = first_in_;
        ++next_chunk_;
    }
}

void Bench::drive_inputs() {
    const Settings& settings = job_ ? job_->settings : Settings{};

    // Offer a start, either after a gap or in the first cycle after a reset
    top_->start_valid = 0;
    if (start_waiting_ && !top_->rst) {
        if (start_after_reset_ || start_delay_ == 0) {
            top_->start_valid = 1;
            top_->start_buffer = job_->buffer;
            top_->start_scale = job_->scale;
            top_->start_band = job_->band;
            top_->start_chunk = job_->chunk;
            top_->start_ring_col = job_->ring_col;
        } else {
            --start_delay_;
        }
    }

    // Retire columns behind cols_ready and raise ring_limit, never past 64 columns ahead
    if (active_ && !stopped_) {
        if (retired_ < cols_ready_ - settings.limit_lag && between(0, 999) < settings.retire_permille) ++retired_;
        if (settings.free_limit)
            ring_limit_ = retired_ + kRingColumns;
        else if (ring_limit_ < retired_ + kRingColumns && between(0, 999) < settings.limit_step_permille)
            ring_limit_ += between(1, std::min(settings.limit_step_max, retired_ + kRingColumns - ring_limit_));
    }
    top_->ring_limit = ring_limit_;

    // Abort on the job's condition, three cycles late when the abort check is planted
    abort_pin() = 0;
    abort_now_ = false;
    if (active_ && !aborting_ && job_ &&
        ((job_->abort_after_writes >= 0 && writes_ >= job_->abort_after_writes) ||
         (job_->abort_after_cycles >= 0 && cycle - start_cycle_ >= static_cast<uint64_t>(job_->abort_after_cycles)))) {
        abort_now_ = true;
        aborting_ = true;
        abort_delay_ = plant_ == "abort" ? 3 : 0;
    }
    if (active_ && aborting_) {
        if (abort_delay_ > 0)
            --abort_delay_;
        else
            abort_pin() = job_->abort_hold || !abort_given_;
    }

    // Client port: commands, then read words in command order
    if (active_ && !stopped_ && port_down_cycles_ == 0 && between(0, 999) < settings.port_down_permille)
        port_down_cycles_ = between(1, 300);
    top_->port_up = port_down_cycles_ == 0;
    if (port_down_cycles_ > 0 && --port_down_cycles_ == 0) error_armed_ = false;
    top_->cmd_ready = top_->port_up && commands_open_ < settings.max_commands && chance(settings.cmd_ready_percent);
    top_->rdata_valid = 0;
    top_->rdata_error = 0;
    top_->rdata = 0;
    if (!words_.empty() && words_.front().due <= cycle && !chance(settings.gap_percent)) {
        const Word& word = words_.front();
        top_->rdata_valid = 1;
        top_->rdata_error = word.error;
        top_->rdata = word.error ? 0 : memory_[word.address];
    }

    top_->cache_wr_ready = chance(settings.cache_ready_percent);
}

void Bench::observe() {
    const Settings& settings = job_ ? job_->settings : Settings{};
    const bool in_reset = top_->rst || checker_reset_;

    if (in_reset) {
        if (top_->start_ready || top_->cmd_valid || top_->cache_wr_valid || top_->end_valid)
            fail("a port offers or takes a transfer during reset");
        return;
    }

    // Start handshake
    if (top_->start_valid) {
        if (start_after_reset_ && !top_->start_ready) fail("start refused in the first cycle after reset");
        if (top_->start_ready) {
            start_waiting_ = false;
            start_after_reset_ = false;
            begin_band(*job_);
        }
    }

    // Commands, none new while the port is down
    if (plant_ == "port") previous_port_up_ = false;
    if (top_->cmd_valid && !previous_cmd_valid_ && !previous_port_up_)
        fail("command offered after a cycle with port_up low");
    previous_cmd_valid_ = top_->cmd_valid;
    previous_port_up_ = top_->port_up;
    if (top_->cmd_valid) {
        if (!active_) fail("command offered with no band in progress");
        if (active_ && stopped_ && cycle > stop_cycle_) fail("command offered after abort or read error");
    }
    if (top_->cmd_valid && top_->cmd_ready) {
        const uint32_t address = top_->cmd_addr;
        const int length = top_->cmd_len;
        const int column = address & 511;
        const int row = (address >> 9) & 255;
        const int scale = (address >> 17) & 15;
        const int buffer = (address >> 21) & 3;
        if (top_->cmd_write) fail("write command");
        if (length < 2 || length > 24 || (length & 1)) fail(format("command length %d", length));
        if (column + length > 512) fail(format("command crosses the SDRAM row: column %d length %d", column, length));
        if (active_ && job_) {
            const int words = row_words(cells_w_);
            const int last_in = plant_ == "command" ? last_in_ - 1 : last_in_;
            if ((address >> 23) || buffer != job_->buffer || scale != job_->scale || row < first_in_ || row > last_in ||
                column + length > words + (words & 1))
                fail(format("command outside the band: buffer %d scale %d row %d column %d length %d", buffer, scale,
                            row, column, length));
            check_command(address, length);
        }
        const int latency = between(settings.latency_min, settings.latency_max);
        uint64_t due = std::max(cycle + latency, last_due_ + 1);
        for (int i = 0; i < length; ++i) {
            if (i == length - 1 && chance(settings.late_last_percent)) due += between(5, 40);
            words_.push_back(Word{due, address + i, error_armed_, i == length - 1});
            last_due_ = due++;
        }
        ++commands_open_;
        last_progress_ = cycle;
    }

    // Read words
    if (top_->rdata_valid) {
        const Word word = words_.front();
        words_.pop_front();
        if (word.last) --commands_open_;
        ++band_words_;
        ++total_words_;
        if (job_ && job_->measure) ++measured_words_;
        if (word.error && active_) {
            expected_status_ = 2;
            if (!stopped_) stop();
        }
        last_progress_ = cycle;
        if (active_ && !stopped_ && !error_done_ && job_ && job_->error_after_words >= 0 &&
            band_words_ >= job_->error_after_words && !words_.empty()) {
            // SDRAM reset: every word still owed returns as an error, the port goes down a while
            for (auto& pending : words_) pending.error = true;
            error_done_ = true;
            error_armed_ = true;
            port_down_cycles_ = between(50, 400);
        }
    }

    // Abort
    if (abort_now_) {
        if (expected_status_ == 0) expected_status_ = 1;
        if (!stopped_) stop();
    }
    if (abort_pin()) abort_given_ = true;

    // Ring writes
    if (top_->cache_wr_valid && top_->cache_wr_ready) {
        last_progress_ = cycle;
        if (!active_) {
            fail("ring write with no band in progress");
        } else if (stopped_ && cycle > stop_cycle_) {
            const bool same = held_valid_ && !held_used_ && top_->cache_wr_col == held_col_ &&
                              top_->cache_wr_row == held_row_ && top_->cache_wr_data[0] == held_data_[0] &&
                              top_->cache_wr_data[1] == held_data_[1] && top_->cache_wr_data[2] == held_data_[2];
            if (!same) fail("ring write after abort or read error, other than the cell already on offer");
            held_used_ = true;
        }
        if (active_) {
            const int ring_col = top_->cache_wr_col;
            const int ring_row = top_->cache_wr_row;
            const int column = retired_ + ((ring_col - ring_origin_ - retired_) % kRingColumns + 2 * kRingColumns) % kRingColumns;
            const int limit = plant_ == "limit" ? ring_limit_ - 16 : ring_limit_;
            if (column >= ring_limit_ - 16) {
                ++near_limit_writes_;
                if (job_->chunk > 0) ++near_limit_rest_writes_;
            }
            if (column >= limit) fail(format("ring column %d is band column %d, at or above ring_limit %d", ring_col, column, limit));
            if (column >= width_)
                fail(format("ring column %d is band column %d, beyond the band's %d columns", ring_col, column,
                            width_));
            if (ring_row >= rows_) fail(format("ring row %d beyond the band's %d rows", ring_row, rows_));
            if (column < width_ && ring_row < rows_) {
                uint8_t& mark = written_[static_cast<size_t>(column) * rows_ + ring_row];
                if (mark) fail(format("band column %d ring row %d written twice", column, ring_row));
                mark = 1;
                ++column_count_[column];
                const pdet::CellImage& expected = pyramids_[job_->buffer].smoothed[job_->scale];
                for (int ch = 0; ch < 10; ++ch) {
                    const int got = (top_->cache_wr_data[ch / 4] >> (8 * (ch % 4))) & 0xff;
                    const int want = expected.at(first_cell_ + column, top_row_ + ring_row, ch);
                    if (got != want) {
                        fail(format("buffer %d scale %d cell row %d column %d channel %d: got %d, model %d", job_->buffer,
                                    job_->scale, top_row_ + ring_row, first_cell_ + column, ch, got, want));
                        break;
                    }
                }
            }
            ++writes_;
            ++total_cells_;
            if (job_->measure) ++measured_cells_;
        }
    }

    // Ready columns, from the cycle after the start on
    if (active_ && cycle > start_cycle_) {
        int cols_ready = top_->cols_ready;
        if (plant_ == "ready" && cols_ready > 0) ++cols_ready;
        if (cycle == start_cycle_ + 1 && top_->cols_ready != 0) fail("cols_ready not 0 after start");
        if (cols_ready < cols_ready_) fail(format("cols_ready fell from %d to %d", cols_ready_, cols_ready));
        if (cols_ready > width_) fail(format("cols_ready %d beyond the band's %d columns", cols_ready, width_));
        for (int column = std::max(cols_ready_, 0); column < std::min(cols_ready, width_); ++column)
            if (column_count_[column] != rows_)
                fail(format("cols_ready %d ahead: band column %d has %d of %d rows", cols_ready, column,
                            column_count_[column], rows_));
        if (cols_ready > cols_ready_) cols_ready_ = cols_ready;
        if (!top_->busy && cycle > start_cycle_ && !top_->end_valid) fail("busy low during a band");
    }

    if (top_->end_valid) check_end();

    // Core reset on the job's condition
    if (active_ && job_ && job_->reset_after_writes >= 0 && writes_ >= job_->reset_after_writes) reset_pending_ = true;
}

void Bench::check_end() {
    if (!active_) {
        fail("end_valid with no band in progress");
        return;
    }
    const int status = top_->end_status;
    const int expected = plant_ == "status" ? expected_status_ ^ 1 : expected_status_;
    if (status != expected) fail(format("end_status %d, expected %d", status, expected));
    int owed = static_cast<int>(words_.size());
    if (plant_ == "drain" && status != 0) owed += 1;
    if (owed) fail(format("band ended with %d read words still owed", owed));
    if (top_->busy) fail("busy high in the end cycle");
    if (status == 0) {
        if (cols_ready_ != width_) fail(format("complete band with cols_ready %d of %d", cols_ready_, width_));
        const int cells = width_ * rows_ + (plant_ == "complete" ? 1 : 0);
        if (writes_ != cells) fail(format("complete band wrote %d of %d cells", writes_, cells));
    }
    if (job_->measure) measured_cycles_ += cycle - start_cycle_ + 1;
    if (job_->name == "band" && job_->buffer == 0) {
        frame_words_ += band_words_;
        frame_cells_ += writes_;
    }
    std::printf("bands-test: %-10s buffer %d scale %d band %d chunk %2d ring column %2d: status %d, %6d cells, %6d words, "
                "%7llu cycles\n",
                job_->name.c_str(), job_->buffer, job_->scale, job_->band, job_->chunk, job_->ring_col, status, writes_,
                band_words_, static_cast<unsigned long long>(cycle - start_cycle_ + 1));
    active_ = false;
    job_ = nullptr;
}

void Bench::core_reset() {
    const int hold = between(1, 4);
    std::printf("bands-test: core reset for %d cycles after %d cells\n", hold, writes_);
    set_reset(1);
    for (int i = 0; i < hold + (plant_ == "reset" ? 1 : 0); ++i) {
        if (i == hold) {
            set_reset(0);
            checker_reset_ = true;
        }
        drive_inputs();
        top_->clk = 0;
        top_->eval();
        observe();
        top_->clk = 1;
        top_->eval();
        ++cycle;
        // The arbiter shares the core reset, so every read in flight is lost
        words_.clear();
        commands_open_ = 0;
        last_due_ = cycle;
    }
    set_reset(0);
    checker_reset_ = false;
    active_ = false;
    job_ = nullptr;
    reset_pending_ = false;
}

bool Bench::run(std::vector<Job>& jobs) {
    size_t next = 0;
    while (next < jobs.size() || active_ || start_waiting_) {
        if (!active_ && !start_waiting_ && next < jobs.size()) {
            job_ = &jobs[next++];
            start_waiting_ = true;
            start_delay_ = between(0, 20);
            ring_limit_ = job_->settings.free_limit ? kRingColumns : between(0, job_->settings.limit_step_max == 8 ? kRingColumns : 20);
            last_progress_ = cycle;
        }
        drive_inputs();
        top_->clk = 0;
        top_->eval();
        observe();
        top_->clk = 1;
        top_->eval();
        ++cycle;

        if (reset_pending_) {
            core_reset();
            if (next < jobs.size()) {
                job_ = &jobs[next++];
                start_waiting_ = true;
                start_after_reset_ = true;
                ring_limit_ = between(0, kRingColumns);
            }
        }
        if (cycle - last_progress_ > (plant_ == "hang" ? 20 : kQuietLimit)) {
            fail("no progress, the reader is hung");
            return false;
        }
        if (failures >= 30) return false;
    }

    // Let late words show up, then require a quiet port
    for (int i = 0; i < 200; ++i) {
        drive_inputs();
        top_->clk = 0;
        top_->eval();
        observe();
        top_->clk = 1;
        top_->eval();
        ++cycle;
    }
    if (!words_.empty()) fail("read words left over after the last band");

    // The limit check means little unless the reader was held back by ring_limit
    std::printf("bands-test: %llu ring cells written less than 16 columns below ring_limit, %llu of them in rests\n",
                static_cast<unsigned long long>(near_limit_writes_),
                static_cast<unsigned long long>(near_limit_rest_writes_));
    if (near_limit_writes_ == 0 || plant_ == "held") fail("ring_limit never held the reader back");
    return failures == 0;
}

void Bench::report_rate() const {
    if (measured_cycles_) {
        const double words_per_cycle = static_cast<double>(measured_words_) / measured_cycles_;
        const double cells_per_cycle = static_cast<double>(measured_cells_) / measured_cycles_;
        std::printf("bands-test: rate with an ideal port: %.3f words and %.3f ring cells a cycle, %.0f MB/s read and "
                    "%.0f MB/s of smoothed cells at 90 MHz\n",
                    words_per_cycle, cells_per_cycle, words_per_cycle * 8 * 90.0, cells_per_cycle * 10 * 90.0);
    }
    std::printf("bands-test: every band of one frame reads %llu words (%.3f MB) and writes %llu ring cells\n",
                static_cast<unsigned long long>(frame_words_), frame_words_ * 8e-6,
                static_cast<unsigned long long>(frame_cells_));
    std::printf("bands-test: %llu words read, %llu ring cells written in all\n",
                static_cast<unsigned long long>(total_words_), static_cast<unsigned long long>(total_cells_));
}

Settings random_settings(std::mt19937& rng, bool force_slow = false) {
    Settings settings;
    auto pick = [&rng](int n) { return std::uniform_int_distribution<int>(0, n - 1)(rng); };
    const int ready[] = {100, 70, 30};
    const int commands[] = {16, 4, 2};
    const int cache[] = {100, 85, 40};
    settings.cmd_ready_percent = ready[pick(3)];
    settings.max_commands = commands[pick(3)];
    settings.latency_min = 4 + pick(10);
    settings.latency_max = settings.latency_min + pick(60);
    settings.gap_percent = pick(3) * 10;
    settings.cache_ready_percent = cache[pick(3)];
    // Half the bands have a slow ring, so that ring_limit holds the reader back
    const bool slow = pick(2) == 0 || force_slow;
    settings.limit_lag = pick(2) ? 15 : 0;
    settings.retire_permille = slow ? 2 + pick(30) : 50 + pick(600);
    settings.limit_step_permille = slow ? 2 + pick(30) : 50 + pick(600);
    settings.limit_step_max = slow ? 1 + pick(2) : 8;
    settings.free_limit = !slow && pick(3) == 0;
    settings.port_down_permille = pick(4) == 0 ? 1 + pick(3) : 0;
    settings.late_last_percent = pick(3) == 0 ? 50 : 0;
    return settings;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const uint32_t seed = static_cast<uint32_t>(plus_int(argc, argv, "seed", 1));
    const std::string plant = plus_string(argc, argv, "plant");
    const int rounds = plus_int(argc, argv, "rounds", 1);
    const pdet::Geometry geometry = IMAGE_WIDTH == 1280 ? pdet::Geometry::full() : pdet::Geometry::ci();
    std::printf("bands-test: %dx%d, seed %u%s%s\n", geometry.width, geometry.height, seed,
                plant.empty() ? "" : ", planted fault ", plant.c_str());

    // Two pyramids from synthetic frames, two of random cells
    std::mt19937 rng(seed);
    std::vector<pdet::Pyramid> pyramids(kBuffers);
    for (int buffer = 0; buffer < kBuffers; ++buffer) {
        if (buffer < 2)
            pdet::compute_pyramid(make_image(geometry, rng), geometry, &pyramids[buffer]);
        else
            random_pyramid(geometry, rng, &pyramids[buffer]);
    }
    std::printf("bands-test: pyramids of four buffers ready\n");

    auto pick = [&rng](int n) { return std::uniform_int_distribution<int>(0, n - 1)(rng); };
    std::vector<Job> jobs;

    // Rate of the reader alone on the first band of scale 0, with an ideal port
    Job rate;
    rate.name = "rate";
    rate.settings.latency_min = rate.settings.latency_max = 30;
    rate.settings.free_limit = true;
    rate.measure = true;
    jobs.push_back(rate);

    // Every band of every scale in every buffer, random port and ring behaviour
    for (int round = 0; round < rounds; ++round)
        for (int buffer = 0; buffer < kBuffers; ++buffer)
            for (int k = 0; k < pdet::kScales; ++k)
                for (int band = 0; band < geometry.scales[k].bands; ++band) {
                    Job job;
                    job.name = "band";
                    job.buffer = buffer;
                    job.scale = k;
                    job.band = band;
                    job.ring_col = pick(kRingColumns);
                    job.settings = random_settings(rng);
                    jobs.push_back(job);
                }

    // Aborts early, in mid-band and late, each followed by a complete band
    const int abort_points[] = {0, 5, 40, 600, 2500};
    for (int i = 0; i < 5; ++i) {
        const int point = abort_points[i];
        Job job;
        job.name = "abort";
        job.buffer = pick(kBuffers);
        job.scale = 0;
        job.band = pick(geometry.scales[0].bands);
        job.ring_col = pick(kRingColumns);
        job.settings = random_settings(rng);
        job.abort_after_writes = point;
        job.abort_hold = i % 2 == 1;
        jobs.push_back(job);
        Job after = job;
        after.name = "after";
        after.abort_after_writes = -1;
        after.settings = random_settings(rng);
        jobs.push_back(after);
    }
    Job abort_at_start;
    abort_at_start.name = "abort";
    abort_at_start.scale = 1;
    abort_at_start.abort_after_cycles = 1;
    jobs.push_back(abort_at_start);

    // Read errors from an SDRAM reset, each followed by a complete band
    const int error_points[] = {1, 300, 1500};
    for (int point : error_points) {
        Job job;
        job.name = "error";
        job.buffer = pick(kBuffers);
        job.scale = pick(3);
        job.band = 0;
        job.ring_col = pick(kRingColumns);
        job.settings = random_settings(rng);
        job.error_after_words = point;
        jobs.push_back(job);
        Job after = job;
        after.name = "after";
        after.error_after_words = -1;
        jobs.push_back(after);
    }

    // Core reset in mid-band, next band offered in the first cycle after it
    Job reset;
    reset.name = "reset";
    reset.buffer = 1;
    reset.scale = 0;
    reset.band = 1;
    reset.ring_col = 17;
    reset.settings = random_settings(rng);
    reset.reset_after_writes = 700;
    jobs.push_back(reset);
    Job after_reset;
    after_reset.name = "after";
    after_reset.buffer = 2;
    after_reset.scale = 0;
    after_reset.band = geometry.scales[0].bands - 1;
    after_reset.ring_col = 63;
    after_reset.settings = random_settings(rng);
    jobs.push_back(after_reset);

    // Rests of cut bands from chunk 1 of the top band, chunk 2 and the last chunk of the bottom band.
    // Rests of several chunks get a slow ring, because a fast ring soon allows the 64 columns that
    // most rests have, and ring_limit would then never hold them back.
    for (int k = 0; k < pdet::kScales; ++k) {
        const pdet::tables::ScaleGeometry& scale = geometry.scales[k];
        const int last = last_chunk(scale.cells_w);
        if (scale.bands == 0) continue;
        for (int chunk : {1, 2, last}) {
            if (chunk == 0 || chunk > last || (chunk == last && last <= 2)) continue;
            Job job;
            job.name = "rest";
            job.buffer = pick(kBuffers);
            job.scale = k;
            job.band = chunk == 1 ? 0 : (chunk == last ? scale.bands - 1 : pick(scale.bands));
            job.chunk = chunk;
            job.ring_col = pick(kRingColumns);
            job.settings = random_settings(rng, chunk < last);
            jobs.push_back(job);
        }
    }

    // Abort and core reset in a rest, each followed by a rest of the same band
    Job rest_abort;
    rest_abort.name = "rest abort";
    rest_abort.buffer = pick(kBuffers);
    rest_abort.band = pick(geometry.scales[0].bands);
    rest_abort.chunk = 1 + pick(last_chunk(geometry.scales[0].cells_w));
    rest_abort.ring_col = pick(kRingColumns);
    rest_abort.settings = random_settings(rng);
    rest_abort.abort_after_writes = 200;
    jobs.push_back(rest_abort);
    Job rest_after = rest_abort;
    rest_after.name = "rest after";
    rest_after.abort_after_writes = -1;
    rest_after.settings = random_settings(rng);
    jobs.push_back(rest_after);
    Job rest_reset = rest_abort;
    rest_reset.name = "rest reset";
    rest_reset.chunk = 2;
    rest_reset.abort_after_writes = -1;
    rest_reset.reset_after_writes = 300;
    rest_reset.settings = random_settings(rng);
    jobs.push_back(rest_reset);
    rest_after.chunk = 2;
    rest_after.ring_col = pick(kRingColumns);
    rest_after.settings = random_settings(rng);
    jobs.push_back(rest_after);

    Bench bench(geometry, std::move(pyramids), seed, plant);
    const bool passed = bench.run(jobs);
    bench.report_rate();
    if (!passed) {
        std::printf("bands-test: FAILED with %d errors\n", failures);
        return 1;
    }
    std::printf("bands-test: PASS, %zu bands in %llu cycles\n", jobs.size(), static_cast<unsigned long long>(cycle));
    return 0;
}
