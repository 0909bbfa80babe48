// Video output checker
#include "video_checker.h"

#include <cstdio>

namespace tb {

void VideoChecker::configure(int camera, const SensorTiming& timing) {
    camera_ = camera;
    timing_ = timing;
    history_.assign(static_cast<size_t>(4 * timing.line_total + 64), Sample{false, false, false, -1});
}

void VideoChecker::note(const std::string& text) {
    if (messages_.size() < 8)
        messages_.push_back(text);
}

void VideoChecker::input_edge(const SensorPins& pins, int ordinal, uint64_t) {
    Sample sample{pins.hsync, pins.vsync, pins.de, -1};
    if (input_vsync_last_ && !pins.vsync)
        sample.ordinal = ordinal;
    input_vsync_last_ = pins.vsync;
    history_[inputs_ % history_.size()] = sample;
    inputs_++;
}

void VideoChecker::output_edge(const SensorPins& pins, uint64_t t_ps) {
    if (inputs_ == 0)
        return;
    uint64_t cycle = inputs_ - 1;
    bool vsync_fall = output_vsync_last_ && !pins.vsync;
    output_vsync_last_ = pins.vsync;

    // Find the delay at the first output frame start
    if (delay_ < 0 && vsync_fall) {
        for (uint64_t back = 0; back < history_.size() && back <= cycle; back++) {
            if (history_[(cycle - back) % history_.size()].ordinal >= 0) {
                delay_ = static_cast<long>(back);
                break;
            }
        }
        if (delay_ < 0) {
            char text[160];
            std::snprintf(text, sizeof text,
                          "camera %d: output VSYNC fell at %.3f us with no input VSYNC fall in the last %zu clocks",
                          camera_, t_ps / 1e6, history_.size());
            note(text);
            mismatches_++;
        }
    }

    // Compare the syncs with the input the delay ago
    if (delay_ >= 0) {
        const Sample& in = history_[(cycle - static_cast<uint64_t>(delay_)) % history_.size()];
        if (in.ordinal >= 0 && t_ps >= resume_after_) {
            excuse_until_ = 0;
            resume_after_ = UINT64_MAX;
        }
        if (in.hsync != pins.hsync || in.vsync != pins.vsync || in.de != pins.de) {
            if (t_ps < excuse_until_) {
                excused_++;
            } else {
                mismatches_++;
                char text[200];
                std::snprintf(text, sizeof text,
                              "camera %d: output at %.3f us has HSYNC %d VSYNC %d DE %d, input %ld clocks earlier "
                              "had %d %d %d",
                              camera_, t_ps / 1e6, pins.hsync, pins.vsync, pins.de, delay_, in.hsync, in.vsync,
                              in.de);
                note(text);
            }
        }
        compared_++;

        // Assemble output frames
        if (vsync_fall) {
            if (in_frame_) {
                current_.regular = false;
                frames_.push_back(current_);
            }
            current_ = OutputFrame{};
            current_.ordinal = in.ordinal;
            current_.start_ps = t_ps;
            current_.pixels.reserve(static_cast<size_t>(timing_.width) * static_cast<size_t>(timing_.height));
            in_frame_ = true;
            line_pixels_ = 0;
            if (frame_start_)
                frame_start_(in.ordinal, t_ps);
        }
    }

    if (in_frame_) {
        if (pins.de) {
            current_.pixels.push_back(pins.data);
            line_pixels_++;
        } else if (output_de_last_) {
            if (line_pixels_ != timing_.width)
                current_.regular = false;
            line_pixels_ = 0;
            if (++current_.lines == timing_.height) {
                frames_.push_back(current_);
                in_frame_ = false;
            }
        }
    }
    output_de_last_ = pins.de;
}

}  // namespace tb
