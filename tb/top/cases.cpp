// Top-level test cases
#include "cases.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <map>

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

bool start_host(Bench& b) {
    b.start_reference();
    b.host_reset(true);
    b.run_for(2 * kUs);
    b.host_reset(false);
    return b.wait_for_host(2 * kMs);
}

bool start_cameras(Bench& b, uint32_t timer) {
    if (!b.configure_detection(timer))
        return false;
    b.start_camera_clock(0);
    b.run_for(static_cast<uint64_t>(b.options().camera_phase_ns[1] * 1e3));
    b.start_camera_clock(1);
    return b.wait_cameras_ready(4 * kMs);
}

bool bring_up(Bench& b, Load load) {
    const std::string& how = b.options().table_load;
    if (load != Load::kNone && !how.empty())
        load = how == "spi" ? Load::kSpi : how == "none" ? Load::kNone : Load::kPort;
    if (!start_host(b))
        return false;
    if (load == Load::kSpi && !b.load_table(0))
        return false;
    if (load == Load::kPort && !b.load_table_port(0))
        return false;
    return start_cameras(b, close_timer(b));
}

bool header_due(Bench& b) {
    for (int c = 0; c < 2; c++) {
        auto& requests = b.camera(c).header_requests;
        if (!requests.empty() && requests.front().first <= b.now())
            return true;
        // An output frame shorter than half a frame (after an early VSYNC) waits for its header read
        auto& frames = b.video(c).frames();
        if (frames.empty())
            continue;
        bool waits = false;
        for (const auto& request : requests)
            waits = waits || request.second == frames.front().ordinal;
        if (!waits)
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

void expect_common(Bench& b, bool complete_frames = true) {
    for (const char* name : {"host port", "register access", "camera status", "frame numbering", "octave cells",
                             "pyramid cells", "windows", "window scores", "candidates", "frame close",
                             "published lists", "mailbox lists", "list latency", "drawn list report",
                             "drawn list age", "output video sync", "video delay", "output video pixels"})
        b.checks().expect(name);
    if (complete_frames)
        b.checks().expect("window coverage");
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
        if (domain == 2)
            b.video(0).excuse_until_frame_after(b.now());
        if (domain == 3)
            b.video(1).excuse_until_frame_after(b.now());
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

        if (domain >= 2)
            b.arm_pixel_access(domain - 2);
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
        } else if (domain == 1) {
            b.checks().pass("reset access");
        }
        if (!b.checks().failed("reset isolation"))
            b.checks().pass("reset isolation");
    });
    if (next_plan < plans.size())
        b.checks().fail("reset access", "only " + std::to_string(next_plan) + " of 4 domain resets were made");
    if (!b.access_settled())
        b.checks().fail("reset access", "an access made after a reset never completed");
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

// Full-size cases

// Camera 1 sends its first frame this long after camera 0, and in-phase cases check the phase
struct Phase {
    double delay_ms;
    bool in_phase;
};

Phase case_phase(const Bench& b) {
    const std::string& name = b.options().case_name;
    if (name == "limit-phase")
        return {0.37 * b.frame_period_ps() / 1e9, false};
    return {0.0075, true};
}

void queue_both(Bench& b, const std::vector<int>& sources, FrameExpect expect, const Phase& phase) {
    b.queue_frames(0, sources, expect);
    b.queue_frames(0, {static_cast<int>(sources.size()), static_cast<int>(sources.size()) + 1}, FrameExpect::kAny);
    b.run_for(static_cast<uint64_t>(phase.delay_ms * kMs));
    b.queue_frames(1, sources, expect);
    b.queue_frames(1, {static_cast<int>(sources.size()), static_cast<int>(sources.size()) + 1}, FrameExpect::kAny);
}

// Both frames of an ordinal end within one line, and their last windows share the engines
void check_phase(Bench& b, bool in_phase) {
    double line = b.line_ps();
    double widest = 0;
    for (size_t o = 0; o < b.camera(0).frames.size() && o < b.camera(1).frames.size(); o++) {
        const FrameRecord& f0 = b.camera(0).frames[o];
        const FrameRecord& f1 = b.camera(1).frames[o];
        if (f0.expect == FrameExpect::kAny || f1.expect == FrameExpect::kAny || !f0.last_line_ps || !f1.last_line_ps)
            continue;
        double apart = std::fabs(static_cast<double>(f1.last_line_ps) - static_cast<double>(f0.last_line_ps));
        widest = std::max(widest, apart);
        if (!in_phase)
            continue;
        if (apart > line)
            b.checks().fail("camera phase", "frame " + std::to_string(o) + " last lines " +
                                                std::to_string(apart / 1e6) + " us apart, more than one line");
        else
            b.checks().pass("camera phase");
        if (!f0.tails_met)
            b.checks().fail("tails meet", "frame " + std::to_string(o) +
                                              " never had windows of both cameras in the engines after both last lines");
        else
            b.checks().pass("tails meet");
    }
    char text[120];
    std::snprintf(text, sizeof text, "last lines of the two cameras at most %.1f us apart (a line is %.1f us)",
                  widest / 1e6, line / 1e6);
    b.progress(text);
}

void check_fetch_rate(Bench& b) {
    if (b.fetch_rate() < 650e6)
        b.checks().fail("fetch rate", std::to_string(b.fetch_rate() / 1e6) + " million fetches a second while busy");
    else
        b.checks().pass("fetch rate");
}

// Ten frames a camera at the product's timing, every frame complete and bit-exact
bool long_run(Bench& b) {
    expect_common(b);
    b.checks().expect("table load");
    b.checks().expect("fetch rate");
    Phase phase = case_phase(b);
    if (phase.in_phase) {
        b.checks().expect("camera phase");
        b.checks().expect("tails meet");
    }
    if (!bring_up(b, Load::kPort))
        return false;

    std::vector<int> sources;
    for (int i = 0; i < b.options().frames; i++)
        sources.push_back(i % static_cast<int>(b.reference().frames(0).size()));
    queue_both(b, sources, FrameExpect::kGood, phase);
    b.progress("sensors streaming, camera 1 " + std::to_string(phase.delay_ms) + " ms behind camera 0");
    run_stream(b);
    check_phase(b, phase.in_phase);
    check_fetch_rate(b);
    return true;
}

// While both cameras have bands waiting, the one given fewer windows goes next. The balance stays
// within one band, and the frame ends, at most a line apart, add less than another.
void check_share(Bench& b) {
    int bound = 2 * b.largest_band_windows();
    for (size_t o = 0; o < b.camera(0).frames.size() && o < b.camera(1).frames.size(); o++) {
        const FrameRecord& f0 = b.camera(0).frames[o];
        const FrameRecord& f1 = b.camera(1).frames[o];
        if (f0.close_status != 1 || f1.close_status != 1)
            continue;
        double w0 = static_cast<double>(f0.windows_started);
        double w1 = static_cast<double>(f1.windows_started);
        char text[200];
        std::snprintf(text, sizeof text, "frame %zu: camera 0 given %.0f windows, camera 1 %.0f (%.1f%% to camera 0)",
                      o, w0, w1, 100 * w0 / std::max(1.0, w0 + w1));
        b.progress(text);
        if (std::fabs(w0 - w1) > bound)
            b.checks().fail("camera share", std::string(text) + ", more than " + std::to_string(bound) + " apart");
        else
            b.checks().pass("camera share");
    }
}

// Deep table: every frame partial, and the cameras share the engines by the windows they are given
bool deep_run(Bench& b) {
    expect_common(b, false);
    b.checks().expect("table load");
    b.checks().expect("camera phase");
    b.checks().expect("tails meet");
    b.checks().expect("camera share");
    if (!bring_up(b, Load::kPort))
        return false;

    // The first frames may still complete while the backlog builds up, and from the first partial
    // frame on every frame must be partial
    std::vector<int> sources;
    for (int i = 0; i < b.options().frames; i++)
        sources.push_back(i % static_cast<int>(b.reference().frames(0).size()));
    Phase phase = case_phase(b);
    queue_both(b, sources, FrameExpect::kPartial, phase);
    for (int c = 0; c < 2; c++)
        for (int o = 0; o < b.options().frames; o++)
            b.camera(c).frames[static_cast<size_t>(o)].may_complete = true;
    b.progress("sensors streaming on the deep table");
    run_stream(b);
    check_phase(b, true);
    check_share(b);

    // At least four partial frames a camera
    for (int c = 0; c < 2; c++) {
        int partial = 0;
        for (const FrameRecord& f : b.camera(c).frames)
            partial += f.expect == FrameExpect::kPartial && f.close_status == 1;
        if (partial < 4)
            b.checks().fail("frame close", "camera " + std::to_string(c) + " closed " + std::to_string(partial) +
                                               " frames partial, fewer than four");
    }
    return true;
}

// Back at a frame start of its own, numbered from 0, with nothing captured before it
void check_recovery(Bench& b, int cut_frame, int first_back) {
    const auto& frames1 = b.camera(1).frames;
    bool clean = true;
    for (int o = cut_frame + 1; o < first_back; o++)
        if (frames1[static_cast<size_t>(o)].number >= 0) {
            b.checks().fail("recovery", "camera 1 started frame " + std::to_string(o) + " while its clock was away");
            clean = false;
        }
    const FrameRecord& back = frames1[first_back];
    if (back.number != 0)
        b.checks().fail("recovery", "camera 1 frame " + std::to_string(first_back) + " was numbered " +
                                        std::to_string(back.number) + ", not 0");
    else if (back.close_status != 0)
        b.checks().fail("recovery", "camera 1 frame " + std::to_string(first_back) + " did not close good");
    else if (clean)
        b.checks().pass("recovery");
}

// Every list drawn after the cut belongs to a frame captured after the clock came back
void check_stale_boxes(Bench& b, int cut_frame, int first_back) {
    for (const auto& [ordinal, report] : b.camera(1).drawn) {
        if (ordinal <= cut_frame || !report.valid)
            continue;
        int list = b.ordinal_of(1, report.list_frame);
        if (list < first_back || list >= ordinal)
            b.checks().fail("stale boxes", "camera 1 output frame " + std::to_string(ordinal) + " carries list " +
                                               std::to_string(report.list_frame) + " (ordinal " + std::to_string(list) +
                                               ")");
        else
            b.checks().pass("stale boxes");
    }
}

// Camera 1's cable cut for 2.25 frame periods in the middle of its frame 2
bool cut_run(Bench& b) {
    expect_common(b);
    b.checks().expect("table load");
    b.checks().expect("lost camera");
    b.checks().expect("recovery");
    b.checks().expect("stale boxes");
    if (!bring_up(b, Load::kPort))
        return false;

    // Frames 3 and 4 of camera 1 pass while its clock is stopped, and the clock returns in frame 4
    const int cut_frame = 2;
    const int first_back = 5;
    int frames = b.options().frames;
    std::vector<int> sources;
    for (int i = 0; i < frames; i++)
        sources.push_back(i % static_cast<int>(b.reference().frames(0).size()));
    Phase phase = case_phase(b);
    queue_both(b, sources, FrameExpect::kGood, phase);
    b.expect_frame(1, cut_frame, FrameExpect::kLost);
    for (int o = cut_frame + 1; o < first_back; o++)
        b.expect_frame(1, o, FrameExpect::kAny);

    uint64_t period = static_cast<uint64_t>(b.frame_period_ps());
    uint64_t cut_length = period * 9 / 4;
    uint64_t cut_at = 0;
    uint64_t flagged_at = 0;
    std::function<void()> watch_cut = [&]() {
        const FrameRecord& frame = b.camera(1).frames[cut_frame];
        if (b.sensor(1).frames_started() <= cut_frame || !frame.start_ps) {
            b.at(b.now() + 100 * kUs, watch_cut);
            return;
        }
        uint64_t middle = frame.start_ps + period / 2;
        if (b.now() < middle) {
            b.at(middle, watch_cut);
            return;
        }
        cut_at = b.now();
        b.camera_clock(1).stop_pin(cut_at, cut_length);
        b.video(1).excuse_until_frame_after(cut_at + cut_length);
        char text[160];
        std::snprintf(text, sizeof text, "camera 1 clock cut for %.3f ms in the middle of frame %d",
                      cut_length / 1e9, cut_frame);
        b.progress(text);
        b.at(cut_at + cut_length, [&b] { b.progress("camera 1 clock back"); });
    };
    b.at(b.now(), watch_cut);

    b.progress("sensors streaming, camera 1 to be cut");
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

    // Flagged within two frame periods of the cut
    if (!cut_at)
        b.checks().fail("lost camera", "the clock was never cut");
    else if (!flagged_at || static_cast<double>(flagged_at - cut_at) > 2 * b.frame_period_ps())
        b.checks().fail("lost camera", "camera 1 was not flagged lost within two frames of the cut");
    else
        b.checks().pass("lost camera");

    check_recovery(b, cut_frame, first_back);
    if (cut_at && b.camera(1).frames[first_back].start_ps) {
        char text[120];
        std::snprintf(text, sizeof text, "camera 1 frame %d started %.3f ms after the clock came back", first_back,
                      (static_cast<double>(b.camera(1).frames[first_back].start_ps) -
                       static_cast<double>(cut_at + cut_length)) / 1e9);
        b.progress(text);
    }
    check_stale_boxes(b, cut_frame, first_back);
    return true;
}

// Read one list of a camera's mailbox and compare it with the model's list of a frame
bool mailbox_holds(Bench& b, int c, bool previous, const FrameRecord& want, const std::string& check) {
    const pdet::DetectionList& list = b.reference().get(c, want.source, want.table).list;
    uint16_t base = static_cast<uint16_t>(host::kMailbox * (c + 1) + (previous ? host::kPrevious : 0));
    std::vector<uint8_t> got = b.read_reg(base, host::kHeaderBytes + host::kBoxBytes * list.boxes.size());
    int frame = got[0] | got[1] << 8;
    int status = got[2];
    size_t boxes = got[6] & 0x7f;
    std::string name = "camera " + std::to_string(c) + (previous ? " previous" : " newest") + " list";
    std::string problem;
    if (!(got[3] & 0x80))
        problem = "is not valid";
    else if (frame != want.number || status != 0)
        problem = "is frame " + std::to_string(frame) + " with status " + std::to_string(status) +
                  ", expected good frame " + std::to_string(want.number);
    else if (boxes != list.boxes.size())
        problem = "has " + std::to_string(boxes) + " boxes, model " + std::to_string(list.boxes.size());
    for (size_t i = 0; problem.empty() && i < boxes; i++) {
        std::array<uint8_t, 12> model = pdet::pack_box(list.boxes[i]);
        if (!std::equal(model.begin(), model.end(), got.begin() + host::kHeaderBytes + host::kBoxBytes * i))
            problem = "box " + std::to_string(i) + " differs from the model";
    }
    if (!problem.empty()) {
        b.checks().fail(check, name + " " + problem);
        return false;
    }
    b.checks().pass(check);
    b.progress(name + " is good frame " + std::to_string(frame) + " with its " + std::to_string(boxes) +
               " boxes, as the model");
    return true;
}

// CLOSE_FRAME, CLOSE_STATUS and the counters after a bad, lost or dropped close
void check_close(Bench& b, int c, const FrameRecord& closed, int status) {
    std::string name = "camera " + std::to_string(c);
    if (closed.publish_status != status) {
        b.checks().fail("close status", name + " frame " + std::to_string(closed.number) + " closed with status " +
                                            std::to_string(closed.publish_status) + ", expected " +
                                            std::to_string(status));
        return;
    }
    uint16_t camera = static_cast<uint16_t>(host::kCamera + 0x40 * c);
    std::vector<uint8_t> close = b.read_reg(camera + host::kCloseFrame, 3);
    std::vector<uint8_t> counts = b.read_reg(camera + host::kListCounters, 12);
    int frame = close[0] | close[1] << 8;
    int lists = counts[0] | counts[1] << 8;
    int of_status = counts[2 * (status + 1)] | counts[2 * (status + 1) + 1] << 8;
    if (close[2] != (0x80 | status) || frame != closed.number)
        b.checks().fail("close status", name + " CLOSE_FRAME " + std::to_string(frame) + " and CLOSE_STATUS " +
                                            std::to_string(close[2]) + ", expected frame " +
                                            std::to_string(closed.number) + " and " + std::to_string(0x80 | status));
    else if (lists != b.camera(c).lists_published || of_status != 1)
        b.checks().fail("close status", name + " counts " + std::to_string(lists) + " lists and " +
                                            std::to_string(of_status) + " of status " + std::to_string(status) +
                                            ", expected " + std::to_string(b.camera(c).lists_published) + " and 1");
    else
        b.checks().pass("close status");
}

// A good frame with boxes followed once by a bad frame (camera 0) and once by a dropped frame
// (camera 1). The host reads the good list after the close that follows it and as the previous
// list after the next good one, and camera 0 draws it on the output frame after the bad one.
bool kept(Bench& b) {
    expect_common(b);
    for (const char* name : {"table load", "kept list", "previous list", "close status", "kept boxes drawn",
                             "stale boxes"})
        b.checks().expect(name);
    if (!bring_up(b, Load::kPort))
        return false;

    // The source frame with the most boxes carries the person
    std::array<int, 2> person{{0, 0}};
    for (int c = 0; c < 2; c++) {
        size_t most = 0;
        for (size_t s = 0; s < b.reference().frames(c).size(); s++) {
            size_t boxes = b.reference().get(c, static_cast<int>(s), 0).list.boxes.size();
            if (boxes > most) {
                most = boxes;
                person[c] = static_cast<int>(s);
            }
        }
        if (!most) {
            b.checks().fail("kept list", "no source frame of camera " + std::to_string(c) + " has a box");
            return true;
        }
    }

    // Frame 2 of each camera shows the person. Camera 0's frame 3 has a short line, and camera 1's
    // domain is reset between the last line of frame 2 and the start of frame 3, so its new frame 0
    // finds frame 2 still holding the buffer and is dropped.
    const int good = 2;
    const int closed = 3;
    const int next = 4;
    for (int c = 0; c < 2; c++) {
        int other = (person[c] + 1) % static_cast<int>(b.reference().frames(c).size());
        b.queue_frames(c, {other, other, person[c], other, other, other}, FrameExpect::kGood);
        b.queue_frames(c, {other, other}, FrameExpect::kAny);
    }
    b.expect_frame(0, closed, FrameExpect::kBad);
    b.add_fault(0, {closed, SensorFault::kShortLine, 100, 6});
    b.expect_frame(1, closed, FrameExpect::kAny);

    b.progress("sensors streaming, camera 1 to be reset after frame 2");
    auto last_line_sent = [&b] { return b.camera(1).frames[good].last_line_ps > 0; };
    while (!last_line_sent() && !b.out_of_time()) {
        b.run_until([&] { return b.irq() || header_due(b) || last_line_sent() || b.out_of_time(); }, UINT64_MAX / 2,
                    "", "");
        if (!last_line_sent())
            b.service();
    }

    // Reset 30 us into the VSYNC of frame 3, so that the reset ends before VSYNC falls. Resets
    // 5 and 55 us after the last line ended frame 2 bad and partial.
    b.run_until([&b] { return b.sensor(1).pins().vsync; }, 500 * kUs, "kept list", "the VSYNC after frame 2");
    b.run_for(30 * kUs);
    b.video(1).excuse_until_frame_after(b.now());
    b.write_reg(host::kResetRequest, {0x08});
    char text[120];
    std::snprintf(text, sizeof text, "camera 1 domain reset %.1f us after the last line of frame %d",
                  (b.now() - b.camera(1).frames[good].last_line_ps) / 1e6, good);
    b.progress(text);

    // Read the good list once the close after it is published, and again as the previous list
    // once the next good list is
    std::array<bool, 2> read_kept{{false, false}};
    std::array<bool, 2> read_previous{{false, false}};
    const std::array<int, 2> status{{2, 4}};
    run_stream(b, [&] {
        for (int c = 0; c < 2; c++) {
            const auto& frames = b.camera(c).frames;
            if (!read_kept[c] && frames[closed].publish_status >= 0) {
                read_kept[c] = true;
                mailbox_holds(b, c, false, frames[good], "kept list");
                check_close(b, c, frames[closed], status[static_cast<size_t>(c)]);
            }
            if (!read_previous[c] && frames[next].publish_status >= 0) {
                read_previous[c] = true;
                mailbox_holds(b, c, true, frames[good], "previous list");
            }
        }
    });
    for (int c = 0; c < 2; c++) {
        if (!read_kept[c])
            b.checks().fail("kept list", "camera " + std::to_string(c) + " frame 3 was never published");
        if (!read_previous[c])
            b.checks().fail("previous list", "camera " + std::to_string(c) + " frame 4 was never published");
    }

    // Camera 0 draws the good list on the output frame after the bad one
    auto drawn = b.camera(0).drawn.find(next);
    int number = b.camera(0).frames[good].number;
    if (drawn == b.camera(0).drawn.end())
        b.checks().fail("kept boxes drawn", "no header read told which list camera 0 output frame 4 carries");
    else if (!drawn->second.valid || drawn->second.list_frame != number)
        b.checks().fail("kept boxes drawn", "camera 0 output frame 4 carries " +
                                                (drawn->second.valid ? "the list of frame " +
                                                                           std::to_string(drawn->second.list_frame)
                                                                     : std::string("no list")) +
                                                ", expected the list of frame " + std::to_string(number));
    else
        b.checks().pass("kept boxes drawn");

    // Camera 1 never draws a list from before its reset on the frames after it
    check_stale_boxes(b, good, closed);
    return true;
}

// Fault, reset and share cases

// Lines of 1000 clocks, 257 a frame, and a VSYNC of a few clocks at the start of the first line,
// so that the first DE follows 1,078 clocks after VSYNC rises. VSYNC is kept short so that the
// frame after a fault starts while the frame before it still has cells to write.
constexpr int kShortVsync = 40;

bool compact_timing(Bench& b) {
    const pdet::Geometry& g = b.reference().geometry();
    SensorTiming timing = SensorTiming::scaled(g.width, g.height, 1000, g.height + 1);
    timing.v_active = 1;
    timing.vsync_clocks = kShortVsync;
    std::string error;
    if (b.set_timing(timing, &error))
        return true;
    b.checks().fail("capture", error);
    return false;
}

// Serve the host port until the condition holds, reporting every simulated millisecond
bool serve_until(Bench& b, const std::function<bool()>& done, uint64_t timeout_ps) {
    uint64_t end = b.now() + timeout_ps;
    uint64_t last_report = b.now();
    while (!done()) {
        if (b.now() >= end || b.out_of_time())
            return false;
        b.run_until(
            [&] { return b.irq() || header_due(b) || done() || b.now() >= end || b.now() >= last_report + kMs; },
            UINT64_MAX / 2, "", "");
        b.service();
        if (b.now() >= last_report + kMs) {
            last_report = b.now();
            char text[120];
            std::snprintf(text, sizeof text, "camera 0 sent %d frames, camera 1 sent %d", b.sensor(0).frames_started(),
                          b.sensor(1).frames_started());
            b.progress(text);
        }
    }
    return true;
}

uint8_t camera_status(Bench& b, int c) {
    return b.read_reg(static_cast<uint16_t>(host::kCamera + 0x40 * c + host::kCameraStatus), 1)[0];
}

std::string hex_byte(uint8_t value) {
    char text[8];
    std::snprintf(text, sizeof text, "0x%02x", value);
    return text;
}

// Tree 0 ends every window: its leaves add 0 and its cascade threshold is 1
pdet::TreeTable first_exit_table() {
    pdet::TreeTable table;
    table.trees.assign(pdet::kTrees, pdet::Tree{});
    table.trees[0].cascade = 1;
    return table;
}

// Write tree record 0 alone over SPI
bool load_first_record(Bench& b, int table) {
    std::array<uint8_t, 18> bytes = pdet::TreeTable::pack(b.reference().table(table).trees[0]);
    b.write_reg(host::kTableIndex, {0, 0});
    b.write_reg(host::kTableRecord, std::vector<uint8_t>(bytes.begin(), bytes.end()));
    std::vector<uint8_t> index = b.read_reg(host::kTableIndex, 2);
    uint8_t errors = b.read_reg(host::kErrors, 1)[0];
    int next = index[0] | (index[1] & 7) << 8;
    if (next != 1 || (errors & host::kErrorTableRejected)) {
        b.checks().fail("table load", "TABLE_INDEX reads " + std::to_string(next) + " and ERROR " + hex_byte(errors) +
                                          " after record 0, expected 1 and no rejection");
        return false;
    }
    b.checks().pass("table load");
    b.progress("tree record 0 written over SPI, TABLE_INDEX reads 1");
    return true;
}

// Camera 0 sends two more lines after frame 1 with no VSYNC, which rises 1,200 clocks after the
// second. Camera 1 pulses VSYNC for three clocks just after the last line of frame 1 and raises it
// again a few hundred clocks later. Frame 1 of each camera must close good on its own, long
// before its close timer, and frame 2 bad with its cause. Frame 3 has the parity of frame 1 and
// may be dropped, and the frames after it are good.
constexpr uint32_t kFollowTimer = 90000;  // 1 ms

// With this table a frame closes once its last scales are written, about 450 us after its last
// line, and every good frame must close within 600 us, well before the 1 ms timer.
constexpr uint64_t kFollowCloseBound = 600 * kUs;

// Frame 2 of each camera is the fault, and frame 3 has the parity of frame 1
constexpr int kFollowGood = 1;
constexpr int kFollowFault = 2;
constexpr int kFollowParity = 3;

// Closes of one camera's frames around the fault
void check_follow_closes(Bench& b, int c) {
    const auto& frames = b.camera(c).frames;
    std::string name = "camera " + std::to_string(c);

    // Every good frame closes well before its timer, frame 1 too
    for (int o : {0, kFollowGood, kFollowParity + 1, kFollowParity + 2}) {
        const FrameRecord& f = frames[static_cast<size_t>(o)];
        uint64_t closed = f.close_ps ? f.close_ps : f.publish_ps;
        int status = f.close_ps ? f.close_status : f.publish_status;
        if (!closed || !f.last_line_ps) {
            b.checks().fail("good close", name + " frame " + std::to_string(o) + " never closed");
            continue;
        }
        char text[160];
        std::snprintf(text, sizeof text, "%s frame %d closed %s %.1f us after its last line", name.c_str(), o,
                      status == 0 ? "good" : status == 1 ? "partial" : "with another status",
                      (static_cast<double>(closed) - static_cast<double>(f.last_line_ps)) / 1e6);
        b.progress(text);
        if (status != 0 || closed > f.last_line_ps + kFollowCloseBound)
            b.checks().fail("good close", std::string(text) + ", expected good within " +
                                              std::to_string(kFollowCloseBound / kUs) + " us");
        else
            b.checks().pass("good close");
    }

    // Frame 2 bad, frame 3 good or dropped
    const FrameRecord& bad = frames[kFollowFault];
    bool closed_bad = bad.publish_status == 2 && (!b.has_tap("CLOSE") || bad.close_status == 2);
    if (!closed_bad)
        b.checks().fail("fault close", name + " frame " + std::to_string(kFollowFault) + " closed with status " +
                                           std::to_string(bad.close_status) + " and published with " +
                                           std::to_string(bad.publish_status) + ", expected bad (2)");
    else
        b.checks().pass("fault close");
    const FrameRecord& next = frames[kFollowParity];
    if (next.publish_status != 0 && next.publish_status != 4)
        b.checks().fail("fault close", name + " frame " + std::to_string(kFollowParity) + " published with status " +
                                           std::to_string(next.publish_status) + ", expected good (0) or dropped (4)");
    else
        b.checks().pass("fault close");
}

bool follow_fault(Bench& b) {
    expect_common(b);
    for (const char* name : {"table load", "capture", "good close", "fault close", "fault cause", "list counters"})
        b.checks().expect(name);
    if (!compact_timing(b) || !start_host(b))
        return false;
    int table = b.reference().add_table(first_exit_table(), "one record that ends every window at tree 0", 0);
    b.set_table_in_use(table);
    if (!load_first_record(b, table) || !start_cameras(b, kFollowTimer))
        return false;

    const std::array<int, 2> cause{{4, 5}};
    for (int c = 0; c < 2; c++) {
        b.queue_frames(c, {0, 1, 2, 3, 0, 1}, FrameExpect::kGood);
        b.queue_frames(c, {2, 3}, FrameExpect::kAny);
        b.expect_frame(c, kFollowParity, FrameExpect::kAny);
    }
    b.add_fault(0, {kFollowFault, SensorFault::kExtraLines, 0, 2, 0, 1200});
    b.expect_frame(0, kFollowFault, FrameExpect::kBad);
    std::uniform_int_distribution<int> lead(30, 230);
    std::uniform_int_distribution<int> gap(100, 300);
    FaultPlan early{kFollowFault, SensorFault::kEarlyVsync, 0, 3, lead(b.random()), gap(b.random())};
    b.add_fault(1, early);
    b.expect_frame(1, kFollowFault, FrameExpect::kAny);
    char text[200];
    std::snprintf(text, sizeof text,
                  "camera 0: two lines after frame %d, VSYNC 1200 clocks after them; camera 1: VSYNC of 3 clocks "
                  "%d clocks after frame %d, again %d clocks later",
                  kFollowGood, early.lead, kFollowGood, early.gap);
    b.progress(text);

    // Read FAULT_CAUSE once the bad close is published, before any later fault
    std::array<bool, 2> cause_read{{false, false}};
    std::array<bool, 2> good_seen{{false, false}};
    run_stream(b, [&] {
        for (int c = 0; c < 2; c++) {
            const auto& frames = b.camera(c).frames;
            const FrameRecord& first = frames[kFollowGood];
            if (!good_seen[c] && first.publish_status >= 0) {
                good_seen[c] = true;
                std::snprintf(text, sizeof text,
                              "camera %d frame %d published with status %d, %.1f us after its last line", c,
                              first.number, first.publish_status,
                              (static_cast<double>(first.publish_ps) - static_cast<double>(first.last_line_ps)) / 1e6);
                b.progress(text);
            }
            if (cause_read[c] || frames[kFollowFault].publish_status < 0)
                continue;
            cause_read[c] = true;
            uint8_t status = camera_status(b, c);
            int got = status >> 4 & 7;
            std::string name = "camera " + std::to_string(c);
            uint8_t want = static_cast<uint8_t>(cause[static_cast<size_t>(c)] << 4);
            if (got != cause[static_cast<size_t>(c)] || (status & 1))
                b.checks().fail("fault cause", name + " CAMERA_STATUS reads " + hex_byte(status) +
                                                   " after the bad close, expected " + hex_byte(want));
            else
                b.checks().pass("fault cause");
            b.progress(name + " CAMERA_STATUS " + hex_byte(status) + " after the close of frame " +
                       std::to_string(frames[kFollowFault].number));
        }
    });

    for (int c = 0; c < 2; c++) {
        std::string name = "camera " + std::to_string(c);
        if (!cause_read[c])
            b.checks().fail("fault cause", name + " frame " + std::to_string(kFollowFault) + " was never published");

        check_follow_closes(b, c);

        // One bad list, none partial or lost, at most one dropped
        uint16_t counters = static_cast<uint16_t>(host::kCamera + 0x40 * c + host::kListCounters);
        std::vector<uint8_t> counts = b.read_reg(counters, 12);
        std::array<int, 6> count{};
        for (int i = 0; i < 6; i++)
            count[static_cast<size_t>(i)] = counts[2 * i] | counts[2 * i + 1] << 8;
        std::snprintf(text, sizeof text, "%s LISTS %d, GOOD %d, PARTIAL %d, BAD %d, LOST_FRAMES %d, DROPPED %d",
                      name.c_str(), count[0], count[1], count[2], count[3], count[4], count[5]);
        b.progress(text);
        int lists = b.camera(c).lists_published;
        if (count[0] != lists || count[2] != 0 || count[3] != 1 || count[4] != 0 || count[5] > 1)
            b.checks().fail("list counters", std::string(text) + ", expected " + std::to_string(lists) +
                                                 " lists with no partial or lost one, one bad and at most one dropped");
        else
            b.checks().pass("list counters");
    }
    return true;
}

// Camera 0 ends frame 1 bad for want of HSYNC before a line, then its pixel clock stops, and the
// core is reset over SPI and the whole device through HOST_RESET_N while the clock is away. Its
// FAULT_CAUSE must read 0 after each reset, as after power-up before any pixel clock has run.
bool cause_reset(Bench& b) {
    for (const char* name : {"host port", "register access", "camera status", "table load", "capture", "frame close",
                             "published lists", "fault cause", "lost camera"})
        b.checks().expect(name);
    if (!start_host(b))
        return false;

    // Power-up, before either pixel clock has started
    for (int c = 0; c < 2; c++) {
        uint8_t status = camera_status(b, c);
        std::string text = "camera " + std::to_string(c) + " CAMERA_STATUS reads " + hex_byte(status) +
                           " after power-up with its pixel clock never started";
        b.progress(text);
        if (status != 0x01)
            b.checks().fail("fault cause", text + ", expected 0x01");
        else
            b.checks().pass("fault cause");
    }
    if (!b.load_table_port(0) || !start_cameras(b, close_timer(b)))
        return false;

    const int bad = 1;
    b.queue_frames(0, {0, 1}, FrameExpect::kGood);
    b.queue_frames(0, {2, 3, 0, 1}, FrameExpect::kAny);
    b.expect_frame(0, bad, FrameExpect::kBad);
    b.add_fault(0, {bad, SensorFault::kMissingHsync, 40, 0});
    b.queue_frames(1, {0}, FrameExpect::kGood);
    b.queue_frames(1, {1, 2, 3, 0, 1}, FrameExpect::kAny);
    b.progress("sensors streaming, camera 0 frame 1 without HSYNC before line 40");

    // Serve the host until the good lists have been read and the bad close is published
    const FrameRecord& closed = b.camera(0).frames[bad];
    const FrameRecord& first0 = b.camera(0).frames[0];
    const FrameRecord& first1 = b.camera(1).frames[0];
    auto settled = [&] {
        return closed.publish_status >= 0 && first0.mailbox_status >= 0 && first1.mailbox_status >= 0;
    };
    if (!serve_until(b, settled, 20 * kMs)) {
        b.checks().fail("fault cause", "the lists of the frames 0 or the close of camera 0 frame 1 did not come in 20 ms");
        return true;
    }
    uint8_t status = camera_status(b, 0);
    std::vector<uint8_t> close = b.read_reg(host::kCamera + host::kCloseFrame, 3);
    int frame = close[0] | close[1] << 8;
    std::string seen = "camera 0 CAMERA_STATUS " + hex_byte(status) + ", CLOSE_FRAME " + std::to_string(frame) +
                       ", CLOSE_STATUS " + hex_byte(close[2]) + " after the bad frame";
    b.progress(seen);
    if (status != 0x30 || frame != closed.number || close[2] != 0x82)
        b.checks().fail("fault cause", seen + ", expected 0x30, frame " + std::to_string(closed.number) + " and 0x82");
    else
        b.checks().pass("fault cause");

    // Stop camera 0's pixel clock for the rest of the case and wait for the loss
    uint64_t stop = b.now();
    b.camera_clock(0).stop_pin(stop, 100 * kMs);
    b.video(0).excuse_until(stop + 100 * kMs);
    b.progress("camera 0 pixel clock stopped");
    uint64_t flagged = 0;
    while (!flagged && b.now() < stop + 300 * kUs && !b.out_of_time()) {
        if (b.read_reg(host::kStatus, 1)[0] & 0x02)
            flagged = b.now();
        else
            b.run_for(10 * kUs);
    }
    if (!flagged || flagged > stop + 150 * kUs) {
        b.checks().fail("lost camera", "CAM0_LOST not set within 150 us of the clock stop");
        return true;
    }
    b.checks().pass("lost camera");
    b.progress("CAM0_LOST set " + std::to_string((flagged - stop) / kUs) + " us after the clock stop");
    if (b.now() < stop + 150 * kUs)
        b.run_for(stop + 150 * kUs - b.now());

    // Core reset over SPI, then camera 0's status 25 us later. Camera 1 waits 1 ms for its clock
    // monitor and shows LOST meanwhile.
    uint64_t period = static_cast<uint64_t>(b.frame_period_ps());
    b.video(1).excuse_until(b.now() + 1200 * kUs + period);
    b.write_reg(host::kResetRequest, {0x01});
    uint64_t reset = b.now();
    b.progress("core reset requested through RESET_REQUEST");
    b.run_for(25 * kUs);
    for (int c = 0; c < 2; c++) {
        uint64_t asked = b.now();
        status = camera_status(b, c);
        char text[160];
        std::snprintf(text, sizeof text, "camera %d CAMERA_STATUS reads %s in a read started %.1f us after the core reset",
                      c, hex_byte(status).c_str(), (asked - reset) / 1e6);
        b.progress(text);
        if (status != 0x01)
            b.checks().fail("fault cause", std::string(text) + ", expected 0x01");
        else
            b.checks().pass("fault cause");
    }

    // Reset the whole device with the clock still stopped
    b.video(1).excuse_until(b.now() + 1200 * kUs + period);
    b.host_reset(true);
    b.run_for(2 * kUs);
    b.host_reset(false);
    reset = b.now();
    b.progress("HOST_RESET_N low for 2 us");
    if (!b.wait_for_host(2 * kMs))
        return true;
    uint64_t asked = b.now();
    status = camera_status(b, 0);
    std::string text = "camera 0 CAMERA_STATUS reads " + hex_byte(status) + " in a read started " +
                       std::to_string((asked - reset) / kUs) +
                       " us after HOST_RESET_N rose, its pixel clock stopped since before";
    b.progress(text);
    if (status != 0x01)
        b.checks().fail("fault cause", text + ", expected 0x01");
    else
        b.checks().pass("fault cause");
    return true;
}

// Every tree of a table with its cascade exit removed, so every window runs all 2048 trees
pdet::TreeTable full_depth_table(const pdet::TreeTable& source) {
    pdet::TreeTable table = source;
    for (pdet::Tree& tree : table.trees)
        tree.cascade = pdet::kCascadeDisabled;
    return table;
}

// Windows scored for each camera's frames 1 to 3. Every frame is open from its first band, some
// 2.5 ms after its start, until its timer closes it 2.5 ms after its last line, so from frame 1
// on both cameras have bands waiting all the time and a fair choice gives each frame the same
// share. Only the windows in the engines when a frame is killed go unscored (up to 128, 16 home
// windows in each of the 8 engines), and each camera loses its own, so the scored windows of the
// six frames (some 1,300) split within 5% of half.
void check_engine_share(Bench& b) {
    if (!b.has_tap("WINDOW_REPORT")) {
        b.checks().fail("engine share", "no window report tap to count the windows scored");
        return;
    }
    std::array<uint64_t, 2> scored{{0, 0}};
    for (int c = 0; c < 2; c++) {
        for (int o = 1; o <= 3; o++) {
            const FrameRecord& f = b.camera(c).frames[static_cast<size_t>(o)];
            if (f.close_status != 1) {
                b.checks().fail("engine share", "camera " + std::to_string(c) + " frame " + std::to_string(o) +
                                                    " did not close partial");
                return;
            }
            scored[static_cast<size_t>(c)] += f.windows_reported;
        }
    }
    double total = static_cast<double>(scored[0] + scored[1]);
    double share = total > 0 ? scored[0] / total : 0.0;
    char text[200];
    std::snprintf(text, sizeof text, "frames 1 to 3: camera 0 scored %llu windows, camera 1 %llu (%.1f%% to camera 0)",
                  static_cast<unsigned long long>(scored[0]), static_cast<unsigned long long>(scored[1]), 100 * share);
    b.progress(text);
    if (total == 0 || share < 0.45 || share > 0.55)
        b.checks().fail("engine share", std::string(text) + ", each camera must get 45 to 55%");
    else
        b.checks().pass("engine share");
}

// Windows that outlast a band: the budget table without its cascade exits, every scored window a
// candidate, camera 1 behind camera 0 by the case's delay, every frame partial
constexpr uint32_t kShareTimer = 225000;      // 2.5 ms

// The camera offset of a share case in microseconds: "deep-share" is 1.17 ms, "deep-share-X" and
// "return-share-X" or "return-share-early-X" are X ms (0.5 to 2.5), and the return cases are 1 ms
// without a suffix. Returns 0 for a name that is none of these.
uint64_t offset_suffix_us(const std::string& name, const std::string& prefix) {
    if (name.compare(0, prefix.size(), prefix) != 0 || name.size() == prefix.size())
        return 0;
    const std::string suffix = name.substr(prefix.size());
    if (suffix.find_first_not_of("0123456789.") != std::string::npos || suffix.front() == '.' ||
        suffix.back() == '.' || std::count(suffix.begin(), suffix.end(), '.') > 1)
        return 0;
    double ms = std::atof(suffix.c_str());
    if (ms < 0.5 || ms > 2.5)
        return 0;
    return static_cast<uint64_t>(ms * 1000.0 + 0.5);
}

uint64_t share_delay(const std::string& name) {
    uint64_t us = offset_suffix_us(name, "deep-share-");
    return (us ? us : 1170) * kUs;
}

bool deep_share(Bench& b) {
    expect_common(b, false);
    b.checks().expect("table load");
    b.checks().expect("engine share");
    if (!compact_timing(b) || !start_host(b))
        return false;
    int table = b.reference().add_table(full_depth_table(b.reference().table(0)),
                                        b.reference().table_path(0) + " without cascade exits", -(1 << 23));
    if (!b.load_table_port(table) || !start_cameras(b, kShareTimer))
        return false;

    b.queue_frames(0, {0, 1, 2, 3}, FrameExpect::kPartial);
    b.queue_frames(0, {0, 1}, FrameExpect::kAny);
    uint64_t delay = share_delay(b.options().case_name);
    b.run_for(delay);
    b.queue_frames(1, {0, 1, 2, 3}, FrameExpect::kPartial);
    b.queue_frames(1, {0, 1}, FrameExpect::kAny);
    char text[120];
    std::snprintf(text, sizeof text, "sensors streaming, camera 1 %.3f ms behind camera 0, every window 2048 trees",
                  delay / 1e9);
    b.progress(text);
    run_stream(b);
    check_engine_share(b);
    return true;
}

// Camera 1 comes back from a stopped clock while camera 0 has had the engines to itself
constexpr uint64_t kReturnStop = 150 * kUs;
constexpr int kReturnFrames = 3;

// Active lines of the cut frame sent before the stop. After 200 lines camera 1 is released only
// after the next VSYNC, so it comes back a frame later than after 40 lines and meets camera 0's
// turns at another phase.
bool return_early(const std::string& name) { return name.compare(0, 18, "return-share-early") == 0; }
int return_stop_line(const std::string& name) { return return_early(name) ? 40 : 200; }

// Camera 1's offset behind camera 0 before the stop: 1 ms, or the case name's suffix
uint64_t return_delay(const std::string& name) {
    uint64_t us = offset_suffix_us(name, return_early(name) ? "return-share-early-" : "return-share-");
    return (us ? us : 1000) * kUs;
}

// Count camera 1's first three frames back and the three frames that camera 0 starts while camera
// 1 sends them, from the start of its first frame back to the start of its fourth. Every frame is
// scored from its first band, about 2.5 ms after its start, until its timer kills it 2.5 ms after
// its last line, so all six are scored while the other camera has bands waiting, and a fair choice
// gives each about half of the engines. Camera 0's frame that started before camera 1's first
// frame back is left out, because it was scored alone until camera 1 had a band.
void check_return_share(Bench& b, int first_back) {
    if (!b.has_tap("WINDOWS") || !b.has_tap("WINDOW_REPORT")) {
        b.checks().fail("return share", "no window or window report tap to count the windows given and scored");
        return;
    }
    const auto& frames1 = b.camera(1).frames;
    size_t after = static_cast<size_t>(first_back + kReturnFrames);
    if (first_back < 0 || after >= frames1.size() || !frames1[after].start_ps) {
        b.checks().fail("return share",
                        "camera 1 did not send three frames and the start of a fourth after its return");
        return;
    }
    uint64_t from = frames1[static_cast<size_t>(first_back)].start_ps;
    uint64_t to = frames1[after].start_ps;

    std::array<std::vector<int>, 2> counted;
    for (int o = first_back; o < first_back + kReturnFrames; o++)
        counted[1].push_back(o);
    const auto& frames0 = b.camera(0).frames;
    for (size_t o = 0; o < frames0.size(); o++)
        if (frames0[o].start_ps >= from && frames0[o].start_ps < to)
            counted[0].push_back(static_cast<int>(o));
    if (counted[0].size() != kReturnFrames) {
        b.checks().fail("return share", "camera 0 started " + std::to_string(counted[0].size()) +
                                            " frames during camera 1's first three frames back, not three");
        return;
    }

    // Per-frame figures, and every frame must close partial
    std::array<uint64_t, 2> given{{0, 0}};
    std::array<uint64_t, 2> scored{{0, 0}};
    for (int c = 0; c < 2; c++) {
        for (int o : counted[static_cast<size_t>(c)]) {
            const FrameRecord& f = b.camera(c).frames[static_cast<size_t>(o)];
            given[static_cast<size_t>(c)] += f.windows_started;
            scored[static_cast<size_t>(c)] += f.windows_reported;
            char text[200];
            std::snprintf(text, sizeof text, "camera %d sensor frame %d (frame %d): given %llu windows, scored %llu, "
                          "closed with status %d", c, o, f.number, static_cast<unsigned long long>(f.windows_started),
                          static_cast<unsigned long long>(f.windows_reported), f.close_status);
            b.progress(text);
            if (f.close_status != 1)
                b.checks().fail("return share", "camera " + std::to_string(c) + " sensor frame " + std::to_string(o) +
                                                    " did not close partial");
        }
    }

    // Each camera within 45 to 55% of the windows given and of those scored
    auto share = [&](const char* what, const std::array<uint64_t, 2>& count) {
        double total = static_cast<double>(count[0] + count[1]);
        double part = total > 0 ? count[0] / total : 0.0;
        char text[200];
        std::snprintf(text, sizeof text, "camera 0 %s %llu windows, camera 1 %llu (%.1f%% to camera 0)", what,
                      static_cast<unsigned long long>(count[0]), static_cast<unsigned long long>(count[1]),
                      100 * part);
        b.progress(text);
        if (total == 0 || part < 0.45 || part > 0.55)
            b.checks().fail("return share", std::string(text) + ", each camera must get 45 to 55%");
        else
            b.checks().pass("return share");
    };
    share("was given", given);
    share("scored", scored);
}

// Camera 1 starts about 1 ms after camera 0. Once its first partial list is published, its pixel
// clock stops for 150 us in the next frame it starts. It is flagged lost, comes back numbered from
// 0 about 1 ms after the clock returns, and must then get half of the engines from camera 0.
bool return_share(Bench& b) {
    expect_common(b, false);
    b.checks().expect("table load");
    b.checks().expect("return share");
    if (!compact_timing(b) || !start_host(b))
        return false;
    int table = b.reference().add_table(full_depth_table(b.reference().table(0)),
                                        b.reference().table_path(0) + " without cascade exits", -(1 << 23));
    if (!b.load_table_port(table) || !start_cameras(b, kShareTimer))
        return false;

    // Queue one camera's frames up to a count, cycling through the source frames
    auto queue_to = [&b](int c, size_t count, FrameExpect expect) {
        int sources = static_cast<int>(b.reference().frames(c).size());
        while (b.camera(c).frames.size() < count)
            b.queue_frames(c, {static_cast<int>(b.camera(c).frames.size()) % sources}, expect);
    };

    // Enough frames to reach camera 1's return, the rest once its first frame back is known
    queue_to(0, 6, FrameExpect::kPartial);
    const uint64_t return_offset = return_delay(b.options().case_name);
    b.run_for(return_offset);
    queue_to(1, 2, FrameExpect::kPartial);
    queue_to(1, 5, FrameExpect::kAny);
    char text[160];
    std::snprintf(text, sizeof text, "sensors streaming, camera 1 %.3f ms behind camera 0, every window 2048 trees",
                  return_offset / 1e9);
    b.progress(text);

    // Stop camera 1's clock at the start of an active line of the first frame it starts after its
    // first list is published
    const SensorTiming& t = b.timing();
    const double clock_ps = 1e12 / 74.25e6;
    const int stop_line = return_stop_line(b.options().case_name);
    int cut = -1;
    uint64_t stop_at = 0;
    std::function<void()> watch_stop = [&]() {
        if (b.camera(1).frames[0].publish_status < 0) {
            b.at(b.now() + 10 * kUs, watch_stop);
            return;
        }
        if (cut < 0)
            cut = b.sensor(1).frames_started();
        if (cut >= static_cast<int>(b.camera(1).frames.size())) {
            b.checks().fail("return share", "camera 1 sent every queued frame before its first list was published");
            return;
        }
        const FrameRecord& frame = b.camera(1).frames[static_cast<size_t>(cut)];
        if (!frame.start_ps) {
            b.at(b.now() + 10 * kUs, watch_stop);
            return;
        }
        int clocks = (t.v_active + stop_line) * t.line_total - t.vsync_end();
        uint64_t at = frame.start_ps + static_cast<uint64_t>(clocks * clock_ps);
        if (b.now() < at) {
            b.at(at, watch_stop);
            return;
        }
        stop_at = b.now();
        b.expect_frame(1, cut, FrameExpect::kLost);
        b.camera_clock(1).stop_pin(stop_at, kReturnStop);
        b.video(1).excuse_until(stop_at + kReturnStop + 3 * kMs);
        std::snprintf(text, sizeof text, "camera 1 clock stopped for %llu us at active line %d of sensor frame %d",
                      static_cast<unsigned long long>(kReturnStop / kUs), stop_line, cut);
        b.progress(text);
        b.at(stop_at + kReturnStop, [&b] { b.progress("camera 1 clock back"); });
    };
    b.at(b.now(), watch_stop);

    // Follow LOST, then take the first frame numbered 0 after the stop as the first frame back
    int first_back = -1;
    uint64_t flagged_at = 0;
    uint64_t cleared_at = 0;
    run_stream(b, [&] {
        if (!stop_at)
            return;
        if (!cleared_at) {
            bool lost = camera_status(b, 1) & 1;
            if (lost && !flagged_at) {
                flagged_at = b.now();
                b.progress("camera 1 flagged lost " + std::to_string((flagged_at - stop_at) / kUs) +
                           " us after the stop");
            } else if (!lost && flagged_at) {
                cleared_at = b.now();
                b.progress("camera 1 LOST cleared " + std::to_string((cleared_at - stop_at - kReturnStop) / kUs) +
                           " us after its clock came back");
            }
        }
        if (first_back >= 0)
            return;
        const auto& frames1 = b.camera(1).frames;
        for (size_t o = static_cast<size_t>(cut) + 1; o < frames1.size() && first_back < 0; o++)
            if (frames1[o].number == 0)
                first_back = static_cast<int>(o);
        if (first_back < 0)
            return;

        // Camera 1: three counted frames, and one that keeps the engines contended while camera
        // 0's last counted frame is scored
        for (int o = first_back; o < first_back + kReturnFrames; o++)
            b.expect_frame(1, o, FrameExpect::kPartial);
        queue_to(1, static_cast<size_t>(first_back + kReturnFrames), FrameExpect::kPartial);
        queue_to(1, static_cast<size_t>(first_back + kReturnFrames + 1), FrameExpect::kAny);

        // Camera 0: up to its third frame started after camera 1's first frame back, then one more
        uint64_t back_start = frames1[static_cast<size_t>(first_back)].start_ps;
        size_t next0 = 0;
        const auto& frames0 = b.camera(0).frames;
        while (next0 < frames0.size() && frames0[next0].start_ps && frames0[next0].start_ps < back_start)
            next0++;
        queue_to(0, next0 + kReturnFrames, FrameExpect::kPartial);
        queue_to(0, next0 + kReturnFrames + 1, FrameExpect::kAny);
        double back_ms = (static_cast<double>(back_start) - static_cast<double>(stop_at + kReturnStop)) / 1e9;
        std::snprintf(text, sizeof text, "camera 1 back with frame 0 in sensor frame %d, %.3f ms after its clock returned",
                      first_back, back_ms);
        b.progress(text);
    });

    if (!stop_at)
        b.checks().fail("return share", "camera 1's clock was never stopped");
    else if (!flagged_at || !cleared_at)
        b.checks().fail("return share", "camera 1 was not flagged lost and released after the stop");
    check_return_share(b, first_back);
    return true;
}

// The checks of the full-size cases on made-up frame records, once right and once wrong
bool case_self_test(Bench& b) {
    int failures = 0;
    auto trial = [&](const std::string& check, const std::function<void()>& good, const std::function<void()>& bad) {
        Checks saved = b.checks();
        b.checks() = Checks{};
        b.checks().set_quiet(true);
        good();
        bool good_clean = !b.checks().failed(check) && !b.checks().first_message(check).size();
        b.checks() = Checks{};
        b.checks().set_quiet(true);
        bad();
        bool bad_caught = b.checks().failed(check);
        std::string message = b.checks().first_message(check);
        b.checks() = saved;
        std::printf("tb: self-test %-20s correct input %s, corrupted input %s%s\n", check.c_str(),
                    good_clean ? "passed" : "FAILED", bad_caught ? "caught: " : "NOT CAUGHT", message.c_str());
        failures += !(good_clean && bad_caught);
    };

    // Two frames a camera: last lines half a line apart and tails met, or a line and a half apart
    uint64_t line = static_cast<uint64_t>(b.line_ps());
    auto pair = [&](uint64_t apart, bool tails, int status, uint64_t w0, uint64_t w1) {
        for (int c = 0; c < 2; c++) {
            b.camera(c).frames.assign(2, FrameRecord{});
            for (FrameRecord& f : b.camera(c).frames) {
                f.last_line_ps = 1000000000 + (c ? apart : 0);
                f.tails_met = tails;
                f.close_status = status;
                f.windows_started = c ? w1 : w0;
            }
        }
    };
    trial("camera phase", [&] { pair(line / 2, true, 0, 0, 0); check_phase(b, true); },
          [&] { pair(line * 3 / 2, true, 0, 0, 0); check_phase(b, true); });
    trial("tails meet", [&] { pair(line / 2, true, 0, 0, 0); check_phase(b, true); },
          [&] { pair(line / 2, false, 0, 0, 0); check_phase(b, true); });

    // Shares of partial frames: equal, then apart by more than two bands
    uint64_t band = static_cast<uint64_t>(b.largest_band_windows());
    trial("camera share", [&] { pair(0, true, 1, 50000, 50000 + band); check_share(b); },
          [&] { pair(0, true, 1, 50000, 50000 + 2 * band + 1); check_share(b); });

    // Cut camera: numbered from 0 at the first frame back, or started during the cut
    auto cut = [&](bool started_in_cut, int list_frame) {
        CameraState& cam = b.camera(1);
        cam.frames.assign(8, FrameRecord{});
        cam.number_to_ordinal.clear();
        cam.drawn.clear();
        for (int o = 0; o < 8; o++) {
            FrameRecord& f = cam.frames[static_cast<size_t>(o)];
            f.number = o < 3 ? o : o >= 5 ? o - 5 : -1;
            f.close_status = o == 2 ? 3 : 0;
            if (f.number >= 0)
                cam.number_to_ordinal[f.number] = o;
        }
        if (started_in_cut)
            cam.frames[4].number = 7;
        DrawnReport report;
        report.valid = true;
        report.list_frame = list_frame;
        report.output_frame = 2;
        cam.drawn[7] = report;
        check_recovery(b, 2, 5);
        check_stale_boxes(b, 2, 5);
    };
    trial("recovery", [&] { cut(false, 0); }, [&] { cut(true, 0); });
    trial("stale boxes", [&] { cut(false, 0); }, [&] { cut(false, 2); });

    // Closes around a sensor fault: frame 1 good 450 us after its last line or partial at the
    // 1 ms timer, frame 2 bad or good
    auto follow = [&](int status, uint64_t after, int fault_status) {
        CameraState& cam = b.camera(0);
        cam.frames.assign(8, FrameRecord{});
        for (size_t o = 0; o < cam.frames.size(); o++) {
            FrameRecord& f = cam.frames[o];
            f.last_line_ps = 1000000000 + o * static_cast<uint64_t>(b.frame_period_ps());
            f.close_status = 0;
            f.publish_status = 0;
            f.close_ps = f.last_line_ps + 450 * kUs;
        }
        FrameRecord& first = cam.frames[kFollowGood];
        first.close_status = status;
        first.close_ps = first.last_line_ps + after;
        cam.frames[kFollowFault].close_status = fault_status;
        cam.frames[kFollowFault].publish_status = fault_status;
        cam.frames[kFollowParity].publish_status = 4;
        check_follow_closes(b, 0);
    };
    trial("good close", [&] { follow(0, 450 * kUs, 2); }, [&] { follow(1, 1006 * kUs, 2); });
    trial("fault close", [&] { follow(0, 450 * kUs, 2); }, [&] { follow(0, 450 * kUs, 0); });

    // Windows scored in frames 1 to 3 of both cameras: half each, or 68% to camera 0
    auto scored = [&](uint64_t w0, uint64_t w1) {
        for (int c = 0; c < 2; c++) {
            b.camera(c).frames.assign(4, FrameRecord{});
            for (FrameRecord& f : b.camera(c).frames) {
                f.close_status = 1;
                f.windows_reported = c ? w1 : w0;
            }
        }
        check_engine_share(b);
    };
    trial("engine share", [&] { scored(210, 200); }, [&] { scored(286, 134); });

    // Camera 1 back in sensor frame 4, camera 0 starting a third of a frame later. The frames
    // around the counted ones are given far more, so counting one of them fails too.
    using Three = std::array<uint64_t, 3>;
    auto returned = [&](const Three& given0, const Three& given1, const Three& scored0, const Three& scored1,
                        int middle_status) {
        uint64_t period = static_cast<uint64_t>(b.frame_period_ps());
        for (int c = 0; c < 2; c++) {
            b.camera(c).frames.assign(9, FrameRecord{});
            for (size_t o = 0; o < 9; o++) {
                FrameRecord& f = b.camera(c).frames[o];
                f.start_ps = 1000000000 + o * period + (c ? 0 : period / 3);
                f.close_status = 1;
                f.windows_started = 652;
                f.windows_reported = 600;
            }
            for (size_t i = 0; i < 3; i++) {
                FrameRecord& f = b.camera(c).frames[4 + i];
                f.windows_started = (c ? given1 : given0)[i];
                f.windows_reported = (c ? scored1 : scored0)[i];
            }
        }
        b.camera(1).frames[5].close_status = middle_status;
        check_return_share(b, 4);
    };
    const Three even{{266, 266, 266}};
    const Three even_scored{{250, 240, 260}};
    trial("return share", [&] { returned(even, even, even_scored, even_scored, 1); },
          [&] { returned({{632, 396, 266}}, {{133, 266, 266}}, {{632, 396, 266}}, {{133, 266, 266}}, 1); });
    trial("return share", [&] { returned(even, even, even_scored, even_scored, 1); },
          [&] { returned(even, even, even_scored, {{133, 150, 140}}, 1); });
    trial("return share", [&] { returned(even, even, even_scored, even_scored, 1); },
          [&] { returned(even, even, even_scored, even_scored, 0); });

    if (failures)
        b.checks().fail("harness self-test", std::to_string(failures) + " case checks did not behave");
    return failures == 0;
}

bool harness(Bench& b) {
    b.checks().expect("harness self-test");
    bool ok = b.self_test();
    return case_self_test(b) && ok;
}

}  // namespace

const std::vector<CaseInfo>& case_list() {
    static const std::vector<CaseInfo> cases{
        {"smoke", true, 2, 60.0, smoke},
        {"stalls", true, 2, 60.0, stalls},
        {"faults", true, 0, 100.0, faults},
        {"resets", true, 0, 120.0, resets},
        {"table", true, 0, 150.0, table},
        {"kept", true, 0, 100.0, kept},
        {"follow-fault", true, 0, 60.0, follow_fault},
        {"cause-reset", true, 0, 40.0, cause_reset},
        {"deep-share", true, 0, 60.0, deep_share},
        {"deep-share-0.9", true, 0, 60.0, deep_share},
        {"deep-share-1.4", true, 0, 60.0, deep_share},
        {"deep-share-1.7", true, 0, 60.0, deep_share},
        {"deep-share-0.97", true, 0, 60.0, deep_share},
        {"deep-share-1.455", true, 0, 60.0, deep_share},
        {"return-share", true, 0, 50.0, return_share},
        {"return-share-early", true, 0, 50.0, return_share},
        {"return-share-1.15", true, 0, 50.0, return_share},
        {"full", false, 2, 600.0, smoke},
        {"harness", true, 1, 1.0, harness, false},
        {"limit-inphase", false, 10, 520.0, long_run, true, "tests/cases/table_limit.tbl", "tests/cases/table_limit.txt"},
        {"limit-phase", false, 10, 540.0, long_run, true, "tests/cases/table_limit.tbl", "tests/cases/table_limit.txt"},
        {"budget-long", false, 10, 520.0, long_run},
        {"deep-full", false, 7, 400.0, deep_run, true, "tests/cases/table_deep.tbl"},
        {"cut-full", false, 9, 450.0, cut_run},
    };
    return cases;
}

// A listed case, or a share case at another camera offset, named as share_delay and return_delay
// read it
const CaseInfo* find_case(const std::string& name) {
    for (const CaseInfo& c : case_list())
        if (c.name == name)
            return &c;
    static std::map<std::string, CaseInfo> offsets;
    auto made = offsets.find(name);
    if (made != offsets.end())
        return &made->second;
    const char* base = nullptr;
    if (offset_suffix_us(name, "deep-share-"))
        base = "deep-share";
    else if (offset_suffix_us(name, "return-share-early-"))
        base = "return-share-early";
    else if (name.compare(0, 18, "return-share-early") != 0 && offset_suffix_us(name, "return-share-"))
        base = "return-share";
    if (!base)
        return nullptr;
    for (const CaseInfo& c : case_list()) {
        if (c.name == base) {
            CaseInfo copy = c;
            copy.name = name;
            return &offsets.emplace(name, copy).first->second;
        }
    }
    return nullptr;
}

}  // namespace tb
