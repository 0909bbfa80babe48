// Detection rates from model runs
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "common.h"
#include "evaluate.h"
#include "pdet/model.h"

namespace {

[[noreturn]] void fail(const std::string& message) {
    std::fprintf(stderr, "pdet_rates: %s\n", message.c_str());
    std::exit(1);
}

struct FrameResult {
    long windows = 0, trees = 0;
    std::vector<scenes::Detection> detections;
};

// Read one frame summary written by pdet_model
FrameResult read_summary(const std::string& path) {
    std::ifstream in(path);
    if (!in) fail(path + ": cannot open");
    FrameResult result;
    bool have_windows = false, have_trees = false;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        std::istringstream fields(line);
        std::string key;
        fields >> key;
        if (key == "windows") {
            have_windows = static_cast<bool>(fields >> result.windows);
        } else if (key == "trees") {
            have_trees = static_cast<bool>(fields >> result.trees);
        } else if (key == "box") {
            int x, y, w, h, score, scale;
            if (!(fields >> x >> y >> w >> h >> score >> scale))
                fail(path + ":" + std::to_string(number) + ": bad box line");
            result.detections.push_back({scenes::BoxF{static_cast<double>(x), static_cast<double>(y),
                                                      static_cast<double>(w), static_cast<double>(h)},
                                         score});
        }
    }
    if (!have_windows || !have_trees || result.windows <= 0) fail(path + ": windows or trees missing");
    return result;
}

void usage() {
    std::fprintf(stderr, "usage: pdet_rates --runs DIR --label NAME [--misses FILE] [--max-trees N] [--min-trees N]\n"
                         "                  SEQUENCE...\n"
                         "  SEQUENCE is a path without extension (NAME.txt, NAME.gt, NAME.vis);\n"
                         "  DIR is the output folder of one pdet_model run over those sequences\n");
}

}  // namespace

int main(int argc, char** argv) {
    std::string runs, label, misses_path;
    double max_trees = -1.0, min_trees = -1.0;
    std::vector<std::string> names;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--runs" && i + 1 < argc) {
            runs = argv[++i];
        } else if (arg == "--label" && i + 1 < argc) {
            label = argv[++i];
        } else if (arg == "--misses" && i + 1 < argc) {
            misses_path = argv[++i];
        } else if (arg == "--max-trees" && i + 1 < argc) {
            max_trees = std::atof(argv[++i]);
        } else if (arg == "--min-trees" && i + 1 < argc) {
            min_trees = std::atof(argv[++i]);
        } else if (!arg.empty() && arg[0] != '-') {
            names.push_back(arg);
        } else {
            usage();
            return 2;
        }
    }
    if (runs.empty() || label.empty() || names.empty()) {
        usage();
        return 2;
    }

    std::printf("%-8s %-6s %6s %7s %7s %8s %10s %7s %8s %9s %9s\n", "table", "camera", "frames", "people", "recall",
                "in_range", "in_recall", "false", "per_frm", "trees/win", "worst_frm");
    std::FILE* misses = nullptr;
    if (!misses_path.empty()) {
        misses = std::fopen(misses_path.c_str(), "w");
        if (!misses) fail(misses_path + ": cannot create");
        std::fprintf(misses, "frame camera x y w h visible reasonable\n");
    }
    scenes::Counts total;
    long total_windows = 0, total_trees = 0;
    double worst = 0.0;
    for (const auto& name : names) {
        scenes::Sequence sequence;
        std::string error;
        if (!scenes::read_sidecar(name, &sequence, &error) || !scenes::read_truth(name, &sequence, &error)) fail(error);
        pdet::Geometry geometry = pdet::Geometry::make(sequence.width, sequence.height);

        // Match every frame of this camera
        scenes::Counts counts;
        long windows = 0, trees = 0;
        double camera_worst = 0.0;
        for (int frame = 0; frame < sequence.frames; ++frame) {
            char folder[64];
            std::snprintf(folder, sizeof folder, "/cam%d/frame%04d/summary.txt", sequence.camera, frame);
            FrameResult result = read_summary(runs + folder);
            std::vector<scenes::Truth> truths;
            std::vector<bool> reasonable;
            for (const auto& truth : sequence.truth) {
                if (truth.frame != frame) continue;
                if (truth.camera != sequence.camera) fail(name + ".gt: camera field does not match the sidecar");
                truths.push_back(truth);
                reasonable.push_back(truth.visible >= scenes::kReasonableVisible && scenes::reachable(truth, geometry));
            }
            std::vector<bool> found;
            counts.add(scenes::match_frame(truths, reasonable, result.detections, &found));
            for (size_t i = 0; misses && i < truths.size(); ++i) {
                if (found[i]) continue;
                const scenes::Truth& t = truths[i];
                std::fprintf(misses, "%d %d %d %d %d %d %d %d\n", t.frame, t.camera, t.x, t.y, t.w, t.h, t.visible,
                             reasonable[i] ? 1 : 0);
            }
            windows += result.windows;
            trees += result.trees;
            camera_worst = std::max(camera_worst, static_cast<double>(result.trees) / result.windows);
        }
        std::printf("%-8s %-6d %6ld %7ld %7.3f %8ld %10.3f %7ld %8.3f %9.2f %9.2f\n", label.c_str(), sequence.camera,
                    counts.frames, counts.truths, counts.recall(), counts.reasonable, counts.reasonable_recall(),
                    counts.false_positives, counts.false_per_frame(), static_cast<double>(trees) / windows, camera_worst);
        total.add(counts);
        total_windows += windows;
        total_trees += trees;
        worst = std::max(worst, camera_worst);
    }
    std::printf("%-8s %-6s %6ld %7ld %7.3f %8ld %10.3f %7ld %8.3f %9.2f %9.2f\n", label.c_str(), "both", total.frames,
                total.truths, total.recall(), total.reasonable, total.reasonable_recall(), total.false_positives,
                total.false_per_frame(), static_cast<double>(total_trees) / total_windows, worst);
    if (misses && std::fclose(misses) != 0) fail(misses_path + ": write failed");

    // Check the table against its depth limit and that it finds people
    double average = static_cast<double>(total_trees) / total_windows;
    bool good = true;
    if (max_trees >= 0 && average > max_trees) {
        std::printf("pdet_rates: FAILED, %s averages %.2f trees a window, above %.2f\n", label.c_str(), average, max_trees);
        good = false;
    }
    if (min_trees >= 0 && average < min_trees) {
        std::printf("pdet_rates: FAILED, %s averages %.2f trees a window, below %.2f\n", label.c_str(), average, min_trees);
        good = false;
    }
    if (total.matched == 0) {
        std::printf("pdet_rates: FAILED, %s finds nobody\n", label.c_str());
        good = false;
    }
    if (good) std::printf("pdet_rates: %s passed its checks\n", label.c_str());
    return good ? 0 : 1;
}
