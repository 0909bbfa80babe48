// SPI host model, mode 0
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace tb {

struct SpiTiming {
    uint64_t half_ps = 83334;        // 6 MHz
    uint64_t select_setup_ps = 100000;
    uint64_t select_hold_ps = 100000;
    uint64_t select_gap_ps = 250000;
};

// Byte-framed transfers: CS_N falls, MOSI changes while SCLK is low, both sides sample on the
// rising edge, CS_N rises after the last falling edge. MISO is sampled from the value the design
// drove before the rising edge, and the time since it last changed is kept as the settling
// margin of read data.
class SpiHost {
public:
    void set_timing(const SpiTiming& timing) { timing_ = timing; }
    const SpiTiming& timing() const { return timing_; }

    bool busy() const { return phase_ != Phase::kIdle; }
    bool ready(uint64_t t_ps) const { return !busy() && t_ps >= gap_end_; }
    void begin(const std::vector<uint8_t>& mosi, uint64_t t_ps);
    const std::vector<uint8_t>& miso() const { return miso_; }

    uint64_t next_event() const { return busy() ? next_ : UINT64_MAX; }
    void apply(uint64_t t_ps, bool miso_pin);

    // Pins driven by the host
    bool sclk() const { return sclk_; }
    bool cs_n() const { return cs_n_; }
    bool mosi() const { return mosi_; }

    // Settling margin of MISO before the sampling edges of the bytes from margin_from on
    void miso_changed(uint64_t t_ps) { miso_change_ = t_ps; }
    void watch_margin_from(size_t byte) { margin_from_ = byte; }
    uint64_t worst_margin_ps() const { return worst_margin_; }
    uint64_t transfers() const { return transfers_; }

private:
    enum class Phase { kIdle, kRise, kFall, kRelease };

    SpiTiming timing_;
    Phase phase_ = Phase::kIdle;
    uint64_t next_ = 0;
    uint64_t gap_end_ = 0;
    std::vector<uint8_t> mosi_bytes_;
    std::vector<uint8_t> miso_;
    size_t bit_ = 0;
    bool sclk_ = false;
    bool cs_n_ = true;
    bool mosi_ = false;
    uint64_t miso_change_ = 0;
    size_t margin_from_ = SIZE_MAX;
    uint64_t worst_margin_ = UINT64_MAX;
    uint64_t transfers_ = 0;
};

}  // namespace tb
