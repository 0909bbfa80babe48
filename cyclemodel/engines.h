// Engine array cycle model
#pragma once
#include <cstdint>
#include <string>

#include "workload.h"

namespace cyclemodel {

enum class Policy {
    kHelp,  // one tree in flight per home window, idle engines take chunks of the oldest window
    kArch,  // windows bound to one engine, extra slots after 64 trees or for the oldest window
    kBoth,  // extra slots in the home engine and chunks from idle engines
};

struct Config {
    Policy policy = Policy::kBoth;
    int engines = 8;
    int slots = 16;
    int home_windows = 16;
    int ring_columns = 64;
    int window_columns = 16;

    // bank hash: (ring column + row_factor * ring row + pair_factor * channel pair) mod 16
    int banks = 16;
    int row_factor = 1;
    int pair_factor = 1;
    bool port_groups = false;  // engines 0-3 read port A only, 4-7 port B only
    int write_period = 1;      // cycles between cache write slots
    double reader_rate = 1.0;  // cells a cycle that the band reader can deliver

    // pipeline latencies in cycles
    int lat_root = 6;    // table phase to root request in the crossbar register
    int lat_fetch = 4;   // crossbar register to value register
    int lat_child = 4;   // root value to child request in the crossbar register
    int lat_done = 1;    // child value to the commit stage
    int lat_commit = 6;  // commit stage to the next table phase allowed for the window
    int lat_retry = 2;   // lost request to its next arbitration

    // help policy
    int help_min_trees = 64;
    int chunk_trees = 16;
    int chunks_out = 16;
    int chunks_per_engine = 2;

    // architecture policy
    int spec_after = 32;
    int oldest_after = 0;

    double clock_mhz = 90.0;
    long cycle_limit = 40000000;
};

struct Result {
    long cycles = 0;
    long useful_fetches = 0;
    long issued_fetches = 0;
    long requests = 0;
    long conflicts = 0;
    long ring_blocked = 0;     // engine phases idle while the ring was full
    long reader_starved = 0;   // engine phases idle while the next window's columns were unwritten
    long idle_phases = 0;
    long phases = 0;
    long chunks = 0;
    long rewinds = 0;
    long max_latency = 0;      // admission to done, cycles
    long deep_latency_max = 0; // same, over windows that pass all trees
    long cells_written = 0;
    bool finished = false;
    double ms(const Config& c) const { return cycles / (c.clock_mhz * 1e3); }
    double rate(const Config& c) const { return useful_fetches * c.clock_mhz / cycles; }  // million a second
};

Result simulate(const Workload& workload, const Config& config);

}  // namespace cyclemodel
