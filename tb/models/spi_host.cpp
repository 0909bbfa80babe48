// SPI host model, mode 0
#include "spi_host.h"

namespace tb {

void SpiHost::begin(const std::vector<uint8_t>& mosi, uint64_t t_ps) {
    mosi_bytes_ = mosi;
    miso_.assign(mosi.size(), 0);
    bit_ = 0;
    cs_n_ = false;
    sclk_ = false;
    mosi_ = !mosi.empty() && (mosi[0] & 0x80);
    phase_ = mosi.empty() ? Phase::kRelease : Phase::kRise;
    next_ = t_ps + timing_.select_setup_ps;
    margin_from_ = SIZE_MAX;
    transfers_++;
}

void SpiHost::apply(uint64_t t_ps, bool miso_pin) {
    size_t total = mosi_bytes_.size() * 8;
    switch (phase_) {
    case Phase::kRise: {
        // Sample MISO as the design left it, then raise SCLK
        size_t byte = bit_ / 8;
        if (miso_pin)
            miso_[byte] = static_cast<uint8_t>(miso_[byte] | (0x80 >> (bit_ % 8)));
        if (byte >= margin_from_) {
            uint64_t margin = t_ps - miso_change_;
            if (margin < worst_margin_)
                worst_margin_ = margin;
        }
        sclk_ = true;
        phase_ = Phase::kFall;
        next_ = t_ps + timing_.half_ps;
        break;
    }
    case Phase::kFall:
        sclk_ = false;
        bit_++;
        if (bit_ < total) {
            mosi_ = mosi_bytes_[bit_ / 8] & (0x80 >> (bit_ % 8));
            phase_ = Phase::kRise;
            next_ = t_ps + timing_.half_ps;
        } else {
            phase_ = Phase::kRelease;
            next_ = t_ps + timing_.select_hold_ps;
        }
        break;
    case Phase::kRelease:
        cs_n_ = true;
        mosi_ = false;
        phase_ = Phase::kIdle;
        gap_end_ = t_ps + timing_.select_gap_ps;
        break;
    case Phase::kIdle:
        break;
    }
}

}  // namespace tb
