// Reference results from the model
#pragma once

#include <array>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "pdet/model.h"

namespace tb {

// Everything the detector must produce for one camera frame and one tree table
struct Expected {
    pdet::Pyramid pyramid;
    std::vector<pdet::WindowResult> windows;  // in the order k, window row, window column
    pdet::CandidateList candidates;
    pdet::DetectionList list;
};

class Reference {
public:
    bool load_video(int camera, const std::string& path, std::string* error);
    int add_table(const std::string& path, int32_t threshold, std::string* error);
    int add_table(const pdet::TreeTable& table, const std::string& name, int32_t threshold);
    int32_t threshold(int table) const { return thresholds_[static_cast<size_t>(table)]; }
    void plant(bool on) { plant_ = on; }

    const pdet::Geometry& geometry() const { return geometry_; }
    const std::vector<pdet::Frame>& frames(int camera) const { return frames_[camera]; }
    const pdet::TreeTable& table(int id) const { return tables_[static_cast<size_t>(id)]; }
    const std::string& table_path(int id) const { return table_paths_[static_cast<size_t>(id)]; }

    // Computed on first use and kept
    const Expected& get(int camera, int source, int table);

    // Index of window (k, row, col) in Expected::windows, or -1 outside the scale
    int window_index(int scale, int row, int col) const;
    int total_windows() const { return total_windows_; }

private:
    pdet::Geometry geometry_;
    bool geometry_set_ = false;
    std::array<std::vector<pdet::Frame>, 2> frames_;
    std::vector<pdet::TreeTable> tables_;
    std::vector<std::string> table_paths_;
    std::vector<int32_t> thresholds_;
    bool plant_ = false;
    std::array<int, pdet::kScales> window_offset_{};
    int total_windows_ = 0;
    std::map<std::array<int, 3>, std::unique_ptr<Expected>> cache_;
};

// Threshold of a table from the thresholds file ("NAME VALUE" lines, # comments)
bool read_threshold(const std::string& thresholds_path, const std::string& table_path, int32_t* threshold,
                    std::string* error);

}  // namespace tb
