// Scene tool common functions
#pragma once
#include <cmath>
#include <cstdint>
#include <string>
#include <vector>

namespace scenes {

// Portable generator, so that every platform draws the same scenes from a seed
class Rng {
public:
    explicit Rng(uint64_t seed);
    uint64_t next();
    double uniform();                          // [0, 1)
    double uniform(double low, double high);
    int integer(int low, int high);            // inclusive
    double normal();
    bool chance(double probability) { return uniform() < probability; }

private:
    uint64_t state_[4];
    bool has_spare_ = false;
    double spare_ = 0.0;
};

uint64_t mix_seed(uint64_t a, uint64_t b);

struct Truth {
    int frame = 0;
    int camera = 0;
    int x = 0, y = 0, w = 0, h = 0;
    int visible = 100;  // percent of the figure in the image and unoccluded
};

struct Sequence {
    std::string name;  // path without extension
    int width = 0, height = 0, frames = 0, camera = 0;
    std::vector<Truth> truth;
};

bool read_sidecar(const std::string& name, Sequence* sequence, std::string* error);
bool read_truth(const std::string& name, Sequence* sequence, std::string* error);
bool read_frame(const Sequence& sequence, int frame, std::vector<uint8_t>* y, std::vector<uint8_t>* c,
                std::string* error);

struct BoxF {
    double x = 0, y = 0, w = 0, h = 0;
};

double iou(const BoxF& a, const BoxF& b);

// The person is kPersonRows of the 128 window rows, centred, and the window is
// half as wide as it is tall, centred on the person box.
inline constexpr double kPersonRows = 96.0;
BoxF window_box(const Truth& truth);

inline constexpr double kMatchIou = 0.5;

}  // namespace scenes
