// Reference results from the model
#include "reference.h"

#include <fstream>
#include <sstream>

namespace tb {

bool Reference::load_video(int camera, const std::string& path, std::string* error) {
    pdet::VideoInfo info;
    std::vector<pdet::Frame> frames;
    if (!pdet::read_video(path, &info, &frames, error))
        return false;
    if (info.camera != camera) {
        *error = path + " is a sequence of camera " + std::to_string(info.camera) + ", not " + std::to_string(camera);
        return false;
    }
    if (frames.empty()) {
        *error = path + " holds no frame";
        return false;
    }
    if (!geometry_set_) {
        geometry_ = pdet::Geometry::make(info.width, info.height);
        geometry_set_ = true;
        total_windows_ = 0;
        for (int k = 0; k < pdet::kScales; k++) {
            window_offset_[k] = total_windows_;
            total_windows_ += geometry_.scales[k].windows;
        }
    } else if (info.width != geometry_.width || info.height != geometry_.height) {
        *error = path + " is " + std::to_string(info.width) + "x" + std::to_string(info.height) +
                 ", the other camera " + std::to_string(geometry_.width) + "x" + std::to_string(geometry_.height);
        return false;
    }
    frames_[camera] = std::move(frames);
    return true;
}

int Reference::add_table(const std::string& path, int32_t threshold, std::string* error) {
    pdet::TreeTable table;
    if (!table.load(path, error))
        return -1;
    tables_.push_back(std::move(table));
    table_paths_.push_back(path);
    thresholds_.push_back(threshold);
    return static_cast<int>(tables_.size()) - 1;
}

int Reference::add_table(const pdet::TreeTable& table, const std::string& name, int32_t threshold) {
    tables_.push_back(table);
    table_paths_.push_back(name);
    thresholds_.push_back(threshold);
    return static_cast<int>(tables_.size()) - 1;
}

int Reference::window_index(int scale, int row, int col) const {
    if (scale < 0 || scale >= pdet::kScales)
        return -1;
    const auto& s = geometry_.scales[scale];
    if (s.windows <= 0 || row < 0 || col < 0 || row >= s.win_rows || col >= s.win_cols)
        return -1;
    return window_offset_[scale] + row * s.win_cols + col;
}

const Expected& Reference::get(int camera, int source, int table) {
    std::array<int, 3> key{camera, source, table};
    auto found = cache_.find(key);
    if (found != cache_.end())
        return *found->second;

    auto expected = std::make_unique<Expected>();
    const pdet::Frame& frame = frames_[camera][static_cast<size_t>(source)];
    pdet::compute_pyramid(frame, geometry_, &expected->pyramid);
    pdet::score_all(expected->pyramid, tables_[static_cast<size_t>(table)], geometry_, &expected->windows);
    pdet::collect_candidates(expected->windows, thresholds_[static_cast<size_t>(table)], &expected->candidates);
    pdet::select_held_boxes(expected->candidates, geometry_, &expected->list);

    // Change one expected score, one pyramid byte and one box so that every comparison can be
    // seen to fail
    if (plant_ && !expected->windows.empty()) {
        expected->windows[expected->windows.size() / 2].score += 1;
        expected->pyramid.cells[0].data[100] ^= 1;
        if (!expected->list.boxes.empty())
            expected->list.boxes[0].x += 1;
    }
    Expected& result = *expected;
    cache_.emplace(key, std::move(expected));
    return result;
}

bool read_threshold(const std::string& thresholds_path, const std::string& table_path, int32_t* threshold,
                    std::string* error) {
    std::ifstream in(thresholds_path);
    if (!in) {
        *error = "cannot read " + thresholds_path;
        return false;
    }
    std::string name = table_path.substr(table_path.find_last_of('/') + 1);
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream fields(line);
        std::string key;
        long value = 0;
        if (fields >> key >> value && key == name) {
            *threshold = static_cast<int32_t>(value);
            return true;
        }
    }
    *error = thresholds_path + " gives no threshold for " + name;
    return false;
}

}  // namespace tb
