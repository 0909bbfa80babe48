// Top-level testbench harness
#include "bench.h"

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstring>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "host_map.h"
#include "svdpi.h"
#include "verilated.h"

namespace tb {

namespace {

Bench* bench_instance = nullptr;

constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;

// Settling time between a frame close and the pyramid comparison, for the last writes of the
// frame to leave the crossing FIFOs. Two frames pass before the buffer is written again.
constexpr uint64_t kPyramidSettle = 20 * kUs;

std::string hex(const uint8_t* bytes, size_t count) {
    std::string text;
    char digits[4];
    for (size_t i = 0; i < count; i++) {
        std::snprintf(digits, sizeof digits, "%02x", bytes[count - 1 - i]);
        text += digits;
    }
    return text;
}

std::string us(uint64_t t_ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", t_ps / 1e6);
    return text;
}

const char* status_name(int status) {
    switch (status) {
    case 0: return "good";
    case 1: return "partial";
    case 2: return "bad";
    case 3: return "lost";
    case 4: return "dropped";
    default: return "unknown";
    }
}

const char* expect_name(FrameExpect expect) {
    switch (expect) {
    case FrameExpect::kGood: return "good";
    case FrameExpect::kBad: return "bad";
    case FrameExpect::kLost: return "lost";
    case FrameExpect::kAny: return "any";
    case FrameExpect::kPartial: return "partial";
    }
    return "?";
}

}  // namespace

Bench* current_bench() { return bench_instance; }

// Checks

Checks::Item& Checks::item(const std::string& name) {
    auto found = items_.find(name);
    if (found == items_.end()) {
        order_.push_back(name);
        found = items_.emplace(name, Item{}).first;
    }
    return found->second;
}

void Checks::fail(const std::string& name, const std::string& message) {
    Item& i = item(name);
    i.failed++;
    if (i.messages.size() < 6) {
        i.messages.push_back(message);
        if (!quiet_)
            std::printf("tb: FAIL %s: %s\n", name.c_str(), message.c_str());
    }
}

void Checks::note(const std::string& name, const std::string& message) { item(name).note = message; }

bool Checks::report() const {
    bool ok = true;
    std::printf("tb: %-28s %10s %8s\n", "check", "compared", "failed");
    for (const std::string& name : order_) {
        const Item& i = items_.at(name);
        bool empty = i.expected && i.passed == 0 && i.failed == 0;
        bool good = i.failed == 0 && !empty;
        if (!i.expected && i.passed == 0 && i.failed == 0)
            continue;
        ok = ok && good;
        std::printf("tb: %-28s %10" PRIu64 " %8" PRIu64 "  %s%s%s\n", name.c_str(), i.passed + i.failed, i.failed,
                    good ? "pass" : "FAIL", empty ? ", nothing compared" : "",
                    i.note.empty() ? "" : (", " + i.note).c_str());
    }
    return ok;
}

// Construction and setup

Bench::Bench(const Options& options, int argc, char** argv) : options_(options), random_(options.seed) {
    bench_instance = this;
    context_ = std::make_unique<VerilatedContext>();
    context_->threads(1);
    context_->commandArgs(argc, argv);
    top_ = std::make_unique<Vtb_top>(context_.get(), "TOP");
    top_->REF_CLK = 0;
    top_->HOST_RESET_N = 0;
    top_->CAM0_PCLK = 0;
    top_->CAM1_PCLK = 0;
    top_->SPI_CS_N = 1;
    top_->SPI_SCLK = 0;
    top_->SPI_MOSI = 0;
    top_->force_core_reset = 0;
}

Bench::~Bench() {
    top_->final();
    bench_instance = nullptr;
}

void Bench::progress(const std::string& text) const {
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    std::printf("tb: %s: %9.3f ms (%4.0f s): %s\n", options_.case_name.c_str(), now_ / 1e9, wall, text.c_str());
    std::fflush(stdout);
}

bool Bench::setup(std::string* error) {
    for (int c = 0; c < 2; c++)
        if (!reference_.load_video(c, options_.video[c], error))
            return false;

    int32_t threshold = 0;
    if (!read_threshold(options_.thresholds, options_.table, &threshold, error))
        return false;
    if (reference_.add_table(options_.table, threshold, error) < 0)
        return false;
    if (!options_.second_table.empty()) {
        if (!read_threshold(options_.thresholds, options_.second_table, &threshold, error))
            return false;
        if (reference_.add_table(options_.second_table, threshold, error) < 0)
            return false;
    }
    reference_.plant(options_.plant);

    // Sensor timing: the product's, or the same proportions for a short case
    const pdet::Geometry& g = reference_.geometry();
    if (g.width == 1280 && g.height == 720)
        timing_ = SensorTiming::product();
    else
        timing_ = SensorTiming::scaled(g.width, g.height, std::max(1000, 3300 * g.width / 1280), g.height + 30);
    if (options_.line_total > 0 || options_.frame_lines > 0)
        timing_ = SensorTiming::scaled(g.width, g.height, options_.line_total > 0 ? options_.line_total : timing_.line_total,
                                       options_.frame_lines > 0 ? options_.frame_lines : timing_.frame_lines);
    std::string problem = timing_.check();
    if (!problem.empty()) {
        *error = "sensor timing: " + problem;
        return false;
    }

    // Clocks
    ref_.set_offset_ppm(options_.ref_ppm);
    for (int c = 0; c < 2; c++) {
        pclk_[c].set_offset_ppm(options_.camera_ppm[c]);
        pclk_[c].set_drift(options_.camera_drift_ppm[c], options_.drift_period_ms * 1e-3);
    }

    // Sensors and checkers
    for (int c = 0; c < 2; c++) {
        sensor_[c].configure(c, timing_, &reference_.frames(c));
        Sensor::Events events;
        events.frame_start = [this, c](int ordinal, int, uint64_t t) {
            if (ordinal < static_cast<int>(cameras_[c].frames.size()))
                cameras_[c].frames[static_cast<size_t>(ordinal)].start_ps = t;
        };
        events.last_line_done = [this, c](int ordinal, int, uint64_t t) {
            if (ordinal < static_cast<int>(cameras_[c].frames.size()))
                cameras_[c].frames[static_cast<size_t>(ordinal)].last_line_ps = t;
        };
        sensor_[c].set_events(events);
        video_[c].configure(c, timing_);
        video_[c].set_frame_start([this, c](int ordinal, uint64_t t) {
            cameras_[c].header_requests.emplace_back(t + static_cast<uint64_t>(frame_period_ps() / 2), ordinal);
        });
    }
    cameras_[1].color = {{173, 42, 26}};

    // Wrapper scope for the exported functions, and the taps the build found
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    top_->eval();
    static const char* const kTaps[] = {"CAPTURE_STREAM", "OCTAVE_CELLS", "WINDOWS", "CANDIDATES", "WINDOW_REPORT",
                                        "CLOSE", "LIST", "SDRAM_CLIENTS", "REFRESH"};
    for (const char* name : kTaps)
        if (!has_tap(name))
            progress(std::string("observation point ") + name + " is not in pdet_top, its checks cannot run");

    char text[200];
    std::snprintf(text, sizeof text, "%dx%d, line %d clocks, frame %d lines (%.3f ms), table %s, threshold %d",
                  g.width, g.height, timing_.line_total, timing_.frame_lines, frame_period_ps() / 1e9,
                  options_.table.c_str(), reference_.threshold(0));
    progress(text);
    return true;
}

// Sensor timing of a case, set before the pixel clocks start
bool Bench::set_timing(const SensorTiming& timing, std::string* error) {
    std::string problem = timing.check();
    if (!problem.empty()) {
        *error = "sensor timing: " + problem;
        return false;
    }
    timing_ = timing;
    for (int c = 0; c < 2; c++) {
        sensor_[c].configure(c, timing_, &reference_.frames(c));
        video_[c].configure(c, timing_);
    }
    char text[160];
    std::snprintf(text, sizeof text,
                  "sensor timing: line %d clocks, frame %d lines (%.3f ms), VSYNC %d clocks, first DE %d clocks after it",
                  timing_.line_total, timing_.frame_lines, frame_period_ps() / 1e9, timing_.vsync_end(),
                  timing_.v_active * timing_.line_total + timing_.h_active);
    progress(text);
    return true;
}

double Bench::frame_period_ps() const {
    return static_cast<double>(timing_.line_total) * timing_.frame_lines * 1e12 / 74.25e6;
}

double Bench::line_ps() const { return static_cast<double>(timing_.line_total) * 1e12 / 74.25e6; }

int Bench::largest_band_windows() const {
    int largest = 0;
    for (const auto& scale : reference_.geometry().scales)
        if (scale.windows > 0)
            largest = std::max(largest, std::min(16, scale.win_rows) * scale.win_cols);
    return largest;
}

// Time

void Bench::at(uint64_t t_ps, std::function<void()> action) {
    timers_.push(Timer{t_ps, timer_sequence_++, std::move(action)});
}

void Bench::apply_camera_edge(int c) {
    ClockSource& clock = pclk_[c];
    bool pin = clock.take_edge(now_);
    bool level = clock.level();
    Sensor& sensor = sensor_[c];
    if (!level) {
        // VIDn_PCLK rises here, half a period after the data it carries
        if (pin) {
            SensorPins out;
            out.data = c ? top_->VID1_D : top_->VID0_D;
            out.hsync = c ? top_->VID1_HSYNC : top_->VID0_HSYNC;
            out.vsync = c ? top_->VID1_VSYNC : top_->VID0_VSYNC;
            out.de = c ? top_->VID1_DE : top_->VID0_DE;
            video_[c].output_edge(out, now_);
        }
        sensor.tick(now_);
        if (pin) {
            const SensorPins& p = sensor.pins();
            if (c) {
                top_->CAM1_D = p.data;
                top_->CAM1_HSYNC = p.hsync;
                top_->CAM1_VSYNC = p.vsync;
                top_->CAM1_DE = p.de;
            } else {
                top_->CAM0_D = p.data;
                top_->CAM0_HSYNC = p.hsync;
                top_->CAM0_VSYNC = p.vsync;
                top_->CAM0_DE = p.de;
            }
        }
    } else if (pin) {
        video_[c].input_edge(sensor.pins(), sensor.frames_started() - 1, now_);
        if (pixel_access_[c] == kAccessFirstEdge) {
            if (!sensor.pins().de) {
                checks_.fail("reset access", "camera " + std::to_string(c) +
                                                 " sent no pixel on the first pixel clock after its reset");
                pixel_access_[c] = kAccessIdle;
            } else {
                progress("camera " + std::to_string(c) + " pixel on the first pixel clock after its reset");
                svSetScope(svGetScopeFromName("TOP.tb_top"));
                tb_watch_pixels(c, 1);
                pixel_access_[c] = kAccessWatching;
            }
        }
    }
    bool value = pin && level;
    if (c)
        top_->CAM1_PCLK = value;
    else
        top_->CAM0_PCLK = value;
}

void Bench::step() {
    uint64_t t = top_->eventsPending() ? top_->nextTimeSlot() : UINT64_MAX;
    t = std::min(t, ref_.next_edge());
    t = std::min(t, pclk_[0].next_edge());
    t = std::min(t, pclk_[1].next_edge());
    t = std::min(t, spi_.next_event());
    if (!timers_.empty())
        t = std::min(t, timers_.top().t);
    if (t == UINT64_MAX) {
        std::printf("tb: FAIL nothing left to simulate at %s\n", us(now_).c_str());
        std::exit(2);
    }
    now_ = t;
    context_->time(t);

    if (ref_.next_edge() == t) {
        ref_.take_edge(t);
        top_->REF_CLK = ref_.level();
    }
    for (int c = 0; c < 2; c++)
        if (pclk_[c].next_edge() == t)
            apply_camera_edge(c);
    if (spi_.next_event() == t) {
        spi_.apply(t, top_->SPI_MISO);
        top_->SPI_SCLK = spi_.sclk();
        top_->SPI_CS_N = spi_.cs_n();
        top_->SPI_MOSI = spi_.mosi();
    }
    top_->eval();

    // Observe the outputs that the host and the harness react to
    if (top_->SPI_MISO != miso_last_) {
        miso_last_ = top_->SPI_MISO;
        spi_.miso_changed(t);
    }
    bool held0 = !top_->CAM0_RESET_N || top_->CAM0_PWDN;
    bool held1 = !top_->CAM1_RESET_N || top_->CAM1_PWDN;
    if (held0 != sensor_[0].held() || held1 != sensor_[1].held()) {
        for (int c = 0; c < 2; c++) {
            bool held = c ? held1 : held0;
            if (held != sensor_[c].held() && sensor_[c].frames_started() > 0)
                progress("sensor " + std::to_string(c) + (held ? " held in reset or power-down" : " released"));
            sensor_[c].hold(held);
        }
    }
    uint8_t resets = top_->domain_reset;
    if (resets != reset_last_) {
        for (int d = 0; d < 4; d++) {
            bool was = reset_last_ & (1 << d);
            bool is = resets & (1 << d);
            if (!was && is) {
                reset_rise_ps_[d] = t;
                if (d == 0) {
                    for (CameraState& cam : cameras_) {
                        cam.lists_published = 0;
                        for (int held : {cam.newest_list, cam.previous_list}) {
                            if (held < 0)
                                continue;
                            FrameRecord& f = cam.frames[static_cast<size_t>(held)];
                            if (!f.retired_ps) {
                                f.retired_ps = t;
                                f.retired_by_reset = true;
                            }
                        }
                        cam.newest_list = -1;
                        cam.previous_list = -1;
                    }
                }
                if (d >= 2)
                    video_[d - 2].overlay_reset();
            }
            if (was && !is) {
                auto actions = std::move(release_actions_[d]);
                release_actions_[d].clear();
                for (auto& action : actions)
                    action();
            }
        }
        reset_last_ = resets;
    }
    uint8_t pixel_resets = top_->pixel_reset;
    if (pixel_resets != pixel_reset_last_) {
        for (int c = 0; c < 2; c++) {
            bool ended = (pixel_reset_last_ >> c & 1) && !(pixel_resets >> c & 1);
            if (ended && pixel_access_[c] == kAccessArmed) {
                sensor_[c].force_pixel();
                pixel_access_[c] = kAccessFirstEdge;
            }
        }
        pixel_reset_last_ = pixel_resets;
    }

    while (!timers_.empty() && timers_.top().t <= now_) {
        auto action = timers_.top().action;
        timers_.pop();
        action();
    }
}

void Bench::run_for(uint64_t ps) {
    uint64_t end = now_ + ps;
    at(end, [] {});
    while (now_ < end && !out_of_time())
        step();
}

bool Bench::run_until(const std::function<bool()>& done, uint64_t timeout_ps, const std::string& check,
                      const std::string& what) {
    uint64_t end = now_ + timeout_ps;
    at(end, [] {});
    while (!done()) {
        if (now_ >= end || out_of_time()) {
            if (!check.empty())
                checks_.fail(check, what + " did not happen within " + us(timeout_ps));
            return false;
        }
        step();
    }
    return true;
}

// Pins and clocks

void Bench::host_reset(bool asserted) {
    top_->HOST_RESET_N = !asserted;
    at(now_, [] {});
}

void Bench::start_reference() { ref_.start_at(now_); }

void Bench::start_camera_clock(int camera) { pclk_[camera].start_at(now_); }

void Bench::force_core_reset(bool on) {
    top_->force_core_reset = on;
    at(now_, [] {});
}

bool Bench::domain_in_reset(int domain) const { return (top_->domain_reset >> domain) & 1; }

void Bench::on_reset_release(int domain, std::function<void()> action) {
    release_actions_[domain].push_back(std::move(action));
}

// Host port

void Bench::spi_begin(const std::vector<uint8_t>& mosi) {
    spi_.begin(mosi, now_);
    top_->SPI_SCLK = spi_.sclk();
    top_->SPI_CS_N = spi_.cs_n();
    top_->SPI_MOSI = spi_.mosi();
    top_->eval();
}

std::vector<uint8_t> Bench::spi_wait() {
    while (spi_.busy() && !out_of_time())
        step();
    return spi_.miso();
}

std::vector<uint8_t> Bench::spi(const std::vector<uint8_t>& mosi) {
    while (!spi_.ready(now_) && !out_of_time())
        step();
    spi_begin(mosi);
    std::vector<uint8_t> miso = spi_wait();
    if (spi_.busy())
        checks_.fail("host port", "SPI transfer cut short by the time limit");
    return miso;
}

void Bench::write_reg(uint16_t address, const std::vector<uint8_t>& data) {
    std::vector<uint8_t> mosi{host::kCommandWrite, static_cast<uint8_t>(address >> 8), static_cast<uint8_t>(address)};
    mosi.insert(mosi.end(), data.begin(), data.end());
    spi(mosi);
}

std::vector<uint8_t> Bench::read_reg(uint16_t address, size_t count) {
    std::vector<uint8_t> mosi{host::kCommandRead, static_cast<uint8_t>(address >> 8), static_cast<uint8_t>(address),
                              0};
    mosi.resize(4 + count, 0);
    while (!spi_.ready(now_) && !out_of_time())
        step();
    uint64_t start = now_;
    spi_begin(mosi);
    spi_.watch_margin_from(4);
    std::vector<uint8_t> miso = spi_wait();
    if (spi_.busy())
        checks_.fail("host port", "SPI read cut short by the time limit");

    // Note each select that locks a camera's mailbox, through either of its lists
    uint16_t list_address = address & static_cast<uint16_t>(~host::kPrevious);
    if (list_address >= host::kMailbox && list_address < 3 * host::kMailbox)
        cameras_[list_address / host::kMailbox - 1].mailbox_selects.emplace_back(start, now_);
    return std::vector<uint8_t>(miso.begin() + 4, miso.end());
}

bool Bench::irq() const { return !top_->HOST_IRQ_N; }

bool Bench::wait_for_host(uint64_t timeout_ps) {
    uint64_t end = now_ + timeout_ps;
    while (now_ < end && !out_of_time()) {
        std::vector<uint8_t> id = read_reg(host::kIdentity, 4);
        if (id == std::vector<uint8_t>{'P', 'D', 'E', 'T'}) {
            checks_.pass("host port");
            std::vector<uint8_t> size = read_reg(host::kGeometry, 4);
            int width = size[0] | size[1] << 8;
            int height = size[2] | size[3] << 8;
            if (width != reference_.geometry().width || height != reference_.geometry().height)
                checks_.fail("host port", "design reports " + std::to_string(width) + "x" + std::to_string(height) +
                                              ", the case is " + std::to_string(reference_.geometry().width) + "x" +
                                              std::to_string(reference_.geometry().height));
            else
                checks_.pass("host port");
            progress("host port answers, image " + std::to_string(width) + "x" + std::to_string(height));
            return true;
        }
        run_for(50 * kUs);
    }
    checks_.fail("host port", "the identity register never read PDET over SPI within " + us(timeout_ps));
    return false;
}

bool Bench::load_table(int table) {
    uint64_t start = now_;
    write_reg(host::kTableIndex, {0, 0});
    std::vector<uint8_t> mosi{host::kCommandWrite, 0, static_cast<uint8_t>(host::kTableRecord)};
    mosi.reserve(3 + pdet::kTrees * 18);
    for (const pdet::Tree& tree : reference_.table(table).trees) {
        std::array<uint8_t, 18> bytes = pdet::TreeTable::pack(tree);
        mosi.insert(mosi.end(), bytes.begin(), bytes.end());
    }
    progress("loading " + reference_.table_path(table) + " over SPI (" + std::to_string(mosi.size()) + " bytes)");
    spi(mosi);
    std::vector<uint8_t> index = read_reg(host::kTableIndex, 2);
    std::vector<uint8_t> errors = read_reg(host::kErrors, 1);
    bool ok = true;
    if (out_of_time()) {
        checks_.fail("table load", "time limit reached during the table load");
        return false;
    }
    if ((index[0] | (index[1] & 7) << 8) != 0) {
        checks_.fail("table load", "table index reads " + std::to_string(index[0] | (index[1] & 7) << 8) +
                                       " after 2048 records, expected 0 (wrapped)");
        ok = false;
    }
    if (errors[0] & host::kErrorTableRejected) {
        checks_.fail("table load", "the table write was rejected while detection was idle");
        ok = false;
    }
    if (ok)
        checks_.pass("table load");
    table_in_use_ = table;
    char text[120];
    std::snprintf(text, sizeof text, "table loaded in %.3f ms", (now_ - start) / 1e9);
    progress(text);
    return ok;
}

bool Bench::load_table_port(int table) {
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    uint64_t start = now_;
    int index = 0;
    for (const pdet::Tree& tree : reference_.table(table).trees) {
        std::array<uint8_t, 18> bytes = pdet::TreeTable::pack(tree);
        svBitVecVal bits[5] = {0, 0, 0, 0, 0};
        for (int i = 0; i < 18; i++)
            bits[i / 4] |= static_cast<svBitVecVal>(bytes[static_cast<size_t>(i)]) << (8 * (i % 4));
        if (!tb_table_record(index++, bits)) {
            progress("no table port on the engines, loading over SPI instead");
            return load_table(table);
        }
    }
    progress("loading " + reference_.table_path(table) + " through the table port of the engines");
    bool done = run_until(
        [] {
            svSetScope(svGetScopeFromName("TOP.tb_top"));
            return tb_table_pending() == 0;
        },
        5 * kMs, "table load", "table port load");
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    run_for(1 * kUs);
    tb_table_release();
    if (done)
        checks_.pass("table load");
    table_in_use_ = table;
    char text[120];
    std::snprintf(text, sizeof text, "table loaded in %.3f ms", (now_ - start) / 1e9);
    progress(text);
    return done;
}

bool Bench::configure_detection(uint32_t close_timer) {
    int32_t threshold = reference_.threshold(table_in_use_);
    uint32_t t = static_cast<uint32_t>(threshold) & 0xffffff;
    write_reg(host::kThreshold, {static_cast<uint8_t>(t), static_cast<uint8_t>(t >> 8), static_cast<uint8_t>(t >> 16)});
    write_reg(host::kCloseTimer, {static_cast<uint8_t>(close_timer), static_cast<uint8_t>(close_timer >> 8),
                                  static_cast<uint8_t>(close_timer >> 16)});
    for (int c = 0; c < 2; c++) {
        uint16_t base = static_cast<uint16_t>(host::kCamera + 0x40 * c);
        write_reg(base + host::kOverlayEnable, {1});
        write_reg(base + host::kOverlayColor, {cameras_[c].color[0], cameras_[c].color[1], cameras_[c].color[2]});
    }
    write_reg(host::kErrors, {0xff});
    write_reg(host::kIrqStatus, {0xff});
    write_reg(host::kIrqEnable, {0x3f});
    write_reg(host::kEnable, {1});

    // Read the settings back
    std::vector<uint8_t> back = read_reg(host::kThreshold, 3);
    uint32_t read = back[0] | back[1] << 8 | back[2] << 16;
    std::vector<uint8_t> enable = read_reg(host::kEnable, 1);
    if (read != t || enable[0] != 1) {
        checks_.fail("register access", "threshold or enable did not read back");
        return false;
    }
    checks_.pass("register access");
    progress("detection enabled, threshold " + std::to_string(threshold) + ", close timer " +
             std::to_string(close_timer) + " core cycles");
    return true;
}

bool Bench::wait_cameras_ready(uint64_t timeout_ps) {
    uint64_t end = now_ + timeout_ps;
    while (now_ < end && !out_of_time()) {
        uint8_t s0 = read_reg(host::kCamera + host::kCameraStatus, 1)[0];
        uint8_t s1 = read_reg(host::kCamera + 0x40 + host::kCameraStatus, 1)[0];
        if (!(s0 & 1) && !(s1 & 1)) {
            progress("both pixel clocks accepted by the clock monitors");
            checks_.pass("camera status");
            return true;
        }
        run_for(100 * kUs);
    }
    checks_.fail("camera status", "a camera still reads lost after " + us(timeout_ps));
    return false;
}

// Frames

void Bench::queue_frames(int c, const std::vector<int>& sources, FrameExpect expect) {
    for (int source : sources) {
        FrameRecord frame;
        frame.source = source;
        frame.table = table_in_use_;
        frame.expect = expect;
        cameras_[c].frames.push_back(frame);
        if (expect == FrameExpect::kGood)
            reference_.get(c, source, table_in_use_);
    }
    sensor_[c].queue(sources);
}

void Bench::add_fault(int c, const FaultPlan& plan) {
    sensor_[c].add_fault(plan);
    if (plan.ordinal >= 0 && plan.ordinal < static_cast<int>(cameras_[c].frames.size()))
        cameras_[c].frames[static_cast<size_t>(plan.ordinal)].sensor_fault = true;
}

void Bench::expect_frame(int c, int ordinal, FrameExpect expect) {
    if (ordinal >= 0 && ordinal < static_cast<int>(cameras_[c].frames.size()))
        cameras_[c].frames[static_cast<size_t>(ordinal)].expect = expect;
}

int Bench::ordinal_of(int c, int number) const {
    auto found = cameras_[c].number_to_ordinal.find(number);
    return found == cameras_[c].number_to_ordinal.end() ? -1 : found->second;
}

FrameRecord* Bench::record(int c, int number, const std::string& check) {
    if (c < 0 || c > 1) {
        checks_.fail(check, "camera " + std::to_string(c) + " does not exist");
        return nullptr;
    }
    int ordinal = ordinal_of(c, number);
    if (ordinal < 0 && !has_tap("CAPTURE_STREAM")) {
        // Without the capture stream, frames are numbered as the sensor sends them
        ordinal = number;
        if (ordinal >= static_cast<int>(cameras_[c].frames.size()))
            ordinal = -1;
    }
    if (ordinal < 0) {
        checks_.fail(check, "camera " + std::to_string(c) + " frame " + std::to_string(number) +
                                " was never started by the capture unit");
        return nullptr;
    }
    return &cameras_[c].frames[static_cast<size_t>(ordinal)];
}

const Expected* Bench::expected_of(int c, const FrameRecord& frame) {
    if (frame.source < 0)
        return nullptr;
    return &reference_.get(c, frame.source, frame.table);
}

// The model's candidates and list on the windows that a partial frame reported
const Expected& Bench::partial_expected(int c, FrameRecord& frame) {
    if (frame.partial)
        return *frame.partial;
    const Expected* full = expected_of(c, frame);
    std::vector<pdet::WindowResult> scored;
    for (size_t i = 0; i < frame.reported.size() && i < full->windows.size(); i++)
        if (frame.reported[i])
            scored.push_back(full->windows[i]);
    auto expected = std::make_shared<Expected>();
    pdet::collect_candidates(scored, reference_.threshold(frame.table), &expected->candidates);
    pdet::select_held_boxes(expected->candidates, reference_.geometry(), &expected->list);
    frame.partial = expected;
    return *expected;
}

// Both cameras' frames of one ordinal have windows in the engines after both last lines
void Bench::note_tails(int c, const FrameRecord& frame) {
    size_t ordinal = static_cast<size_t>(&frame - cameras_[c].frames.data());
    auto& others = cameras_[1 - c].frames;
    if (ordinal >= others.size())
        return;
    FrameRecord& other = others[ordinal];
    if (!frame.last_line_ps || !other.last_line_ps)
        return;
    if (frame.windows_started > frame.windows_done && other.windows_started > other.windows_done) {
        cameras_[c].frames[ordinal].tails_met = true;
        other.tails_met = true;
    }
}

// Observers

void Bench::on_capture_word(int c, int kind, int data) {
    CameraState& cam = cameras_[c];
    if ((kind == 0 || kind == 1) && pixel_access_[c] == kAccessWatching) {
        svSetScope(svGetScopeFromName("TOP.tb_top"));
        tb_watch_pixels(c, 0);
        pixel_access_[c] = kAccessIdle;
        if (kind == 0) {
            checks_.fail("reset access", "camera " + std::to_string(c) +
                                             " passed a pixel word on before the first frame start after its reset");
            return;
        }
        checks_.pass("reset access");
        progress("camera " + std::to_string(c) + " passed no pixel on before frame " + std::to_string(data) +
                 " started");
    }
    if (kind == 0)
        return;
    if (kind == 1) {
        // A frame start belongs to the frame whose VSYNC fell last. When VSYNC fell twice within
        // the 5,280 words of the crossing FIFO (a frame with no line), the start of the first may
        // still be in it, so the oldest of those frames still without a number takes the word.
        int ordinal = sensor_[c].frames_started() - 1;
        const uint64_t lag = static_cast<uint64_t>(5280 * 1e12 / 74.25e6);
        uint64_t recent = now_ > lag ? now_ - lag : 0;
        for (int o = std::max(0, ordinal - 3); o < ordinal && o < static_cast<int>(cam.frames.size()); o++) {
            const FrameRecord& earlier = cam.frames[static_cast<size_t>(o)];
            if (earlier.number < 0 && earlier.start_ps && earlier.start_ps >= recent) {
                ordinal = o;
                break;
            }
        }
        if (ordinal < 0 || ordinal >= static_cast<int>(cam.frames.size())) {
            checks_.fail("frame numbering", "camera " + std::to_string(c) + " started frame " + std::to_string(data) +
                                                " with no sensor frame sent");
            return;
        }
        FrameRecord& frame = cam.frames[static_cast<size_t>(ordinal)];
        if (frame.number >= 0) {
            checks_.fail("frame numbering", "camera " + std::to_string(c) + " started two frames (" +
                                                std::to_string(frame.number) + ", " + std::to_string(data) +
                                                ") in sensor frame " + std::to_string(ordinal));
            return;
        }
        if (data != 0 && cam.last_number >= 0 && data != ((cam.last_number + 1) & 0xffff))
            checks_.fail("frame numbering", "camera " + std::to_string(c) + " frame " + std::to_string(data) +
                                                " follows frame " + std::to_string(cam.last_number));
        else
            checks_.pass("frame numbering");
        cam.last_number = data;
        frame.number = data;
        cam.number_to_ordinal[data] = ordinal;
        if (frame.expect == FrameExpect::kGood || frame.expect == FrameExpect::kAny)
            expected_of(c, frame);
    } else {
        FrameRecord* frame = record(c, data, "capture");
        if (!frame)
            return;
        frame->capture_end = kind;
        bool good_end = kind == 2;
        if (frame->expect == FrameExpect::kAny || frame->expect == FrameExpect::kLost)
            return;
        if (good_end == frame->sensor_fault)
            checks_.fail("capture", "camera " + std::to_string(c) + " frame " + std::to_string(data) + " ended " +
                                        (good_end ? "good" : "bad") + (frame->sensor_fault ? " after a sensor fault" : ""));
        else
            checks_.pass("capture");
    }
}

void Bench::on_octave_cell(int c, int number, int scale, int row, int col, const uint8_t* data) {
    FrameRecord* frame = record(c, number, "octave cells");
    if (!frame || frame->expect == FrameExpect::kBad || frame->expect == FrameExpect::kLost)
        return;
    const Expected* e = expected_of(c, *frame);
    if (scale != 0 && scale != 4 && scale != 8) {
        checks_.fail("octave cells", "camera " + std::to_string(c) + " sent a cell of scale " + std::to_string(scale));
        return;
    }
    const pdet::CellImage& cells = e->pyramid.cells[scale];
    if (row >= cells.height || col >= cells.width) {
        checks_.fail("octave cells", "cell (" + std::to_string(col) + ", " + std::to_string(row) + ") of scale " +
                                         std::to_string(scale) + " is outside the scale");
        return;
    }
    uint8_t want[10];
    for (int ch = 0; ch < 10; ch++)
        want[ch] = cells.at(col, row, ch);
    frame->octave_cells++;
    if (std::memcmp(want, data, 10) != 0)
        checks_.fail("octave cells", "camera " + std::to_string(c) + " frame " + std::to_string(number) + " scale " +
                                         std::to_string(scale) + " cell (" + std::to_string(col) + ", " +
                                         std::to_string(row) + ") is " + hex(data, 10) + ", model " + hex(want, 10));
    else
        checks_.pass("octave cells");
}

void Bench::on_window_start(int c, int number, int scale, int row, int col) {
    if (in_flight_++ == 0)
        busy_since_ = now_;
    FrameRecord* frame = record(c, number, "windows");
    if (!frame)
        return;
    if (reference_.window_index(scale, row, col) < 0)
        checks_.fail("windows", "window (" + std::to_string(scale) + ", " + std::to_string(row) + ", " +
                                    std::to_string(col) + ") does not exist");
    frame->windows_started++;
    note_tails(c, *frame);
}

void Bench::on_window_done(int c, int number) {
    FrameRecord* frame = record(c, number, "windows");
    if (frame) {
        frame->windows_done++;
        note_tails(c, *frame);
    }
    if (--in_flight_ == 0)
        busy_ps_ += now_ - busy_since_;
    if (in_flight_ < 0) {
        checks_.fail("windows", "more windows reported done than admitted");
        in_flight_ = 0;
    }
}

void Bench::on_window_report(int c, int number, int scale, int row, int col, int score, int exit_tree) {
    FrameRecord* frame = record(c, number, "window scores");
    if (!frame || frame->expect == FrameExpect::kBad || frame->expect == FrameExpect::kLost)
        return;
    int index = reference_.window_index(scale, row, col);
    if (index < 0) {
        checks_.fail("window scores", "report of window (" + std::to_string(scale) + ", " + std::to_string(row) + ", " +
                                          std::to_string(col) + ") outside the pyramid");
        return;
    }
    const pdet::WindowResult& want = expected_of(c, *frame)->windows[static_cast<size_t>(index)];
    frame->windows_reported++;
    if (frame->expect == FrameExpect::kPartial) {
        if (frame->reported.empty())
            frame->reported.assign(static_cast<size_t>(reference_.total_windows()), 0);
        if (frame->reported[static_cast<size_t>(index)]++)
            checks_.fail("window scores", "camera " + std::to_string(c) + " frame " + std::to_string(number) +
                                              " reported window (" + std::to_string(scale) + ", " +
                                              std::to_string(row) + ", " + std::to_string(col) + ") twice");
    }
    useful_fetches_ += 2u * static_cast<uint64_t>(want.trees_evaluated());
    // The report carries the 28-bit score
    int32_t got = (score << 4) >> 4;
    if (got != want.score || exit_tree != want.exit_tree) {
        char text[200];
        std::snprintf(text, sizeof text,
                      "camera %d frame %d window (k %d, row %d, col %d): score %d exit %d, model %d exit %d", c, number,
                      scale, row, col, got, exit_tree, want.score, want.exit_tree);
        checks_.fail("window scores", text);
    } else {
        checks_.pass("window scores");
    }
}

void Bench::on_candidate(int c, int number, int scale, int row, int col, int score) {
    FrameRecord* frame = record(c, number, "candidates");
    if (!frame)
        return;
    frame->candidates++;
    int index = reference_.window_index(scale, row, col);
    const Expected* e = expected_of(c, *frame);
    if (index < 0 || !e) {
        checks_.fail("candidates", "candidate outside the pyramid");
        return;
    }
    const pdet::WindowResult& w = e->windows[static_cast<size_t>(index)];
    int32_t clamped = std::max(-(1 << 23), std::min((1 << 23) - 1, w.score));
    bool is_candidate = w.exit_tree == pdet::kTrees && w.score >= reference_.threshold(frame->table);
    int32_t got = (score << 8) >> 8;
    if (!is_candidate || got != clamped) {
        char text[200];
        std::snprintf(text, sizeof text,
                      "camera %d frame %d candidate (k %d, row %d, col %d) score %d, model %s with score %d", c, number,
                      scale, row, col, got, is_candidate ? "a candidate" : "not a candidate", clamped);
        checks_.fail("candidates", text);
    } else {
        checks_.pass("candidates");
    }
}

void Bench::on_close(int unit, int c, int number, int status) {
    if (unit != c)
        checks_.fail("frame close", "candidate unit " + std::to_string(unit) + " took the close of camera " +
                                        std::to_string(c));
    FrameRecord* frame = record(c, number, "frame close");
    if (!frame)
        return;
    frame->close_status = status;
    frame->close_ps = now_;
    int ordinal = ordinal_of(c, number);
    // A frame may complete while the engines catch up, but never after a partial one of its camera
    if (frame->expect == FrameExpect::kPartial && frame->may_complete && status == 0) {
        bool after_partial = false;
        for (const FrameRecord& earlier : cameras_[c].frames) {
            if (&earlier == frame)
                break;
            after_partial = after_partial || earlier.close_status == 1;
        }
        if (!after_partial)
            frame->expect = FrameExpect::kGood;
    }
    bool as_expected = (frame->expect == FrameExpect::kGood && status == 0) ||
                       (frame->expect == FrameExpect::kPartial && status == 1) ||
                       (frame->expect == FrameExpect::kBad && status == 2) ||
                       (frame->expect == FrameExpect::kLost && status == 3) || frame->expect == FrameExpect::kAny;
    if (!as_expected)
        checks_.fail("frame close", "camera " + std::to_string(c) + " frame " + std::to_string(number) + " closed " +
                                        status_name(status) + ", expected " + expect_name(frame->expect));
    else
        checks_.pass("frame close");

    // Every window and candidate of a good frame has been reported by now
    if (status == 0 && frame->expect != FrameExpect::kBad) {
        const Expected* e = expected_of(c, *frame);
        uint64_t total = static_cast<uint64_t>(reference_.total_windows());
        std::string name = "camera " + std::to_string(c) + " frame " + std::to_string(number);
        if (has_tap("WINDOWS")) {
            if (frame->windows_started != total || frame->windows_done != total)
                checks_.fail("windows", name + ": " + std::to_string(frame->windows_started) + " admitted and " +
                                            std::to_string(frame->windows_done) + " done of " + std::to_string(total));
            else
                checks_.pass("windows");
        }
        if (has_tap("WINDOW_REPORT")) {
            if (frame->windows_reported != total)
                checks_.fail("window coverage", name + ": " + std::to_string(frame->windows_reported) +
                                                    " windows reported of " + std::to_string(total));
            else
                checks_.pass("window coverage");
        }
        if (has_tap("CANDIDATES")) {
            if (frame->candidates != e->candidates.arrived)
                checks_.fail("candidates", name + ": " + std::to_string(frame->candidates) + " candidates, model " +
                                               std::to_string(e->candidates.arrived));
            else
                checks_.pass("candidates");
        }
        if (has_tap("OCTAVE_CELLS")) {
            uint64_t cells = 0;
            for (int k : {0, 4, 8})
                cells += static_cast<uint64_t>(e->pyramid.cells[k].width) * e->pyramid.cells[k].height;
            if (frame->octave_cells != cells)
                checks_.fail("octave cells", name + ": " + std::to_string(frame->octave_cells) + " octave cells of " +
                                                 std::to_string(cells));
            else
                checks_.pass("octave cells");
        }
    }
    // A partial frame has every admitted window done, and the candidates of the windows it reported
    if (status == 1 && frame->expect == FrameExpect::kPartial) {
        std::string name = "camera " + std::to_string(c) + " frame " + std::to_string(number);
        if (has_tap("WINDOWS")) {
            if (frame->windows_started != frame->windows_done || frame->windows_reported > frame->windows_done)
                checks_.fail("windows", name + ": " + std::to_string(frame->windows_started) + " admitted, " +
                                            std::to_string(frame->windows_done) + " done and " +
                                            std::to_string(frame->windows_reported) + " reported at a partial close");
            else
                checks_.pass("windows");
        }
        if (has_tap("CANDIDATES")) {
            const Expected& e = partial_expected(c, *frame);
            if (frame->candidates != e.candidates.arrived)
                checks_.fail("candidates", name + ": " + std::to_string(frame->candidates) +
                                               " candidates, model on the reported windows " +
                                               std::to_string(e.candidates.arrived));
            else
                checks_.pass("candidates");
        }
    }
    if (status == 0 || status == 1)
        schedule_pyramid(c, number, ordinal);
}

void Bench::on_list_box(int unit, int index, const uint8_t* box) {
    if (unit < 0 || unit > 1 || index < 0 || index > 63) {
        checks_.fail("published lists", "list write to unit " + std::to_string(unit) + " box " + std::to_string(index));
        return;
    }
    std::memcpy(cameras_[unit].pending_boxes[static_cast<size_t>(index)].data(), box, 12);
    cameras_[unit].pending_box_mask |= 1ull << index;
}

void Bench::on_list_publish(int unit, int number, int status, int overflow, int box_limit, int candidates, int boxes) {
    CameraState& cam = cameras_[unit];
    FrameRecord* frame = record(unit, number, "published lists");
    uint64_t want_mask = boxes >= 64 ? ~0ull : ((1ull << boxes) - 1);
    std::vector<std::array<uint8_t, 12>> list;
    if ((cam.pending_box_mask & want_mask) != want_mask)
        checks_.fail("published lists", "camera " + std::to_string(unit) + " published " + std::to_string(boxes) +
                                            " boxes without writing all of them");
    for (int i = 0; i < boxes && i < 64; i++)
        list.push_back(cam.pending_boxes[static_cast<size_t>(i)]);
    cam.pending_box_mask = 0;

    // Count the lists that the mailbox takes, as its SEQUENCE field does. A good or partial list
    // becomes the newest and retires the one two places before it.
    if (!domain_in_reset(0)) {
        cam.lists_published++;
        if (frame)
            frame->sequence = cam.lists_published;
        if (status == 0 || status == 1) {
            if (cam.previous_list >= 0 && !cam.frames[static_cast<size_t>(cam.previous_list)].retired_ps)
                cam.frames[static_cast<size_t>(cam.previous_list)].retired_ps = now_;
            cam.previous_list = cam.newest_list;
            cam.newest_list = frame ? static_cast<int>(frame - cam.frames.data()) : -1;
        }
    }
    if (!frame)
        return;
    frame->publish_status = status;
    frame->publish_ps = now_;
    frame->published_boxes = list;
    compare_list(unit, *frame, "published lists", status, overflow, box_limit, candidates, list);

    // The list must reach the mailbox within one frame period of the frame's last line
    if (frame->last_line_ps > 0 && (status == 0 || status == 1)) {
        uint64_t latency = now_ - frame->last_line_ps;
        if (static_cast<double>(latency) > frame_period_ps())
            checks_.fail("list latency", "camera " + std::to_string(unit) + " frame " + std::to_string(number) +
                                             " published " + us(latency) + " after its last line");
        else
            checks_.pass("list latency");
    }
    if (status == 0 || status == 1)
        schedule_pyramid(unit, number, ordinal_of(unit, number));
}

void Bench::on_sdram_command(int client, int write, int words) {
    sdram_words_[client & 1][write & 1] += static_cast<uint64_t>(words);
    if ((top_->domain_reset & 2) && now_ - reset_rise_ps_[1] > 100000)
        checks_.fail("reset isolation", "SDRAM client " + std::to_string(client) +
                                            " command granted while the sdram domain was in reset");
}

void Bench::on_sdram_reset_seen() { sdram_resets_seen_++; }

bool Bench::refresh_kick() {
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    if (tb_refresh_kick()) {
        refresh_kicks_++;
        return true;
    }
    return false;
}

// Pyramid in SDRAM

void Bench::schedule_pyramid(int c, int number, int ordinal) {
    if (ordinal < 0)
        return;
    FrameRecord& frame = cameras_[c].frames[static_cast<size_t>(ordinal)];
    if (frame.pyramid_scheduled || frame.expect == FrameExpect::kBad || frame.expect == FrameExpect::kLost)
        return;
    frame.pyramid_scheduled = true;
    at(now_ + kPyramidSettle, [this, c, number, ordinal] { compare_pyramid(c, number, ordinal); });
}

void Bench::compare_pyramid(int c, int number, int ordinal) {
    FrameRecord& frame = cameras_[c].frames[static_cast<size_t>(ordinal)];
    const Expected* e = expected_of(c, frame);
    int buffer = 2 * c + (number & 1);
    uint64_t mismatches = 0;
    std::string first;
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    for (int k = 0; k < pdet::kScales; k++) {
        const pdet::CellImage& cells = e->pyramid.cells[k];
        size_t row_bytes = static_cast<size_t>(cells.width) * 10;
        size_t words = (row_bytes + 7) / 8;
        for (int r = 0; r < cells.height; r++) {
            uint32_t base = static_cast<uint32_t>(buffer) << 21 | static_cast<uint32_t>(k) << 17 |
                            static_cast<uint32_t>(r >> 2) << 11 | static_cast<uint32_t>(r & 3) << 9;
            const uint8_t* want = &cells.data[static_cast<size_t>(r) * row_bytes];
            for (size_t w = 0; w < words; w++) {
                svBit present = 0;
                uint64_t word = static_cast<uint64_t>(tb_sdram_word(static_cast<int>(base + w), &present));
                for (size_t b = 0; b < 8; b++) {
                    size_t n = w * 8 + b;
                    uint8_t expected = n < row_bytes ? want[n] : 0;
                    uint8_t got = static_cast<uint8_t>(word >> (8 * b));
                    if (!present || got != expected) {
                        if (mismatches++ == 0) {
                            char text[200];
                            std::snprintf(text, sizeof text,
                                          "camera %d frame %d buffer %d scale %d row %d byte %zu (cell %zu channel %zu) "
                                          "%s, model %02x",
                                          c, number, buffer, k, r, n, n / 10, n % 10,
                                          present ? ("is " + std::to_string(got)).c_str() : "never written", expected);
                            first = text;
                        }
                        if (!present)
                            break;
                    }
                }
            }
        }
    }
    frame.pyramid_compared = true;
    if (mismatches)
        checks_.fail("pyramid cells", first + " (" + std::to_string(mismatches) + " bytes differ)");
    else
        checks_.pass("pyramid cells");
}

// Mailbox and lists

void Bench::compare_list(int c, FrameRecord& frame, const std::string& check, int status, bool overflow,
                         bool box_limit, int candidates, const std::vector<std::array<uint8_t, 12>>& boxes) {
    std::string name = "camera " + std::to_string(c) + " frame " + std::to_string(frame.number);
    FrameExpect expect = frame.expect;
    if (expect == FrameExpect::kBad || expect == FrameExpect::kLost) {
        int want = expect == FrameExpect::kBad ? 2 : 3;
        if (status != want || !boxes.empty())
            checks_.fail(check, name + " list is " + status_name(status) + " with " + std::to_string(boxes.size()) +
                                    " boxes, expected an empty " + status_name(want) + " list");
        else
            checks_.pass(check);
        return;
    }
    if (expect == FrameExpect::kPartial && status != 1) {
        checks_.fail(check, name + " list is " + status_name(status) + ", expected partial");
        return;
    }
    if (status != 0 && expect != FrameExpect::kPartial) {
        if (expect == FrameExpect::kGood)
            checks_.fail(check, name + " list is " + status_name(status) + ", expected good");
        return;
    }
    const pdet::DetectionList& want =
        expect == FrameExpect::kPartial ? partial_expected(c, frame).list : expected_of(c, frame)->list;
    std::string problem;
    if (boxes.size() != want.boxes.size())
        problem = std::to_string(boxes.size()) + " boxes, model " + std::to_string(want.boxes.size());
    else if (overflow != want.candidate_overflow || box_limit != want.box_limit)
        problem = "flags overflow " + std::to_string(overflow) + " box limit " + std::to_string(box_limit) +
                  ", model " + std::to_string(want.candidate_overflow) + " " + std::to_string(want.box_limit);
    else if (candidates != want.candidates)
        problem = std::to_string(candidates) + " candidates, model " + std::to_string(want.candidates);
    for (size_t i = 0; problem.empty() && i < boxes.size(); i++) {
        std::array<uint8_t, 12> model = pdet::pack_box(want.boxes[i]);
        if (model != boxes[i]) {
            pdet::Box got = pdet::unpack_box(boxes[i]);
            char text[200];
            std::snprintf(text, sizeof text, "box %zu is (%d, %d, %d, %d, score %d, k %d), model (%d, %d, %d, %d, %d, %d)",
                          i, got.x, got.y, got.w, got.h, got.score, got.scale, want.boxes[i].x, want.boxes[i].y,
                          want.boxes[i].w, want.boxes[i].h, want.boxes[i].score, want.boxes[i].scale);
            problem = text;
        }
    }
    if (!problem.empty())
        checks_.fail(check, name + ": " + problem);
    else
        checks_.pass(check);
}

void Bench::read_mailbox(int c, bool for_drawn, int output_ordinal) {
    uint16_t base = static_cast<uint16_t>(host::kMailbox * (c + 1));
    std::vector<uint8_t> header = read_reg(base, host::kHeaderBytes);
    bool has_list = header[3] & 0x80;
    int boxes = header[6] & 0x7f;

    if (for_drawn && output_ordinal >= 0) {
        DrawnReport report;
        report.valid = header[7] & 1;
        report.list_frame = header[8] | header[9] << 8;
        report.output_frame = header[10] | header[11] << 8;
        report.read_ps = now_;
        int mapped = ordinal_of(c, report.output_frame);
        bool settled = output_ordinal < static_cast<int>(cameras_[c].frames.size()) &&
                       (cameras_[c].frames[static_cast<size_t>(output_ordinal)].expect == FrameExpect::kGood ||
                        cameras_[c].frames[static_cast<size_t>(output_ordinal)].expect == FrameExpect::kPartial ||
                        cameras_[c].frames[static_cast<size_t>(output_ordinal)].expect == FrameExpect::kBad);
        if (has_tap("CAPTURE_STREAM") && mapped != output_ordinal && settled)
            checks_.fail("drawn list report", "camera " + std::to_string(c) + " header names output frame " +
                                                  std::to_string(report.output_frame) + " during sensor frame " +
                                                  std::to_string(output_ordinal));
        else
            checks_.pass("drawn list report");
        cameras_[c].drawn[output_ordinal] = report;
    }
    if (!has_list || boxes > 64)
        return;

    // Read the header again with the boxes, in one transfer so the list is consistent
    std::vector<uint8_t> full = read_reg(base, static_cast<size_t>(host::kHeaderBytes + host::kBoxBytes * boxes));
    int number = full[0] | full[1] << 8;
    int status = full[2] & 7;
    bool overflow = full[3] & 1;
    bool box_limit = full[3] & 2;
    int candidates = full[4] | (full[5] & 0x0f) << 8;
    int count = full[6] & 0x7f;
    if (count != boxes)
        return;
    // Frame numbers start again after a lost camera, so a list kept from before may carry the
    // number of a newer frame. Take the published list with that SEQUENCE first.
    int sequence = full[12] | full[13] << 8;
    FrameRecord* frame = nullptr;
    for (FrameRecord& f : cameras_[c].frames)
        if (f.number == number && f.publish_status >= 0 && (f.sequence & 0xffff) == sequence)
            frame = &f;
    if (!frame)
        frame = record(c, number, "mailbox lists");
    if (!frame)
        return;
    std::vector<std::array<uint8_t, 12>> list(static_cast<size_t>(count));
    for (int i = 0; i < count; i++)
        std::memcpy(list[static_cast<size_t>(i)].data(), &full[static_cast<size_t>(host::kHeaderBytes + host::kBoxBytes * i)], 12);
    if (frame->mailbox_status < 0) {
        frame->mailbox_status = status;
        frame->mailbox_ps = now_;
        cameras_[c].lists_read++;
        if (frame->sequence > 0 && sequence != frame->sequence)
            checks_.fail("mailbox lists", "camera " + std::to_string(c) + " frame " + std::to_string(number) +
                                              " list reads SEQUENCE " + std::to_string(sequence) +
                                              ", but it was the camera's list " + std::to_string(frame->sequence) +
                                              " at the list port");
        compare_list(c, *frame, "mailbox lists", status, overflow, box_limit, candidates, list);
        if (frame->published_boxes.empty() && !has_tap("LIST"))
            frame->published_boxes = list;
        if (status == 0 || status == 1)
            schedule_pyramid(c, number, static_cast<int>(frame - cameras_[c].frames.data()));
    }
}

// A good or partial list stays readable until the second later one is published. It may go unread
// only if one read held the mailbox from before its publish until then.
void Bench::check_unread_list(int c, const FrameRecord& f, const std::string& name) {
    if (!has_tap("LIST") || f.publish_status < 0 || !f.retired_ps) {
        checks_.fail("mailbox lists", name + " list was never read from the mailbox");
        return;
    }
    bool held = false;
    for (const auto& [start, end] : cameras_[c].mailbox_selects)
        held = held || (start < f.publish_ps && end >= f.retired_ps);
    if (held) {
        checks_.pass("mailbox lists");
        progress(name + " list was retired while one read held the mailbox");
        return;
    }
    checks_.fail("mailbox lists", name + " list was never read from the mailbox, though it was readable for " +
                                      us(f.retired_ps - f.publish_ps));
}

// Every good or partial list stays readable for at least one frame period, unless a core reset
// empties the mailbox first
void Bench::check_readable_time(const FrameRecord& f, const std::string& name) {
    if (f.publish_status < 0 || f.publish_status > 1 || !f.retired_ps || f.retired_by_reset)
        return;
    uint64_t readable = f.retired_ps - f.publish_ps;
    if (static_cast<double>(readable) < frame_period_ps())
        checks_.fail("mailbox lists", name + " list was readable for only " + us(readable) +
                                          ", less than a frame period");
    else
        checks_.pass("mailbox lists");
}

// The engines' frame ports may carry only the low bits of the frame number. Such a value names the
// newest started frame of the camera with those bits, preferring one with windows in flight.
int Bench::port_frame(int c, int value, const std::string& port) const {
    auto found = frame_bits_.find(port);
    int bits = found == frame_bits_.end() ? 16 : found->second;
    if (bits >= 16 || c < 0 || c > 1)
        return value;
    int mask = (1 << bits) - 1;
    int newest = -1;
    int busy = -1;
    const auto& frames = cameras_[c].frames;
    for (auto f = frames.rbegin(); f != frames.rend(); ++f) {
        if (f->number < 0 || (f->number & mask) != value)
            continue;
        if (newest < 0)
            newest = f->number;
        if (busy < 0 && f->windows_started > f->windows_done)
            busy = f->number;
    }
    if (port != "win_frame" && busy >= 0)
        return busy;
    return newest >= 0 ? newest : value;
}

void Bench::service_irq() {
    uint8_t status = read_reg(host::kIrqStatus, 1)[0];
    if (!status)
        return;
    write_reg(host::kIrqStatus, {status});
    if (status & host::kIrqPublished0)
        read_mailbox(0, false, -1);
    if (status & host::kIrqPublished1)
        read_mailbox(1, false, -1);
    if (status & (host::kIrqLost0 | host::kIrqLost1)) {
        uint8_t s = read_reg(host::kStatus, 1)[0];
        progress("camera lost flags now " + std::to_string((s >> 1) & 3));
    }
    if (status & host::kIrqError) {
        uint8_t errors = read_reg(host::kErrors, 1)[0];
        write_reg(host::kErrors, {errors});
        uint8_t unexpected = static_cast<uint8_t>(errors & ~expected_errors_);
        if (unexpected)
            checks_.fail("host errors", "ERROR register reads " + std::to_string(errors));
        else
            checks_.pass("host errors");
    }
}

void Bench::service() {
    if (irq())
        service_irq();
    for (int c = 0; c < 2; c++) {
        auto& requests = cameras_[c].header_requests;
        while (!requests.empty() && requests.front().first <= now_) {
            int ordinal = requests.front().second;
            requests.erase(requests.begin());
            read_mailbox(c, true, ordinal);
        }
        compare_video(c);
    }
}

// Output video

void Bench::compare_video(int c) {
    auto& frames = video_[c].frames();
    CameraState& cam = cameras_[c];
    while (!frames.empty()) {
        OutputFrame& out = frames.front();
        if (out.ordinal < 0 || out.ordinal >= static_cast<int>(cam.frames.size())) {
            frames.pop_front();
            continue;
        }
        FrameRecord& in = cam.frames[static_cast<size_t>(out.ordinal)];
        std::string name = "camera " + std::to_string(c) + " output frame " + std::to_string(out.ordinal);
        auto drawn = cam.drawn.find(out.ordinal);
        if (drawn == cam.drawn.end()) {
            // The header read of this frame may still be due
            bool pending = false;
            for (auto& request : cam.header_requests)
                pending = pending || request.second == out.ordinal;
            if (pending && !out_of_time())
                return;
            checks_.fail("output video pixels", name + ": no header read told which list was drawn on it");
            frames.pop_front();
            continue;
        }
        if (!out.regular || out.lines != timing_.height) {
            if (in.expect == FrameExpect::kGood || in.expect == FrameExpect::kPartial)
                checks_.fail("output video pixels", name + " has " + std::to_string(out.lines) + " lines" +
                                                        (out.regular ? "" : " of irregular length"));
            frames.pop_front();
            continue;
        }

        // The list drawn, as the model draws it
        pdet::DetectionList list;
        const DrawnReport& report = drawn->second;
        if (report.valid) {
            int list_ordinal = ordinal_of(c, report.list_frame);
            if (list_ordinal < 0 && !has_tap("CAPTURE_STREAM"))
                list_ordinal = report.list_frame;
            if (list_ordinal < 0 || list_ordinal >= static_cast<int>(cam.frames.size())) {
                checks_.fail("output video pixels", name + ": drawn list of frame " + std::to_string(report.list_frame) +
                                                        " is unknown");
                frames.pop_front();
                continue;
            }
            FrameRecord& listed = cam.frames[static_cast<size_t>(list_ordinal)];
            if (listed.expect == FrameExpect::kGood && listed.publish_status == 0) {
                list = expected_of(c, listed)->list;
            } else {
                for (auto& bytes : listed.published_boxes)
                    list.boxes.push_back(pdet::unpack_box(bytes));
            }
            int age = (report.output_frame - report.list_frame) & 0xffff;
            if (age < 1 || age > 2)
                checks_.fail("drawn list age", name + " carries the list of frame " + std::to_string(report.list_frame) +
                                                   ", " + std::to_string(age) + " frames old");
            else
                checks_.pass("drawn list age");
            char text[160];
            std::snprintf(text, sizeof text, "%s carries the list of frame %d (age %d)", name.c_str(), report.list_frame,
                          age);
            std::string line = text;
            if (out.list_cleared >= 0)
                line += " until line " + std::to_string(out.list_cleared) + ", where a camera reset cleared it";
            progress(line);
        }

        // Lines that start after a reset of the camera's domain carry no box
        const pdet::Frame& plain = reference_.frames(c)[static_cast<size_t>(in.source)];
        pdet::Frame expected = plain;
        pdet::draw_boxes(list, cam.color, &expected);
        size_t cleared = out.list_cleared < 0 ? out.pixels.size()
                                              : static_cast<size_t>(out.list_cleared) * static_cast<size_t>(timing_.width);
        uint64_t wrong = 0;
        std::string first;
        for (size_t i = 0; i < out.pixels.size(); i++) {
            const pdet::Frame& model = i < cleared ? expected : plain;
            uint16_t want = static_cast<uint16_t>(model.y[i] << 8 | model.c[i]);
            if (out.pixels[i] != want && wrong++ == 0) {
                char text[160];
                std::snprintf(text, sizeof text, "%s pixel (%zu, %zu) is %04x, expected %04x", name.c_str(),
                              i % static_cast<size_t>(timing_.width), i / static_cast<size_t>(timing_.width),
                              out.pixels[i], want);
                first = text;
            }
        }
        if (wrong)
            checks_.fail("output video pixels", first + " (" + std::to_string(wrong) + " pixels differ)");
        else
            checks_.pass("output video pixels");
        frames.pop_front();
    }
}

// End of run

bool Bench::frames_settled() const {
    for (int c = 0; c < 2; c++) {
        for (const FrameRecord& f : cameras_[c].frames) {
            if (f.expect == FrameExpect::kAny)
                continue;
            if (f.start_ps == 0)
                return false;
            bool published = has_tap("LIST") ? f.publish_status >= 0 : f.mailbox_status >= 0;
            if (!published)
                return false;
            bool detected = f.expect == FrameExpect::kGood || f.expect == FrameExpect::kPartial;
            if (detected && f.pyramid_scheduled && !f.pyramid_compared)
                return false;
        }
        if (!sensor_[c].idle())
            return false;
    }
    return true;
}

void Bench::finish_checks() {
    for (int c = 0; c < 2; c++) {
        // Compare what is left of the video
        compare_video(c);
        const VideoChecker& v = video_[c];
        std::string cam = "camera " + std::to_string(c);
        if (!v.delay_known()) {
            checks_.fail("output video sync", cam + ": no output frame start was seen");
        } else {
            if (v.mismatches())
                checks_.fail("output video sync", cam + ": " + std::to_string(v.mismatches()) + " clocks differ, first: " +
                                                      (v.messages().empty() ? "" : v.messages()[0]));
            else
                checks_.pass("output video sync", v.compared());
            if (v.delay_clocks() > 2L * timing_.line_total)
                checks_.fail("video delay", cam + ": output " + std::to_string(v.delay_clocks()) +
                                                " clocks after the input, more than two lines");
            else
                checks_.pass("video delay");
        }

        for (size_t o = 0; o < cameras_[c].frames.size(); o++) {
            const FrameRecord& f = cameras_[c].frames[o];
            if (f.expect == FrameExpect::kAny)
                continue;
            std::string name = cam + " sensor frame " + std::to_string(o);
            if (has_tap("CAPTURE_STREAM") && f.number < 0)
                checks_.fail("frame numbering", name + " was never started by the capture unit");
            if (has_tap("CLOSE") && f.close_status < 0)
                checks_.fail("frame close", name + " was never closed");
            if (f.publish_status < 0)
                checks_.fail("published lists", name + " was never published");
            bool detected = f.expect == FrameExpect::kGood || f.expect == FrameExpect::kPartial;
            if (f.mailbox_status < 0 && detected)
                check_unread_list(c, f, name);
            check_readable_time(f, name);
            if (detected && !f.pyramid_compared)
                checks_.fail("pyramid cells", name + " pyramid was never compared (no close or list seen)");
        }
    }
    // MISO must change within 44.4 ns of the falling edge (four core cycles)
    uint64_t needed = spi_.timing().half_ps - 44400;
    if (spi_.worst_margin_ps() != UINT64_MAX && spi_.worst_margin_ps() < needed)
        checks_.fail("host port", "MISO changed " + std::to_string((spi_.timing().half_ps - spi_.worst_margin_ps()) / 1000) +
                                      " ns after SCLK fell, more than 44.4 ns");
}

void Bench::print_figures() const {
    std::printf("tb: figures of this run\n");
    for (int c = 0; c < 2; c++) {
        const VideoChecker& v = video_[c];
        if (v.delay_known())
            std::printf("tb:   camera %d video delay %ld pixel clocks (%.1f ns at 74.25 MHz), %" PRIu64
                        " clocks excused around faults and resets\n",
                        c, v.delay_clocks(), v.delay_clocks() / 74.25e6 * 1e9, v.excused());
        double worst_publish = 0;
        double worst_mailbox = 0;
        double shortest_readable = 0;
        int counted = 0;
        int good = 0;
        int partial = 0;
        for (const FrameRecord& f : cameras_[c].frames) {
            good += f.close_status == 0;
            partial += f.close_status == 1;

            // The last two frames only carry lists to the video, and the harness stops serving the
            // interrupt while they pass
            if (f.last_line_ps == 0 || f.expect == FrameExpect::kAny)
                continue;
            bool listed = f.publish_status == 0 || f.publish_status == 1;
            if (listed && f.publish_ps > f.last_line_ps) {
                worst_publish = std::max(worst_publish, (f.publish_ps - f.last_line_ps) / 1e6);
                counted++;
            }
            bool read = f.mailbox_status == 0 || f.mailbox_status == 1;
            if (read && f.mailbox_ps > f.last_line_ps)
                worst_mailbox = std::max(worst_mailbox, (f.mailbox_ps - f.last_line_ps) / 1e6);
            if (listed && f.retired_ps && !f.retired_by_reset) {
                double readable = (f.retired_ps - f.publish_ps) / 1e6;
                shortest_readable = shortest_readable > 0 ? std::min(shortest_readable, readable) : readable;
            }
        }
        std::printf("tb:   camera %d frames closed good %d, partial %d\n", c, good, partial);
        if (counted)
            std::printf("tb:   camera %d last line to list published: at most %.1f us over %d frames (frame period %.1f us)\n",
                        c, worst_publish, counted, frame_period_ps() / 1e6);
        if (worst_mailbox > 0)
            std::printf("tb:   camera %d last line to list read over SPI: at most %.1f us\n", c, worst_mailbox);
        if (shortest_readable > 0)
            std::printf("tb:   camera %d good or partial list readable in the mailbox: at least %.1f us\n", c,
                        shortest_readable);
        int oldest = -1;
        int youngest = -1;
        for (const auto& [ordinal, report] : cameras_[c].drawn) {
            if (!report.valid)
                continue;
            int age = (report.output_frame - report.list_frame) & 0xffff;
            oldest = std::max(oldest, age);
            youngest = youngest < 0 ? age : std::min(youngest, age);
            std::printf("tb:   camera %d output frame %d (capture %d) carries list %d, age %d\n", c, ordinal,
                        report.output_frame, report.list_frame, age);
        }
        if (oldest >= 0)
            std::printf("tb:   camera %d drawn list age from %d to %d frames\n", c, youngest, oldest);
    }
    for (size_t o = 0; o < cameras_[0].frames.size() && o < cameras_[1].frames.size(); o++) {
        const FrameRecord& f0 = cameras_[0].frames[o];
        const FrameRecord& f1 = cameras_[1].frames[o];
        if (!f0.last_line_ps || !f1.last_line_ps)
            continue;
        double apart = (static_cast<double>(f1.last_line_ps) - static_cast<double>(f0.last_line_ps)) / 1e6;
        std::printf("tb:   frame %zu: camera 1 last line %+.1f us from camera 0's, windows %" PRIu64 " and %" PRIu64
                    " admitted, %" PRIu64 " and %" PRIu64 " reported%s\n",
                    o, apart, f0.windows_started, f1.windows_started, f0.windows_reported, f1.windows_reported,
                    f0.tails_met ? ", tails met in the engines" : "");
    }
    if (busy_ps_ > 0)
        std::printf("tb:   fetch rate while any window is in flight: %.1f million a second (%" PRIu64
                    " fetches in %.3f ms)\n",
                    useful_fetches_ / (busy_ps_ / 1e12) / 1e6, useful_fetches_, busy_ps_ / 1e9);
    std::printf("tb:   SDRAM words: writer %" PRIu64 ", band reader %" PRIu64 ", refresh kicks %" PRIu64
                ", sdram resets seen %" PRIu64 "\n",
                sdram_words_[0][1] + sdram_words_[0][0], sdram_words_[1][0] + sdram_words_[1][1], refresh_kicks_,
                sdram_resets_seen_);
    if (spi_.worst_margin_ps() != UINT64_MAX)
        std::printf("tb:   MISO settled at least %.1f ns before each sampling edge\n", spi_.worst_margin_ps() / 1e3);
}

}  // namespace tb
