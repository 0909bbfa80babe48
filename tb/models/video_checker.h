// Video output checker
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "sensor.h"

namespace tb {

struct OutputFrame {
    int ordinal = -1;       // sensor frame it carries, -1 when unknown
    uint64_t start_ps = 0;  // output VSYNC fall
    int lines = 0;
    bool regular = true;    // every line had exactly the sensor width
    int list_cleared = -1;  // lines complete when a camera reset cleared the overlay's list
    std::vector<uint16_t> pixels;
};

// Watches one camera's sensor bus at the rising edges of its pixel clock and the video output at
// the rising edges of VIDn_PCLK. The output must repeat the input's HSYNC, VSYNC and DE exactly,
// delayed by a fixed number of clocks found at the first output DE. Complete output frames are
// queued for the pixel comparison, which needs the list drawn on them.
class VideoChecker {
public:
    void configure(int camera, const SensorTiming& timing);
    void set_frame_start(std::function<void(int ordinal, uint64_t t_ps)> callback) {
        frame_start_ = std::move(callback);
    }

    void input_edge(const SensorPins& pins, int ordinal, uint64_t t_ps);
    void output_edge(const SensorPins& pins, uint64_t t_ps);

    // Skip the sync comparison of outputs up to this time (a known disturbance)
    void excuse_until(uint64_t t_ps) { excuse_until_ = t_ps; }

    // Skip it from now until the output repeats the first input frame start after t_ps
    void excuse_until_frame_after(uint64_t t_ps) {
        excuse_until_ = UINT64_MAX;
        resume_after_ = t_ps;
    }

    // The camera's domain reset rose: the lines of this output frame still to come carry no box
    void overlay_reset() {
        if (in_frame_ && current_.list_cleared < 0)
            current_.list_cleared = current_.lines;
    }

    bool delay_known() const { return delay_ >= 0; }
    long delay_clocks() const { return delay_; }
    uint64_t compared() const { return compared_; }
    uint64_t mismatches() const { return mismatches_; }
    uint64_t excused() const { return excused_; }
    const std::vector<std::string>& messages() const { return messages_; }
    std::deque<OutputFrame>& frames() { return frames_; }

private:
    struct Sample {
        bool hsync, vsync, de;
        int ordinal;  // sensor frame whose VSYNC fell at this sample, else -1
    };

    void note(const std::string& text);

    int camera_ = 0;
    SensorTiming timing_;
    std::function<void(int, uint64_t)> frame_start_;

    std::vector<Sample> history_;
    uint64_t inputs_ = 0;
    bool input_vsync_last_ = false;
    bool output_de_last_ = false;
    bool output_vsync_last_ = false;
    long delay_ = -1;
    uint64_t excuse_until_ = 0;
    uint64_t resume_after_ = UINT64_MAX;

    uint64_t compared_ = 0;
    uint64_t mismatches_ = 0;
    uint64_t excused_ = 0;
    std::vector<std::string> messages_;

    bool in_frame_ = false;
    OutputFrame current_;
    int line_pixels_ = 0;
    std::deque<OutputFrame> frames_;
};

}  // namespace tb
