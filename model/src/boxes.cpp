// Candidates, suppression and overlay
#include <algorithm>

#include "pdet/model.h"

namespace pdet {

namespace {

constexpr int32_t kScoreMax = (1 << 23) - 1;
constexpr int32_t kScoreMin = -(1 << 23);

// Keep the best kMaxCandidates in the total order, sorted.
void keep_best(std::vector<Candidate>* candidates) {
    if (candidates->size() > static_cast<size_t>(kMaxCandidates)) {
        std::nth_element(candidates->begin(), candidates->begin() + kMaxCandidates, candidates->end(), candidate_before);
        candidates->resize(kMaxCandidates);
    }
    std::sort(candidates->begin(), candidates->end(), candidate_before);
}

int64_t overlap(const Box& a, const Box& b) {
    const int64_t width = std::min(a.x + a.w, b.x + b.w) - std::max(a.x, b.x);
    const int64_t height = std::min(a.y + a.h, b.y + b.h) - std::max(a.y, b.y);
    return width > 0 && height > 0 ? width * height : 0;
}

void suppress(const std::vector<Candidate>& sorted, const Geometry& geometry, DetectionList* list) {
    list->boxes.clear();
    list->box_limit = false;
    for (size_t i = 0; i < sorted.size(); ++i) {
        if (list->boxes.size() == static_cast<size_t>(kMaxBoxes)) {
            list->box_limit = true;
            break;
        }
        const Box box = rescale(sorted[i], geometry);
        const int64_t area = static_cast<int64_t>(box.w) * box.h;
        bool dropped = false;
        for (const Box& kept : list->boxes) {
            if (3 * overlap(box, kept) > area + static_cast<int64_t>(kept.w) * kept.h) {
                dropped = true;
                break;
            }
        }
        if (!dropped) list->boxes.push_back(box);
    }
}

}  // namespace

bool candidate_before(const Candidate& a, const Candidate& b) {
    if (a.score != b.score) return a.score > b.score;
    if (a.scale != b.scale) return a.scale < b.scale;
    if (a.row != b.row) return a.row < b.row;
    return a.col < b.col;
}

void collect_candidates(const std::vector<WindowResult>& windows, int32_t threshold, CandidateList* list) {
    list->kept.clear();
    for (const WindowResult& w : windows) {
        if (w.exit_tree != kTrees || w.score < threshold) continue;
        Candidate c;
        c.scale = w.scale;
        c.row = w.row;
        c.col = w.col;
        c.score = std::min(kScoreMax, std::max(kScoreMin, w.score));
        list->kept.push_back(c);
    }
    list->arrived = static_cast<uint32_t>(list->kept.size());
    list->overflow = list->kept.size() > static_cast<size_t>(kMaxCandidates);
    keep_best(&list->kept);
}

Box rescale(const Candidate& c, const Geometry& geometry) {
    const int64_t q = geometry.scales[c.scale].box_q;
    Box box;
    box.x = static_cast<int>((4 * c.col * q + 2048) >> 12);
    box.y = static_cast<int>((4 * c.row * q + 2048) >> 12);
    box.w = static_cast<int>((64 * q + 2048) >> 12);
    box.h = static_cast<int>((128 * q + 2048) >> 12);
    box.w = std::max(0, std::min(box.w, geometry.width - box.x));
    box.h = std::max(0, std::min(box.h, geometry.height - box.y));
    box.score = c.score;
    box.scale = c.scale;
    return box;
}

void select_boxes(std::vector<Candidate> candidates, const Geometry& geometry, DetectionList* list) {
    CandidateList held;
    held.arrived = static_cast<uint32_t>(candidates.size());
    held.overflow = candidates.size() > static_cast<size_t>(kMaxCandidates);
    held.kept = std::move(candidates);
    keep_best(&held.kept);
    select_held_boxes(held, geometry, list);
}

void select_held_boxes(const CandidateList& candidates, const Geometry& geometry, DetectionList* list) {
    list->candidate_overflow = candidates.overflow;
    list->candidates_arrived = candidates.arrived;
    list->candidates = static_cast<uint16_t>(candidates.kept.size());
    suppress(candidates.kept, geometry, list);
}

void detect(const Pyramid& pyramid, const TreeTable& table, const Geometry& geometry, int32_t threshold,
            DetectionList* list) {
    std::vector<WindowResult> windows;
    score_all(pyramid, table, geometry, &windows);
    CandidateList candidates;
    collect_candidates(windows, threshold, &candidates);
    select_held_boxes(candidates, geometry, list);
}

void draw_boxes(const DetectionList& list, const std::array<uint8_t, 3>& color_ycbcr, Frame* frame) {
    for (const Box& box : list.boxes) {
        const int x_end = std::min(box.x + box.w, frame->width);
        const int y_end = std::min(box.y + box.h, frame->height);
        for (int y = std::max(0, box.y); y < y_end; ++y) {
            const bool edge_row = y < box.y + 2 || y >= box.y + box.h - 2;
            for (int x = std::max(0, box.x); x < x_end; ++x) {
                if (!edge_row && x >= box.x + 2 && x < box.x + box.w - 2) continue;
                const size_t i = static_cast<size_t>(y) * frame->width + x;
                frame->y[i] = color_ycbcr[0];
                frame->c[i] = color_ycbcr[(x & 1) ? 2 : 1];
            }
        }
    }
}

std::array<uint8_t, 12> pack_box(const Box& box) {
    const uint64_t low = (static_cast<uint64_t>(box.x) & 0x7ff) | ((static_cast<uint64_t>(box.y) & 0x7ff) << 16) |
                         ((static_cast<uint64_t>(box.w) & 0x7ff) << 32) | ((static_cast<uint64_t>(box.h) & 0x7ff) << 48);
    const uint32_t high = (static_cast<uint32_t>(box.score) & 0xffffff) | ((static_cast<uint32_t>(box.scale) & 15) << 24);
    std::array<uint8_t, 12> bytes{};
    for (int i = 0; i < 8; ++i) bytes[i] = static_cast<uint8_t>(low >> (8 * i));
    for (int i = 0; i < 4; ++i) bytes[8 + i] = static_cast<uint8_t>(high >> (8 * i));
    return bytes;
}

Box unpack_box(const std::array<uint8_t, 12>& bytes) {
    uint64_t low = 0;
    uint32_t high = 0;
    for (int i = 0; i < 8; ++i) low |= static_cast<uint64_t>(bytes[i]) << (8 * i);
    for (int i = 0; i < 4; ++i) high |= static_cast<uint32_t>(bytes[8 + i]) << (8 * i);
    Box box;
    box.x = static_cast<int>(low & 0x7ff);
    box.y = static_cast<int>((low >> 16) & 0x7ff);
    box.w = static_cast<int>((low >> 32) & 0x7ff);
    box.h = static_cast<int>((low >> 48) & 0x7ff);
    const int32_t score = static_cast<int32_t>(high & 0xffffff);
    box.score = score >= (1 << 23) ? score - (1 << 24) : score;
    box.scale = static_cast<int>((high >> 24) & 15);
    return box;
}

}  // namespace pdet
