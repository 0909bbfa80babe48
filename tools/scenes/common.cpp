// Scene tool common functions
#include "common.h"

#include <algorithm>
#include <fstream>
#include <sstream>

namespace scenes {

namespace {

uint64_t splitmix(uint64_t* x) {
    uint64_t z = (*x += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

}  // namespace

Rng::Rng(uint64_t seed) {
    uint64_t x = seed;
    for (auto& word : state_) word = splitmix(&x);
}

uint64_t Rng::next() {
    uint64_t result = rotl(state_[1] * 5, 7) * 9;
    uint64_t t = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= t;
    state_[3] = rotl(state_[3], 45);
    return result;
}

double Rng::uniform() { return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0); }

double Rng::uniform(double low, double high) { return low + (high - low) * uniform(); }

int Rng::integer(int low, int high) {
    return low + static_cast<int>(uniform() * static_cast<double>(high - low + 1));
}

double Rng::normal() {
    if (has_spare_) {
        has_spare_ = false;
        return spare_;
    }
    double u, v, s;
    do {
        u = uniform(-1.0, 1.0);
        v = uniform(-1.0, 1.0);
        s = u * u + v * v;
    } while (s >= 1.0 || s == 0.0);
    double factor = std::sqrt(-2.0 * std::log(s) / s);
    spare_ = v * factor;
    has_spare_ = true;
    return u * factor;
}

uint64_t mix_seed(uint64_t a, uint64_t b) {
    uint64_t x = a * 0x100000001b3ull ^ (b + 0x9e3779b97f4a7c15ull);
    return splitmix(&x);
}

bool read_sidecar(const std::string& name, Sequence* sequence, std::string* error) {
    std::ifstream in(name + ".txt");
    if (!in) {
        *error = name + ".txt: cannot open";
        return false;
    }
    sequence->name = name;
    if (!(in >> sequence->width >> sequence->height >> sequence->frames >> sequence->camera) ||
        sequence->width <= 0 || sequence->height <= 0 || sequence->frames <= 0 || sequence->camera < 0 ||
        sequence->camera > 1) {
        *error = name + ".txt: expected 'width height frames camera'";
        return false;
    }
    std::ifstream video(name + ".yc", std::ios::binary | std::ios::ate);
    if (!video) {
        *error = name + ".yc: cannot open";
        return false;
    }
    long long expected = 2LL * sequence->width * sequence->height * sequence->frames;
    if (static_cast<long long>(video.tellg()) != expected) {
        *error = name + ".yc: size does not match the sidecar";
        return false;
    }
    return true;
}

bool read_truth(const std::string& name, Sequence* sequence, std::string* error) {
    sequence->truth.clear();
    std::ifstream in(name + ".gt");
    if (!in) {
        *error = name + ".gt: cannot open";
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        std::istringstream fields(line);
        Truth truth;
        std::string extra;
        if (!(fields >> truth.frame >> truth.camera >> truth.x >> truth.y >> truth.w >> truth.h) ||
            (fields >> extra) || truth.frame < 0 || truth.frame >= sequence->frames || truth.w <= 0 ||
            truth.h <= 0) {
            *error = name + ".gt:" + std::to_string(number) + ": bad line";
            return false;
        }
        sequence->truth.push_back(truth);
    }

    // Visibility is optional, one percentage a truth line
    std::ifstream visibility(name + ".vis");
    if (visibility) {
        size_t index = 0;
        int value;
        while (visibility >> value) {
            if (index >= sequence->truth.size() || value < 0 || value > 100) {
                index = sequence->truth.size() + 1;
                break;
            }
            sequence->truth[index++].visible = value;
        }
        if (index != sequence->truth.size() || !visibility.eof()) {
            *error = name + ".vis: line count does not match the truth";
            return false;
        }
    }
    return true;
}

bool read_frame(const Sequence& sequence, int frame, std::vector<uint8_t>* y, std::vector<uint8_t>* c,
                std::string* error) {
    std::ifstream in(sequence.name + ".yc", std::ios::binary);
    size_t pixels = static_cast<size_t>(sequence.width) * sequence.height;
    in.seekg(static_cast<std::streamoff>(2 * pixels) * frame);
    std::vector<uint8_t> raw(2 * pixels);
    if (!in.read(reinterpret_cast<char*>(raw.data()), static_cast<std::streamsize>(raw.size()))) {
        *error = sequence.name + ".yc: short read at frame " + std::to_string(frame);
        return false;
    }
    y->resize(pixels);
    c->resize(pixels);
    for (size_t i = 0; i < pixels; ++i) {
        (*y)[i] = raw[2 * i];
        (*c)[i] = raw[2 * i + 1];
    }
    return true;
}

double iou(const BoxF& a, const BoxF& b) {
    double x0 = std::max(a.x, b.x), x1 = std::min(a.x + a.w, b.x + b.w);
    double y0 = std::max(a.y, b.y), y1 = std::min(a.y + a.h, b.y + b.h);
    if (x1 <= x0 || y1 <= y0) return 0.0;
    double inter = (x1 - x0) * (y1 - y0);
    return inter / (a.w * a.h + b.w * b.h - inter);
}

BoxF window_box(const Truth& truth) {
    BoxF box;
    box.h = truth.h * 128.0 / kPersonRows;
    box.w = box.h / 2.0;
    box.x = truth.x + truth.w / 2.0 - box.w / 2.0;
    box.y = truth.y + truth.h / 2.0 - box.h / 2.0;
    return box;
}

}  // namespace scenes
