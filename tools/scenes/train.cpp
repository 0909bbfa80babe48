// Tree table trainer
#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <limits>
#include <numeric>
#include <string>
#include <thread>
#include <vector>

#include "common.h"
#include "evaluate.h"
#include "pdet/model.h"

namespace {

using scenes::BoxF;
using scenes::Rng;
using scenes::Truth;

constexpr int kFeatures = pdet::kChannels * 512;
constexpr double kLeafScale = 256.0;   // accumulator units for a real-valued output of 1
constexpr double kLeafClip = 4.0;
constexpr int kCascadeMin = -65535;     // -65536 would disable the test
constexpr int kCascadeMax = 65535;

struct Options {
    std::vector<std::string> train, validate;
    std::string budget_out, deep_out, report, thresholds;
    int threads = 2;
    uint64_t seed = 1;
    int positive_visible = 70;        // percent
    int first_negatives = 15000;
    int mined_negatives = 10000;
    int negatives_cap = 35000;
    int per_frame = 25;
    double negative_iou = 0.45;
    double trim = 0.99;               // weight mass kept for split search
    double shrink = 0.2;              // leaf shrinkage
    double false_per_frame = 0.1;     // detection threshold target on the validation frames
    double quantile = 0.005;          // rejection trace quantile of the calibration positives
    double budget_target = 25.0;
    double deep_target = 60.0;
    int calibration_windows = 150000;
};

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

[[noreturn]] void fail(const std::string& message) {
    std::fprintf(stderr, "pdet_train: %s\n", message.c_str());
    std::exit(1);
}

// Run body(i) for i in [0, count) on the worker threads, in contiguous chunks
void parallel(int threads, int count, const std::function<void(int, int)>& body) {
    std::vector<std::thread> workers;
    int chunk = (count + threads - 1) / threads;
    for (int t = 0; t < threads; ++t) {
        int begin = t * chunk, end = std::min(count, begin + chunk);
        if (begin >= end) break;
        workers.emplace_back([&body, begin, end] { body(begin, end); });
    }
    for (auto& worker : workers) worker.join();
}

// Smoothed cells of one scale, one plane a channel
struct Scale {
    int width = 0, height = 0, rows = 0, cols = 0;
    size_t plane = 0;
    std::vector<uint8_t> planes;
};

struct Image {
    int camera = 0, frame = 0;
    std::array<Scale, pdet::kScales> scales;
    std::vector<Truth> truth;
    std::vector<BoxF> targets;       // truth in the window convention
    std::vector<bool> reasonable;
};

struct Tree {
    uint16_t feature[3] = {0, 0, 0};
    uint8_t threshold[3] = {0, 0, 0};
    int16_t leaf[4] = {0, 0, 0, 0};
};

// Tree features as offsets into one scale's planes
struct Placed {
    int32_t offset[3];
    int32_t threshold[3];
    int32_t leaf[4];
};

std::vector<Placed> place(const std::vector<Tree>& trees, const Scale& scale) {
    std::vector<Placed> placed(trees.size());
    for (size_t t = 0; t < trees.size(); ++t) {
        for (int n = 0; n < 3; ++n) {
            int f = trees[t].feature[n];
            placed[t].offset[n] = static_cast<int32_t>((f >> 9) * scale.plane + ((f >> 4) & 31) * scale.width + (f & 15));
            placed[t].threshold[n] = trees[t].threshold[n];
        }
        for (int l = 0; l < 4; ++l) placed[t].leaf[l] = trees[t].leaf[l];
    }
    return placed;
}

// Score one window, with no exit test when cascade is null
inline int32_t score_window(const uint8_t* base, const std::vector<Placed>& placed, const int32_t* cascade,
                            int* exit_tree) {
    int32_t score = 0;
    int count = static_cast<int>(placed.size());
    for (int t = 0; t < count; ++t) {
        const Placed& p = placed[t];
        int b0 = base[p.offset[0]] >= p.threshold[0];
        int node = 1 + b0;
        int b1 = base[p.offset[node]] >= p.threshold[node];
        score += p.leaf[2 * b0 + b1];
        if (cascade && score < cascade[t]) {
            *exit_tree = t;
            return score;
        }
    }
    *exit_tree = count;
    return score;
}

// Load and convert every frame of the listed sequences
std::vector<Image> load(const std::vector<std::string>& names, const pdet::Geometry& geometry, int threads) {
    struct Job {
        const scenes::Sequence* sequence;
        int frame;
    };
    std::vector<scenes::Sequence> sequences(names.size());
    std::vector<Job> jobs;
    std::string error;
    for (size_t i = 0; i < names.size(); ++i) {
        if (!scenes::read_sidecar(names[i], &sequences[i], &error) || !scenes::read_truth(names[i], &sequences[i], &error))
            fail(error);
        if (sequences[i].width != geometry.width || sequences[i].height != geometry.height)
            fail(names[i] + ": training needs full-size frames");
    }
    for (const auto& sequence : sequences)
        for (int f = 0; f < sequence.frames; ++f) jobs.push_back({&sequence, f});

    std::vector<Image> images(jobs.size());
    std::vector<std::string> errors(jobs.size());
    parallel(threads, static_cast<int>(jobs.size()), [&](int begin, int end) {
        for (int j = begin; j < end; ++j) {
            const Job& job = jobs[static_cast<size_t>(j)];
            pdet::Frame frame;
            frame.width = job.sequence->width;
            frame.height = job.sequence->height;
            std::string message;
            if (!scenes::read_frame(*job.sequence, job.frame, &frame.y, &frame.c, &message)) {
                errors[static_cast<size_t>(j)] = message;
                continue;
            }
            pdet::Pyramid pyramid;
            pdet::compute_pyramid(frame, geometry, &pyramid);
            Image& image = images[static_cast<size_t>(j)];
            image.camera = job.sequence->camera;
            image.frame = job.frame;
            for (int k = 0; k < pdet::kScales; ++k) {
                const pdet::CellImage& cells = pyramid.smoothed[k];
                Scale& scale = image.scales[k];
                scale.width = cells.width;
                scale.height = cells.height;
                scale.rows = geometry.scales[k].win_rows;
                scale.cols = geometry.scales[k].win_cols;
                scale.plane = static_cast<size_t>(cells.width) * cells.height;
                scale.planes.resize(scale.plane * pdet::kChannels);
                for (size_t i = 0; i < scale.plane; ++i)
                    for (int ch = 0; ch < pdet::kChannels; ++ch)
                        scale.planes[ch * scale.plane + i] = cells.data[i * pdet::kChannels + ch];
            }
            for (const auto& truth : job.sequence->truth) {
                if (truth.frame != job.frame) continue;
                image.truth.push_back(truth);
                image.targets.push_back(scenes::window_box(truth));
                image.reasonable.push_back(truth.visible >= scenes::kReasonableVisible &&
                                           scenes::reachable(truth, geometry));
            }
        }
    });
    for (const auto& message : errors)
        if (!message.empty()) fail(message);
    return images;
}

// Training samples, feature major so that split search streams through memory
struct Samples {
    int capacity = 0, count = 0;
    std::vector<uint8_t> data;  // data[f * capacity + i]
    std::vector<int8_t> label;

    void reserve(int n) {
        capacity = n;
        data.assign(static_cast<size_t>(kFeatures) * n, 0);
        label.assign(static_cast<size_t>(n), 0);
    }
};

int mirror_channel(int channel) {
    if (channel < 4) return channel;
    int bin = channel - 4;
    return 4 + (6 - bin) % 6;
}

void extract(const Scale& scale, int row, int col, bool mirror, Samples* samples, int index) {
    for (int f = 0; f < kFeatures; ++f) {
        int channel = f >> 9, r = (f >> 4) & 31, c = f & 15;
        if (mirror) {
            channel = mirror_channel(channel);
            c = 15 - c;
        }
        samples->data[static_cast<size_t>(f) * samples->capacity + index] =
            scale.planes[channel * scale.plane + static_cast<size_t>(row + r) * scale.width + col + c];
    }
}

struct Window {
    int image, scale, row, col;
};

double max_overlap(const Image& image, const BoxF& box) {
    double best = 0.0;
    for (const auto& target : image.targets) best = std::max(best, scenes::iou(box, target));
    return best;
}

// Pick the window of the best-fitting scale for each clearly visible person
std::vector<Window> positive_windows(const std::vector<Image>& images, const pdet::Geometry& geometry, int min_visible,
                                     int* skipped) {
    std::vector<Window> windows;
    *skipped = 0;
    for (size_t i = 0; i < images.size(); ++i) {
        const Image& image = images[i];
        for (size_t p = 0; p < image.truth.size(); ++p) {
            const BoxF& target = image.targets[p];
            double level = 4.0 * std::log2(target.h / 128.0);
            int k = static_cast<int>(std::lround(level));
            if (image.truth[p].visible < min_visible || k < 0 || k >= pdet::kScales) {
                ++*skipped;
                continue;
            }
            const auto& scale = geometry.scales[k];
            double step = 4.0 * scale.box_q / 4096.0;
            int row0 = static_cast<int>(std::lround(target.y / step));
            int col0 = static_cast<int>(std::lround(target.x / step));
            double best = 0.0;
            Window chosen{static_cast<int>(i), k, 0, 0};
            for (int r = row0 - 1; r <= row0 + 1; ++r) {
                for (int c = col0 - 1; c <= col0 + 1; ++c) {
                    if (r < 0 || c < 0 || r >= scale.win_rows || c >= scale.win_cols) continue;
                    double overlap = scenes::iou(scenes::window_image_box(geometry, k, r, c), target);
                    if (overlap > best) {
                        best = overlap;
                        chosen.row = r;
                        chosen.col = c;
                    }
                }
            }
            if (best < 0.65) {
                ++*skipped;
                continue;
            }
            windows.push_back(chosen);
        }
    }
    return windows;
}

Window random_window(const std::vector<Image>& images, const pdet::Geometry& geometry, Rng* rng) {
    int total = 0;
    for (const auto& scale : geometry.scales) total += scale.windows;
    int image = rng->integer(0, static_cast<int>(images.size()) - 1);
    int pick = rng->integer(0, total - 1);
    int k = 0;
    while (pick >= geometry.scales[k].windows) pick -= geometry.scales[k++].windows;
    return Window{image, k, pick / geometry.scales[k].win_cols, pick % geometry.scales[k].win_cols};
}

// Depth-2 real AdaBoost
class Booster {
public:
    Booster(const Samples& samples, int threads, double trim, double shrink)
        : samples_(samples), threads_(threads), trim_(trim), shrink_(shrink) {
        parent_.assign(static_cast<size_t>(kFeatures) * 512, 0.0);
        child_.assign(static_cast<size_t>(kFeatures) * 512, 0.0);
    }

    std::vector<Tree> train(int trees, int report_every) {
        int n = samples_.count;
        std::vector<double> prior(static_cast<size_t>(n));
        int positives = 0;
        for (int i = 0; i < n; ++i) positives += samples_.label[static_cast<size_t>(i)] > 0;
        int negatives = n - positives;
        for (int i = 0; i < n; ++i)
            prior[static_cast<size_t>(i)] = samples_.label[static_cast<size_t>(i)] > 0 ? 0.5 / positives : 0.5 / negatives;
        std::vector<double> margin(static_cast<size_t>(n), 0.0), weight(static_cast<size_t>(n));
        std::vector<Tree> out;
        auto start = std::chrono::steady_clock::now();

        for (int t = 0; t < trees; ++t) {
            // Weights from the margins, normalized in the log domain
            double top = std::numeric_limits<double>::lowest();
            for (int i = 0; i < n; ++i) top = std::max(top, -samples_.label[static_cast<size_t>(i)] * margin[static_cast<size_t>(i)]);
            double sum = 0.0;
            for (int i = 0; i < n; ++i) {
                size_t s = static_cast<size_t>(i);
                weight[s] = prior[s] * std::exp(-samples_.label[s] * margin[s] - top);
                sum += weight[s];
            }
            for (auto& w : weight) w /= sum;

            Tree tree = grow(weight);
            out.push_back(tree);

            // Apply the quantized tree to every margin
            for (int i = 0; i < n; ++i) margin[static_cast<size_t>(i)] += apply(tree, i) / kLeafScale;

            if (report_every && ((t + 1) % report_every == 0 || t + 1 == trees)) {
                double loss = 0.0;
                int errors_pos = 0, errors_neg = 0;
                for (int i = 0; i < n; ++i) {
                    size_t s = static_cast<size_t>(i);
                    loss += prior[s] * std::exp(std::min(50.0, -samples_.label[s] * margin[s]));
                    if (samples_.label[s] > 0 && margin[s] < 0) ++errors_pos;
                    if (samples_.label[s] < 0 && margin[s] >= 0) ++errors_neg;
                }
                std::printf("pdet_train:   tree %4d  loss %.3e  train errors %d pos %d neg  active %d  %.0f s\n", t + 1,
                            loss, errors_pos, errors_neg, active_, seconds_since(start));
                std::fflush(stdout);
            }
        }
        return out;
    }

    int apply(const Tree& tree, int i) const {
        size_t cap = static_cast<size_t>(samples_.capacity);
        int b0 = samples_.data[tree.feature[0] * cap + i] >= tree.threshold[0];
        int node = 1 + b0;
        int b1 = samples_.data[tree.feature[node] * cap + i] >= tree.threshold[node];
        return tree.leaf[2 * b0 + b1];
    }

private:
    struct Split {
        double cost = std::numeric_limits<double>::max();
        int feature = 0, threshold = 0;
    };

    // Histograms of the listed samples for every feature, then the best split
    Split search(const std::vector<int>& positives, const std::vector<int>& negatives, std::vector<double>* histograms,
                 const std::vector<double>& weight, const std::vector<double>* parent) {
        std::vector<Split> best(static_cast<size_t>(threads_));
        size_t cap = static_cast<size_t>(samples_.capacity);
        int chunk = (kFeatures + threads_ - 1) / threads_;
        std::vector<std::thread> workers;
        for (int w = 0; w < threads_; ++w) {
            workers.emplace_back([&, w] {
                int begin = w * chunk, end = std::min(kFeatures, begin + chunk);
                for (int f = begin; f < end; ++f) {
                    double* hist = histograms->data() + static_cast<size_t>(f) * 512;
                    if (parent) {
                        // Larger child from the parent less the smaller one
                        const double* whole = parent->data() + static_cast<size_t>(f) * 512;
                        for (int b = 0; b < 512; ++b) hist[b] = std::max(0.0, whole[b] - hist[b]);
                    } else {
                        std::fill(hist, hist + 512, 0.0);
                        const uint8_t* column = samples_.data.data() + f * cap;
                        for (int i : positives) hist[column[i]] += weight[static_cast<size_t>(i)];
                        for (int i : negatives) hist[256 + column[i]] += weight[static_cast<size_t>(i)];
                    }
                    double total_pos = 0, total_neg = 0;
                    for (int b = 0; b < 256; ++b) {
                        total_pos += hist[b];
                        total_neg += hist[256 + b];
                    }
                    double left_pos = 0, left_neg = 0;
                    Split& mine = best[static_cast<size_t>(w)];
                    for (int t = 1; t < 256; ++t) {
                        left_pos += hist[t - 1];
                        left_neg += hist[256 + t - 1];
                        double right_pos = std::max(0.0, total_pos - left_pos), right_neg = std::max(0.0, total_neg - left_neg);
                        double cost = std::sqrt(left_pos * left_neg) + std::sqrt(right_pos * right_neg);
                        if (cost < mine.cost) {
                            mine.cost = cost;
                            mine.feature = f;
                            mine.threshold = t;
                        }
                    }
                }
            });
        }
        for (auto& worker : workers) worker.join();
        Split result;
        for (const auto& split : best)
            if (split.cost < result.cost) result = split;
        return result;
    }

    Tree grow(const std::vector<double>& weight) {
        int n = samples_.count;
        size_t cap = static_cast<size_t>(samples_.capacity);

        // Trim the lightest samples from the split search
        std::vector<double> sorted(weight.begin(), weight.begin() + n);
        std::sort(sorted.begin(), sorted.end(), std::greater<double>());
        double kept = 0.0, floor_weight = 0.0;
        for (double w : sorted) {
            kept += w;
            floor_weight = w;
            if (kept >= trim_) break;
        }
        std::vector<int> positives, negatives;
        for (int i = 0; i < n; ++i) {
            if (weight[static_cast<size_t>(i)] < floor_weight) continue;
            (samples_.label[static_cast<size_t>(i)] > 0 ? positives : negatives).push_back(i);
        }
        active_ = static_cast<int>(positives.size() + negatives.size());

        Tree tree;
        Split root = search(positives, negatives, &parent_, weight, nullptr);
        tree.feature[0] = static_cast<uint16_t>(root.feature);
        tree.threshold[0] = static_cast<uint8_t>(root.threshold);

        // Split the active samples at the root
        std::vector<int> side_pos[2], side_neg[2];
        const uint8_t* column = samples_.data.data() + root.feature * cap;
        for (int i : positives) side_pos[column[i] >= root.threshold].push_back(i);
        for (int i : negatives) side_neg[column[i] >= root.threshold].push_back(i);
        int small = side_pos[0].size() + side_neg[0].size() <= side_pos[1].size() + side_neg[1].size() ? 0 : 1;
        Split child[2];
        child[small] = search(side_pos[small], side_neg[small], &child_, weight, nullptr);
        child[1 - small] = search(side_pos[1 - small], side_neg[1 - small], &child_, weight, &parent_);
        for (int side = 0; side < 2; ++side) {
            tree.feature[1 + side] = static_cast<uint16_t>(child[side].feature);
            tree.threshold[1 + side] = static_cast<uint8_t>(child[side].threshold);
        }

        // Leaves from all samples, so trimmed ones still count
        double leaf_pos[4] = {0, 0, 0, 0}, leaf_neg[4] = {0, 0, 0, 0};
        for (int i = 0; i < n; ++i) {
            int b0 = samples_.data[tree.feature[0] * cap + i] >= tree.threshold[0];
            int node = 1 + b0;
            int b1 = samples_.data[tree.feature[node] * cap + i] >= tree.threshold[node];
            (samples_.label[static_cast<size_t>(i)] > 0 ? leaf_pos : leaf_neg)[2 * b0 + b1] += weight[static_cast<size_t>(i)];
        }
        for (int l = 0; l < 4; ++l) {
            double value = 0.5 * std::log((leaf_pos[l] + 1e-12) / (leaf_neg[l] + 1e-12));
            value = std::clamp(value, -kLeafClip, kLeafClip) * shrink_;
            tree.leaf[l] = static_cast<int16_t>(std::lround(value * kLeafScale));
        }
        return tree;
    }

    const Samples& samples_;
    int threads_;
    double trim_, shrink_;
    int active_ = 0;
    std::vector<double> parent_, child_;
};

// Windows of the training frames that the current trees call people, away from every person
std::vector<Window> mine(const std::vector<Image>& images, const std::vector<Tree>& trees, const pdet::Geometry& geometry,
                         const Options& options, Rng* rng) {
    std::vector<int32_t> cascade(trees.size(), -static_cast<int32_t>(kLeafScale));
    std::vector<std::vector<Window>> found(images.size());
    parallel(options.threads, static_cast<int>(images.size()), [&](int begin, int end) {
        for (int i = begin; i < end; ++i) {
            const Image& image = images[static_cast<size_t>(i)];
            for (int k = 0; k < pdet::kScales; ++k) {
                const Scale& scale = image.scales[k];
                if (scale.rows <= 0 || scale.cols <= 0) continue;
                std::vector<Placed> placed = place(trees, scale);
                for (int row = 0; row < scale.rows; ++row) {
                    for (int col = 0; col < scale.cols; ++col) {
                        int exit_tree;
                        const uint8_t* base = scale.planes.data() + static_cast<size_t>(row) * scale.width + col;
                        int32_t score = score_window(base, placed, cascade.data(), &exit_tree);
                        if (exit_tree < static_cast<int>(trees.size()) || score <= 0) continue;
                        if (max_overlap(image, scenes::window_image_box(geometry, k, row, col)) >= options.negative_iou)
                            continue;
                        found[static_cast<size_t>(i)].push_back({i, k, row, col});
                    }
                }
            }
        }
    });
    std::vector<Window> out;
    for (auto& list : found) {
        for (size_t j = 0; j < list.size() && static_cast<int>(j) < options.per_frame; ++j) {
            size_t pick = j + static_cast<size_t>(rng->uniform() * (list.size() - j));
            std::swap(list[j], list[pick]);
            out.push_back(list[j]);
        }
    }
    for (size_t j = 0; j < out.size(); ++j) std::swap(out[j], out[j + static_cast<size_t>(rng->uniform() * (out.size() - j))]);
    if (static_cast<int>(out.size()) > options.mined_negatives) out.resize(static_cast<size_t>(options.mined_negatives));
    return out;
}

// Detection figures of one table on a set of frames
struct Figures {
    scenes::Counts counts;
    double trees_per_window = 0;
    double worst_frame_trees = 0;
};

Figures evaluate(const std::vector<Image>& images, const std::vector<Tree>& trees, const std::vector<int32_t>* cascade,
                 int32_t threshold, const pdet::Geometry& geometry, int threads) {
    std::vector<scenes::Counts> counts(images.size());
    std::vector<double> trees_used(images.size(), 0.0), windows(images.size(), 0.0);
    parallel(threads, static_cast<int>(images.size()), [&](int begin, int end) {
        for (int i = begin; i < end; ++i) {
            const Image& image = images[static_cast<size_t>(i)];
            std::vector<pdet::WindowResult> results;
            for (int k = 0; k < pdet::kScales; ++k) {
                const Scale& scale = image.scales[k];
                if (scale.rows <= 0 || scale.cols <= 0) continue;
                std::vector<Placed> placed = place(trees, scale);
                for (int row = 0; row < scale.rows; ++row) {
                    for (int col = 0; col < scale.cols; ++col) {
                        int exit_tree;
                        const uint8_t* base = scale.planes.data() + static_cast<size_t>(row) * scale.width + col;
                        int32_t score = score_window(base, placed, cascade ? cascade->data() : nullptr, &exit_tree);
                        pdet::WindowResult result;
                        result.scale = k;
                        result.row = row;
                        result.col = col;
                        result.score = score;
                        result.exit_tree = exit_tree;
                        trees_used[static_cast<size_t>(i)] += result.trees_evaluated();
                        windows[static_cast<size_t>(i)] += 1;
                        if (exit_tree == pdet::kTrees && score >= threshold) results.push_back(result);
                    }
                }
            }
            pdet::CandidateList candidates;
            pdet::collect_candidates(results, threshold, &candidates);
            pdet::DetectionList list;
            pdet::select_held_boxes(candidates, geometry, &list);
            std::vector<scenes::Detection> detections;
            for (const auto& box : list.boxes)
                detections.push_back({BoxF{static_cast<double>(box.x), static_cast<double>(box.y),
                                           static_cast<double>(box.w), static_cast<double>(box.h)},
                                      box.score});
            counts[static_cast<size_t>(i)] = scenes::match_frame(image.truth, image.reasonable, detections);
        }
    });
    Figures figures;
    double all_trees = 0, all_windows = 0;
    for (size_t i = 0; i < images.size(); ++i) {
        figures.counts.add(counts[i]);
        all_trees += trees_used[i];
        all_windows += windows[i];
        figures.worst_frame_trees = std::max(figures.worst_frame_trees, trees_used[i] / windows[i]);
    }
    figures.trees_per_window = all_trees / all_windows;
    return figures;
}

// Full scores of every window of the validation frames
struct Scored {
    std::vector<std::vector<int32_t>> scores;  // per image, windows in scale and raster order
};

// Exited windows get the lowest score, so that no threshold admits them
Scored score_everything(const std::vector<Image>& images, const std::vector<Tree>& trees,
                        const std::vector<int32_t>* cascade, int threads) {
    Scored scored;
    scored.scores.resize(images.size());
    parallel(threads, static_cast<int>(images.size()), [&](int begin, int end) {
        for (int i = begin; i < end; ++i) {
            const Image& image = images[static_cast<size_t>(i)];
            auto& out = scored.scores[static_cast<size_t>(i)];
            for (int k = 0; k < pdet::kScales; ++k) {
                const Scale& scale = image.scales[k];
                if (scale.rows <= 0 || scale.cols <= 0) continue;
                std::vector<Placed> placed = place(trees, scale);
                for (int row = 0; row < scale.rows; ++row) {
                    for (int col = 0; col < scale.cols; ++col) {
                        int exit_tree;
                        int32_t score = score_window(scale.planes.data() + static_cast<size_t>(row) * scale.width + col,
                                                     placed, cascade ? cascade->data() : nullptr, &exit_tree);
                        out.push_back(exit_tree < static_cast<int>(trees.size()) ? std::numeric_limits<int32_t>::min()
                                                                                 : score);
                    }
                }
            }
        }
    });
    return scored;
}

scenes::Counts counts_at(const std::vector<Image>& images, const Scored& scored, int32_t threshold,
                         const pdet::Geometry& geometry) {
    scenes::Counts total;
    for (size_t i = 0; i < images.size(); ++i) {
        std::vector<pdet::WindowResult> results;
        size_t index = 0;
        for (int k = 0; k < pdet::kScales; ++k) {
            const auto& scale = geometry.scales[k];
            for (int row = 0; row < scale.win_rows; ++row) {
                for (int col = 0; col < scale.win_cols; ++col, ++index) {
                    int32_t score = scored.scores[i][index];
                    if (score < threshold) continue;
                    pdet::WindowResult result;
                    result.scale = k;
                    result.row = row;
                    result.col = col;
                    result.score = score;
                    result.exit_tree = pdet::kTrees;
                    results.push_back(result);
                }
            }
        }
        pdet::CandidateList candidates;
        pdet::collect_candidates(results, threshold, &candidates);
        pdet::DetectionList list;
        pdet::select_held_boxes(candidates, geometry, &list);
        std::vector<scenes::Detection> detections;
        for (const auto& box : list.boxes)
            detections.push_back({BoxF{static_cast<double>(box.x), static_cast<double>(box.y), static_cast<double>(box.w),
                                       static_cast<double>(box.h)},
                                  box.score});
        total.add(scenes::match_frame(images[i].truth, images[i].reasonable, detections));
    }
    return total;
}

// Lowest threshold whose false positives stay within the target
int32_t choose_threshold(const std::vector<Image>& images, const Scored& scored, double target,
                         const pdet::Geometry& geometry) {
    std::vector<int32_t> all;
    for (const auto& frame : scored.scores)
        for (int32_t score : frame)
            if (score != std::numeric_limits<int32_t>::min()) all.push_back(score);
    if (all.empty()) fail("no validation window passes every tree");
    std::sort(all.begin(), all.end(), std::greater<int32_t>());
    int32_t upper = all.front() + 1, lower = all[std::min(all.size() - 1, images.size() * 2000)];
    while (upper - lower > 1) {
        int32_t middle = lower + (upper - lower) / 2;
        if (counts_at(images, scored, middle, geometry).false_per_frame() > target)
            lower = middle;
        else
            upper = middle;
    }
    return upper;
}

// Rejection traces of the windows that detect a person at the chosen threshold
std::vector<std::vector<int32_t>> positive_traces(const std::vector<Image>& images, const Scored& scored,
                                                  const std::vector<Tree>& trees, int32_t threshold,
                                                  const pdet::Geometry& geometry) {
    std::vector<std::vector<int32_t>> traces;
    for (size_t i = 0; i < images.size(); ++i) {
        const Image& image = images[i];
        size_t index = 0;
        for (int k = 0; k < pdet::kScales; ++k) {
            const Scale& scale = image.scales[k];
            std::vector<Placed> placed;
            for (int row = 0; row < geometry.scales[k].win_rows; ++row) {
                for (int col = 0; col < geometry.scales[k].win_cols; ++col, ++index) {
                    if (scored.scores[i][index] < threshold) continue;
                    if (max_overlap(image, scenes::window_image_box(geometry, k, row, col)) < scenes::kMatchIou) continue;
                    if (placed.empty()) placed = place(trees, scale);
                    const uint8_t* base = scale.planes.data() + static_cast<size_t>(row) * scale.width + col;
                    std::vector<int32_t> trace(trees.size());
                    int32_t score = 0;
                    for (size_t t = 0; t < trees.size(); ++t) {
                        const Placed& p = placed[t];
                        int b0 = base[p.offset[0]] >= p.threshold[0];
                        int node = 1 + b0;
                        int b1 = base[p.offset[node]] >= p.threshold[node];
                        score += p.leaf[2 * b0 + b1];
                        trace[t] = score;
                    }
                    traces.push_back(std::move(trace));
                }
            }
        }
    }
    return traces;
}

std::vector<int32_t> cascade_for(const std::vector<int32_t>& quantile, double offset) {
    std::vector<int32_t> cascade(quantile.size());
    for (size_t t = 0; t < quantile.size(); ++t)
        cascade[t] = static_cast<int32_t>(std::clamp(std::lround(quantile[t] - offset), static_cast<long>(kCascadeMin),
                                                     static_cast<long>(kCascadeMax)));
    return cascade;
}

double sample_trees(const std::vector<Image>& images, const std::vector<Window>& sample, const std::vector<Tree>& trees,
                    const std::vector<int32_t>& cascade, int threads) {
    std::vector<double> partial(static_cast<size_t>(threads), 0.0);
    int chunk = (static_cast<int>(sample.size()) + threads - 1) / threads;
    parallel(threads, static_cast<int>(sample.size()), [&](int begin, int end) {
        double used = 0;
        std::vector<Placed> placed;
        int placed_image = -1, placed_scale = -1;
        for (int s = begin; s < end; ++s) {
            const Window& w = sample[static_cast<size_t>(s)];
            const Scale& scale = images[static_cast<size_t>(w.image)].scales[w.scale];
            if (w.image != placed_image || w.scale != placed_scale) {
                placed = place(trees, scale);
                placed_image = w.image;
                placed_scale = w.scale;
            }
            int exit_tree;
            score_window(scale.planes.data() + static_cast<size_t>(w.row) * scale.width + w.col, placed, cascade.data(),
                         &exit_tree);
            used += exit_tree < static_cast<int>(trees.size()) ? exit_tree + 1 : static_cast<int>(trees.size());
        }
        partial[static_cast<size_t>(begin / chunk)] = used;
    });
    return std::accumulate(partial.begin(), partial.end(), 0.0) / sample.size();
}

pdet::TreeTable table_of(const std::vector<Tree>& trees, const std::vector<int32_t>& cascade) {
    pdet::TreeTable table;
    table.trees.resize(trees.size());
    for (size_t t = 0; t < trees.size(); ++t) {
        for (int n = 0; n < 3; ++n) {
            table.trees[t].nodes[n].feature = trees[t].feature[n];
            table.trees[t].nodes[n].threshold = trees[t].threshold[n];
        }
        for (int l = 0; l < 4; ++l) table.trees[t].leaves[l] = trees[t].leaf[l];
        table.trees[t].cascade = cascade[t];
    }
    return table;
}

void usage() {
    std::fprintf(stderr,
                 "usage: pdet_train --train PREFIX... --validate PREFIX... --budget FILE --deep FILE --report FILE\n"
                 "                  --thresholds FILE [--threads N] [--seed N] [--budget-target T] [--deep-target T] [--fppf F]\n");
}

Options parse(int argc, char** argv) {
    Options options;
    std::vector<std::string>* list = nullptr;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) fail(arg + " needs a value");
            return argv[++i];
        };
        if (arg == "--train") {
            list = &options.train;
        } else if (arg == "--validate") {
            list = &options.validate;
        } else if (arg == "--budget") {
            options.budget_out = value();
        } else if (arg == "--deep") {
            options.deep_out = value();
        } else if (arg == "--report") {
            options.report = value();
        } else if (arg == "--thresholds") {
            options.thresholds = value();
        } else if (arg == "--threads") {
            options.threads = std::max(1, std::atoi(value().c_str()));
        } else if (arg == "--seed") {
            options.seed = std::strtoull(value().c_str(), nullptr, 10);
        } else if (arg == "--budget-target") {
            options.budget_target = std::atof(value().c_str());
        } else if (arg == "--deep-target") {
            options.deep_target = std::atof(value().c_str());
        } else if (arg == "--shrink") {
            options.shrink = std::atof(value().c_str());
        } else if (arg == "--positive-visible") {
            options.positive_visible = std::atoi(value().c_str());
        } else if (arg == "--fppf") {
            options.false_per_frame = std::atof(value().c_str());
        } else if (!arg.empty() && arg[0] != '-' && list) {
            list->push_back(arg);
        } else {
            usage();
            std::exit(2);
        }
    }
    if (options.train.empty() || options.validate.empty() || options.budget_out.empty() || options.deep_out.empty() ||
        options.report.empty() || options.thresholds.empty()) {
        usage();
        std::exit(2);
    }
    return options;
}

}  // namespace

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    auto start = std::chrono::steady_clock::now();
    pdet::Geometry geometry = pdet::Geometry::full();
    Rng rng(options.seed);

    // Compute the pyramids of every frame
    std::vector<Image> train = load(options.train, geometry, options.threads);
    std::vector<Image> validate = load(options.validate, geometry, options.threads);
    std::printf("pdet_train: %zu training and %zu validation frames loaded (%.0f s)\n", train.size(), validate.size(),
                seconds_since(start));

    // Gather positives, each with its mirror image
    int skipped = 0;
    std::vector<Window> positives = positive_windows(train, geometry, options.positive_visible, &skipped);
    int positive_count = 2 * static_cast<int>(positives.size());
    Samples samples;
    samples.reserve(positive_count + options.negatives_cap);
    for (size_t p = 0; p < positives.size(); ++p) {
        const Window& w = positives[p];
        const Scale& scale = train[static_cast<size_t>(w.image)].scales[w.scale];
        for (int mirror = 0; mirror < 2; ++mirror) {
            extract(scale, w.row, w.col, mirror == 1, &samples, samples.count);
            samples.label[static_cast<size_t>(samples.count++)] = 1;
        }
    }
    std::printf("pdet_train: %d positive windows from %zu people (%d skipped as too occluded, small, large or cut)\n",
                positive_count, positives.size(), skipped);

    // Draw the first negatives at random
    std::vector<Window> negatives;
    while (static_cast<int>(negatives.size()) < options.first_negatives) {
        Window w = random_window(train, geometry, &rng);
        if (max_overlap(train[static_cast<size_t>(w.image)], scenes::window_image_box(geometry, w.scale, w.row, w.col)) <
            options.negative_iou)
            negatives.push_back(w);
    }

    // Boost in rounds, adding hard negatives after each
    const int rounds[] = {32, 128, 512, pdet::kTrees};
    std::vector<Tree> trees;
    for (int round = 0; round < 4; ++round) {
        if (static_cast<int>(negatives.size()) > options.negatives_cap) {
            for (size_t j = 0; j < negatives.size(); ++j)
                std::swap(negatives[j], negatives[j + static_cast<size_t>(rng.uniform() * (negatives.size() - j))]);
            negatives.resize(static_cast<size_t>(options.negatives_cap));
        }
        samples.count = positive_count;
        for (const Window& w : negatives) {
            extract(train[static_cast<size_t>(w.image)].scales[w.scale], w.row, w.col, false, &samples, samples.count);
            samples.label[static_cast<size_t>(samples.count++)] = -1;
        }
        std::printf("pdet_train: round %d, %d trees, %d positives, %zu negatives (%.0f s)\n", round + 1, rounds[round],
                    positive_count, negatives.size(), seconds_since(start));
        std::fflush(stdout);
        Booster booster(samples, options.threads, options.trim, options.shrink);
        trees = booster.train(rounds[round], rounds[round] >= 512 ? 256 : rounds[round]);
        if (round < 3) {
            std::vector<Window> hard = mine(train, trees, geometry, options, &rng);
            std::printf("pdet_train: round %d mined %zu hard negatives (%.0f s)\n", round + 1, hard.size(),
                        seconds_since(start));
            negatives.insert(negatives.end(), hard.begin(), hard.end());
        }
    }

    // Choose the detection threshold on the validation frames without a cascade
    Scored scored = score_everything(validate, trees, nullptr, options.threads);
    int32_t threshold = choose_threshold(validate, scored, options.false_per_frame, geometry);
    scenes::Counts open = counts_at(validate, scored, threshold, geometry);
    std::printf("pdet_train: threshold %d, no cascade: recall %.3f, reasonable %.3f, %.3f false per frame (%.0f s)\n",
                threshold, open.recall(), open.reasonable_recall(), open.false_per_frame(), seconds_since(start));

    // Show the trade-off around the chosen point
    for (double target : {0.03, 0.1, 0.3, 1.0}) {
        int32_t point_threshold = choose_threshold(validate, scored, target, geometry);
        scenes::Counts point = counts_at(validate, scored, point_threshold, geometry);
        std::printf("pdet_train:   no cascade: threshold %7d  %.3f false per frame  recall %.3f  reasonable %.3f\n",
                    point_threshold, point.false_per_frame(), point.recall(), point.reasonable_recall());
    }

    // Build the rejection trace from the windows that find people
    std::vector<std::vector<int32_t>> traces = positive_traces(validate, scored, trees, threshold, geometry);
    if (traces.empty()) fail("no validation window reaches the threshold");
    std::vector<int32_t> quantile(trees.size());
    std::vector<int32_t> column(traces.size());
    size_t rank = static_cast<size_t>(options.quantile * (traces.size() - 1));
    for (size_t t = 0; t < trees.size(); ++t) {
        for (size_t p = 0; p < traces.size(); ++p) column[p] = traces[p][t];
        std::nth_element(column.begin(), column.begin() + static_cast<long>(rank), column.end());
        quantile[t] = column[rank];
    }
    std::printf("pdet_train: rejection trace from %zu positive windows, quantile %.3f\n", traces.size(), options.quantile);

    // Offset the trace to meet each depth target on a window sample
    std::vector<Window> sample;
    for (int s = 0; s < options.calibration_windows; ++s) sample.push_back(random_window(validate, geometry, &rng));
    std::sort(sample.begin(), sample.end(), [](const Window& a, const Window& b) {
        return a.image != b.image ? a.image < b.image : a.scale < b.scale;
    });
    auto calibrate = [&](double target) {
        double low_offset = -20000.0, high_offset = 70000.0;
        for (int step = 0; step < 40; ++step) {
            double middle = (low_offset + high_offset) / 2;
            if (sample_trees(validate, sample, trees, cascade_for(quantile, middle), options.threads) > target)
                high_offset = middle;
            else
                low_offset = middle;
        }
        return low_offset;
    };
    double budget_offset = calibrate(options.budget_target);
    double deep_offset = calibrate(options.deep_target);
    std::vector<int32_t> budget_cascade = cascade_for(quantile, budget_offset);
    std::vector<int32_t> deep_cascade = cascade_for(quantile, deep_offset);

    // Set each table's own threshold with its cascade, then measure it on the validation frames
    int32_t budget_threshold = choose_threshold(
        validate, score_everything(validate, trees, &budget_cascade, options.threads), options.false_per_frame, geometry);
    int32_t deep_threshold = choose_threshold(
        validate, score_everything(validate, trees, &deep_cascade, options.threads), options.false_per_frame, geometry);
    Figures budget = evaluate(validate, trees, &budget_cascade, budget_threshold, geometry, options.threads);
    Figures deep = evaluate(validate, trees, &deep_cascade, deep_threshold, geometry, options.threads);
    for (const auto& [name, figures] : {std::pair<const char*, const Figures&>{"budget", budget}, {"deep", deep}}) {
        std::printf("pdet_train: %s table on validation: threshold %d, %.2f trees a window (worst frame %.2f), recall %.3f, "
                    "reasonable %.3f, %.3f false per frame\n",
                    name, name[0] == 'b' ? budget_threshold : deep_threshold, figures.trees_per_window,
                    figures.worst_frame_trees, figures.counts.recall(),
                    figures.counts.reasonable_recall(), figures.counts.false_per_frame());
    }

    // Write the tables and the report
    if (!table_of(trees, budget_cascade).save(options.budget_out)) fail(options.budget_out + ": write failed");
    if (!table_of(trees, deep_cascade).save(options.deep_out)) fail(options.deep_out + ": write failed");
    std::ofstream report(options.report);
    report << "open_threshold " << threshold << "\nbudget_threshold " << budget_threshold << "\ndeep_threshold "
           << deep_threshold << "\n";
    report << "training_frames " << train.size() << "\nvalidation_frames " << validate.size() << "\n";
    report << "positives " << positive_count << "\nnegatives " << negatives.size() << "\n";
    report << "open_recall " << open.recall() << "\nopen_reasonable_recall " << open.reasonable_recall()
           << "\nopen_false_per_frame " << open.false_per_frame() << "\n";
    report << "trace_windows " << traces.size() << "\n";
    report << "budget_offset " << budget_offset << "\ndeep_offset " << deep_offset << "\n";
    for (const auto& [name, figures] : {std::pair<const char*, const Figures&>{"budget", budget}, {"deep", deep}}) {
        report << name << "_trees_per_window " << figures.trees_per_window << "\n";
        report << name << "_worst_frame_trees " << figures.worst_frame_trees << "\n";
        report << name << "_recall " << figures.counts.recall() << "\n";
        report << name << "_reasonable_recall " << figures.counts.reasonable_recall() << "\n";
        report << name << "_false_per_frame " << figures.counts.false_per_frame() << "\n";
    }
    report << "seconds " << seconds_since(start) << "\n";
    auto base = [](const std::string& path) { return path.substr(path.find_last_of('/') + 1); };
    std::ofstream register_values(options.thresholds);
    register_values << "# generated by tools/scenes/pdet_train, do not edit\n";
    register_values << base(options.budget_out) << ' ' << budget_threshold << '\n';
    register_values << base(options.deep_out) << ' ' << deep_threshold << '\n';
    if (!register_values) fail(options.thresholds + ": write failed");
    if (!report) fail(options.report + ": write failed");
    std::printf("pdet_train: wrote %s, %s and %s (%.0f s)\n", options.budget_out.c_str(), options.deep_out.c_str(),
                options.report.c_str(), seconds_since(start));
    return 0;
}
