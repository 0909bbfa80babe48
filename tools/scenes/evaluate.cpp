// Detection matching against ground truth
#include "evaluate.h"

#include <algorithm>
#include <cmath>

namespace scenes {

void Counts::add(const Counts& other) {
    frames += other.frames;
    truths += other.truths;
    matched += other.matched;
    reasonable += other.reasonable;
    reasonable_matched += other.reasonable_matched;
    detections += other.detections;
    false_positives += other.false_positives;
}

BoxF window_image_box(const pdet::Geometry& geometry, int scale, int row, int col) {
    pdet::Candidate candidate;
    candidate.scale = scale;
    candidate.row = row;
    candidate.col = col;
    pdet::Box box = pdet::rescale(candidate, geometry);
    return BoxF{static_cast<double>(box.x), static_cast<double>(box.y), static_cast<double>(box.w),
                static_cast<double>(box.h)};
}

bool reachable(const Truth& truth, const pdet::Geometry& geometry) {
    BoxF target = window_box(truth);
    for (int k = 0; k < pdet::kScales; ++k) {
        const auto& scale = geometry.scales[k];
        if (scale.windows == 0) continue;
        double step = 4.0 * scale.box_q / 4096.0;
        int row = static_cast<int>(std::lround(target.y / step));
        int col = static_cast<int>(std::lround(target.x / step));
        for (int r = row - 1; r <= row + 1; ++r) {
            for (int c = col - 1; c <= col + 1; ++c) {
                int rr = std::clamp(r, 0, scale.win_rows - 1), cc = std::clamp(c, 0, scale.win_cols - 1);
                if (iou(window_image_box(geometry, k, rr, cc), target) >= kMatchIou) return true;
            }
        }
    }
    return false;
}

Counts match_frame(const std::vector<Truth>& truths, const std::vector<bool>& reasonable,
                   std::vector<Detection> detections, std::vector<bool>* found) {
    Counts counts;
    counts.frames = 1;
    counts.truths = static_cast<long>(truths.size());
    counts.detections = static_cast<long>(detections.size());
    std::vector<BoxF> targets;
    for (const auto& truth : truths) targets.push_back(window_box(truth));
    std::stable_sort(detections.begin(), detections.end(),
                     [](const Detection& a, const Detection& b) { return a.score > b.score; });
    std::vector<bool> taken(truths.size(), false);
    for (const auto& detection : detections) {
        int best = -1;
        double best_iou = kMatchIou;
        for (size_t i = 0; i < targets.size(); ++i) {
            if (taken[i]) continue;
            double overlap = iou(detection.box, targets[i]);
            if (overlap >= best_iou) {
                best_iou = overlap;
                best = static_cast<int>(i);
            }
        }
        if (best < 0) {
            ++counts.false_positives;
            continue;
        }
        taken[static_cast<size_t>(best)] = true;
        ++counts.matched;
    }
    for (size_t i = 0; i < truths.size(); ++i) {
        if (!reasonable[i]) continue;
        ++counts.reasonable;
        if (taken[i]) ++counts.reasonable_matched;
    }
    if (found) *found = taken;
    return counts;
}

}  // namespace scenes
