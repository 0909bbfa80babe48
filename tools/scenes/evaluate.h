// Detection matching against ground truth
#pragma once
#include <vector>

#include "common.h"
#include "pdet/model.h"

namespace scenes {

struct Detection {
    BoxF box;
    int32_t score = 0;
};

struct Counts {
    long frames = 0;
    long truths = 0, matched = 0;          // every truth line
    long reasonable = 0, reasonable_matched = 0;
    long detections = 0, false_positives = 0;

    void add(const Counts& other);
    double recall() const { return truths ? static_cast<double>(matched) / truths : 0.0; }
    double reasonable_recall() const { return reasonable ? static_cast<double>(reasonable_matched) / reasonable : 0.0; }
    double false_per_frame() const { return frames ? static_cast<double>(false_positives) / frames : 0.0; }
};

// Minimum visibility of a reasonable person, in percent
inline constexpr int kReasonableVisible = 50;

BoxF window_image_box(const pdet::Geometry& geometry, int scale, int row, int col);

// True when some window of the pyramid has a box within the match rule of the person's window box
bool reachable(const Truth& truth, const pdet::Geometry& geometry);

// Match greedily in score order, counting a detection that matches no person as false
Counts match_frame(const std::vector<Truth>& truths, const std::vector<bool>& reasonable,
                   std::vector<Detection> detections, std::vector<bool>* found = nullptr);

}  // namespace scenes
