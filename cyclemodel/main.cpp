// Engine cycle model driver
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "engines.h"
#include "workload.h"

using namespace cyclemodel;

namespace {

[[noreturn]] void usage(const char* message) {
    std::fprintf(stderr,
                 "error: %s\n"
                 "usage: cyclemodel [--workload budget|deep|lone|deeper|mean:M|file:PATH] [--policy help|arch|both]\n"
                 "       [--size WxH] [--slots N] [--windows N] [--row-factor N] [--pair-factor N]\n"
                 "       [--write-period N] [--help-min N] [--chunk N] [--spec-after N] [--oldest-after N] [--reader-rate R] [--port-groups 0|1] [--deep-count N] [--deep-spacing N]\n"
                 "       [--table PATH] [--seed N]\n",
                 message);
    std::exit(2);
}

int number(const char* text) {
    char* end = nullptr;
    long value = std::strtol(text, &end, 10);
    if (!end || *end || value < 0) usage("bad number");
    return static_cast<int>(value);
}

const char* policy_name(Policy p) {
    return p == Policy::kHelp ? "help" : p == Policy::kArch ? "arch" : "both";
}

}  // namespace

int main(int argc, char** argv) {
    Config config;
    std::string workload_name = "budget", table_path;
    int width = 1280, height = 720, deep_count = 1950, deep_spacing = 49;
    uint64_t seed = 1;

    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        if (i + 1 >= argc) usage(("missing value for " + option).c_str());
        const char* value = argv[++i];
        if (option == "--workload") {
            workload_name = value;
        } else if (option == "--policy") {
            if (!std::strcmp(value, "help"))
                config.policy = Policy::kHelp;
            else if (!std::strcmp(value, "arch"))
                config.policy = Policy::kArch;
            else if (!std::strcmp(value, "both"))
                config.policy = Policy::kBoth;
            else
                usage("unknown policy");
        } else if (option == "--size") {
            if (std::sscanf(value, "%dx%d", &width, &height) != 2) usage("bad size");
        } else if (option == "--slots") {
            config.slots = number(value);
        } else if (option == "--windows") {
            config.home_windows = number(value);
        } else if (option == "--row-factor") {
            config.row_factor = number(value);
        } else if (option == "--pair-factor") {
            config.pair_factor = number(value);
        } else if (option == "--write-period") {
            config.write_period = number(value);
        } else if (option == "--help-min") {
            config.help_min_trees = number(value);
        } else if (option == "--oldest-after") {
            config.oldest_after = number(value);
        } else if (option == "--port-groups") {
            config.port_groups = number(value) != 0;
        } else if (option == "--spec-after") {
            config.spec_after = number(value);
        } else if (option == "--reader-rate") {
            config.reader_rate = std::atof(value);
            if (config.reader_rate <= 0.0 || config.reader_rate > 1.0) usage("bad reader rate");
        } else if (option == "--chunk") {
            config.chunk_trees = number(value);
        } else if (option == "--deep-count") {
            deep_count = number(value);
        } else if (option == "--deep-spacing") {
            deep_spacing = number(value);
        } else if (option == "--table") {
            table_path = value;
        } else if (option == "--seed") {
            seed = static_cast<uint64_t>(number(value));
        } else {
            usage(("unknown option " + option).c_str());
        }
    }
    if (config.slots < 2 || config.home_windows < 1 || config.write_period < 1 || config.chunk_trees < 1)
        usage("bad configuration");

    // build the frame pair
    Workload workload;
    workload.name = workload_name;
    build_geometry(width, height, 2, &workload);
    std::string error;
    if (table_path.empty()) {
        table_random(seed, &workload);
    } else if (!table_from_file(table_path, &workload, &error)) {
        std::fprintf(stderr, "error: %s\n", error.c_str());
        return 1;
    }
    if (workload_name == "budget") {
        depths_geometric(32.0, seed, &workload);
    } else if (workload_name == "deeper") {
        depths_geometric(64.0, seed, &workload);
    } else if (workload_name == "lone") {
        depths_deep(1, deep_spacing, 1.0, seed, &workload);
        for (Window& w : workload.windows) {
            if (!w.pass) w.trees = 1;
        }
    } else if (workload_name == "deep") {
        depths_deep(deep_count, deep_spacing, 32.0, seed, &workload);
    } else if (workload_name.rfind("mean:", 0) == 0) {
        depths_geometric(std::atof(workload_name.c_str() + 5), seed, &workload);
    } else if (workload_name.rfind("file:", 0) == 0) {
        if (!depths_from_file(workload_name.substr(5), &workload, &error)) {
            std::fprintf(stderr, "error: %s\n", error.c_str());
            return 1;
        }
    } else {
        usage("unknown workload");
    }
    std::printf("workload %s: %zu windows, %zu bands, %ld ring columns, mean %.2f trees, %d deep windows\n",
                workload_name.c_str(), workload.windows.size(), workload.bands.size(), workload.columns,
                workload.mean_trees(), workload.deep_windows());
    std::printf("policy %s, %d slots, %d home windows, hash col + %d*row + %d*pair, write period %d\n",
                policy_name(config.policy), config.slots, config.home_windows,
                config.row_factor, config.pair_factor, config.write_period);
    std::fflush(stdout);

    // run
    Result r = simulate(workload, config);
    if (!r.finished) {
        std::printf("FAIL: not finished after %ld cycles\n", r.cycles);
        return 1;
    }
    double busy = r.phases ? 1.0 - static_cast<double>(r.idle_phases) / r.phases : 0.0;
    std::printf("cycles %ld (%.2f ms at %.0f MHz)\n", r.cycles, r.ms(config), config.clock_mhz);
    std::printf("useful fetches %ld, issued %ld (%.1f%% discarded or rerun)\n", r.useful_fetches, r.issued_fetches,
                100.0 * (r.issued_fetches - r.useful_fetches) / r.issued_fetches);
    std::printf("sustained rate %.1f million fetches a second (%.3f per engine per cycle)\n", r.rate(config),
                static_cast<double>(r.useful_fetches) / r.cycles / config.engines);
    std::printf("bank conflicts %.2f%% of requests\n", 100.0 * r.conflicts / r.requests);
    std::printf("engine phases busy %.1f%%, idle with ring full %ld, idle waiting for ring writes %ld\n",
                100.0 * busy, r.ring_blocked, r.reader_starved);
    std::printf("cells written %ld, chunks %ld, reruns %ld\n", r.cells_written, r.chunks, r.rewinds);
    std::printf("longest window %ld cycles (%.1f us), longest passing window %ld cycles (%.1f us)\n", r.max_latency,
                r.max_latency / config.clock_mhz, r.deep_latency_max, r.deep_latency_max / config.clock_mhz);
    std::printf("summary %s %s rate_mps=%.1f time_ms=%.2f ring_blocked=%ld starved=%ld conflicts_pct=%.2f\n",
                workload_name.c_str(), policy_name(config.policy), r.rate(config),
                r.ms(config), r.ring_blocked, r.reader_starved, 100.0 * r.conflicts / r.requests);
    return 0;
}
