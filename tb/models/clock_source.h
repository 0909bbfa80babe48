// Clock source with offset, drift and stops
#pragma once

#include <cmath>
#include <cstdint>
#include <string>

namespace tb {

// A clock whose frequency is nominal * (1 + ppm * 1e-6), where ppm is a fixed offset plus a slow
// sinusoidal drift. Edge times are kept in double picoseconds and rounded for the simulator, so
// long runs keep the exact average frequency. During a stop the clock keeps running inside the
// source (a sensor behind a cut cable keeps its own timing) while the pin stays low.
class ClockSource {
public:
    ClockSource(std::string name, double nominal_hz) : name_(std::move(name)), nominal_hz_(nominal_hz) {}

    const std::string& name() const { return name_; }

    void set_offset_ppm(double ppm) { offset_ppm_ = ppm; }
    void set_drift(double amplitude_ppm, double period_s) {
        drift_ppm_ = amplitude_ppm;
        drift_period_ps_ = period_s * 1e12;
    }

    // Start at the given time, or keep the pin low until then
    void start_at(uint64_t t_ps) {
        if (next_ps_ < static_cast<double>(t_ps))
            next_ps_ = static_cast<double>(t_ps);
        running_ = true;
    }

    void stop_pin(uint64_t from_ps, uint64_t duration_ps) {
        stop_from_ = from_ps;
        stop_until_ = from_ps + duration_ps;
    }

    bool running() const { return running_; }
    uint64_t next_edge() const { return running_ ? static_cast<uint64_t>(std::llround(next_ps_)) : UINT64_MAX; }

    // Frequency now, in hertz
    double frequency(uint64_t t_ps) const {
        double ppm = offset_ppm_;
        if (drift_ppm_ != 0.0 && drift_period_ps_ > 0.0)
            ppm += drift_ppm_ * std::sin(2.0 * M_PI * static_cast<double>(t_ps) / drift_period_ps_);
        return nominal_hz_ * (1.0 + ppm * 1e-6);
    }

    // Take the edge due now. Returns true when the pin follows it; level() is the new internal
    // level either way.
    bool take_edge(uint64_t t_ps) {
        level_ = !level_;
        next_ps_ += 0.5e12 / frequency(t_ps);
        return !(t_ps >= stop_from_ && t_ps < stop_until_);
    }

    bool level() const { return level_; }

private:
    std::string name_;
    double nominal_hz_;
    double offset_ppm_ = 0.0;
    double drift_ppm_ = 0.0;
    double drift_period_ps_ = 0.0;
    double next_ps_ = 0.0;
    bool running_ = false;
    bool level_ = false;
    uint64_t stop_from_ = UINT64_MAX;
    uint64_t stop_until_ = UINT64_MAX;
};

}  // namespace tb
