// Top-level test cases
#include "cases.h"

#include <algorithm>
#include <cstdio>

#include "host_map.h"

namespace tb {

namespace {

constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;
constexpr double kCoreHz = 90e6;

// Close timer: one frame period less the 1.37 ms the product keeps for suppression, but never
// under half a frame
uint32_t close_timer(const Bench& b) {
    double period_s = b.frame_period_ps() / 1e12;
    double close_s = std::max(period_s - 1.37e-3, period_s / 2);
    return static_cast<uint32_t>(close_s * kCoreHz);
}

// Reset, host port, table and settings with the sensors stopped, then start both pixel clocks.
// The table goes over SPI, or through the table port of the engines where the case does not test
// the host's table path, which saves 49 ms of simulated time.
enum class Load { kNone, kSpi, kPort };

bool bring_up(Bench& b, Load load) {
    const std::string& how = b.options().table_load;
    if (load != Load::kNone && !how.empty())
        load = how == "spi" ? Load::kSpi : how == "none" ? Load::kNone : Load::kPort;
    b.start_reference();
    b.host_reset(true);
    b.run_for(2 * kUs);
    b.host_reset(false);
    if (!b.wait_for_host(2 * kMs))
        return false;
    if (load == Load::kSpi && !b.load_table(0))
        return false;
    if (load == Load::kPort && !b.load_table_port(0))
        return false;
    if (!b.configure_detection(close_timer(b)))
        return false;
    b.start_camera_clock(0);
    b.run_for(static_cast<uint64_t>(b.options().camera_phase_ns[1] * 1e3));
    b.start_camera_clock(1);
    return b.wait_cameras_ready(4 * kMs);
}

bool header_due(Bench& b) {
    for (int c = 0; c < 2; c++) {
        auto& requests = b.camera(c).header_requests;
        if (!requests.empty() && requests.front().first <= b.now())
            return true;
        if (!b.video(c).frames().empty())
            return true;
    }
    return false;
}

// Serve the host port until every frame with an expectation is settled. The extra action runs
// between services and may use the host port too.
void run_stream(Bench& b, const std::function<void()>& extra = {}) {
    uint64_t last_report = b.now();
    while (!b.out_of_time()) {
        b.run_until([&] { return b.irq() || header_due(b) || b.out_of_time() || b.now() >= last_report + kMs; },
                    UINT64_MAX / 2, "", "");
        b.service();
        if (extra)
            extra();
        if (b.now() >= last_report + kMs) {
            last_report = b.now();
            char text[120];
            std::snprintf(text, sizeof text, "camera 0 sent %d frames, camera 1 sent %d",
                          b.sensor(0).frames_started(), b.sensor(1).frames_started());
            b.progress(text);
        }
        // Stop early when no list at all has come out three frame periods after the first frame
        uint64_t first_line = std::max(b.camera(0).frames.empty() ? 0 : b.camera(0).frames[0].last_line_ps,
                                       b.camera(1).frames.empty() ? 0 : b.camera(1).frames[0].last_line_ps);
        bool any_list = false;
        for (int c = 0; c < 2; c++)
            for (const FrameRecord& f : b.camera(c).frames)
                any_list = any_list || f.publish_status >= 0 || f.mailbox_status >= 0;
        if (!any_list && first_line > 0 && b.now() > first_line + static_cast<uint64_t>(3 * b.frame_period_ps())) {
            b.checks().fail("run", "no list was published within three frame periods of the first frame");
            return;
        }

        if (b.frames_settled()) {
            // Let the output frames that carry the last lists pass
            b.run_for(static_cast<uint64_t>(b.frame_period_ps()));
            b.service();
            break;
        }
    }
    if (b.out_of_time())
        b.checks().fail("run", "simulated time limit reached before every frame settled");
}

void expect_common(Bench& b) {
    for (const char* name : {"host port", "register access", "camera status", "frame numbering", "octave cells",
                             "pyramid cells", "windows", "window scores", "window coverage", "candidates",
                             "frame close", "published lists", "mailbox lists", "list latency", "drawn list report",
                             "drawn list age", "output video sync", "video delay", "output video pixels"})
        b.checks().expect(name);
}

bool smoke(Bench& b) {
    expect_common(b);
    b.checks().expect("table load");
    if (!bring_up(b, b.options().case_name == "full" ? Load::kSpi : Load::kPort))
        return false;
    int frames = b.options().frames;
    std::vector<int> scored;
    for (int i = 0; i < frames; i++)
        scored.push_back(i % static_cast<int>(b.reference().frames(0).size()));
    b.queue_frames(0, scored, FrameExpect::kGood);
    b.queue_frames(0, {0, 1}, FrameExpect::kAny);
    b.queue_frames(1, scored, FrameExpect::kGood);
    b.queue_frames(1, {0, 1}, FrameExpect::kAny);
    b.progress("sensors streaming");
    run_stream(b);

    // The full-size run measures the fetch rate that the budget needs (650 million a second)
    if (b.options().case_name == "full") {
        b.checks().expect("fetch rate");
        if (b.fetch_rate() < 650e6)
            b.checks().fail("fetch rate", std::to_string(b.fetch_rate() / 1e6) + " million fetches a second while busy");
        else
            b.checks().pass("fetch rate");
    }
    return true;
}

bool stalls(Bench& b) {
    expect_common(b);
    b.checks().expect("table load");
    b.checks().expect("refresh pressure");
    if (!bring_up(b, Load::kPort))
        return false;
    int frames = b.options().frames;
    std::vector<int> scored;
    for (int i = 0; i < frames; i++)
        scored.push_back(i % static_cast<int>(b.reference().frames(0).size()));
    b.queue_frames(0, scored, FrameExpect::kGood);
    b.queue_frames(0, {0, 1}, FrameExpect::kAny);
    b.queue_frames(1, scored, FrameExpect::kGood);
    b.queue_frames(1, {0, 1}, FrameExpect::kAny);

    // Extra refreshes at random times, from 0.3 to 4 us apart
    std::uniform_int_distribution<uint64_t> refresh_gap(300000, 4000000);
    std::function<void()> kick = [&b, &kick, refresh_gap]() mutable {
        if (b.refresh_kick())
            b.checks().pass("refresh pressure");
        else if (!b.checks().failed("refresh pressure"))
            b.checks().fail("refresh pressure", "no refresh counter of sdram_controller to advance");
        b.at(b.now() + refresh_gap(b.random()), kick);
    };
    b.at(b.now() + refresh_gap(b.random()), kick);

    // Mailbox reads at 400 kHz that hold a camera's front buffer for about 400 us while lists
    // are published
    std::uniform_int_distribution<uint64_t> hog_gap(200 * kUs, 900 * kUs);
    uint64_t next_hog = b.now() + hog_gap(b.random());
    int hogs = 0;
    b.progress("sensors streaming with refresh pressure and mailbox holds");
    run_stream(b, [&] {
        if (b.now() < next_hog)
            return;
        SpiTiming slow;
        slow.half_ps = 1250000;
        b.set_spi_timing(slow);
        int camera = static_cast<int>(b.random()() & 1);
        b.read_reg(static_cast<uint16_t>(host::kMailbox * (camera + 1)), host::kHeaderBytes);
        b.set_spi_timing(SpiTiming{});
        hogs++;
        next_hog = b.now() + hog_gap(b.random());
    });
    b.progress(std::to_string(hogs) + " slow mailbox reads made");
    return true;
}

bool faults(Bench& b) {
    expect_common(b);
    b.checks().expect("table load");
    b.checks().expect("capture");
    b.checks().expect("lost camera");
    if (!bring_up(b, Load::kPort))
        return false;

    // Camera 0: a short frame, a line without HSYNC and a frame without VSYNC, each followed by
    // normal frames. Its frames 1 and 2 stay good, so its tail of frame 1 shares the engines with
    // camera 1's and keeps camera 1's frame 1 in flight into the active lines of frame 2.
    b.queue_frames(0, {0, 1, 0, 1, 0, 1, 0, 1, 0}, FrameExpect::kGood);
    b.expect_frame(0, 3, FrameExpect::kBad);
    b.expect_frame(0, 5, FrameExpect::kBad);
    b.expect_frame(0, 7, FrameExpect::kBad);
    b.add_fault(0, {3, SensorFault::kShortFrame, 0, 3});
    b.add_fault(0, {5, SensorFault::kMissingHsync, 40, 0});
    b.add_fault(0, {7, SensorFault::kMissingVsync, 0, 0});

    // Camera 1: its cable is cut early in frame 2 while frame 1 is still being scored, for 2 ms,
    // then a short line and a long line after it has recovered
    b.queue_frames(1, {0, 1, 0, 1, 0, 1, 0, 1, 0}, FrameExpect::kGood);
    b.expect_frame(1, 2, FrameExpect::kLost);
    b.expect_frame(1, 3, FrameExpect::kAny);
    b.expect_frame(1, 5, FrameExpect::kBad);
    b.expect_frame(1, 7, FrameExpect::kBad);
    b.add_fault(1, {5, SensorFault::kShortLine, 100, 6});
    b.add_fault(1, {7, SensorFault::kLongLine, 17, 2});

    uint64_t cut_at = 0;
    uint64_t flagged_at = 0;
    uint64_t cut_length = 2 * kMs;
    uint64_t tail_in_flight = 0;
    std::function<void()> watch_cut = [&]() {
        // Wait for frame 2 to start, then for its first active line
        const SensorTiming& t = b.timing();
        uint64_t line_ps = static_cast<uint64_t>(t.line_total * 1e12 / 74.25e6);
        bool started = b.sensor(1).frames_started() >= 3 && b.camera(1).frames[2].start_ps > 0;
        if (!started) {
            b.at(b.now() + 2 * kUs, watch_cut);
            return;
        }
        uint64_t active = b.camera(1).frames[2].start_ps + static_cast<uint64_t>(t.v_active - t.vsync_lines) * line_ps;
        if (b.now() < active) {
            b.at(active, watch_cut);
            return;
        }

        // Cut at the first microsecond at which frame 1 has a window in the engines, or after 20
        // lines at the latest. The count comes from the window taps, so the cut is measured.
        const FrameRecord& previous = b.camera(1).frames[1];
        tail_in_flight = previous.windows_started - previous.windows_done;
        if (!tail_in_flight && b.now() < active + 20 * line_ps) {
            b.at(b.now() + kUs, watch_cut);
            return;
        }
        cut_at = b.now();
        b.camera_clock(1).stop_pin(cut_at, cut_length);
        b.video(1).excuse_until(cut_at + cut_length + 3 * kMs);
        char text[160];
        std::snprintf(text, sizeof text, "camera 1 clock cut for 2 ms at line %.1f of frame 2, frame 1 has %d windows in flight",
                      static_cast<double>(cut_at - b.camera(1).frames[2].start_ps) / line_ps + t.vsync_lines,
                      static_cast<int>(tail_in_flight));
        b.progress(text);
    };
    b.at(b.now(), watch_cut);

    b.progress("sensors streaming with faults");
    run_stream(b, [&] {
        if (cut_at && !flagged_at) {
            uint8_t status = b.read_reg(host::kCamera + 0x40 + host::kCameraStatus, 1)[0];
            if (status & 1) {
                flagged_at = b.now();
                b.progress("camera 1 flagged lost " + std::to_string((flagged_at - cut_at) / 1000000) +
                           " us after the cut");
            }
        }
    });

    const FrameRecord& previous = b.camera(1).frames[1];
    if (cut_at && previous.close_ps > cut_at)
        b.progress("camera 1 frame 1 closed " + std::to_string((previous.close_ps - cut_at) / kUs) + " us after the cut");
    if (!b.has_tap("WINDOWS"))
        b.checks().fail("lost camera", "cannot tell whether frame 1 was still scored at the cut (no window taps)");
    else if (!tail_in_flight)
        b.checks().fail("lost camera", "frame 1 of camera 1 had no window in flight when its clock was cut");
    else
        b.checks().pass("lost camera");
    if (!cut_at)
        b.checks().fail("lost camera", "the clock was never cut");
    else if (!flagged_at || static_cast<double>(flagged_at - cut_at) > 2 * b.frame_period_ps())
        b.checks().fail("lost camera", "camera 1 was not flagged lost within two frames of the cut");
    else
        b.checks().pass("lost camera");
    return true;
}

bool resets(Bench& b) {
    expect_common(b);
    b.checks().expect("table load");
    b.checks().expect("reset access");
    b.checks().expect("reset isolation");
    if (!bring_up(b, Load::kPort))
        return false;
    std::vector<int> stream{0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0};
    b.queue_frames(0, stream, FrameExpect::kGood);
    b.queue_frames(1, stream, FrameExpect::kGood);

    // One domain at a time, in the middle of frame 1, 3, 5 and 7: cam0, cam1, sdram, core
    static const char* const kDomains[] = {"core", "sdram", "cam0", "cam1"};
    struct Plan {
        int domain;
        int ordinal;
    };
    std::vector<Plan> plans{{2, 1}, {3, 3}, {1, 5}, {0, 7}};
    for (const Plan& plan : plans) {
        for (int c = 0; c < 2; c++) {
            bool hit = plan.domain <= 1 || c == (plan.domain == 2 ? 0 : 1);
            if (!hit)
                continue;
            b.expect_frame(c, plan.ordinal, FrameExpect::kAny);
            if (plan.domain == 0)
                b.expect_frame(c, plan.ordinal + 1, FrameExpect::kAny);
        }
    }

    size_t next_plan = 0;
    bool reconfigure = false;
    run_stream(b, [&] {
        if (reconfigure) {
            reconfigure = false;
            b.configure_detection(close_timer(b));
        }
        if (next_plan >= plans.size())
            return;
        const Plan& plan = plans[next_plan];
        int c = plan.domain == 3 ? 1 : 0;
        if (b.sensor(c).frames_started() <= plan.ordinal)
            return;
        const FrameRecord& frame = b.camera(c).frames[static_cast<size_t>(plan.ordinal)];
        if (b.now() < frame.start_ps + static_cast<uint64_t>(b.frame_period_ps() / 2))
            return;
        int domain = plan.domain;

        // Reset a camera only after the header read of its output frame. The reset clears the
        // overlay's list and the drawn-list report, and the lines output before it carry the list
        // that the header names.
        if ((domain == 2 || domain == 3) && !b.camera(c).drawn.count(plan.ordinal))
            return;
        next_plan++;

        // The video of a camera whose own logic is reset is low until its next frame, and after
        // a core reset both cameras wait 1 ms for their clock monitors first
        uint64_t period = static_cast<uint64_t>(b.frame_period_ps());
        uint64_t next_frame = frame.start_ps + period;
        if (domain == 2)
            b.video(0).excuse_until(next_frame);
        if (domain == 3)
            b.video(1).excuse_until(next_frame);
        if (domain == 0) {
            b.video(0).excuse_until(b.now() + 1200 * kUs + period);
            b.video(1).excuse_until(b.now() + 1200 * kUs + period);
        }
        // An SDRAM reset closes every open frame of both cameras as bad, the one being captured
        // and any earlier one not yet closed
        if (domain == 1) {
            for (int camera = 0; camera < 2; camera++) {
                int capturing = b.sensor(camera).frames_started() - 1;
                for (int o = 0; o <= capturing; o++) {
                    FrameRecord& open = b.camera(camera).frames[static_cast<size_t>(o)];
                    bool closed = b.has_tap("CLOSE") ? open.close_status >= 0 : open.publish_status >= 0;
                    if (!closed && open.expect != FrameExpect::kAny)
                        b.expect_frame(camera, o, FrameExpect::kBad);
                }
                b.expect_frame(camera, capturing, FrameExpect::kBad);
            }
        }
        b.progress(std::string("resetting the ") + kDomains[domain] + " domain alone" +
                   (domain == 0 ? " for 2 us" : " through RESET_REQUEST"));
        bool released = false;
        b.on_reset_release(domain, [&b, domain, &reconfigure, &released] {
            released = true;
            b.progress(std::string(kDomains[domain]) + " domain out of reset");
            if (domain == 0) {
                // Access the host port in the first core cycle after the reset ends
                if (b.spi_busy())
                    b.checks().fail("reset access", "the select that requested the core reset was still open");
                else
                    b.spi_begin({host::kCommandRead, 0, host::kIdentity, 0, 0, 0, 0, 0});
                reconfigure = true;
            }
        });

        if (domain == 0) {
            b.force_core_reset(true);
            b.run_for(2 * kUs);
            b.force_core_reset(false);
        } else {
            b.write_reg(host::kResetRequest, {static_cast<uint8_t>(1 << domain)});
        }
        if (!b.run_until([&] { return released; }, 100 * kUs, "reset access",
                         std::string("the end of the ") + kDomains[domain] + " reset"))
            return;
        if (domain == 0) {
            std::vector<uint8_t> miso = b.spi_wait();
            if (miso.size() == 8 && miso[4] == 'P' && miso[5] == 'D' && miso[6] == 'E' && miso[7] == 'T')
                b.checks().pass("reset access");
            else
                b.checks().fail("reset access", "identity read in the first cycle after the core reset failed");
        } else {
            b.checks().pass("reset access");
        }
        if (!b.checks().failed("reset isolation"))
            b.checks().pass("reset isolation");
    });
    if (next_plan < plans.size())
        b.checks().fail("reset access", "only " + std::to_string(next_plan) + " of 4 domain resets were made");
    return true;
}

bool table(Bench& b) {
    expect_common(b);
    b.checks().expect("table write rejected");
    b.checks().expect("detection idle");
    b.checks().expect("table load");

    // Run detection first on the budget table, loaded through the table port of the engines
    if (!bring_up(b, Load::kPort))
        return false;
    b.queue_frames(0, {0, 1}, FrameExpect::kAny);
    b.queue_frames(1, {0, 1}, FrameExpect::kAny);
    b.run_until([&] { return b.sensor(0).frames_started() >= 2; }, 10 * kMs, "table write rejected",
                "second frame of camera 0");

    // A record written during detection must be rejected
    b.expect_errors(host::kErrorTableRejected);
    b.write_reg(host::kTableIndex, {5, 0});
    std::vector<uint8_t> record(18, 0x5a);
    b.write_reg(host::kTableRecord, record);
    uint8_t errors = b.read_reg(host::kErrors, 1)[0];
    std::vector<uint8_t> index = b.read_reg(host::kTableIndex, 2);
    if (!(errors & host::kErrorTableRejected))
        b.checks().fail("table write rejected", "no error flag after a table write during detection");
    else if ((index[0] | index[1] << 8) != 5)
        b.checks().fail("table write rejected", "the table index moved to " + std::to_string(index[0] | index[1] << 8));
    else
        b.checks().pass("table write rejected");

    // Disable, wait for idle, reload with the second table
    b.write_reg(host::kEnable, {0});
    uint64_t disabled = b.now();
    bool idle = false;
    while (!idle && b.now() < disabled + 10 * kMs && !b.out_of_time()) {
        idle = b.read_reg(host::kStatus, 1)[0] & host::kStatusIdle;
        if (!idle)
            b.run_for(20 * kUs);
    }
    if (!idle) {
        b.checks().fail("detection idle", "detection did not become idle within 10 ms of the disable");
        return true;
    }
    b.checks().pass("detection idle");
    b.progress("detection idle " + std::to_string((b.now() - disabled) / kUs) + " us after the disable");
    b.run_until([&] { return b.sensor(0).idle() && b.sensor(1).idle(); }, 20 * kMs, "", "");
    b.write_reg(host::kErrors, {0xff});
    b.expect_errors(0);
    if (!b.load_table(1))
        return true;
    if (!b.configure_detection(close_timer(b)))
        return true;
    b.queue_frames(0, {0, 1}, FrameExpect::kGood);
    b.queue_frames(0, {0, 1}, FrameExpect::kAny);
    b.queue_frames(1, {0, 1}, FrameExpect::kGood);
    b.queue_frames(1, {0, 1}, FrameExpect::kAny);
    b.progress("sensors streaming on the second table");
    run_stream(b);
    return true;
}

bool harness(Bench& b) {
    b.checks().expect("harness self-test");
    return b.self_test();
}

}  // namespace

const std::vector<CaseInfo>& case_list() {
    static const std::vector<CaseInfo> cases{
        {"smoke", true, 2, 60.0, smoke},
        {"stalls", true, 2, 60.0, stalls},
        {"faults", true, 0, 100.0, faults},
        {"resets", true, 0, 120.0, resets},
        {"table", true, 0, 150.0, table},
        {"full", false, 2, 600.0, smoke},
        {"harness", true, 1, 1.0, harness, false},
    };
    return cases;
}

}  // namespace tb
