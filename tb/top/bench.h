// Top-level testbench harness
#pragma once

#include <array>
#include <chrono>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <queue>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "../models/clock_source.h"
#include "../models/sensor.h"
#include "../models/spi_host.h"
#include "../models/video_checker.h"
#include "reference.h"

class Vtb_top;
class VerilatedContext;

namespace tb {

struct Options {
    std::string case_name;
    std::array<std::string, 2> video;
    std::string table;
    std::string second_table;
    std::string thresholds;
    int frames = 0;              // frames a camera that must be detected, 0 for the case default
    uint64_t seed = 1;
    double timeout_ms = 0.0;     // simulated time limit, 0 for the case default
    int line_total = 0;          // sensor timing, 0 for the case default
    int frame_lines = 0;
    double ref_ppm = 0.0;
    std::array<double, 2> camera_ppm{{0.0, 0.0}};
    std::array<double, 2> camera_drift_ppm{{0.0, 0.0}};
    std::array<double, 2> camera_phase_ns{{0.0, 0.0}};
    double drift_period_ms = 5.0;
    bool plant = false;          // corrupt one expected value to show the checks fail
    std::string table_load;      // spi or port, empty for the case default
};

// Named checks, each counting its comparisons. A check that was expected and compared nothing
// fails, so a missing observation point is never a silent pass.
class Checks {
public:
    void set_quiet(bool quiet) { quiet_ = quiet; }
    void expect(const std::string& name) { item(name).expected = true; }
    void pass(const std::string& name, uint64_t count = 1) { item(name).passed += count; }
    void fail(const std::string& name, const std::string& message);
    void note(const std::string& name, const std::string& message);
    bool failed(const std::string& name) { return item(name).failed > 0; }
    std::string first_message(const std::string& name) {
        return item(name).messages.empty() ? "" : item(name).messages[0];
    }
    bool report() const;

private:
    struct Item {
        uint64_t passed = 0;
        uint64_t failed = 0;
        bool expected = false;
        std::vector<std::string> messages;
        std::string note;
    };
    Item& item(const std::string& name);
    bool quiet_ = false;
    std::vector<std::string> order_;
    std::map<std::string, Item> items_;
};

enum class FrameExpect { kGood, kBad, kLost, kAny, kPartial };

// What the design did with one frame of the sensor stream
struct FrameRecord {
    int source = -1;
    int table = 0;
    FrameExpect expect = FrameExpect::kGood;
    bool may_complete = false;     // a partial frame that may also close good
    uint64_t start_ps = 0;
    uint64_t last_line_ps = 0;
    bool sensor_fault = false;     // the sensor breaks a timing rule in this frame
    int number = -1;               // capture frame number
    int capture_end = -1;          // 2 good, 3 bad
    int close_status = -1;
    uint64_t close_ps = 0;
    int publish_status = -1;
    uint64_t publish_ps = 0;
    int sequence = 0;              // the camera's lists at the list port since the core reset, as SEQUENCE counts
    uint64_t retired_ps = 0;       // the second later good or partial list of the camera published
    bool retired_by_reset = false; // a core reset emptied the mailbox first
    std::vector<std::array<uint8_t, 12>> published_boxes;
    int mailbox_status = -1;
    uint64_t mailbox_ps = 0;
    bool pyramid_scheduled = false;
    bool pyramid_compared = false;
    uint64_t octave_cells = 0;
    uint64_t windows_started = 0;
    uint64_t windows_done = 0;
    uint64_t windows_reported = 0;
    uint64_t candidates = 0;
    bool tails_met = false;        // windows of both cameras' frames in the engines after both last lines
    std::vector<uint8_t> reported; // windows reported, for a partial frame
    std::shared_ptr<Expected> partial;
};

struct DrawnReport {
    bool valid = false;
    int list_frame = -1;
    int output_frame = -1;
    uint64_t read_ps = 0;
};

struct CameraState {
    std::vector<FrameRecord> frames;            // by stream ordinal
    std::map<int, int> number_to_ordinal;       // capture frame number of the current epoch
    int last_number = -1;
    std::map<int, DrawnReport> drawn;           // by ordinal of the output frame
    std::vector<std::pair<uint64_t, int>> header_requests;  // read time, output ordinal
    std::array<uint8_t, 3> color{{63, 102, 240}};
    uint64_t pending_box_mask = 0;
    std::array<std::array<uint8_t, 12>, 64> pending_boxes{};
    uint64_t lists_read = 0;
    int lists_published = 0;
    int newest_list = -1;                                     // ordinals of the two newest good or
    int previous_list = -1;                                   // partial lists published
    std::vector<std::pair<uint64_t, uint64_t>> mailbox_selects;  // start and end of each mailbox read
};

class Bench {
public:
    Bench(const Options& options, int argc, char** argv);
    ~Bench();

    bool setup(std::string* error);
    const Options& options() const { return options_; }
    Reference& reference() { return reference_; }
    Checks& checks() { return checks_; }
    std::mt19937_64& random() { return random_; }

    // Time
    uint64_t now() const { return now_; }
    double now_ms() const { return now_ / 1e9; }
    void run_for(uint64_t ps);
    bool run_until(const std::function<bool()>& done, uint64_t timeout_ps, const std::string& check,
                   const std::string& what);
    void at(uint64_t t_ps, std::function<void()> action);
    bool out_of_time() const { return now_ >= deadline_; }
    void set_deadline(uint64_t t_ps) { deadline_ = t_ps; }
    void progress(const std::string& text) const;

    // Pins and clocks
    void host_reset(bool asserted);
    void start_reference();
    void start_camera_clock(int camera);
    ClockSource& camera_clock(int camera) { return pclk_[camera]; }
    Sensor& sensor(int camera) { return sensor_[camera]; }
    VideoChecker& video(int camera) { return video_[camera]; }
    const SensorTiming& timing() const { return timing_; }
    bool set_timing(const SensorTiming& timing, std::string* error);
    double frame_period_ps() const;
    double line_ps() const;
    void expect_errors(uint8_t bits) { expected_errors_ = bits; }
    void force_core_reset(bool on);
    bool domain_in_reset(int domain) const;
    void on_reset_release(int domain, std::function<void()> action);

    // Host port
    std::vector<uint8_t> spi(const std::vector<uint8_t>& mosi);
    void spi_begin(const std::vector<uint8_t>& mosi);
    bool spi_busy() const { return spi_.busy(); }
    std::vector<uint8_t> spi_wait();
    void set_spi_timing(const SpiTiming& timing) { spi_.set_timing(timing); }
    void write_reg(uint16_t address, const std::vector<uint8_t>& data);
    std::vector<uint8_t> read_reg(uint16_t address, size_t count);
    bool irq() const;
    uint64_t spi_margin_ps() const { return spi_.worst_margin_ps(); }

    // Configuration steps shared by the cases
    bool wait_for_host(uint64_t timeout_ps);
    bool load_table(int table);
    bool load_table_port(int table);
    bool configure_detection(uint32_t close_timer);
    bool wait_cameras_ready(uint64_t timeout_ps);
    void set_table_in_use(int table) { table_in_use_ = table; }

    // Frames: what the stream sends and what the design must make of it
    void queue_frames(int camera, const std::vector<int>& sources, FrameExpect expect);
    void add_fault(int camera, const FaultPlan& plan);
    void expect_frame(int camera, int ordinal, FrameExpect expect);
    CameraState& camera(int c) { return cameras_[c]; }
    int ordinal_of(int camera, int number) const;
    int largest_band_windows() const;

    // Service loop: interrupts, mailbox reads, drawn-list reads, video comparison
    void service();
    bool frames_settled() const;
    void finish_checks();
    void print_figures() const;
    double fetch_rate() const { return busy_ps_ ? useful_fetches_ / (busy_ps_ / 1e12) : 0.0; }

    // Harness actions
    bool refresh_kick();

    // Each comparison on a correct and a corrupted input, without simulating the design
    bool self_test();

    // Entry points of the observers in the wrapper
    void tap_present(const std::string& name) { taps_.insert(name); }
    void set_frame_bits(const std::string& port, int bits) { frame_bits_[port] = bits; }
    int port_frame(int camera, int value, const std::string& port) const;
    bool has_tap(const std::string& name) const { return taps_.count(name) > 0; }
    void on_capture_word(int camera, int kind, int data);
    void on_octave_cell(int camera, int number, int scale, int row, int col, const uint8_t* data);
    void on_window_start(int camera, int number, int scale, int row, int col);
    void on_window_done(int camera, int number);
    void on_window_report(int camera, int number, int scale, int row, int col, int score, int exit_tree);
    void on_candidate(int camera, int number, int scale, int row, int col, int score);
    void on_close(int unit, int camera, int number, int status);
    void on_list_box(int unit, int index, const uint8_t* box);
    void on_list_publish(int unit, int number, int status, int overflow, int box_limit, int candidates,
                         int boxes);
    void on_sdram_command(int client, int write, int words);
    void on_sdram_reset_seen();

    // A pixel on the first pixel clock after the camera's pixel logic leaves reset
    void arm_pixel_access(int camera) { pixel_access_[camera] = kAccessArmed; }
    bool access_settled() const {
        return pixel_access_[0] == kAccessIdle && pixel_access_[1] == kAccessIdle;
    }

private:
    void step();
    void apply_camera_edge(int camera);
    FrameRecord* record(int camera, int number, const std::string& check);
    const Expected* expected_of(int camera, const FrameRecord& frame);
    const Expected& partial_expected(int camera, FrameRecord& frame);
    void note_tails(int camera, const FrameRecord& frame);
    void schedule_pyramid(int camera, int number, int ordinal);
    void compare_pyramid(int camera, int number, int ordinal);
    void read_mailbox(int camera, bool for_drawn, int output_ordinal);
    void check_unread_list(int camera, const FrameRecord& frame, const std::string& name);
    void check_readable_time(const FrameRecord& frame, const std::string& name);
    void compare_list(int camera, FrameRecord& frame, const std::string& check, int status, bool overflow,
                      bool box_limit, int candidates, const std::vector<std::array<uint8_t, 12>>& boxes);
    void compare_video(int camera);
    void service_irq();

    Options options_;
    std::chrono::steady_clock::time_point wall_start_ = std::chrono::steady_clock::now();
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top> top_;
    Reference reference_;
    Checks checks_;
    std::mt19937_64 random_;
    std::set<std::string> taps_;
    std::map<std::string, int> frame_bits_;

    uint64_t now_ = 0;
    uint64_t deadline_ = UINT64_MAX;
    ClockSource ref_{"REF_CLK", 25e6};
    std::array<ClockSource, 2> pclk_{{ClockSource("CAM0_PCLK", 74.25e6), ClockSource("CAM1_PCLK", 74.25e6)}};
    SensorTiming timing_;
    std::array<Sensor, 2> sensor_;
    std::array<VideoChecker, 2> video_;
    SpiHost spi_;
    bool miso_last_ = false;

    struct Timer {
        uint64_t t;
        uint64_t sequence;
        std::function<void()> action;
        bool operator<(const Timer& other) const {
            return t != other.t ? t > other.t : sequence > other.sequence;
        }
    };
    std::priority_queue<Timer> timers_;
    uint64_t timer_sequence_ = 0;

    uint8_t expected_errors_ = 0;
    uint8_t reset_last_ = 0xf;
    uint8_t pixel_reset_last_ = 0x3;
    enum { kAccessIdle, kAccessArmed, kAccessFirstEdge, kAccessWatching };
    std::array<int, 2> pixel_access_{{kAccessIdle, kAccessIdle}};
    std::array<std::vector<std::function<void()>>, 4> release_actions_;
    std::array<uint64_t, 4> reset_rise_ps_{};

    std::array<CameraState, 2> cameras_;
    int table_in_use_ = 0;

    // Figures
    int64_t in_flight_ = 0;
    uint64_t busy_since_ = 0;
    uint64_t busy_ps_ = 0;
    uint64_t useful_fetches_ = 0;
    uint64_t sdram_words_[2][2] = {{0, 0}, {0, 0}};
    uint64_t refresh_kicks_ = 0;
    uint64_t sdram_resets_seen_ = 0;
};

Bench* current_bench();

}  // namespace tb
