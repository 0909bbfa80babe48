// Camera sensor model
#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "pdet/model.h"

namespace tb {

// Line and frame timing in pixel clocks. HSYNC is high for the first hsync_width clocks of every
// line, VSYNC is high for the first vsync_lines lines of every frame (or its first vsync_clocks
// clocks when that is set), and DE is high for width clocks from h_active of each active line.
struct SensorTiming {
    int width = 1280;
    int height = 720;
    int line_total = 3300;
    int frame_lines = 750;
    int hsync_width = 40;
    int h_active = 260;
    int vsync_lines = 5;
    int v_active = 25;
    int vsync_clocks = 0;

    int vsync_end() const { return vsync_clocks > 0 ? vsync_clocks : vsync_lines * line_total; }
    static SensorTiming product();
    static SensorTiming scaled(int width, int height, int line_total, int frame_lines);
    std::string check() const;
};

enum class SensorFault {
    kNone,
    kShortLine,
    kLongLine,
    kMissingHsync,
    kMissingVsync,
    kShortFrame,
    kExtraLines,  // amount lines at the line period after the frame before, no VSYNC
    kEarlyVsync   // a VSYNC of amount clocks lead clocks after the last DE of the frame before, no line
};

const char* fault_name(SensorFault fault);

struct FaultPlan {
    int ordinal = -1;  // which frame of the stream, counted from 0
    SensorFault kind = SensorFault::kNone;
    int line = 0;      // active line it affects
    int amount = 1;    // pixels or lines removed or added, or clocks of VSYNC
    int lead = 0;      // clocks from the last DE of the frame before to this frame's VSYNC
    int gap = 0;       // clocks from this frame's last DE, or its VSYNC fall, to the next VSYNC
};

struct SensorPins {
    uint16_t data = 0;
    bool hsync = false;
    bool vsync = false;
    bool de = false;
};

class Sensor {
public:
    struct Events {
        std::function<void(int ordinal, int source, uint64_t t_ps)> frame_start;     // VSYNC falls
        std::function<void(int ordinal, int source, uint64_t t_ps)> last_line_done;  // last DE falls
    };

    void configure(int camera, const SensorTiming& timing, const std::vector<pdet::Frame>* frames);
    void set_events(Events events) { events_ = std::move(events); }

    // Send these source frames in order, then idle with every output low
    void queue(const std::vector<int>& sources) { queue_.insert(queue_.end(), sources.begin(), sources.end()); }
    void add_fault(const FaultPlan& plan) { faults_.push_back(plan); }

    // Hold the sensor in reset or power-down: the frame in progress is abandoned and no frame
    // starts until it is released
    void hold(bool held) { held_ = held; }
    bool held() const { return held_; }

    // Drive DE at the next clock. The position moves forward to the first pixel of this line or,
    // after its pixels, of the next line, so one line of the frame is cut short.
    void force_pixel() { force_pixel_ = true; }

    // Advance one pixel clock. Called on every falling edge of the sensor clock, also while the
    // pin is cut, so the stream keeps its own timing.
    void tick(uint64_t t_ps);

    const SensorPins& pins() const { return pins_; }
    int frames_started() const { return ordinal_ + 1; }
    bool idle() const { return !in_frame_ && next_ >= queue_.size(); }
    const SensorTiming& timing() const { return timing_; }

private:
    void begin_frame();
    int last_de_end() const;
    const FaultPlan* fault_for(int ordinal, int line) const;

    int camera_ = 0;
    SensorTiming timing_;
    const std::vector<pdet::Frame>* frames_ = nullptr;
    Events events_;
    std::vector<int> queue_;
    std::vector<FaultPlan> faults_;
    size_t next_ = 0;

    bool in_frame_ = false;
    int ordinal_ = -1;
    int source_ = -1;
    int line_ = 0;
    int column_ = 0;
    int frame_lines_ = 0;
    int frame_clocks_ = 0;  // the frame ends after this many clocks, 0 at the end of its last line
    int first_line_ = 0;
    int vsync_end_ = 0;
    int active_lines_ = 0;
    bool de_last_ = false;
    bool held_ = false;
    bool force_pixel_ = false;
    SensorPins pins_;
};

}  // namespace tb
