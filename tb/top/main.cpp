// Top-level testbench entry point
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "cases.h"

namespace {

void usage() {
    std::printf(
        "usage: Vtb_top --case NAME [options]\n"
        "  --case NAME          smoke, stalls, faults, resets, table, kept, follow-fault, cause-reset,\n"
        "                       deep-share, deep-share-0.9, deep-share-1.4, deep-share-1.7,\n"
        "                       return-share, return-share-early, full, limit-inphase,\n"
        "                       limit-phase, budget-long, deep-full or cut-full; deep-share-X,\n"
        "                       return-share-X and return-share-early-X put camera 1 X ms\n"
        "                       (0.5 to 2.5) behind camera 0\n"
        "  --cam0 FILE          camera 0 video (NAME.txt sidecar beside it)\n"
        "  --cam1 FILE          camera 1 video\n"
        "  --table FILE         tree table loaded first\n"
        "  --second-table FILE  tree table loaded by the table case\n"
        "  --thresholds FILE    detection threshold of each table\n"
        "  --frames N           frames a camera that must be detected\n"
        "  --seed N             random seed of the stalls and of the VSYNC times of follow-fault\n"
        "  --limit-ms T         simulated time limit\n"
        "  --line-total N       sensor clocks a line\n"
        "  --frame-lines N      sensor lines a frame\n"
        "  --table-load HOW     spi, port (the table port of the engines at the core clock) or none\n"
        "  --plant              corrupt the model's results to see the checks fail\n");
}

// Clock offsets, drift and the start of camera 1, different in every case
void case_clocks(const std::string& name, tb::Options* o) {
    o->camera_ppm = {{50, -70}};
    o->camera_drift_ppm = {{0, 25}};
    o->camera_phase_ns = {{0, 123400}};
    if (name == "stalls") {
        o->ref_ppm = 30;
        o->camera_ppm = {{-100, 100}};
        o->camera_drift_ppm = {{50, 0}};
        o->drift_period_ms = 3.0;
        o->camera_phase_ns = {{0, 1777700}};
    } else if (name == "faults") {
        o->camera_ppm = {{20, -20}};
        o->camera_drift_ppm = {{0, 10}};
        o->camera_phase_ns = {{0, 38300}};
    } else if (name == "resets") {
        o->camera_ppm = {{-35, 65}};
        o->camera_phase_ns = {{0, 987600}};
    } else if (name == "table") {
        o->camera_ppm = {{10, -10}};
        o->camera_phase_ns = {{0, 45600}};
    } else if (name == "limit-inphase" || name == "budget-long" || name == "deep-full") {
        // 60 ppm apart, so the frames drift by under 30 us in twelve frames
        o->camera_ppm = {{30, -30}};
    } else if (name == "cut-full") {
        o->camera_ppm = {{20, -20}};
        o->camera_drift_ppm = {{0, 10}};
    }
}

}  // namespace

int main(int argc, char** argv) {
    tb::Options options;
    double limit_ms = 0.0;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::printf("tb: FAIL %s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--case")
            options.case_name = value();
        else if (arg == "--cam0")
            options.video[0] = value();
        else if (arg == "--cam1")
            options.video[1] = value();
        else if (arg == "--table")
            options.table = value();
        else if (arg == "--second-table")
            options.second_table = value();
        else if (arg == "--thresholds")
            options.thresholds = value();
        else if (arg == "--frames")
            options.frames = std::atoi(value().c_str());
        else if (arg == "--seed")
            options.seed = std::strtoull(value().c_str(), nullptr, 10);
        else if (arg == "--limit-ms")
            limit_ms = std::atof(value().c_str());
        else if (arg == "--line-total")
            options.line_total = std::atoi(value().c_str());
        else if (arg == "--frame-lines")
            options.frame_lines = std::atoi(value().c_str());
        else if (arg == "--table-load")
            options.table_load = value();
        else if (arg == "--plant")
            options.plant = true;
        else if (arg == "--help") {
            usage();
            return 0;
        } else if (arg[0] == '+') {
            continue;
        } else {
            std::printf("tb: FAIL unknown option %s\n", arg.c_str());
            usage();
            return 2;
        }
    }

    const tb::CaseInfo* chosen = tb::find_case(options.case_name);
    if (!chosen) {
        std::printf("tb: FAIL no case named '%s'\n", options.case_name.c_str());
        usage();
        return 2;
    }

    // Inputs made by the project, the short ones committed and the full-size ones built
    bool full = !chosen->short_case;
    if (options.video[0].empty())
        options.video[0] = full ? "build/scenes/test_cam0.yc" : "tests/cases/ci_cam0.yc";
    if (options.video[1].empty())
        options.video[1] = full ? "build/scenes/test_cam1.yc" : "tests/cases/ci_cam1.yc";
    if (options.table.empty())
        options.table = chosen->table.empty() ? "tests/cases/table_budget.tbl" : chosen->table;
    if (options.second_table.empty() && options.case_name == "table")
        options.second_table = "tests/cases/table_deep.tbl";
    if (options.thresholds.empty())
        options.thresholds = chosen->thresholds.empty() ? "tests/cases/detection_thresholds.txt" : chosen->thresholds;
    if (options.frames <= 0)
        options.frames = chosen->frames;
    case_clocks(options.case_name, &options);

    auto wall_start = std::chrono::steady_clock::now();
    tb::Bench bench(options, argc, argv);
    std::string error;
    bool ok = bench.setup(&error);
    if (!ok) {
        std::printf("tb: FAIL %s: %s\n", options.case_name.c_str(), error.c_str());
        std::printf("tb: %s: FAIL\n", options.case_name.c_str());
        return 1;
    }
    bench.set_deadline(static_cast<uint64_t>((limit_ms > 0 ? limit_ms : chosen->limit_ms) * 1e9));
    chosen->run(bench);
    if (chosen->simulates) {
        bench.finish_checks();
        bench.print_figures();
    }
    ok = bench.checks().report();
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("tb: %s: %.3f ms simulated in %.1f s\n", options.case_name.c_str(), bench.now_ms(), wall);
    std::printf("tb: %s: %s\n", options.case_name.c_str(), ok ? "PASS" : "FAIL");
    return ok ? 0 : 1;
}
