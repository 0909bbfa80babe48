// Camera sensor model
#include "sensor.h"

#include <algorithm>

namespace tb {

SensorTiming SensorTiming::product() { return SensorTiming{}; }

// Keep the product's sync widths and porches in proportion to the line and frame totals
SensorTiming SensorTiming::scaled(int width, int height, int line_total, int frame_lines) {
    SensorTiming t;
    t.width = width;
    t.height = height;
    t.line_total = line_total;
    t.frame_lines = frame_lines;
    t.hsync_width = std::max(4, 40 * line_total / 3300);
    t.h_active = t.hsync_width + std::max(4, 220 * line_total / 3300);
    t.vsync_lines = 5;
    t.v_active = 25;
    return t;
}

std::string SensorTiming::check() const {
    if (h_active + width + 4 > line_total)
        return "line of " + std::to_string(line_total) + " clocks cannot hold " + std::to_string(width) +
               " pixels after " + std::to_string(h_active) + " clocks of sync and porch";
    if (v_active + height > frame_lines)
        return "frame of " + std::to_string(frame_lines) + " lines cannot hold " + std::to_string(height) +
               " active lines after " + std::to_string(v_active);
    if (vsync_end() < 1 || hsync_width < 1 || vsync_end() >= v_active * line_total || hsync_width >= h_active)
        return "sync pulses must end before the active region";
    return "";
}

const char* fault_name(SensorFault fault) {
    switch (fault) {
    case SensorFault::kNone: return "none";
    case SensorFault::kShortLine: return "short line";
    case SensorFault::kLongLine: return "long line";
    case SensorFault::kMissingHsync: return "missing HSYNC";
    case SensorFault::kMissingVsync: return "missing VSYNC";
    case SensorFault::kShortFrame: return "short frame";
    case SensorFault::kExtraLines: return "extra lines";
    case SensorFault::kEarlyVsync: return "early VSYNC";
    }
    return "?";
}

void Sensor::configure(int camera, const SensorTiming& timing, const std::vector<pdet::Frame>* frames) {
    camera_ = camera;
    timing_ = timing;
    frames_ = frames;
}

const FaultPlan* Sensor::fault_for(int ordinal, int line) const {
    for (const FaultPlan& f : faults_) {
        if (f.ordinal != ordinal)
            continue;
        bool whole_frame = f.kind == SensorFault::kMissingVsync || f.kind == SensorFault::kShortFrame ||
                           f.kind == SensorFault::kExtraLines || f.kind == SensorFault::kEarlyVsync;
        if (whole_frame || f.line == line)
            return &f;
    }
    return nullptr;
}

void Sensor::begin_frame() {
    in_frame_ = true;
    ordinal_++;
    source_ = queue_[next_++];
    line_ = 0;
    column_ = 0;
    frame_lines_ = timing_.frame_lines;
    frame_clocks_ = 0;
    first_line_ = timing_.v_active;
    vsync_end_ = timing_.vsync_end();
    active_lines_ = timing_.height;
    const FaultPlan* f = fault_for(ordinal_, -1);
    if (f && f->kind == SensorFault::kShortFrame)
        active_lines_ = timing_.height - f->amount;

    // Extra lines start at once, with no VSYNC and no blanking before them
    if (f && f->kind == SensorFault::kExtraLines) {
        first_line_ = 0;
        vsync_end_ = 0;
        active_lines_ = f->amount;
        frame_clocks_ = last_de_end() + f->gap;
    }
    if (f && f->kind == SensorFault::kEarlyVsync) {
        vsync_end_ = f->amount;
        active_lines_ = 0;
        frame_clocks_ = f->amount + f->gap;
    }

    // End at the last line, or just after it, when the next frame begins there
    const FaultPlan* next = fault_for(ordinal_ + 1, -1);
    if (next && next->kind == SensorFault::kExtraLines)
        frame_clocks_ = (first_line_ + active_lines_) * timing_.line_total;
    if (next && next->kind == SensorFault::kEarlyVsync)
        frame_clocks_ = last_de_end() + next->lead;
}

// First clock after the last DE of the frame
int Sensor::last_de_end() const {
    return (first_line_ + active_lines_ - 1) * timing_.line_total + timing_.h_active + timing_.width;
}

void Sensor::tick(uint64_t t_ps) {
    if (held_) {
        in_frame_ = false;
        pins_ = SensorPins{};
        de_last_ = false;
        return;
    }
    if (!in_frame_) {
        if (next_ >= queue_.size()) {
            pins_ = SensorPins{};
            de_last_ = false;
            return;
        }
        begin_frame();
    }

    // Outputs for this clock
    int active_line = line_ - first_line_;
    bool active = active_line >= 0 && active_line < active_lines_;
    if (force_pixel_) {
        force_pixel_ = false;
        int x = column_ - timing_.h_active;
        if (active && x < 0) {
            column_ = timing_.h_active;
        } else if (x >= timing_.width && active_line + 1 < active_lines_) {
            line_++;
            active_line++;
            column_ = timing_.h_active;
        }
    }
    const FaultPlan* frame_fault = fault_for(ordinal_, -1);
    const FaultPlan* line_fault = active ? fault_for(ordinal_, active_line) : nullptr;

    int clock = line_ * timing_.line_total + column_;
    bool vsync = clock < vsync_end_;
    if (frame_fault && frame_fault->kind == SensorFault::kMissingVsync)
        vsync = false;

    bool hsync = column_ < timing_.hsync_width;
    if (line_fault && line_fault->kind == SensorFault::kMissingHsync)
        hsync = false;

    int width = timing_.width;
    if (line_fault && line_fault->kind == SensorFault::kShortLine)
        width -= line_fault->amount;
    if (line_fault && line_fault->kind == SensorFault::kLongLine)
        width += line_fault->amount;

    int x = column_ - timing_.h_active;
    bool de = active && x >= 0 && x < width;

    SensorPins next;
    next.vsync = vsync;
    next.hsync = hsync;
    next.de = de;
    if (de) {
        const pdet::Frame& frame = (*frames_)[static_cast<size_t>(source_)];
        int column = std::min(x, timing_.width - 1);
        size_t index = static_cast<size_t>(active_line) * static_cast<size_t>(frame.width) + static_cast<size_t>(column);
        next.data = static_cast<uint16_t>((frame.y[index] << 8) | frame.c[index]);
    }

    // Report the frame start and the end of its last line
    if (clock == vsync_end_ && events_.frame_start)
        events_.frame_start(ordinal_, source_, t_ps);
    if (de_last_ && !de && active_line == active_lines_ - 1 && events_.last_line_done)
        events_.last_line_done(ordinal_, source_, t_ps);
    de_last_ = de;
    pins_ = next;

    // Step the position
    if (++column_ == timing_.line_total) {
        column_ = 0;
        if (++line_ == frame_lines_)
            in_frame_ = false;
    }
    if (frame_clocks_ > 0 && clock + 1 >= frame_clocks_)
        in_frame_ = false;
}

}  // namespace tb
