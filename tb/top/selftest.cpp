// Harness self-test
#include <algorithm>
#include <cstdio>
#include <cstring>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "bench.h"
#include "svdpi.h"

namespace tb {

// Every comparison is driven once with what the model expects and once with one value changed.
// A comparison passes the self-test when the first adds no failure and the second adds one.
bool Bench::self_test() {
    int failures = 0;
    now_ = 1000000000;

    auto trial = [&](const std::string& check, const std::function<void()>& good, const std::function<void()>& bad) {
        Checks saved;
        std::swap(saved, checks_);
        checks_.set_quiet(true);
        good();
        bool good_clean = !checks_.failed(check);
        Checks fresh;
        std::swap(fresh, checks_);
        checks_.set_quiet(true);
        bad();
        bool bad_caught = checks_.failed(check);
        std::string message = checks_.first_message(check);
        std::swap(saved, checks_);
        bool ok = good_clean && bad_caught;
        std::printf("tb: self-test %-20s correct input %s, corrupted input %s%s\n", check.c_str(),
                    good_clean ? "passed" : "FAILED", bad_caught ? "caught: " : "NOT CAUGHT", message.c_str());
        if (!ok)
            failures++;
    };

    // One good frame of camera 0 with capture number 5
    queue_frames(0, {0}, FrameExpect::kGood);
    FrameRecord& frame = cameras_[0].frames[0];
    frame.number = 5;
    frame.start_ps = 1;
    cameras_[0].number_to_ordinal[5] = 0;
    const Expected& e = reference_.get(0, frame.source, frame.table);

    // Octave cells
    const pdet::CellImage& cells = e.pyramid.cells[4];
    uint8_t cell[10];
    for (int ch = 0; ch < 10; ch++)
        cell[ch] = cells.at(3, 2, ch);
    trial("octave cells", [&] { on_octave_cell(0, 5, 4, 2, 3, cell); },
          [&] {
              uint8_t wrong[10];
              std::memcpy(wrong, cell, 10);
              wrong[7] ^= 0x10;
              on_octave_cell(0, 5, 4, 2, 3, wrong);
          });

    // Window scores
    const pdet::WindowResult& w = e.windows[e.windows.size() / 3];
    trial("window scores", [&] { on_window_report(0, 5, w.scale, w.row, w.col, w.score, w.exit_tree); },
          [&] { on_window_report(0, 5, w.scale, w.row, w.col, w.score, w.exit_tree == 0 ? 1 : w.exit_tree - 1); });

    // Candidates: a window that passed, and one that exited
    const pdet::WindowResult* passed = nullptr;
    const pdet::WindowResult* exited = nullptr;
    for (const pdet::WindowResult& r : e.windows) {
        if (r.exit_tree == pdet::kTrees && r.score >= reference_.threshold(0) && !passed)
            passed = &r;
        if (r.exit_tree < pdet::kTrees && !exited)
            exited = &r;
    }
    if (passed && exited) {
        int32_t clamped = std::max(-(1 << 23), std::min((1 << 23) - 1, passed->score));
        trial("candidates", [&] { on_candidate(0, 5, passed->scale, passed->row, passed->col, clamped); },
              [&] { on_candidate(0, 5, exited->scale, exited->row, exited->col, exited->score); });
    } else {
        std::printf("tb: self-test candidates           FAILED, the first frame has no candidate to offer\n");
        failures++;
    }

    // Published list
    auto publish = [&](bool corrupt) {
        for (size_t i = 0; i < e.list.boxes.size(); i++) {
            std::array<uint8_t, 12> bytes = pdet::pack_box(e.list.boxes[i]);
            if (corrupt && i == 0)
                bytes[2] ^= 1;
            on_list_box(0, static_cast<int>(i), bytes.data());
        }
        on_list_publish(0, 5, 0, e.list.candidate_overflow, e.list.box_limit, e.list.candidates,
                        static_cast<int>(e.list.boxes.size()) + (corrupt && e.list.boxes.empty() ? 1 : 0));
    };
    trial("published lists", [&] { publish(false); }, [&] { publish(true); });

    // Mailbox list as read over SPI
    auto mailbox = [&](bool corrupt) {
        std::vector<std::array<uint8_t, 12>> boxes;
        for (const pdet::Box& box : e.list.boxes)
            boxes.push_back(pdet::pack_box(box));
        int candidates = e.list.candidates + (corrupt ? 1 : 0);
        compare_list(0, frame, "mailbox lists", 0, e.list.candidate_overflow, e.list.box_limit, candidates, boxes);
    };
    trial("mailbox lists", [&] { mailbox(false); }, [&] { mailbox(true); });

    // Unread list: retired while one read held the mailbox throughout, then with no read at all
    bool had_list_tap = has_tap("LIST");
    taps_.insert("LIST");
    auto selects = cameras_[0].mailbox_selects;
    auto unread = [&](bool held) {
        FrameRecord listed = frame;
        listed.publish_status = 0;
        listed.publish_ps = now_;
        listed.retired_ps = now_ + 500000000;
        cameras_[0].mailbox_selects.clear();
        if (held)
            cameras_[0].mailbox_selects.emplace_back(now_ - 1000000, now_ + 600000000);
        check_unread_list(0, listed, "camera 0 sensor frame 0");
    };
    trial("mailbox lists", [&] { unread(true); }, [&] { unread(false); });
    cameras_[0].mailbox_selects = selects;

    // Readable time: retired one and a half frame periods after its publish, then half a period
    auto readable = [&](double periods) {
        FrameRecord listed = frame;
        listed.publish_status = 0;
        listed.publish_ps = now_;
        listed.retired_ps = now_ + static_cast<uint64_t>(periods * frame_period_ps());
        check_readable_time(listed, "camera 0 sensor frame 0");
    };
    trial("mailbox lists", [&] { readable(1.5); }, [&] { readable(0.5); });
    if (!had_list_tap)
        taps_.erase("LIST");

    // Windows on 2-bit frame ports: frame 5 as 1, then as 2
    auto port_bits = frame_bits_;
    frame_bits_["win_frame"] = 2;
    frame_bits_["done_frame"] = 2;
    auto window = [&](int value) {
        on_window_start(0, port_frame(0, value, "win_frame"), w.scale, w.row, w.col);
        on_window_done(0, port_frame(0, value, "done_frame"));
    };
    trial("windows", [&] { window(5 & 3); }, [&] { window(6 & 3); });
    frame_bits_ = port_bits;

    // End of a frame in the capture stream
    trial("capture", [&] { on_capture_word(0, 2, 5); }, [&] { on_capture_word(0, 3, 5); });

    // List latency: the good case publishes at once, the bad one two frame periods late
    trial("list latency",
          [&] {
              frame.last_line_ps = now_;
              publish(false);
          },
          [&] {
              now_ += static_cast<uint64_t>(2 * frame_period_ps());
              publish(false);
          });

    // Frame close status
    trial("frame close", [&] { on_close(0, 0, 5, 0); }, [&] { on_close(0, 0, 5, 1); });

    // Pyramid in SDRAM, written as the memory map places it
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    auto write_pyramid = [&](bool corrupt) {
        int buffer = 2 * 0 + (5 & 1);
        for (int k = 0; k < pdet::kScales; k++) {
            const pdet::CellImage& c = e.pyramid.cells[k];
            size_t row_bytes = static_cast<size_t>(c.width) * 10;
            for (int r = 0; r < c.height; r++) {
                uint32_t base = static_cast<uint32_t>(buffer) << 21 | static_cast<uint32_t>(k) << 17 |
                                static_cast<uint32_t>(r >> 2) << 11 | static_cast<uint32_t>(r & 3) << 9;
                for (size_t word = 0; word * 8 < row_bytes; word++) {
                    uint64_t value = 0;
                    for (size_t b = 0; b < 8; b++) {
                        size_t n = word * 8 + b;
                        if (n < row_bytes)
                            value |= static_cast<uint64_t>(c.data[static_cast<size_t>(r) * row_bytes + n]) << (8 * b);
                    }
                    if (corrupt && k == 7 && r == 3 && word == 2)
                        value ^= 1ull << 44;
                    tb_sdram_write(static_cast<int>(base + word), static_cast<long long>(value));
                }
            }
        }
    };
    trial("pyramid cells",
          [&] {
              write_pyramid(false);
              compare_pyramid(0, 5, 0);
          },
          [&] {
              write_pyramid(true);
              compare_pyramid(0, 5, 0);
          });

    // Output video: the frame as the model draws the list, then with one pixel changed
    auto video = [&](bool corrupt) {
        pdet::Frame drawn = reference_.frames(0)[static_cast<size_t>(frame.source)];
        pdet::draw_boxes(e.list, cameras_[0].color, &drawn);
        OutputFrame out;
        out.ordinal = 0;
        out.lines = timing_.height;
        for (size_t i = 0; i < drawn.y.size(); i++)
            out.pixels.push_back(static_cast<uint16_t>(drawn.y[i] << 8 | drawn.c[i]));
        if (corrupt)
            out.pixels[out.pixels.size() / 2] ^= 0x0100;
        frame.publish_status = 0;
        DrawnReport report;
        report.valid = true;
        report.list_frame = 5;
        report.output_frame = 6;
        cameras_[0].drawn[0] = report;
        video_[0].frames().push_back(out);
        compare_video(0);
    };
    trial("output video pixels", [&] { video(false); }, [&] { video(true); });

    // A camera reset in mid-frame: boxes above the reset line only, then boxes on every line
    auto cleared = [&](bool corrupt) {
        if (e.list.boxes.empty()) {
            checks_.fail("output video pixels", "the model's list of the self-test frame has no box");
            return;
        }
        const pdet::Box& box = e.list.boxes[0];
        int line = std::max(1, std::min(timing_.height - 1, box.y + box.h / 2));
        const pdet::Frame& plain = reference_.frames(0)[static_cast<size_t>(frame.source)];
        pdet::Frame drawn = plain;
        pdet::draw_boxes(e.list, cameras_[0].color, &drawn);
        OutputFrame out;
        out.ordinal = 0;
        out.lines = timing_.height;
        out.list_cleared = line;
        size_t boundary = corrupt ? drawn.y.size() : static_cast<size_t>(line) * static_cast<size_t>(timing_.width);
        for (size_t i = 0; i < drawn.y.size(); i++) {
            const pdet::Frame& source = i < boundary ? drawn : plain;
            out.pixels.push_back(static_cast<uint16_t>(source.y[i] << 8 | source.c[i]));
        }
        frame.publish_status = 0;
        DrawnReport report;
        report.valid = true;
        report.list_frame = 5;
        report.output_frame = 6;
        cameras_[0].drawn[0] = report;
        video_[0].frames().push_back(out);
        compare_video(0);
    };
    trial("output video pixels", [&] { cleared(false); }, [&] { cleared(true); });

    // Age of the drawn list: one frame, then three
    auto age = [&](int output_frame) {
        pdet::Frame drawn = reference_.frames(0)[static_cast<size_t>(frame.source)];
        pdet::draw_boxes(e.list, cameras_[0].color, &drawn);
        OutputFrame out;
        out.ordinal = 0;
        out.lines = timing_.height;
        for (size_t i = 0; i < drawn.y.size(); i++)
            out.pixels.push_back(static_cast<uint16_t>(drawn.y[i] << 8 | drawn.c[i]));
        DrawnReport report;
        report.valid = true;
        report.list_frame = 5;
        report.output_frame = output_frame;
        cameras_[0].drawn[0] = report;
        video_[0].frames().push_back(out);
        compare_video(0);
    };
    trial("drawn list age", [&] { age(6); }, [&] { age(8); });

    // Video sync: a copy of the input four clocks late, then one with a short DE
    auto sync = [&](bool corrupt) {
        VideoChecker checker;
        checker.configure(0, timing_);
        std::vector<SensorPins> inputs;
        Sensor sensor;
        sensor.configure(0, timing_, &reference_.frames(0));
        sensor.queue({0, 1});
        for (long i = 0; i < 2L * timing_.line_total * timing_.frame_lines; i++) {
            sensor.tick(static_cast<uint64_t>(i));
            inputs.push_back(sensor.pins());
            checker.input_edge(sensor.pins(), sensor.frames_started() - 1, static_cast<uint64_t>(i));
            SensorPins out = i >= 4 ? inputs[static_cast<size_t>(i - 4)] : SensorPins{};
            if (corrupt && i == static_cast<long>(timing_.line_total) * (timing_.frame_lines + 40) + timing_.h_active + 7)
                out.de = !out.de;
            checker.output_edge(out, static_cast<uint64_t>(i));
        }
        if (!checker.delay_known() || checker.delay_clocks() != 4)
            checks_.fail("output video sync", "delay not found as 4 clocks");
        else if (checker.mismatches())
            checks_.fail("output video sync", checker.messages().empty() ? "mismatch" : checker.messages()[0]);
        else
            checks_.pass("output video sync");
    };
    trial("output video sync", [&] { sync(false); }, [&] { sync(true); });

    // A partial frame of camera 1: the model's list on the windows it reported, then with one box moved
    queue_frames(1, {0}, FrameExpect::kPartial);
    FrameRecord& part = cameras_[1].frames[0];
    part.number = 9;
    part.start_ps = 1;
    cameras_[1].number_to_ordinal[9] = 0;
    part.reported.assign(static_cast<size_t>(reference_.total_windows()), 0);
    for (size_t i = 0; i < part.reported.size(); i++)
        part.reported[i] = i % 3 != 0;
    const pdet::DetectionList& partial = partial_expected(1, part).list;
    auto publish_partial = [&](bool corrupt) {
        for (size_t i = 0; i < partial.boxes.size(); i++) {
            std::array<uint8_t, 12> bytes = pdet::pack_box(partial.boxes[i]);
            if (corrupt && i == 0)
                bytes[2] ^= 1;
            on_list_box(1, static_cast<int>(i), bytes.data());
        }
        int candidates = partial.candidates + (corrupt && partial.boxes.empty() ? 1 : 0);
        on_list_publish(1, 9, 1, partial.candidate_overflow, partial.box_limit, candidates,
                        static_cast<int>(partial.boxes.size()));
    };
    trial("published lists", [&] { publish_partial(false); }, [&] { publish_partial(true); });
    trial("frame close", [&] { on_close(1, 1, 9, 1); }, [&] { on_close(1, 1, 9, 0); });

    if (failures)
        checks_.fail("harness self-test", std::to_string(failures) + " comparisons did not behave");
    else
        checks_.pass("harness self-test");
    return failures == 0;
}

}  // namespace tb
