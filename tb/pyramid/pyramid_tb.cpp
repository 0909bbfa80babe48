// Resampler and pyramid writer testbench against the reference model
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "Vpyramid_tb_top.h"
#include "pdet/model.h"
#include "verilated.h"

namespace {

constexpr int kWidth = IMAGE_WIDTH;
constexpr int kHeight = IMAGE_HEIGHT;
constexpr uint8_t kPoison = 0xa5;
constexpr int kCycleLimitQuiet = 2000000;  // cycles without any transfer before giving up

int failures = 0;
uint64_t cycle = 0;

void fail(const std::string& what) {
    if (failures < 25) std::printf("pyramid-test: FAIL at cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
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

struct Options {
    int frames = 4;
    uint32_t seed = 1;
    bool paced = false;
    int drop_camera = -1;
    int drop_frame = -1;
    int reset_frame = -1;
    int cmd_ready_percent = 60;
    int wdata_ready_percent = 75;
    int sc_idle_percent = 20;
    bool drop_late = false;
    bool hold_last_row = false;
    bool no_gap = false;
    bool port_down = false;
    int refuse_camera = -1;
    int refuse_frame = -1;
    bool refuse_restart = false;
    uint16_t first_frame[2] = {0, 65534};
    int plant = 0;
};

int plus_int(int argc, char** argv, const char* name, int fallback) {
    const std::string key = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], key.c_str(), key.size()) == 0) return std::atoi(argv[i] + key.size());
    return fallback;
}

bool plus_flag(int argc, char** argv, const char* name) {
    const std::string key = std::string("+") + name;
    for (int i = 1; i < argc; ++i)
        if (key == argv[i]) return true;
    return false;
}

// Frame content: a synthetic street-like image, or random octave bytes
pdet::Frame make_image(std::mt19937& rng) {
    pdet::Frame frame;
    frame.width = kWidth;
    frame.height = kHeight;
    frame.y.resize(static_cast<size_t>(kWidth) * kHeight);
    frame.c.resize(frame.y.size());
    std::uniform_int_distribution<int> any(0, 255);
    const int tilt = any(rng);
    for (int y = 0; y < kHeight; ++y)
        for (int x = 0; x < kWidth; ++x) {
            const size_t i = static_cast<size_t>(y) * kWidth + x;
            frame.y[i] = static_cast<uint8_t>(16 + ((x * 3 + y * 2 + tilt) % 220));
            frame.c[i] = static_cast<uint8_t>(128 + ((x / 7 + y / 5) % 60) - 30);
        }
    std::uniform_int_distribution<int> cx(0, kWidth - 1), cy(0, kHeight - 1);
    for (int box = 0; box < 60; ++box) {
        const int x0 = cx(rng), y0 = cy(rng), w = 4 + cx(rng) % 96, h = 8 + cy(rng) % 128;
        const int luma = 16 + any(rng) % 220, chroma = 16 + any(rng) % 225;
        for (int y = y0; y < std::min(kHeight, y0 + h); ++y)
            for (int x = x0; x < std::min(kWidth, x0 + w); ++x) {
                const size_t i = static_cast<size_t>(y) * kWidth + x;
                frame.y[i] = static_cast<uint8_t>(luma);
                frame.c[i] = static_cast<uint8_t>(chroma);
            }
    }
    std::uniform_int_distribution<int> noise(-6, 6);
    for (auto& value : frame.y) value = static_cast<uint8_t>(std::min(235, std::max(16, value + noise(rng))));
    return frame;
}

void random_octaves(const pdet::Geometry& geometry, std::mt19937& rng, pdet::Pyramid* pyramid) {
    std::uniform_int_distribution<int> any(0, 255), pick(0, 9);
    for (int octave = 0; octave < 3; ++octave) {
        pdet::CellImage& cells = pyramid->cells[4 * octave];
        cells.width = geometry.scales[4 * octave].cells_w;
        cells.height = geometry.scales[4 * octave].cells_h;
        cells.data.resize(static_cast<size_t>(cells.width) * cells.height * pdet::kChannels);
        // Mix saturated runs with noise so both ends of the byte range appear
        for (auto& value : cells.data) {
            const int choice = pick(rng);
            value = static_cast<uint8_t>(choice == 0 ? 0 : (choice == 1 ? 255 : any(rng)));
        }
    }
    for (int k = 0; k < pdet::kScales; ++k) {
        const auto& scale = geometry.scales[k];
        if (scale.src == k) continue;
        pdet::resample_scale(pyramid->cells[scale.src], scale, &pyramid->cells[k]);
    }
}

struct Cell {
    uint16_t frame;
    int scale, row, col;
    std::array<uint8_t, 10> data;
    uint64_t release;
};

// Octave cells of one camera in channel-unit order: a row of octave o + 1 is released
// once the two rows of octave o above it have been sent
struct Feeder {
    std::deque<Cell> queue[3];
    int next_row[3] = {0, 0, 0};
    int rows_sent[3] = {0, 0, 0};
    const pdet::Pyramid* pyramid = nullptr;
    uint16_t frame = 0;
    bool active = false;
    bool holding = false;
    Cell offered{};
    uint64_t stalls = 0;
    uint64_t stall_run = 0;
    uint64_t longest_stall = 0;

    bool hold_last_row = false;

    void start(const pdet::Pyramid* source, uint16_t number, uint64_t now, bool paced) {
        pyramid = source;
        frame = number;
        active = true;
        holding = false;
        for (int o = 0; o < 3; ++o) {
            queue[o].clear();
            next_row[o] = 0;
            rows_sent[o] = 0;
        }
        release_rows(now, paced);
    }

    int height(int octave) const { return pyramid->cells[4 * octave].height; }

    void release_rows(uint64_t now, bool paced) {
        for (int o = 0; o < 3; ++o) {
            if (!queue[o].empty() || next_row[o] >= height(o)) continue;
            if (o > 0 && rows_sent[o - 1] < std::min(2 * next_row[o] + 2, height(o - 1) - (hold_last_row ? 1 : 0))) continue;
            // Optionally send the last octave 0 row after everything else, so the next frame follows it at once
            if (o == 0 && hold_last_row && next_row[0] == height(0) - 1 &&
                (next_row[1] < height(1) || next_row[2] < height(2) || !queue[1].empty() || !queue[2].empty()))
                continue;
            const pdet::CellImage& cells = pyramid->cells[4 * o];
            const int spacing = 50 << o;
            for (int c = 0; c < cells.width; ++c) {
                Cell cell;
                cell.frame = frame;
                cell.scale = 4 * o;
                cell.row = next_row[o];
                cell.col = c;
                for (int ch = 0; ch < 10; ++ch) cell.data[ch] = cells.at(c, next_row[o], ch);
                cell.release = paced ? now + static_cast<uint64_t>(c) * spacing : 0;
                queue[o].push_back(cell);
            }
            ++next_row[o];
        }
    }

    void accepted() {
        holding = false;
        const int o = offered.scale / 4;
        if (offered.col == pyramid->cells[offered.scale].width - 1) ++rows_sent[o];
    }

    bool done() const {
        for (int o = 0; o < 3; ++o)
            if (next_row[o] < height(o) || !queue[o].empty()) return false;
        return !holding;
    }
};

struct RowKey {
    int camera, frame, scale, row;
    bool operator<(const RowKey& o) const { return std::tie(camera, frame, scale, row) < std::tie(o.camera, o.frame, o.scale, o.row); }
};

struct Bench {
    Options options;
    pdet::Geometry geometry;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vpyramid_tb_top> dut;
    std::mt19937 rng;

    // Expected pyramids by (camera, frame number)
    std::map<std::pair<int, int>, std::unique_ptr<pdet::Pyramid>> expected;
    std::set<std::pair<int, int>> abandoned;
    std::set<std::pair<int, int>> checked;
    std::set<std::pair<int, int>> written;
    Feeder feeder[2];
    int frames_started[2] = {0, 0};
    uint64_t frame_gap_until[2] = {0, 0};

    // Frames of each camera in the order they were fed. A refused frame may share its number
    // with an expected frame, so the stream monitor finds its model by this order.
    struct FedFrame { uint16_t number; const pdet::Pyramid* pyramid; };
    std::vector<FedFrame> fed[2];
    std::vector<std::unique_ptr<pdet::Pyramid>> refused_pyramids;

    // Stream monitor state per camera and scale
    struct Stream { int frame = -1, row = 0, col = 0; bool complete = true; size_t current = 0, next = 0; };
    Stream stream[2][10];
    uint64_t stream_cells = 0;

    // Client port model
    std::vector<uint8_t> memory;
    struct Command { uint32_t address; int length; int taken; };
    std::deque<Command> commands;
    uint64_t granted = 0, completed = 0, words = 0, pad_words = 0;
    std::map<int, uint64_t> burst_lengths;
    std::map<RowKey, int> row_words;
    std::set<RowKey> rows_reported;
    struct PendingCheck { int camera, frame; uint64_t granted; };
    std::vector<PendingCheck> pending_checks;
    uint64_t last_progress = 0;

    // Held values for protocol checks
    bool last_cmd_valid = false, last_cmd_ready = false;
    uint32_t last_cmd_addr = 0;
    int last_cmd_len = 0;
    bool last_wdata_valid = false, last_wdata_ready = false;
    uint64_t last_wdata = 0;
    int last_wmask = 0;

    uint8_t drop = 0;
    uint8_t offer_drop = 0;
    bool dropping_active = false;
    bool drop_pending = false;
    uint64_t port_down_until = 0;
    uint64_t port_down_windows = 0;

    void start_drop() {
        const int camera = options.drop_camera;
        const uint16_t number = frame_number(camera, options.drop_frame);
        const int buffer = 2 * camera + (number & 1);
        drop |= static_cast<uint8_t>(1 << buffer);
        dropping_active = true;
        drop_pending = false;
        std::printf("pyramid-test: cycle %llu, buffer %d dropped for camera %d frame %u%s\n",
                    (unsigned long long)cycle, buffer, camera, number, options.drop_late ? " in mid-frame" : "");
    }

    // Refused frame, which starts while the held frame of its buffer is still being written
    struct Refusal {
        int buffer = -1;
        uint16_t held = 0, number = 0;
        size_t held_order = 0, order = 0;
        bool bit = false, guarding = false;
        uint64_t entry = 0;
        int later_cells[10] = {-1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
        uint64_t refused_cells = 0, held_cells_after = 0, held_rows_after = 0;
        unsigned held_scales_after = 0, early_streams = 0;
    } refusal;
    uint8_t drop_new = 0;

    bool is_refusal_camera(int camera) const { return camera == options.refuse_camera && refusal.buffer >= 0; }

    void start_refusal(int camera, uint16_t number) {
        refusal.buffer = 2 * camera + (number & 1);
        refusal.held = frame_number(camera, options.refuse_frame - 1);
        refusal.number = number;
        refusal.held_order = fed[camera].size() - 2;
        refusal.order = fed[camera].size() - 1;
        refusal.guarding = true;
        std::printf("pyramid-test: cycle %llu, buffer %d refuses new frames from camera %d frame %u, frame %u holds it\n",
                    (unsigned long long)cycle, refusal.buffer, camera, number, refusal.held);
        if (options.plant == 2) {
            std::printf("pyramid-test: planted drive error, drop_new_frame left low\n");
            return;
        }
        refusal.bit = true;
        drop_new |= static_cast<uint8_t>(1 << refusal.buffer);
    }

    // Release the bit once the held frame is written and the writer has decided the refused
    // frame's first cell on every stream. The writer holds one cell per camera ahead of its
    // cell stage, so a first cell has been decided when two later cells of its camera are taken.
    void maybe_release_refusal() {
        if (!refusal.bit || !written.count({options.refuse_camera, refusal.held})) return;
        for (int k = 0; k < 10; ++k)
            if (refusal.later_cells[k] < 2) return;
        std::printf("pyramid-test: cycle %llu, drop_new_frame released for buffer %d, the rest of frame %u must still be discarded\n",
                    (unsigned long long)cycle, refusal.buffer, refusal.number);
        refusal.bit = false;
        drop_new = 0;
    }

    bool reset_done = false;
    int reset_cycles = 0;
    bool check_first_access = false;

    explicit Bench(const Options& o) : options(o), rng(o.seed) {
        geometry = (kWidth == 1280 && kHeight == 720) ? pdet::Geometry::full()
                 : (kWidth == 320 && kHeight == 256) ? pdet::Geometry::ci()
                                                     : pdet::Geometry::make(kWidth, kHeight);
        context = std::make_unique<VerilatedContext>();
        dut = std::make_unique<Vpyramid_tb_top>(context.get());
        memory.assign(static_cast<size_t>(1) << 26, kPoison);
    }

    int row_bytes(int k) const { return 10 * geometry.scales[k].cells_w; }
    int row_word_count(int k) const { return (row_bytes(k) + 7) / 8; }
    static uint32_t row_address(int buffer, int k, int row) {
        return (static_cast<uint32_t>(buffer) << 21) | (static_cast<uint32_t>(k) << 17) | (static_cast<uint32_t>(row) << 9);
    }

    // Number the refused frame two above the frame before it, or restart the camera at 0 there
    uint16_t frame_number(int camera, int index) const {
        if (camera == options.refuse_camera && index >= options.refuse_frame)
            return static_cast<uint16_t>(options.refuse_restart ? index - options.refuse_frame
                                                                : options.first_frame[camera] + index + 1);
        return static_cast<uint16_t>(options.first_frame[camera] + index);
    }

    void prepare_frame(int camera, int index) {
        const uint16_t number = frame_number(camera, index);
        auto pyramid = std::make_unique<pdet::Pyramid>();
        if ((index + camera) % 3 == 2 || (options.frames == 1 && camera == 1)) {
            random_octaves(geometry, rng, pyramid.get());
            std::printf("pyramid-test: cycle %llu, camera %d frame %u from random octave cells\n",
                        (unsigned long long)cycle, camera, number);
        } else {
            const pdet::Frame image = make_image(rng);
            pdet::compute_pyramid(image, geometry, pyramid.get());
            std::printf("pyramid-test: cycle %llu, camera %d frame %u from a synthetic image\n",
                        (unsigned long long)cycle, camera, number);
        }
        if (options.plant == 1 && camera == 0 && index == 0) pyramid->cells[5].data[37] ^= 1;
        const pdet::Pyramid* source = pyramid.get();
        fed[camera].push_back({number, source});
        if (camera == options.refuse_camera && index == options.refuse_frame) {
            refused_pyramids.push_back(std::move(pyramid));
            start_refusal(camera, number);
        } else {
            expected[{camera, number}] = std::move(pyramid);
        }
        if (is_refusal_camera(camera) && refusal.guarding && index > options.refuse_frame &&
            2 * camera + (number & 1) == refusal.buffer) {
            refusal.guarding = false;
            std::printf("pyramid-test: cycle %llu, buffer %d taken again by camera %d frame %u\n",
                        (unsigned long long)cycle, refusal.buffer, camera, number);
        }
        feeder[camera].hold_last_row = options.hold_last_row;
        feeder[camera].start(source, number, cycle, options.paced);
        if (camera == options.drop_camera && index == options.drop_frame) {
            drop_pending = true;
            if (!options.drop_late) start_drop();
        }
    }

    // Drive the octave inputs for the coming edge
    void drive_inputs() {
        for (int camera = 0; camera < 2; ++camera) {
            Feeder& f = feeder[camera];
            // Planted drive error: the refused frame waits for the held frame to be written
            const bool late_refused = options.plant == 3 && camera == options.refuse_camera &&
                                      frames_started[camera] == options.refuse_frame &&
                                      !written.count({camera, frame_number(camera, options.refuse_frame - 1)});
            if (!f.active && frames_started[camera] < options.frames && cycle >= frame_gap_until[camera] && !late_refused) {
                prepare_frame(camera, frames_started[camera]);
                ++frames_started[camera];
            }
            if (f.active && !f.holding) {
                std::vector<int> ready;
                for (int o = 0; o < 3; ++o)
                    if (!f.queue[o].empty() && f.queue[o].front().release <= cycle) ready.push_back(o);
                const bool idle = !options.paced && !check_first_access &&
                                  std::uniform_int_distribution<int>(0, 99)(rng) < 15;
                if (!ready.empty() && !idle) {
                    const int o = ready[std::uniform_int_distribution<size_t>(0, ready.size() - 1)(rng)];
                    f.offered = f.queue[o].front();
                    f.queue[o].pop_front();
                    f.holding = true;
                }
            }
            const Cell& c = f.offered;
            dut->oct_valid = (dut->oct_valid & ~(1u << camera)) | ((f.holding ? 1u : 0u) << camera);
            set_field(dut->oct_frame, 16, camera, c.frame);
            set_field(dut->oct_scale, 4, camera, c.scale);
            set_field(dut->oct_row, 8, camera, c.row);
            set_field(dut->oct_col, 9, camera, c.col);
            for (int ch = 0; ch < 10; ++ch) {
                const int bit = 80 * camera + 8 * ch;
                dut->oct_data[bit / 32] &= ~(0xffu << (bit % 32));
                dut->oct_data[bit / 32] |= static_cast<uint32_t>(c.data[ch]) << (bit % 32);
            }
        }
    }

    template <typename T>
    static void set_field(T& word, int width, int index, uint32_t value) {
        const T mask = static_cast<T>(((1ull << width) - 1) << (width * index));
        word = static_cast<T>((word & ~mask) | ((static_cast<T>(value) << (width * index)) & mask));
    }

    template <typename T>
    static uint32_t get_field(T word, int width, int index) {
        return static_cast<uint32_t>((word >> (width * index)) & ((1ull << width) - 1));
    }

    // Follow the refused frame's first cells and the held frame's cells that come after them
    void note_refusal_cell(int camera, int k, int row, int col, size_t order) {
        for (int& count : refusal.later_cells)
            if (count >= 0) ++count;
        if (order == refusal.order) {
            ++refusal.refused_cells;
            if (row == 0 && col == 0) {
                refusal.later_cells[k] = 0;
                if (!rows_reported.count({camera, refusal.held, k, geometry.scales[k].cells_h - 1}))
                    refusal.early_streams |= 1u << k;
                if (!refusal.entry) {
                    refusal.entry = cycle;
                    std::printf("pyramid-test: cycle %llu, camera %d frame %u reaches the writer on scale %d, frame %u %s\n",
                                (unsigned long long)cycle, camera, refusal.number, k, refusal.held,
                                written.count({camera, refusal.held}) ? "already written" : "still being written");
                }
            }
        } else if (order == refusal.held_order && refusal.entry) {
            ++refusal.held_cells_after;
            refusal.held_scales_after |= 1u << k;
        }
    }

    // Check every cell on the merged stream in raster order per scale
    void monitor_stream(int camera) {
        if (!((dut->sc_valid >> camera) & 1) || !((dut->sc_ready >> camera) & 1)) return;
        ++stream_cells;
        last_progress = cycle;
        const int frame = static_cast<int>(get_field(dut->sc_frame, 16, camera));
        const int k = static_cast<int>(get_field(dut->sc_scale, 4, camera));
        const int row = static_cast<int>(get_field(dut->sc_row, 8, camera));
        const int col = static_cast<int>(get_field(dut->sc_col, 9, camera));
        if (k > 9) { fail(format("camera %d: scale %d on the merged stream", camera, k)); return; }
        Stream& s = stream[camera][k];
        if (row == 0 && col == 0) {
            if (!s.complete && !abandoned.count({camera, s.frame}))
                fail(format("camera %d scale %d: frame %d ended before its last cell", camera, k, s.frame));
            s.frame = frame;
            s.complete = false;
            s.current = s.next++;
            if (s.current >= fed[camera].size() || fed[camera][s.current].number != frame) {
                fail(format("camera %d scale %d: frame %d starts where the next frame fed was %d", camera, k, frame,
                            s.current < fed[camera].size() ? fed[camera][s.current].number : -1));
                return;
            }
        } else if (frame != s.frame || row != s.row || col != s.col) {
            fail(format("camera %d scale %d: cell (%d, %d) of frame %d where (%d, %d) of frame %d was due",
                        camera, k, row, col, frame, s.row, s.col, s.frame));
        }
        if (s.current >= fed[camera].size()) { fail(format("camera %d: unknown frame %d", camera, frame)); return; }
        if (is_refusal_camera(camera)) note_refusal_cell(camera, k, row, col, s.current);
        const pdet::CellImage& cells = fed[camera][s.current].pyramid->cells[k];
        if (row >= cells.height || col >= cells.width) {
            fail(format("camera %d scale %d: cell (%d, %d) outside %dx%d", camera, k, row, col, cells.width, cells.height));
            return;
        }
        for (int ch = 0; ch < 10; ++ch) {
            const int bit = 80 * camera + 8 * ch;
            const int value = (dut->sc_data[bit / 32] >> (bit % 32)) & 0xff;
            if (value != cells.at(col, row, ch)) {
                fail(format("camera %d frame %d scale %d cell (%d, %d) channel %d: %d, model %d",
                            camera, frame, k, row, col, ch, value, cells.at(col, row, ch)));
                break;
            }
        }
        s.col = col + 1;
        s.row = row;
        if (s.col == cells.width) { s.col = 0; s.row = row + 1; }
        if (s.row == cells.height) s.complete = true;
    }

    // While a frame is refused, every command to its buffer must belong to an unfinished row of
    // the held frame. Report each row once, to keep the log readable.
    std::set<std::pair<int, int>> refused_rows;

    void check_refused_command(int buffer, int k, int row) {
        if (!refusal.guarding || buffer != refusal.buffer || k > 9) return;
        const bool held_checked = checked.count({options.refuse_camera, refusal.held}) != 0;
        if (!held_checked && row_words[{buffer, 0, k, row}] < row_word_count(k)) return;
        if (refused_rows.insert({k, row}).second)
            fail(format("command to buffer %d scale %d row %d while frame %u is refused, and frame %u %s", buffer, k, row,
                        refusal.number, refusal.held, held_checked ? "is checked" : "has that row in full"));
    }

    // Client port rules, then storage
    void monitor_port() {
        const uint32_t addr = dut->cmd_addr;
        const int len = dut->cmd_len;
        if (last_cmd_valid && !last_cmd_ready && (!dut->cmd_valid || addr != last_cmd_addr || len != last_cmd_len))
            fail("command changed or dropped while waiting for ready");
        if (last_wdata_valid && !last_wdata_ready && (!dut->wdata_valid || dut->wdata != last_wdata || dut->wmask != last_wmask))
            fail("write word changed or dropped while waiting for ready");
        // A command already offered when its buffer's drop rises cannot be withdrawn
        if (dut->cmd_valid && !(last_cmd_valid && !last_cmd_ready)) offer_drop = drop;
        last_cmd_valid = dut->cmd_valid; last_cmd_ready = dut->cmd_ready; last_cmd_addr = addr; last_cmd_len = len;
        last_wdata_valid = dut->wdata_valid; last_wdata_ready = dut->wdata_ready; last_wdata = dut->wdata; last_wmask = dut->wmask;

        if (dut->cmd_valid && dut->cmd_ready) {
            last_progress = cycle;
            if (!dut->cmd_write) fail("read command on the writer's port");
            if (len < 2 || len > 32 || (len & 1)) fail(format("command length %d", len));
            if (addr & 1) fail(format("odd command address %06x", addr));
            if ((addr & 511) + len > 512) fail(format("command at %06x of %d words crosses a row", addr, len));
            if (addr >> 23) fail(format("command address %06x outside the pyramid buffers", addr));
            const int buffer = (addr >> 21) & 3;
            if ((offer_drop >> buffer) & 1) fail(format("command to dropped buffer %d", buffer));
            if (!dut->port_up) fail("command granted while the port is down");
            commands.push_back({addr, len, 0});
            ++granted;
            ++burst_lengths[len];
            const int k = (addr >> 17) & 15, row = (addr >> 9) & 255;
            check_refused_command(buffer, k, row);
            row_words[{buffer, 0, k, row}] += len;
        }
        if (dut->wdata_valid && dut->wdata_ready) {
            last_progress = cycle;
            if (commands.empty()) {
                fail("write word with no granted command");
            } else {
                Command& c = commands.front();
                const uint32_t word = c.address + c.taken;
                if (dut->wmask != 0xff && dut->wmask != 0x00) fail(format("write mask %02x", dut->wmask));
                if (dut->wmask == 0x00) {
                    ++pad_words;
                    if (c.taken != c.length - 1) fail("masked word before the end of its command");
                }
                for (int b = 0; b < 8; ++b)
                    if ((dut->wmask >> b) & 1) memory[static_cast<size_t>(word) * 8 + b] = static_cast<uint8_t>(dut->wdata >> (8 * b));
                ++words;
                if (++c.taken == c.length) { commands.pop_front(); ++completed; }
            }
        }
    }

    static std::string scale_list(unsigned scales) {
        std::string text;
        for (int k = 0; k < 10; ++k)
            if ((scales >> k) & 1) text += " " + std::to_string(k);
        return text.empty() ? " none" : text;
    }

    // A report of the refused frame, which shares its number with the held frame when the
    // camera restarted at 0, so a repeat is also refused in that case
    bool is_refused_report(int camera, int frame, bool repeated) const {
        if (!is_refusal_camera(camera) || frame != refusal.number) return false;
        return refusal.number != refusal.held || repeated;
    }

    void monitor_reports() {
        if (dut->row_done_valid) {
            last_progress = cycle;
            const int camera = dut->row_done_camera, frame = dut->row_done_frame;
            const int k = dut->row_done_scale, row = dut->row_done_row;
            const RowKey key{camera, frame, k, row};
            if (is_refused_report(camera, frame, rows_reported.count(key) != 0))
                fail(format("row_done for refused camera %d frame %d scale %d row %d", camera, frame, k, row));
            else if (rows_reported.count(key))
                fail(format("row_done repeated for camera %d frame %d scale %d row %d", camera, frame, k, row));
            rows_reported.insert(key);
            if (is_refusal_camera(camera) && refusal.entry && frame == refusal.held) ++refusal.held_rows_after;
            if (k > 9 || row >= geometry.scales[k].cells_h) fail(format("row_done for scale %d row %d", k, row));
            const int buffer = 2 * camera + (frame & 1);
            const int have = row_words[{buffer, 0, k, row}];
            if (have < row_word_count(k))
                fail(format("row_done for camera %d frame %d scale %d row %d after %d of %d words were granted",
                            camera, frame, k, row, have, row_word_count(k)));
        }
        if (dut->frame_written_valid) {
            last_progress = cycle;
            const int camera = dut->frame_written_camera, frame = dut->frame_written_frame;
            std::printf("pyramid-test: cycle %llu, camera %d frame %d written\n", (unsigned long long)cycle, camera, frame);
            const bool refused = is_refused_report(camera, frame, written.count({camera, frame}) != 0);
            if (refused)
                fail(format("frame_written for refused camera %d frame %d", camera, frame));
            else if (written.count({camera, frame}))
                fail("frame_written repeated");
            if (is_refusal_camera(camera) && frame == refusal.held && !refused)
                std::printf("pyramid-test: after frame %u reached the writer, frame %u still sent %llu cells (scales%s) "
                            "and reported %llu rows\n", refusal.number, refusal.held,
                            (unsigned long long)refusal.held_cells_after, scale_list(refusal.held_scales_after).c_str(),
                            (unsigned long long)refusal.held_rows_after);
            written.insert({camera, frame});
            if (refused) return;
            if (!expected.count({camera, frame})) {
                fail(format("frame_written for unknown frame %d", frame));
                return;
            }
            for (int k = 0; k < 10; ++k)
                for (int row = 0; row < geometry.scales[k].cells_h; ++row)
                    if (!rows_reported.count({camera, frame, k, row})) {
                        fail(format("frame_written for camera %d frame %d before row %d of scale %d", camera, frame, row, k));
                        k = 10;
                        break;
                    }
            pending_checks.push_back({camera, frame, granted});
        }
    }

    // Compare a written frame buffer with the model, then poison it for its next use
    void check_frame(int camera, int frame) {
        const int buffer = 2 * camera + (frame & 1);
        const pdet::Pyramid& pyramid = *expected.at({camera, frame});
        int bad = 0;
        for (int k = 0; k < 10; ++k) {
            const pdet::CellImage& cells = pyramid.cells[k];
            for (int row = 0; row < cells.height; ++row) {
                const size_t base = static_cast<size_t>(row_address(buffer, k, row)) * 8;
                for (int n = 0; n < row_word_count(k) * 8; ++n) {
                    const int want = n < row_bytes(k) ? cells.data[(static_cast<size_t>(row) * cells.width) * 10 + n] : 0;
                    if (memory[base + n] != want && bad++ < 5)
                        fail(format("camera %d frame %d scale %d row %d byte %d: %d in memory, model %d",
                                    camera, frame, k, row, n, memory[base + n], want));
                }
                std::memset(&memory[base], kPoison, static_cast<size_t>(row_word_count(k)) * 8);
                row_words.erase({buffer, 0, k, row});
            }
        }
        checked.insert({camera, frame});
        std::printf("pyramid-test: camera %d frame %d matches the model in buffer %d%s\n", camera, frame, buffer,
                    bad ? " (NOT)" : "");
    }

    void run_checks() {
        for (size_t i = 0; i < pending_checks.size();) {
            if (completed >= pending_checks[i].granted) {
                check_frame(pending_checks[i].camera, pending_checks[i].frame);
                pending_checks.erase(pending_checks.begin() + static_cast<long>(i));
            } else {
                ++i;
            }
        }
    }

    // Reset the unit half way through a frame of camera 0, with the port model
    void maybe_reset() {
        if (options.reset_frame < 0 || reset_done) return;
        const Feeder& f = feeder[0];
        if (frames_started[0] != options.reset_frame + 1 || !f.active) return;
        if (f.next_row[0] < f.height(0) / 2) return;
        if (reset_cycles == 0) std::printf("pyramid-test: cycle %llu, unit reset in mid-frame\n", (unsigned long long)cycle);
        ++reset_cycles;
        dut->rst = 1;
        if (reset_cycles == 8) {
            reset_done = true;
            for (int camera = 0; camera < 2; ++camera) {
                for (const auto& entry : expected)
                    if (entry.first.first == camera && !written.count(entry.first)) abandoned.insert(entry.first);
                feeder[camera].active = false;
                feeder[camera].holding = false;
                for (auto& q : feeder[camera].queue) q.clear();
                for (auto& s : stream[camera]) {
                    s.complete = true;
                    s.next = fed[camera].size();
                }
            }
            for (const auto& check : pending_checks) abandoned.insert({check.camera, check.frame});
            completed += commands.size();
            commands.clear();
            pending_checks.clear();
            row_words.clear();
            std::memset(memory.data(), kPoison, memory.size());
            check_first_access = true;
        }
    }

    void tick() {
        dut->clk = 0;
        dut->eval();

        // Transfers of this edge
        if (!dut->rst) {
            for (int camera = 0; camera < 2; ++camera) monitor_stream(camera);
            monitor_port();
            monitor_reports();
        } else {
            if (dut->oct_ready || dut->sc_ready || dut->cmd_valid || dut->wdata_valid)
                fail("a port accepted or offered a transfer during reset");
            last_cmd_valid = false;
            last_wdata_valid = false;
        }
        if (check_first_access && !dut->rst) {
            check_first_access = false;
            if ((dut->oct_ready & dut->oct_valid) != dut->oct_valid || !dut->oct_valid)
                fail("octave port not ready in the first cycle after reset");
            else
                std::printf("pyramid-test: first cycle after reset, both octave ports accept\n");
        }
        bool accepted[2];
        for (int camera = 0; camera < 2; ++camera) {
            accepted[camera] = !dut->rst && ((dut->oct_valid & dut->oct_ready) >> camera & 1);
            Feeder& f = feeder[camera];
            if ((dut->oct_valid >> camera & 1) && !(dut->oct_ready >> camera & 1)) {
                ++f.stalls;
                f.longest_stall = std::max(f.longest_stall, ++f.stall_run);
            } else {
                f.stall_run = 0;
            }
        }

        dut->clk = 1;
        dut->eval();
        ++cycle;

        // Advance the feeders
        for (int camera = 0; camera < 2; ++camera) {
            Feeder& f = feeder[camera];
            if (accepted[camera]) {
                last_progress = cycle;
                f.accepted();
            }
            if (f.active) {
                f.release_rows(cycle, options.paced);
                if (f.done()) {
                    f.active = false;
                    if (options.paced && !options.no_gap) frame_gap_until[camera] = cycle + 120000;
                }
            }
        }
    }

    bool is_dropped(const std::pair<int, int>& frame) const {
        if (options.drop_camera < 0) return false;
        return frame.first == options.drop_camera &&
               frame.second == frame_number(options.drop_camera, options.drop_frame);
    }

    bool finished() const {
        if (frames_started[0] < options.frames || frames_started[1] < options.frames) return false;
        if (feeder[0].active || feeder[1].active) return false;
        for (const auto& entry : expected) {
            if (is_dropped(entry.first) || abandoned.count(entry.first)) continue;
            if (!checked.count(entry.first)) return false;
        }
        return true;
    }

    int run() {
        dut->rst = 1;
        dut->port_up = 0;
        for (int i = 0; i < 4; ++i) tick();
        dut->rst = 0;
        uint64_t drop_clear_at = 0;
        std::uniform_int_distribution<int> percent(0, 99);
        while (!finished()) {
            dut->rst = 0;
            maybe_reset();
            // The arbiter refuses commands while its port is down
            if (options.port_down && port_down_until <= cycle && percent(rng) == 0 && percent(rng) < 5) {
                port_down_until = cycle + 200 + static_cast<uint64_t>(percent(rng)) * 20;
                ++port_down_windows;
            }
            dut->port_up = port_down_until <= cycle;
            dut->cmd_ready = dut->port_up && percent(rng) < options.cmd_ready_percent;
            if (drop_pending && options.drop_late) {
                const Feeder& f = feeder[options.drop_camera];
                if (f.active && f.frame == frame_number(options.drop_camera, options.drop_frame) &&
                    f.next_row[0] >= f.height(0) / 2)
                    start_drop();
            }
            dut->wdata_ready = percent(rng) < options.wdata_ready_percent;
            dut->drop_buffer = drop;
            if (!dut->rst) drive_inputs();
            maybe_release_refusal();
            dut->drop_new_frame = drop_new;

            // Keep the drop until the dropped frame has left the writer's input
            if (dropping_active) {
                const int camera = options.drop_camera;
                const uint16_t frame = frame_number(camera, options.drop_frame);
                bool through = !feeder[camera].active || feeder[camera].frame != frame;
                for (const auto& s : stream[camera]) through = through && !(s.frame == frame && !s.complete);
                if (through && drop_clear_at == 0) drop_clear_at = cycle + 64;
                if (drop_clear_at && cycle >= drop_clear_at) {
                    std::printf("pyramid-test: cycle %llu, drop released\n", (unsigned long long)cycle);
                    drop = 0;
                    dropping_active = false;
                }
            }

            tick();
            run_checks();
            if (cycle - last_progress > kCycleLimitQuiet) {
                fail("no transfer for too long");
                break;
            }
            if (failures >= 25) break;
        }

        // Every frame that was not dropped or cut by the reset must have been checked
        for (const auto& entry : expected) {
            const bool dropped = is_dropped(entry.first);
            if (dropped && written.count(entry.first)) fail("a dropped frame was reported written");
            if (!dropped && !abandoned.count(entry.first) && !checked.count(entry.first))
                fail(format("camera %d frame %d never checked", entry.first.first, entry.first.second));
        }

        // Check that the refused frame came while the held frame was still arriving
        if (refusal.buffer >= 0) {
            int streams = 0;
            for (int count : refusal.later_cells) streams += count >= 0;
            std::printf("pyramid-test: frame %u discarded, %llu cells on %d streams, frame %u sent %llu cells after its start\n",
                        refusal.number, (unsigned long long)refusal.refused_cells, streams, refusal.held,
                        (unsigned long long)refusal.held_cells_after);
            std::printf("pyramid-test: first cells of frame %u that came before the last row of frame %u was reported, "
                        "scales%s\n", refusal.number, refusal.held, scale_list(refusal.early_streams).c_str());
            if (refusal.held_cells_after == 0)
                fail(format("frame %u had no cells left when frame %u reached the writer, so nothing was refused "
                            "in mid-frame", refusal.held, refusal.number));
            if (refusal.bit)
                fail(format("drop_new_frame never released, frame %u is %s and %d of 10 streams took the first cell of "
                            "frame %u", refusal.held, written.count({options.refuse_camera, refusal.held}) ? "written" : "not written",
                            streams, refusal.number));
        }

        uint64_t length_sum = 0, bursts = 0;
        for (const auto& entry : burst_lengths) { length_sum += static_cast<uint64_t>(entry.first) * entry.second; bursts += entry.second; }
        std::printf("pyramid-test: %llu cycles, %llu stream cells, %llu commands, %llu words (%llu pad), mean burst %.2f words\n",
                    (unsigned long long)cycle, (unsigned long long)stream_cells, (unsigned long long)bursts,
                    (unsigned long long)words, (unsigned long long)pad_words, bursts ? double(length_sum) / bursts : 0.0);
        std::printf("pyramid-test: burst lengths");
        for (const auto& entry : burst_lengths) std::printf(" %d:%llu", entry.first, (unsigned long long)entry.second);
        std::printf("\n");
        std::printf("pyramid-test: octave input stall cycles, camera 0 %llu (longest %llu), camera 1 %llu (longest %llu)\n",
                    (unsigned long long)feeder[0].stalls, (unsigned long long)feeder[0].longest_stall,
                    (unsigned long long)feeder[1].stalls, (unsigned long long)feeder[1].longest_stall);
        std::printf("pyramid-test: %zu frames checked, %zu abandoned by the reset, port down %llu times\n",
                    checked.size(), abandoned.size(), (unsigned long long)port_down_windows);
        if (failures) {
            std::printf("FAIL pyramid-test: %d failures\n", failures);
            return 1;
        }
        std::printf("PASS pyramid-test\n");
        return 0;
    }
};

}  // namespace

int main(int argc, char** argv) {
    Options options;
    options.frames = plus_int(argc, argv, "frames", options.frames);
    options.seed = static_cast<uint32_t>(plus_int(argc, argv, "seed", 1));
    options.paced = plus_flag(argc, argv, "paced");
    options.drop_camera = plus_int(argc, argv, "drop_camera", -1);
    options.drop_frame = plus_int(argc, argv, "drop_frame", -1);
    options.reset_frame = plus_int(argc, argv, "reset_frame", -1);
    options.cmd_ready_percent = plus_int(argc, argv, "cmd_ready", options.cmd_ready_percent);
    options.wdata_ready_percent = plus_int(argc, argv, "wdata_ready", options.wdata_ready_percent);
    options.plant = plus_int(argc, argv, "plant", 0);
    options.drop_late = plus_flag(argc, argv, "drop_late");
    options.hold_last_row = plus_flag(argc, argv, "hold_last_row");
    options.no_gap = plus_flag(argc, argv, "no_gap");
    options.port_down = plus_flag(argc, argv, "port_down");
    options.refuse_camera = plus_int(argc, argv, "refuse_camera", -1);
    options.refuse_frame = plus_int(argc, argv, "refuse_frame", -1);
    options.refuse_restart = plus_flag(argc, argv, "refuse_restart");

    // Check that the refused frame has a frame before it, and the same number after a restart
    if (options.refuse_camera >= 0) {
        const uint16_t held = static_cast<uint16_t>(options.first_frame[options.refuse_camera & 1] + options.refuse_frame - 1);
        if (options.refuse_camera > 1 || options.refuse_frame < 1 || options.refuse_frame + 2 >= options.frames ||
            (options.refuse_restart && held != 0)) {
            std::printf("FAIL pyramid-test: refuse_frame %d of camera %d needs a frame before it, two frames after it and, "
                        "with refuse_restart, frame 0 before it\n", options.refuse_frame, options.refuse_camera);
            return 1;
        }
    }
    std::printf("pyramid-test: %dx%d, %d frames a camera, seed %u%s%s\n", kWidth, kHeight, options.frames, options.seed,
                options.paced ? ", paced input" : "", options.plant ? ", planted error" : "");
    Bench bench(options);
    return bench.run();
}
