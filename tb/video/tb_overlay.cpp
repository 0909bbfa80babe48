// Overlay testbench against the reference model's draw_boxes
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Voverlay_unit.h"
#include "pdet/model.h"
#include "verilated.h"

namespace {

constexpr uint64_t kCoreHalf = 5556;  // ps, 90 MHz
constexpr int kBlankLines = 10;

int failures = 0;

void fail(const std::string& what, double us) {
    if (failures < 25)
        std::printf("video-test: FAIL at %.2f us: %s\n", us, what.c_str());
    ++failures;
}

uint16_t pattern(int seq, int line, int col) {
    uint32_t h = static_cast<uint32_t>(seq) * 2246822519u ^ static_cast<uint32_t>(line) * 3266489917u ^
                 static_cast<uint32_t>(col) * 668265263u;
    h ^= h >> 15;
    h *= 0x2c1b3c6du;
    h ^= h >> 12;
    return static_cast<uint16_t>(h);
}

struct ListPlan {
    uint16_t frame = 0;
    int status = 0;
    std::vector<pdet::Box> boxes;
};

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Voverlay_unit> dut;
    pdet::Geometry geometry;
    int width;
    int height;
    std::mt19937 rng{2024};

    uint64_t now = 0;
    uint64_t pclk_half = 6734;
    uint64_t next_pclk;
    uint64_t next_core;
    bool pclk_level = false;
    bool core_level = false;

    // Sensor timing
    int line_total = IMAGE_WIDTH < 1280 ? 1100 : 3300;
    int line = 0;
    int col = 0;
    int seq = 0;
    uint16_t frame_number = 0;
    bool last_vsync = false;

    // Settings the core holds
    bool detect_enable = true;
    bool overlay_enable = true;
    std::array<uint8_t, 3> color{63, 102, 240};

    // What the harness expects the overlay to hold
    bool latest_valid = false;
    ListPlan latest;
    bool pixel_in_reset = false;

    // Expected frame under output
    bool compare = false;
    bool compare_next = true;
    pdet::Frame expected;
    struct Drive { int data, hsync, vsync, de, seq, line, col; };
    std::deque<Drive> history;
    int frames_checked = 0;
    int pixels_drawn = 0;
    int late_events = 0;

    // Drawn-list reports
    struct Report { bool valid; uint16_t list_frame; uint16_t output_frame; };
    std::deque<Report> reports_expected;
    int reports_checked = 0;

    // Core-side work, one box per cycle
    std::deque<std::function<void()>> core_tasks;

    Bench()
        : context(new VerilatedContext), dut(new Voverlay_unit(context.get())),
          geometry(pdet::Geometry::make(IMAGE_WIDTH, IMAGE_HEIGHT)) {
        width = geometry.width;
        height = geometry.height;
        dut->pclk = 0;
        dut->clk = 0;
        dut->camera_rst = 1;
        dut->camera_pclk_rst = 1;
        dut->detect_enable = 1;
        dut->overlay_enable = 1;
        dut->overlay_color = pack_color();
        dut->eval();
        next_pclk = pclk_half;
        next_core = kCoreHalf;
    }

    uint32_t pack_color() const { return (color[0] << 16) | (color[1] << 8) | color[2]; }

    double us() const { return now / 1e6; }

    int frame_lines() const { return height + kBlankLines; }

    // Start of a frame's output: decide what must be drawn on it
    void frame_begins() {
        uint16_t age = static_cast<uint16_t>(frame_number - latest.frame);
        bool draw = !pixel_in_reset && overlay_enable && latest_valid && age >= 1 && age <= 2;
        expected.width = width;
        expected.height = height;
        expected.y.assign(static_cast<size_t>(width) * height, 0);
        expected.c.assign(static_cast<size_t>(width) * height, 0);
        int next_seq = seq + 1;
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x) {
                uint16_t p = pattern(next_seq, y, x);
                expected.y[static_cast<size_t>(y) * width + x] = p >> 8;
                expected.c[static_cast<size_t>(y) * width + x] = p & 0xff;
            }
        if (draw) {
            pdet::DetectionList list;
            list.frame = latest.frame;
            list.boxes = latest.boxes;
            pdet::draw_boxes(list, color, &expected);
        }
        if (!pixel_in_reset)
            reports_expected.push_back({draw, latest.frame, frame_number});
        compare = compare_next && !pixel_in_reset;
    }

    void drive_sensor() {
        bool de = line < height && col < width;
        bool hsync = col >= width + 20 && col < width + 60;
        int v = line - height;
        bool vsync = v >= 3 && v < 6;
        if (vsync && !last_vsync)
            frame_begins();
        if (!vsync && last_vsync)
            ++frame_number;
        last_vsync = vsync;
        int data = de ? pattern(seq, line, col) : 0x1080;
        history.push_back({data, hsync, vsync, de, seq, line, col});
        dut->sensor_data = data;
        dut->sensor_hsync = hsync;
        dut->sensor_vsync = vsync;
        dut->sensor_de = de;
        dut->frame_number = frame_number;
        if (++col == line_total) {
            col = 0;
            if (++line == frame_lines()) {
                line = 0;
                ++seq;
            }
        }
    }

    void check_output() {
        if (history.size() < 3)
            return;
        Drive in = history.front();
        history.pop_front();
        int out_data = dut->video_data;
        if (dut->video_de != in.de || dut->video_hsync != in.hsync || dut->video_vsync != in.vsync) {
            if (!pixel_in_reset && compare)
                fail("sync or DE changed at line " + std::to_string(in.line) + " column " +
                         std::to_string(in.col), us());
            return;
        }
        if (!compare || !in.de || in.line >= height)
            return;
        size_t i = static_cast<size_t>(in.line) * width + in.col;
        int want = (expected.y[i] << 8) | expected.c[i];
        if (want != in.data)
            ++pixels_drawn;
        if (out_data != want) {
            char text[160];
            std::snprintf(text, sizeof text, "pixel (%d, %d) of frame %u is %04x, expected %04x (input %04x)",
                          in.col, in.line, frame_number, out_data, want, in.data);
            fail(text, us());
        }
        if (in.line == height - 1 && in.col == width - 1)
            ++frames_checked;
    }

    void pclk_edge() {
        dut->pclk = 1;
        dut->eval();
        check_output();
        drive_sensor();
        dut->eval();
    }

    void core_edge() {
        dut->clk = 1;
        dut->eval();
        if (dut->drawn_update) {
            if (reports_expected.empty()) {
                fail("unexpected drawn-list report", us());
            } else {
                Report r = reports_expected.front();
                reports_expected.pop_front();
                bool same = dut->drawn_valid == r.valid && dut->drawn_output_frame == r.output_frame &&
                            (!r.valid || dut->drawn_list_frame == r.list_frame);
                if (!same) {
                    char text[160];
                    std::snprintf(text, sizeof text,
                                  "report drawn %d list %u output %u, expected drawn %d list %u output %u",
                                  dut->drawn_valid, dut->drawn_list_frame, dut->drawn_output_frame, r.valid,
                                  r.list_frame, r.output_frame);
                    fail(text, us());
                }
                ++reports_checked;
            }
        }
        if (dut->late_event)
            ++late_events;
        dut->list_wr_valid = 0;
        dut->list_publish = 0;
        if (!core_tasks.empty()) {
            core_tasks.front()();
            core_tasks.pop_front();
        }
        dut->detect_enable = detect_enable;
        dut->overlay_enable = overlay_enable;
        dut->overlay_color = pack_color();
        dut->eval();
    }

    void step() {
        uint64_t t = std::min(next_pclk, next_core);
        now = t;
        if (t == next_core) {
            core_level = !core_level;
            if (core_level) {
                core_edge();
            } else {
                dut->clk = 0;
                dut->eval();
            }
            next_core += kCoreHalf;
        }
        if (t == next_pclk) {
            pclk_level = !pclk_level;
            if (pclk_level) {
                pclk_edge();
            } else {
                dut->pclk = 0;
                dut->eval();
            }
            next_pclk += pclk_half;
        }
    }

    void run_to(int frame_seq, int at_line) {
        while (seq < frame_seq || (seq == frame_seq && line < at_line))
            step();
    }

    void run_cycles(int core_cycles) {
        uint64_t end = now + static_cast<uint64_t>(core_cycles) * 2 * kCoreHalf;
        while (now < end)
            step();
    }

    // Write a list through the list port and publish it
    void publish(const ListPlan& plan) {
        for (size_t i = 0; i < plan.boxes.size(); ++i) {
            pdet::Box b = plan.boxes[i];
            core_tasks.push_back([this, b, i]() {
                dut->list_wr_valid = 1;
                dut->list_wr_index = static_cast<uint32_t>(i);
                uint64_t low = (static_cast<uint64_t>(b.x) & 0x7ff) | ((static_cast<uint64_t>(b.y) & 0x7ff) << 16) |
                               ((static_cast<uint64_t>(b.w) & 0x7ff) << 32) |
                               ((static_cast<uint64_t>(b.h) & 0x7ff) << 48);
                uint32_t high = (static_cast<uint32_t>(b.score) & 0xffffff) | ((b.scale & 15) << 24);
                dut->list_wr_box[0] = static_cast<uint32_t>(low);
                dut->list_wr_box[1] = static_cast<uint32_t>(low >> 32);
                dut->list_wr_box[2] = high;
            });
        }
        core_tasks.push_back([this, plan]() {
            dut->list_publish = 1;
            dut->list_pub_frame = plan.frame;
            dut->list_pub_status = static_cast<uint32_t>(plan.status);
            dut->list_pub_boxes = static_cast<uint32_t>(plan.boxes.size());
            uint16_t step = static_cast<uint16_t>(plan.frame - latest.frame);
            bool later = latest_valid && step != 0 && step < 0x8000;
            if (detect_enable && !pixel_in_reset && (plan.status <= 1 || !later)) {
                latest = plan;
                latest_valid = true;
            }
        });
        while (!core_tasks.empty())
            step();
    }

    pdet::Box box_at(int scale, int row, int col) {
        pdet::Candidate c;
        c.scale = scale;
        c.row = row;
        c.col = col;
        c.score = static_cast<int32_t>(rng() % 2000000) - 1000000;
        return pdet::rescale(c, geometry);
    }

    ListPlan random_list(uint16_t frame, int count, int max_scale) {
        ListPlan plan;
        plan.frame = frame;
        for (int i = 0; i < count; ++i) {
            int scale = static_cast<int>(rng() % (max_scale + 1));
            int q = geometry.scales[scale].box_q;
            int rows = std::max(1, (height * 4096 / q) / 4);
            int cols = std::max(1, (width * 4096 / q) / 4);
            plan.boxes.push_back(box_at(scale, static_cast<int>(rng() % rows), static_cast<int>(rng() % cols)));
        }
        return plan;
    }

    void set_detect_enable(bool on) {
        detect_enable = on;
        if (!on)
            latest_valid = false;
        run_cycles(4);
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;
    Voverlay_unit* dut = bench.dut.get();
    std::printf("video-test: geometry %dx%d, line of %d clocks\n", bench.width, bench.height, bench.line_total);

    // Leave reset in mid-frame
    bench.pixel_in_reset = true;
    bench.run_cycles(20);
    dut->camera_rst = 0;
    dut->camera_pclk_rst = 0;
    bench.pixel_in_reset = false;

    // Frame with no list, then a list with a box on row 0
    bench.run_to(2, 100);
    ListPlan first = bench.random_list(1, 8, 9);
    first.boxes.push_back(bench.box_at(0, 0, 3));
    first.boxes.push_back(bench.box_at(2, 0, 30));
    bench.publish(first);
    std::printf("video-test: list of frame %u published with %zu boxes\n", first.frame, first.boxes.size());

    // A new list whose row-0 boxes differ from the old one
    bench.run_to(3, 120);
    ListPlan second = bench.random_list(2, 10, 9);
    second.boxes.push_back(bench.box_at(1, 0, 10));
    second.boxes.push_back(bench.box_at(0, 0, 50));
    bench.publish(second);

    // Two lists in one frame, only the newer may be drawn
    bench.run_to(4, 40);
    bench.publish(bench.random_list(3, 12, 9));
    bench.run_to(4, 200);
    ListPlan newest = bench.random_list(3, 6, 9);
    newest.boxes.push_back(bench.box_at(0, 40, 0));
    bench.publish(newest);

    // No new list: drawn while at most two frames old, then dropped
    bench.run_to(8, 10);
    std::printf("video-test: %d frames checked, %d drawn pixels so far\n", bench.frames_checked,
                bench.pixels_drawn);

    // Overlay disabled, then enabled again with a new color and list
    bench.run_to(8, 50);
    bench.publish(bench.random_list(7, 5, 9));
    bench.overlay_enable = false;
    bench.run_to(9, 50);
    bench.overlay_enable = true;
    bench.color = {200, 30, 90};
    bench.publish(bench.random_list(8, 7, 9));

    // Detection off clears the list and ignores new ones
    bench.run_to(10, 60);
    bench.set_detect_enable(false);
    bench.run_to(11, 60);
    bench.publish(bench.random_list(10, 9, 9));
    bench.set_detect_enable(true);
    bench.run_to(12, 60);
    ListPlan full = bench.random_list(11, 64, 9);
    bench.publish(full);
    std::printf("video-test: 64-box list published\n");
    bench.run_to(14, 0);

    // Camera reset in mid-frame clears everything
    bench.run_to(14, 80);
    bench.compare_next = false;
    bench.compare = false;
    bench.pixel_in_reset = true;
    dut->camera_rst = 1;
    dut->camera_pclk_rst = 1;
    bench.latest_valid = false;
    bench.run_cycles(30);
    dut->camera_rst = 0;
    dut->camera_pclk_rst = 0;
    bench.frame_number = 0;
    bench.pixel_in_reset = false;
    bench.compare_next = true;
    bench.run_to(15, 100);
    bench.publish(bench.random_list(1, 20, 9));
    bench.run_to(17, 0);

    // A list is not drawn on its own frame, a bad list of the next frame keeps it on the frame
    // after, and a dropped list with an earlier frame number empties it
    bench.run_to(17, 40);
    ListPlan kept = bench.random_list(bench.frame_number, 6, 9);
    bench.publish(kept);
    bench.run_to(18, 40);
    ListPlan bad;
    bad.frame = static_cast<uint16_t>(kept.frame + 1);
    bad.status = 2;
    bench.publish(bad);
    bench.run_to(19, 40);
    ListPlan dropped;
    dropped.frame = static_cast<uint16_t>(kept.frame - 1);
    dropped.status = 4;
    bench.publish(dropped);
    bench.run_to(21, 0);
    std::printf("video-test: status lists of frames %u and %u published after the list of frame %u\n", bad.frame,
                dropped.frame, kept.frame);

    // Short lines with a small list still draw every box
    bench.line_total = IMAGE_WIDTH < 1280 ? 400 : 1650;
    bench.run_to(21, 30);
    bench.publish(bench.random_list(3, 4, 4));
    bench.run_to(23, 0);
    int late_before = bench.late_events;
    std::printf("video-test: %d late rows with 400-clock lines and 4 boxes\n", late_before);
    if (late_before != 0)
        fail("late rows with a small list", bench.us());

    // Short lines with 64 full boxes must report late rows. Only a line shorter than the
    // worst-case build shows this, and the product geometry has no such line.
    if (bench.width < 1000) {
        bench.compare_next = false;
        bench.run_to(23, 30);
        ListPlan crowded;
        crowded.frame = 5;
        for (int i = 0; i < 64; ++i)
            crowded.boxes.push_back(bench.box_at(9, 0, 0));
        bench.publish(crowded);
        bench.run_to(25, 0);
        std::printf("video-test: %d late rows with 400-clock lines and 64 boxes on one row\n",
                    bench.late_events - late_before);
        if (bench.late_events == late_before)
            fail("no late row reported for a list that cannot be built in time", bench.us());
    } else {
        std::printf("video-test: late-row case not run, %d-pixel lines are longer than any build\n",
                    bench.width);
    }

    std::printf("video-test: %d frames and %d reports checked, %d drawn pixels, %d failure(s)\n",
                bench.frames_checked, bench.reports_checked, bench.pixels_drawn, failures);
    if (bench.frames_checked < 15)
        fail("only " + std::to_string(bench.frames_checked) + " frames compared", bench.us());
    std::printf("video-test: %s\n", failures ? "FAILED" : "passed");
    return failures ? 1 : 0;
}
