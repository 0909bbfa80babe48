// Capture path testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>

#include "Vcapture_port.h"
#include "verilated.h"

namespace {

constexpr int kWidth = IMAGE_WIDTH;
constexpr int kHeight = IMAGE_HEIGHT;
constexpr uint64_t kCorePeriod = 11111;  // ps, 90 MHz

enum Kind { kPixel = 0, kStart = 1, kGood = 2, kBad = 3 };

enum Fault { kNone, kShort, kLong, kNoHsync, kFewLines, kManyLines, kNoVsync, kStall };

struct Word {
    int kind;
    int sol;
    int data;
    bool truncatable;  // the frame may stop early and end bad
};

int failures = 0;

void fail(const std::string& what, uint64_t t) {
    if (failures < 20)
        std::printf("capture-test: FAIL at %.3f us: %s\n", t / 1e6, what.c_str());
    ++failures;
}

uint16_t pattern(int seq, int line, int col) {
    uint32_t h = static_cast<uint32_t>(seq) * 2654435761u ^ static_cast<uint32_t>(line) * 40503u ^
                 static_cast<uint32_t>(col) * 69069u;
    h ^= h >> 13;
    h *= 0x5bd1e995u;
    h ^= h >> 15;
    return static_cast<uint16_t>(h);
}

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vcapture_port> dut;
    std::mt19937 rng{12345};

    uint64_t now = 0;
    uint64_t pclk_half = 6734;  // 74.25 MHz
    uint64_t next_pclk = 0;
    uint64_t next_core = 0;
    bool pclk_running = true;
    bool pclk_level = false;
    bool core_level = false;
    uint64_t last_pclk_edge = 0;

    // Reset inputs as the top level drives them
    bool core_reset_pin = true;
    bool core_request = false;
    bool pixel_request = false;
    int pclk_release = 2;
    int core_release = 2;

    // Sensor timing
    int line_total = kWidth < 1280 ? 400 : 3300;
    int line = 0;
    int col = 0;
    int seq = 0;
    Fault fault = kNone;
    int fault_line = 0;
    int active_lines = kHeight;

    // Golden model of the capture rules
    enum State { kHunt, kSync, kOpen, kDone };
    bool capture_live = false;
    State state = kHunt;
    int expect_frame = 0;
    bool model_de = false;
    bool model_vsync = false;
    bool hsync_seen = false;
    int model_column = 0;
    int model_line = 0;
    bool discard_truncatable = false;
    std::deque<Word> expected;
    int ready_percent = 100;

    uint64_t received = 0;
    int frames_good = 0;
    int frames_bad = 0;

    Bench() : context(new VerilatedContext), dut(new Vcapture_port(context.get())) {
        dut->pclk = 0;
        dut->clk = 0;
        dut->rst = 1;
        dut->pclk_rst = 1;
        dut->cap_ready = 1;
        dut->eval();
        next_pclk = pclk_half;
        next_core = kCorePeriod / 2;
    }

    // Lines of the current frame, blanking included
    int frame_lines() const { return active_lines + 14; }

    bool line_active() const { return line < active_lines; }

    bool vsync_now() const {
        if (fault == kNoVsync)
            return false;
        int v = line - active_lines;
        return v >= 3 && v < 6;
    }

    int line_pixels() const {
        if (fault == kShort && line == fault_line)
            return kWidth - 1;
        if (fault == kLong && line == fault_line)
            return kWidth + 1;
        return kWidth;
    }

    void start_frame(Fault next_fault, int next_fault_line) {
        fault = next_fault;
        fault_line = next_fault_line;
        active_lines = kHeight;
        if (fault == kFewLines)
            active_lines = kHeight - 1;
        if (fault == kManyLines)
            active_lines = kHeight + 1;
        line = 0;
        col = 0;
        ++seq;
    }

    void push(int kind, int sol, int data, bool truncatable = false) {
        if (truncatable && discard_truncatable)
            return;
        if (!truncatable)
            discard_truncatable = false;
        expected.push_back({kind, sol, data & 0xffff, truncatable});
    }

    void end_bad(State next) {
        push(kBad, 0, expect_frame - 1);
        state = next;
    }

    // Step the model with the bus values the capture samples at its next edge
    void model(bool de, bool hsync, bool vsync, int data) {
        if (!capture_live) {
            state = kHunt;
            expect_frame = 0;
            model_de = false;
            model_vsync = false;
            hsync_seen = false;
            return;
        }
        bool de_rise = de && !model_de;
        bool de_fall = !de && model_de;
        bool vsync_rise = vsync && !model_vsync;
        bool vsync_fall = !vsync && model_vsync;
        bool stall = fault == kStall;

        switch (state) {
        case kHunt:
            if (vsync_rise)
                state = kSync;
            break;
        case kSync:
            if (vsync_fall) {
                push(kStart, 0, expect_frame++);
                state = kOpen;
                model_line = 0;
            }
            break;
        case kOpen:
            if (vsync_rise) {
                end_bad(kSync);
            } else if (de_rise && !hsync_seen) {
                end_bad(kHunt);
            } else if (de_rise) {
                push(kPixel, 1, data, stall);
                model_column = 1;
            } else if (de && model_column == kWidth) {
                end_bad(kHunt);
            } else if (de) {
                push(kPixel, 0, data, stall);
                ++model_column;
            } else if (de_fall && model_column != kWidth) {
                end_bad(kHunt);
            } else if (de_fall && model_line == kHeight - 1) {
                push(kGood, 0, expect_frame - 1, stall);
                state = kDone;
            } else if (de_fall) {
                ++model_line;
            }
            break;
        case kDone:
            if (vsync_rise) {
                state = kSync;
            } else if (de_rise) {
                push(kStart, 0, expect_frame++);
                end_bad(kHunt);
            }
            break;
        }
        if (hsync)
            hsync_seen = true;
        else if (de_fall || vsync_rise)
            hsync_seen = false;
        model_de = de;
        model_vsync = vsync;
    }

    // Drive the sensor bus for the next pixel cycle
    Fault pending_fault = kNone;
    int pending_line = 0;

    void drive_sensor() {
        bool de = line_active() && col < line_pixels();
        bool hsync_line = !(fault == kNoHsync && line == fault_line);
        bool hsync = hsync_line && col >= kWidth + 20 && col < kWidth + 40;
        bool vsync = vsync_now();
        int data = de ? pattern(seq, line, col) : 0x1080;
        model(de, hsync, vsync, data);

        dut->sensor_de = de;
        dut->sensor_hsync = hsync;
        dut->sensor_vsync = vsync;
        dut->sensor_data = data;

        if (++col == line_total) {
            col = 0;
            if (++line == frame_lines()) {
                start_frame(pending_fault, pending_line);
                pending_fault = kNone;
            }
        }
    }

    // Check one word taken by the core
    void check_word(int kind, int sol, int data) {
        ++received;
        if (expected.empty()) {
            fail("unexpected word kind " + std::to_string(kind) + " data " + std::to_string(data), now);
            return;
        }
        Word w = expected.front();
        if (kind == kBad && w.truncatable) {
            // An overflowed frame ends early, so drop the rest of it
            while (!expected.empty() && expected.front().truncatable)
                expected.pop_front();
            discard_truncatable = true;
            ++frames_bad;
            return;
        }
        expected.pop_front();
        if (w.kind != kind || w.sol != sol || w.data != data) {
            char text[160];
            std::snprintf(text, sizeof text, "word kind %d sol %d data %04x, expected kind %d sol %d data %04x",
                          kind, sol, data, w.kind, w.sol, w.data);
            fail(text, now);
        }
        if (kind == kGood)
            ++frames_good;
        if (kind == kBad)
            ++frames_bad;
    }

    bool camera_rst_last = true;

    void core_edge() {
        // Sample the transfer before the edge
        bool take = dut->cap_valid && dut->cap_ready;
        int kind = dut->cap_kind, sol = dut->cap_sol, data = dut->cap_data;
        if (!dut->camera_rst && camera_rst_last && dut->cap_valid)
            fail("capture stream valid in the first cycle after reset", now);
        camera_rst_last = dut->camera_rst;
        dut->clk = 1;
        dut->eval();
        if (take)
            check_word(kind, sol, data);
        // Model the core reset synchronizer
        if (core_reset_pin || core_request)
            core_release = 2;
        else if (core_release > 0)
            --core_release;
        dut->rst = core_reset_pin || core_request || core_release > 0;
        dut->cap_ready = static_cast<int>(rng() % 100) < ready_percent;
        dut->eval();
    }

    void pclk_edge() {
        dut->pclk = 1;
        dut->eval();
        last_pclk_edge = now;
        capture_live = !dut->camera_pclk_rst;
        // Model the camera reset synchronizer, asserted by the reset pin and by a lost clock
        bool request = core_reset_pin || dut->cam_lost || pixel_request;
        if (request)
            pclk_release = 2;
        else if (pclk_release > 0)
            --pclk_release;
        dut->pclk_rst = request || pclk_release > 0;
        drive_sensor();
        dut->eval();
    }

    void step() {
        uint64_t t = next_core;
        if (pclk_running && next_pclk < t)
            t = next_pclk;
        now = t;
        if (t == next_core) {
            core_level = !core_level;
            if (core_level) {
                core_edge();
            } else {
                dut->clk = 0;
                dut->eval();
            }
            next_core += kCorePeriod / 2 + (core_level ? 0 : kCorePeriod % 2);
        }
        if (pclk_running && t == next_pclk) {
            pclk_level = !pclk_level;
            if (pclk_level) {
                pclk_edge();
            } else {
                dut->pclk = 0;
                // The camera reset asserts without a clock edge
                if (dut->cam_lost || pixel_request)
                    dut->pclk_rst = 1;
                dut->eval();
            }
            next_pclk += pclk_half;
        }
        if (!pclk_running && (dut->cam_lost || dut->rst)) {
            dut->pclk_rst = 1;
            dut->eval();
        }
    }

    void run_us(double us) {
        uint64_t end = now + static_cast<uint64_t>(us * 1e6);
        while (now < end)
            step();
    }

    void run_frames(int count) {
        int target = seq + count;
        while (seq < target)
            step();
    }

    void run_to_blanking() {
        while (line != active_lines + 2)
            step();
        run_us(20);
    }

    void stop_pclk() {
        pclk_running = false;
    }

    void start_pclk() {
        pclk_running = true;
        next_pclk = now + pclk_half;
    }

    // Wait for lost to fall and return the time taken
    double wait_recovered(double limit_us) {
        uint64_t start = now;
        uint64_t end = now + static_cast<uint64_t>(limit_us * 1e6);
        while (dut->cam_lost && now < end)
            step();
        return (now - start) / 1e6;
    }

    void expect_drained(const char* where) {
        // Allow the few words in flight that a stopped clock or a reset discards
        int left = static_cast<int>(expected.size());
        if (left > 8)
            fail(std::string(where) + ": " + std::to_string(left) + " expected words never arrived", now);
        expected.clear();
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;
    Vcapture_port* dut = bench.dut.get();

    std::printf("capture-test: geometry %dx%d\n", kWidth, kHeight);

    // Power up and wait for the monitor to accept the clock
    bench.run_us(0.3);
    bench.core_reset_pin = false;
    double recover = bench.wait_recovered(2000);
    std::printf("capture-test: clock accepted %.1f us after reset\n", recover);
    if (recover < 999.0 || recover > 1010.0)
        fail("clock accepted after " + std::to_string(recover) + " us, expected 1000 to 1010", bench.now);

    // Good frames and every geometry fault, each followed by a good frame
    struct Step { Fault fault; int line; const char* name; };
    const Step steps[] = {
        {kNone, 0, "good"},          {kNone, 0, "good"},       {kShort, 5, "short line"},
        {kNone, 0, "good"},          {kLong, 100, "long line"}, {kNone, 0, "good"},
        {kNoHsync, 7, "missing hsync"}, {kNone, 0, "good"},    {kFewLines, 0, "too few lines"},
        {kNone, 0, "good"},          {kManyLines, 0, "too many lines"}, {kNone, 0, "good"},
        {kNone, 0, "good"},          {kNoVsync, 0, "missing vsync"}, {kNone, 0, "good"},
        {kNone, 0, "good"},
    };
    bench.run_frames(2);
    for (const Step& s : steps) {
        bench.pending_fault = s.fault;
        bench.pending_line = s.line;
        bench.run_frames(1);
        std::printf("capture-test: sending frame %d (%s), bad frames so far %d\n", bench.seq, s.name,
                    bench.frames_bad);
    }
    bench.run_frames(2);
    std::printf("capture-test: good %d bad %d, %llu words checked\n", bench.frames_good, bench.frames_bad,
                static_cast<unsigned long long>(bench.received));
    if (bench.frames_bad != 6)
        fail("expected 6 bad frames, saw " + std::to_string(bench.frames_bad), bench.now);
    if (dut->cam_rate_khz < 74248 || dut->cam_rate_khz > 74252)
        fail("pixel clock rate " + std::to_string(dut->cam_rate_khz) + " kHz", bench.now);
    std::printf("capture-test: measured pixel clock %u kHz\n", dut->cam_rate_khz);

    // Core backpressure, then a stall long enough to overflow the FIFO
    bench.ready_percent = 70;
    bench.run_frames(2);
    bench.pending_fault = kStall;
    bench.run_frames(1);
    bench.ready_percent = 0;
    bench.run_us(200);
    bench.ready_percent = 100;
    int bad_before = bench.frames_bad;
    bench.run_frames(2);
    std::printf("capture-test: stalled frame ended bad %d time(s), fault cause %u\n",
                bench.frames_bad - bad_before, dut->cam_fault_cause);
    if (bench.frames_bad - bad_before != 1)
        fail("the overflowed frame did not end bad once", bench.now);
    if (dut->cam_fault_cause != 6)
        fail("fault cause after overflow is not 6", bench.now);

    // Cut the pixel clock in mid-frame
    bench.run_us(300);
    bench.stop_pclk();
    uint64_t cut = bench.last_pclk_edge;
    while (!dut->cam_lost && bench.now < cut + 1000000000ull)
        bench.step();
    double flagged = (bench.now - cut) / 1e6;
    std::printf("capture-test: lost flagged %.2f us after the last edge, lost count %u\n", flagged,
                dut->cam_lost_count);
    if (flagged < 100.0 || flagged > 101.0)
        fail("lost flagged after " + std::to_string(flagged) + " us", bench.now);
    if (dut->cam_lost_count != 1)
        fail("lost count is not 1", bench.now);
    bench.run_us(2000);
    bench.expect_drained("first cut");
    if (!dut->camera_rst || !dut->cam_lost)
        fail("camera not held while its clock is stopped", bench.now);

    // Restart in mid-frame and check the 1 ms wait and the restart at vertical sync
    bench.line = 37;
    bench.start_pclk();
    uint64_t restart = bench.now;
    recover = bench.wait_recovered(3000);
    std::printf("capture-test: recovered %.1f us after the clock returned\n", (bench.now - restart) / 1e6);
    if (recover < 999.0 || recover > 1010.0)
        fail("recovery after " + std::to_string(recover) + " us", bench.now);
    int good_before = bench.frames_good;
    bench.run_frames(3);
    if (bench.frames_good - good_before < 2)
        fail("frames did not resume after recovery", bench.now);

    // A second cut, a return with a short gap, then a steady return
    bench.stop_pclk();
    bench.run_us(500);
    bench.expect_drained("second cut");
    bench.start_pclk();
    bench.run_us(500);
    bench.stop_pclk();
    bench.run_us(30);
    if (!dut->cam_lost)
        fail("camera released during a broken return", bench.now);
    bench.start_pclk();
    restart = bench.now;
    recover = bench.wait_recovered(3000);
    std::printf("capture-test: recovered %.1f us after a return with a 30 us gap, lost count %u\n",
                recover, dut->cam_lost_count);
    if (recover < 999.0 || recover > 1010.0)
        fail("recovery after a gap took " + std::to_string(recover) + " us", bench.now);
    if (dut->cam_lost_count != 2)
        fail("lost count is not 2", bench.now);
    bench.run_frames(3);

    // Half-rate pixel clock with half-length lines
    bench.pclk_half = 13468;
    bench.line_total = kWidth < 1280 ? 400 : 1650;
    bench.run_frames(3);
    std::printf("capture-test: measured pixel clock %u kHz at half rate\n", dut->cam_rate_khz);
    if (dut->cam_rate_khz < 37122 || dut->cam_rate_khz > 37128)
        fail("half-rate clock measured as " + std::to_string(dut->cam_rate_khz) + " kHz", bench.now);
    bench.pclk_half = 6734;
    bench.line_total = kWidth < 1280 ? 400 : 3300;

    // Core reset alone in mid-frame
    bench.run_frames(1);
    bench.run_us(400);
    bench.core_request = true;
    bench.run_us(0.1);
    bench.core_request = false;
    bench.run_us(1.0);
    bench.expect_drained("core reset");
    recover = bench.wait_recovered(3000);
    std::printf("capture-test: core reset, clock accepted again after %.1f us\n", recover);
    good_before = bench.frames_good;
    bench.run_frames(3);
    if (bench.frames_good - good_before < 2)
        fail("frames did not resume after a core reset", bench.now);

    // Pixel domain reset alone in mid-frame
    bench.run_us(400);
    bench.pixel_request = true;
    bench.run_us(0.1);
    bench.pixel_request = false;
    bench.run_us(1.0);
    bench.expect_drained("pixel reset");
    if (dut->cam_lost)
        fail("a pixel reset flagged the camera lost", bench.now);
    good_before = bench.frames_good;
    bench.run_frames(3);
    if (bench.frames_good - good_before < 2)
        fail("frames did not resume after a pixel reset", bench.now);

    bench.run_to_blanking();
    if (!bench.expected.empty())
        fail(std::to_string(bench.expected.size()) + " expected words left at the end", bench.now);

    std::printf("capture-test: good %d bad %d, %llu words checked, %d failure(s)\n", bench.frames_good,
                bench.frames_bad, static_cast<unsigned long long>(bench.received), failures);
    std::printf("capture-test: %s\n", failures ? "FAILED" : "passed");
    return failures ? 1 : 0;
}
