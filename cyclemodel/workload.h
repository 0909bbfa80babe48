// Engine workload
#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace cyclemodel {

inline constexpr int kTrees = 2048;

struct Band {
    int camera = 0, scale = 0, index = 0;
    int cells_w = 0;       // ring columns written for this band
    int rows_read = 0;     // cells per ring column (47 for a full band)
    int win_rows = 0;      // window rows of the band (up to 16)
    int win_cols = 0;
    long first_column = 0; // sequence number of the band's first ring column
    long first_window = 0;
};

struct Window {
    int band = 0, row = 0, col = 0;
    long column = 0;  // sequence number of the first ring column
    int trees = 1;    // trees evaluated, 2048 for a window that passes
    bool pass = false;
};

struct Feature {
    uint8_t channel = 0, row = 0, col = 0;
};

struct Workload {
    std::string name;
    std::vector<Band> bands;
    std::vector<Window> windows;
    long columns = 0;
    std::array<std::array<Feature, 3>, kTrees> table{};
    long useful_fetches() const;
    double mean_trees() const;
    int deep_windows() const;
};

// Band and window order of one frame pair (both cameras, bands alternating)
void build_geometry(int width, int height, int cameras, Workload* workload);

// Per-window depth, all windows geometric with the given mean
void depths_geometric(double mean, uint64_t seed, Workload* workload);

// Deep windows placed in every spacing-th band window column, the rest geometric so that the
// frame average stays at mean
void depths_deep(int deep_per_camera, int spacing, double mean, uint64_t seed, Workload* workload);

// Depths from a file with one window a line: camera, scale, row, column, trees evaluated, as the
// engine testbench writes it from the reference model
bool depths_from_file(const std::string& path, Workload* workload, std::string* error);

// Tree features, random or from a table file (2048 lines of 36 hex digits)
void table_random(uint64_t seed, Workload* workload);
bool table_from_file(const std::string& path, Workload* workload, std::string* error);

}  // namespace cyclemodel
