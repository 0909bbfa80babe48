// Engine workload
#include "workload.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <tuple>

#include "pdet/tables.h"

namespace cyclemodel {

namespace {

struct ScaleSize {
    int cells_w, cells_h, win_rows, win_cols, bands;
};

ScaleSize scale_size(int width, int height, int k) {
    int w, h;
    if (k % 4 == 0) {
        w = width >> (k / 4);
        h = height >> (k / 4);
    } else {
        w = static_cast<int>(std::floor(width * std::pow(2.0, -k / 4.0) + 0.5));
        h = static_cast<int>(std::floor(height * std::pow(2.0, -k / 4.0) + 0.5));
    }
    ScaleSize s{};
    s.cells_w = w >> 2;
    s.cells_h = h >> 2;
    s.win_rows = std::max(0, s.cells_h - 31);
    s.win_cols = std::max(0, s.cells_w - 15);
    s.bands = (s.win_rows + 15) / 16;
    return s;
}

// geometric trees-evaluated count with the given mean, at least 1
int geometric_trees(std::mt19937_64& rng, double mean) {
    if (mean <= 1.0) return 1;
    std::geometric_distribution<int> dist(1.0 / mean);
    return std::min(kTrees, 1 + dist(rng));
}

}  // namespace

long Workload::useful_fetches() const {
    long sum = 0;
    for (const Window& w : windows) sum += 2L * w.trees;
    return sum;
}

double Workload::mean_trees() const {
    return windows.empty() ? 0.0 : useful_fetches() / 2.0 / windows.size();
}

int Workload::deep_windows() const {
    int n = 0;
    for (const Window& w : windows) n += w.trees >= kTrees ? 1 : 0;
    return n;
}

void build_geometry(int width, int height, int cameras, Workload* workload) {
    workload->bands.clear();
    workload->windows.clear();

    // check the local scale arithmetic against the shared tables
    if (width == pdet::tables::kFullWidth && height == pdet::tables::kFullHeight) {
        for (int k = 0; k < 10; ++k) {
            ScaleSize s = scale_size(width, height, k);
            const auto& t = pdet::tables::kFullScales[k];
            if (s.cells_w != t.cells_w || s.cells_h != t.cells_h || s.bands != t.bands) {
                std::fprintf(stderr, "geometry mismatch at scale %d\n", k);
                std::exit(2);
            }
        }
    }

    long column = 0;
    for (int k = 0; k < 10; ++k) {
        ScaleSize s = scale_size(width, height, k);
        for (int b = 0; b < s.bands; ++b) {
            for (int cam = 0; cam < cameras; ++cam) {
                Band band;
                band.camera = cam;
                band.scale = k;
                band.index = b;
                band.cells_w = s.cells_w;
                band.rows_read = std::min(16 * b + 46, s.cells_h - 1) - 16 * b + 1;
                band.win_rows = std::min(16, s.win_rows - 16 * b);
                band.win_cols = s.win_cols;
                band.first_column = column;
                band.first_window = static_cast<long>(workload->windows.size());
                column += s.cells_w;
                int band_id = static_cast<int>(workload->bands.size());
                for (int c = 0; c < band.win_cols; ++c) {
                    for (int r = 0; r < band.win_rows; ++r) {
                        Window w;
                        w.band = band_id;
                        w.row = r;
                        w.col = c;
                        w.column = band.first_column + c;
                        workload->windows.push_back(w);
                    }
                }
                workload->bands.push_back(band);
            }
        }
    }
    workload->columns = column;
}

void depths_geometric(double mean, uint64_t seed, Workload* workload) {
    std::mt19937_64 rng(seed);
    for (Window& w : workload->windows) {
        w.trees = geometric_trees(rng, mean);
        w.pass = w.trees >= kTrees;
    }
}

void depths_deep(int deep_per_camera, int spacing, double mean, uint64_t seed, Workload* workload) {
    std::mt19937_64 rng(seed);
    int cameras = 0;
    for (const Band& b : workload->bands) cameras = std::max(cameras, b.camera + 1);

    // pick the deep windows evenly from the windows of every spacing-th band column
    std::vector<char> deep(workload->windows.size(), 0);
    for (int cam = 0; cam < cameras; ++cam) {
        std::vector<long> candidates;
        for (long i = 0; i < static_cast<long>(workload->windows.size()); ++i) {
            const Window& w = workload->windows[i];
            if (workload->bands[w.band].camera == cam && w.col % spacing == spacing / 2) candidates.push_back(i);
        }
        long n = std::min<long>(deep_per_camera, static_cast<long>(candidates.size()));
        for (long j = 0; j < n; ++j) deep[candidates[j * candidates.size() / n]] = 1;
    }

    // crowd mean that keeps the frame average at mean
    long total = static_cast<long>(workload->windows.size());
    long ndeep = std::count(deep.begin(), deep.end(), 1);
    double crowd = (mean * total - static_cast<double>(ndeep) * kTrees) / (total - ndeep);
    for (long i = 0; i < total; ++i) {
        Window& w = workload->windows[i];
        w.trees = deep[i] ? kTrees : geometric_trees(rng, crowd);
        w.pass = w.trees >= kTrees;
    }
}

bool depths_from_file(const std::string& path, Workload* workload, std::string* error) {
    std::ifstream in(path);
    if (!in) {
        *error = "cannot open " + path;
        return false;
    }
    std::map<std::tuple<int, int, int, int>, int> trees;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        int camera, scale, row, col, evaluated;
        if (!(fields >> camera >> scale >> row >> col >> evaluated) || evaluated < 1 || evaluated > kTrees) {
            *error = path + ":" + std::to_string(number) + ": bad window record";
            return false;
        }
        trees[{camera, scale, row, col}] = evaluated;
    }
    for (Window& w : workload->windows) {
        const Band& b = workload->bands[w.band];
        auto it = trees.find({b.camera, b.scale, 16 * b.index + w.row, w.col});
        if (it == trees.end()) {
            *error = path + ": no record for camera " + std::to_string(b.camera) + " scale " +
                     std::to_string(b.scale) + " row " + std::to_string(16 * b.index + w.row) + " col " +
                     std::to_string(w.col);
            return false;
        }
        w.trees = it->second;
        w.pass = w.trees >= kTrees;
    }
    return true;
}

void table_random(uint64_t seed, Workload* workload) {
    std::mt19937_64 rng(seed);
    for (auto& tree : workload->table) {
        for (Feature& f : tree) {
            f.channel = static_cast<uint8_t>(rng() % 10);
            f.row = static_cast<uint8_t>(rng() % 32);
            f.col = static_cast<uint8_t>(rng() % 16);
        }
    }
}

bool table_from_file(const std::string& path, Workload* workload, std::string* error) {
    std::ifstream in(path);
    if (!in) {
        *error = "cannot open " + path;
        return false;
    }
    std::string line;
    int t = 0;
    while (std::getline(in, line)) {
        if (!line.empty() && line.back() == '\r') line.pop_back();
        if (line.size() != 36 || line.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos) {
            *error = path + ":" + std::to_string(t + 1) + ": expected 36 hex digits";
            return false;
        }
        if (t >= kTrees) {
            *error = path + ": more than 2048 lines";
            return false;
        }
        // low 64 bits hold the three node fields
        uint64_t low = std::stoull(line.substr(20, 16), nullptr, 16);
        const int shifts[3] = {0, 21, 42};
        for (int n = 0; n < 3; ++n) {
            int index = static_cast<int>((low >> shifts[n]) & 0x1fff);
            Feature& f = workload->table[t][n];
            f.channel = static_cast<uint8_t>(std::min(index >> 9, 10));
            f.row = static_cast<uint8_t>((index >> 4) & 31);
            f.col = static_cast<uint8_t>(index & 15);
        }
        ++t;
    }
    if (t != kTrees) {
        *error = path + ": " + std::to_string(t) + " lines, expected 2048";
        return false;
    }
    return true;
}

}  // namespace cyclemodel
