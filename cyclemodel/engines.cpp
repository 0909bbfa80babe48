// Engine array cycle model
#include "engines.h"

#include <algorithm>
#include <climits>
#include <cstdio>
#include <deque>
#include <map>
#include <queue>
#include <set>
#include <vector>

namespace cyclemodel {

namespace {

enum Stage { kFree, kRootWait, kRootFetch, kChildWait, kChildFetch, kDone };

struct Slot {
    Stage stage = kFree;
    long time = 0;
    bool chunk = false;
    long window = 0;
    int tree = 0;
    long seq = 0;
    bool last = false;
    int bank = 0;
    int ring_col = 0, ring_row = 0;
};

struct Request {
    int slot;
    long ready;
};

struct Chunk {
    long seq, window;
    int next, end;
};

struct Engine {
    std::vector<Slot> slots;
    int head = 0, tail = 0, used = 0;
    std::deque<Request> root, child, retry;
    std::vector<long> home;
    int round = 0, spec_round = 0;
    std::deque<Chunk> chunks;
    int chunks_held = 0;
    bool wants_chunk = false;
};

enum WindowState { kWaiting, kHome, kHandover, kHelped, kFinished };

struct WindowRun {
    WindowState state = kWaiting;
    int engine = -1, entry = -1;
    int next = 0, committed = 0, in_flight = 0;
    long ready_at = 0, admitted = 0;
    bool exited = false;
};

struct DoneEvent {
    long time, window;
    bool operator>(const DoneEvent& o) const { return time != o.time ? time > o.time : window > o.window; }
};

uint64_t mix(uint64_t x) {
    x += 0x9e3779b97f4a7c15ULL;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ULL;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebULL;
    return x ^ (x >> 31);
}

class Simulator {
public:
    Simulator(const Workload& workload, const Config& config) : w_(workload), c_(config) {}
    Result run();

private:
    int bank_of(int ring_col, int ring_row, const Feature& f) const {
        int col = (ring_col + f.col) % c_.ring_columns;
        int row = ring_row + f.row;
        return (col + c_.row_factor * row + c_.pair_factor * (f.channel >> 1)) & (c_.banks - 1);
    }
    int ring_col_of(long window) const { return static_cast<int>(w_.windows[window].column % c_.ring_columns); }
    int ring_row_of(long window) const { return w_.windows[window].row; }

    void retire_and_report();
    void write_ring();
    void admit();
    void help_unit();
    void engine_events(int e);
    void engine_commit(int e);
    void engine_start(int e);
    void crossbar();
    void finish(long window, long when);
    void start_tree(int e, long window, int tree, bool chunk, long seq, bool last);
    bool next_admissible() const {
        return next_window_ < static_cast<long>(w_.windows.size()) &&
               w_.windows[next_window_].column + c_.window_columns - 1 < write_column_;
    }

    bool uses_help() const { return c_.policy != Policy::kArch; }
    bool uses_speculation() const { return c_.policy != Policy::kHelp; }
    void hand_over(long window, int next);
    bool speculable(long window, bool oldest) const {
        const WindowRun& run = run_[window];
        if (run.next >= kTrees || run.exited || run.state != kHome) return false;
        return run.committed >= (oldest ? c_.oldest_after : c_.spec_after);
    }

    const Workload& w_;
    const Config& c_;
    Result r_;
    long now_ = 0;

    std::vector<Engine> engines_;
    std::vector<WindowRun> run_;
    std::vector<int> column_band_;
    std::priority_queue<DoneEvent, std::vector<DoneEvent>, std::greater<DoneEvent>> done_;
    std::vector<char> reported_;
    long reported_count_ = 0;
    long oldest_ = 0;
    long next_window_ = 0;
    int admit_round_ = 0;

    long write_column_ = 0, retire_column_ = 0;
    int write_cell_ = 0;
    double reader_credit_ = 0.0;
    std::vector<char> reserved_now_, reserved_next_;

    long last_idle_ = -10;

    // help unit
    long target_ = -1;
    bool handover_pending_ = false;
    int next_claim_ = 0, chunk_len_ = 0;
    long claim_seq_ = 0, combine_seq_ = 0;
    int outstanding_ = 0;
    int claim_round_ = 0;
    bool draining_ = false;
    std::map<long, std::pair<int, int>> claims_;
    std::set<long> arrived_;
    std::deque<std::pair<long, long>> summaries_;
};

void Simulator::finish(long window, long when) {
    WindowRun& run = run_[window];
    run.state = kFinished;
    done_.push({when, window});
}

void Simulator::retire_and_report() {
    // report one finished window
    if (!done_.empty() && done_.top().time <= now_) {
        long window = done_.top().window;
        done_.pop();
        reported_[window] = 1;
        ++reported_count_;
        long latency = now_ - run_[window].admitted;
        r_.max_latency = std::max(r_.max_latency, latency);
        if (w_.windows[window].pass) r_.deep_latency_max = std::max(r_.deep_latency_max, latency);
        while (oldest_ < static_cast<long>(w_.windows.size()) && reported_[oldest_]) ++oldest_;
    }

    // retire the oldest ring column once no unfinished window starts at or before it
    long limit = oldest_ < static_cast<long>(w_.windows.size()) ? w_.windows[oldest_].column : LONG_MAX;
    if (retire_column_ < write_column_ && retire_column_ < limit) ++retire_column_;
}

void Simulator::write_ring() {
    std::swap(reserved_now_, reserved_next_);
    std::fill(reserved_next_.begin(), reserved_next_.end(), 0);
    reader_credit_ = std::min(reader_credit_ + c_.reader_rate, 2.0);
    if (now_ % c_.write_period != 0 || reader_credit_ < 1.0) return;
    if (write_column_ >= w_.columns || write_column_ - retire_column_ >= c_.ring_columns) return;
    reader_credit_ -= 1.0;

    // one cell a write slot, port B of five banks in the next cycle
    const Band& band = w_.bands[column_band_[write_column_]];
    int col = static_cast<int>(write_column_ % c_.ring_columns);
    for (int pair = 0; pair < 5; ++pair)
        reserved_next_[(col + c_.row_factor * write_cell_ + c_.pair_factor * pair) & (c_.banks - 1)] = 1;
    ++r_.cells_written;
    if (++write_cell_ == band.rows_read) {
        write_cell_ = 0;
        ++write_column_;
    }
}

void Simulator::admit() {
    if (!next_admissible()) return;
    int limit = c_.policy == Policy::kArch ? c_.slots : c_.home_windows;
    for (int i = 0; i < c_.engines; ++i) {
        int e = (admit_round_ + i) % c_.engines;
        Engine& engine = engines_[e];
        auto free_entry = std::find(engine.home.begin(), engine.home.end(), -1L);
        if (free_entry == engine.home.end()) continue;
        if (c_.policy == Policy::kArch && engine.used >= c_.slots) continue;
        int entry = static_cast<int>(free_entry - engine.home.begin());
        if (entry >= limit) continue;
        *free_entry = next_window_;
        WindowRun& run = run_[next_window_];
        run.state = kHome;
        run.engine = e;
        run.entry = entry;
        run.admitted = now_;
        run.ready_at = now_ + 1;
        ++next_window_;
        admit_round_ = (e + 1) % c_.engines;
        return;
    }
}

void Simulator::hand_over(long window, int next) {
    WindowRun& run = run_[window];
    run.state = kHelped;
    engines_[run.engine].home[run.entry] = -1;
    run.entry = -1;
    handover_pending_ = false;
    next_claim_ = next;
    chunk_len_ = c_.chunk_trees;
    combine_seq_ = claim_seq_;
}

void Simulator::help_unit() {
    if (!uses_help()) return;

    // take one chunk summary
    if (!summaries_.empty() && summaries_.front().second <= now_) {
        long seq = summaries_.front().first;
        summaries_.pop_front();
        --outstanding_;
        if (seq >= combine_seq_ && target_ >= 0) arrived_.insert(seq);
    }

    // combine in claim order
    if (target_ >= 0 && arrived_.count(combine_seq_)) {
        arrived_.erase(combine_seq_);
        auto [start, end] = claims_[combine_seq_];
        const Window& window = w_.windows[target_];
        int exit_tree = window.pass ? kTrees : window.trees - 1;
        if (exit_tree >= start && exit_tree < end) {
            if (end - start == 1) {
                finish(target_, now_ + 1);
                target_ = -1;
            } else {
                // rerun the chunk one tree at a time to find the exit tree and score
                ++r_.rewinds;
                next_claim_ = start;
                chunk_len_ = 1;
                draining_ = true;
            }
            combine_seq_ = claim_seq_;
            arrived_.clear();
        } else {
            ++combine_seq_;
            if (end == kTrees) {
                finish(target_, now_ + 1);
                target_ = -1;
                combine_seq_ = claim_seq_;
                arrived_.clear();
            }
        }
    }

    // choose a new target once every earlier chunk has come back
    bool idle_seen = now_ - last_idle_ <= 2;
    if (target_ < 0 && outstanding_ == 0 && idle_seen && oldest_ < next_window_) {
        WindowRun& run = run_[oldest_];
        if (run.state == kHome && run.committed >= c_.help_min_trees) {
            run.state = kHandover;
            target_ = oldest_;
            handover_pending_ = true;
        }
    }

    // grant one chunk claim a cycle, never while stale chunks of a rewind are still out
    if (draining_ && outstanding_ == 0) draining_ = false;
    if (target_ >= 0 && !handover_pending_ && !draining_ && next_claim_ < kTrees && outstanding_ < c_.chunks_out) {
        for (int i = 0; i < c_.engines; ++i) {
            int e = (claim_round_ + i) % c_.engines;
            Engine& engine = engines_[e];
            if (!engine.wants_chunk || engine.chunks_held >= c_.chunks_per_engine) continue;
            int end = std::min(kTrees, next_claim_ + chunk_len_);
            claims_[claim_seq_] = {next_claim_, end};
            engine.chunks.push_back({claim_seq_, target_, next_claim_, end});
            ++engine.chunks_held;
            ++claim_seq_;
            ++outstanding_;
            ++r_.chunks;
            next_claim_ = end;
            claim_round_ = (e + 1) % c_.engines;
            break;
        }
    }
}

void Simulator::engine_events(int e) {
    Engine& engine = engines_[e];
    for (int s = 0; s < c_.slots; ++s) {
        Slot& slot = engine.slots[s];
        if (slot.stage == kRootFetch && slot.time == now_) {
            int b0 = static_cast<int>(mix(static_cast<uint64_t>(slot.window) * kTrees + slot.tree) & 1);
            slot.bank = bank_of(slot.ring_col, slot.ring_row, w_.table[slot.tree][1 + b0]);
            slot.stage = kChildWait;
            slot.time = now_ + c_.lat_child;
            engine.child.push_back({s, slot.time});
        } else if (slot.stage == kChildFetch && slot.time == now_) {
            slot.stage = kDone;
            slot.time = now_ + c_.lat_done;
        }
    }
}

void Simulator::engine_commit(int e) {
    Engine& engine = engines_[e];
    if (engine.used == 0) return;
    Slot& slot = engine.slots[engine.head];
    if (slot.stage != kDone || slot.time > now_) return;

    if (slot.chunk) {
        if (slot.last) {
            summaries_.push_back({slot.seq, now_ + 2});
            --engine.chunks_held;
        }
    } else {
        WindowRun& run = run_[slot.window];
        const Window& window = w_.windows[slot.window];
        --run.in_flight;
        if (run.exited || run.state == kFinished) {
            // speculative tree behind an exit
            if (run.in_flight == 0 && run.entry >= 0) {
                engines_[run.engine].home[run.entry] = -1;
                run.entry = -1;
            }
        } else {
            ++run.committed;
            int exit_tree = window.pass ? kTrees - 1 : window.trees - 1;
            if (slot.tree == exit_tree) {
                run.exited = true;
                if (target_ == slot.window) {
                    target_ = -1;
                    handover_pending_ = false;
                }
                if (run.in_flight == 0) {
                    engines_[run.engine].home[run.entry] = -1;
                    run.entry = -1;
                }
                finish(slot.window, now_ + c_.lat_commit);
            } else if (run.state == kHandover) {
                if (run.in_flight == 0) hand_over(slot.window, slot.tree + 1);
            } else {
                run.ready_at = now_ + c_.lat_commit;
            }
        }
    }
    slot.stage = kFree;
    engine.head = (engine.head + 1) % c_.slots;
    --engine.used;
}

void Simulator::start_tree(int e, long window, int tree, bool chunk, long seq, bool last) {
    Engine& engine = engines_[e];
    Slot& slot = engine.slots[engine.tail];
    slot.stage = kRootWait;
    slot.time = now_ + c_.lat_root;
    slot.chunk = chunk;
    slot.window = window;
    slot.tree = tree;
    slot.seq = seq;
    slot.last = last;
    slot.ring_col = ring_col_of(window);
    slot.ring_row = ring_row_of(window);
    slot.bank = bank_of(slot.ring_col, slot.ring_row, w_.table[tree][0]);
    engine.root.push_back({engine.tail, slot.time});
    engine.tail = (engine.tail + 1) % c_.slots;
    ++engine.used;
}

void Simulator::engine_start(int e) {
    Engine& engine = engines_[e];
    engine.wants_chunk = false;
    if (((now_ + e) & 1) != 0) return;
    ++r_.phases;
    if (engine.used >= c_.slots) return;

    // claimed chunk trees first
    if (!engine.chunks.empty()) {
        Chunk& chunk = engine.chunks.front();
        int tree = chunk.next++;
        bool last = chunk.next == chunk.end;
        long seq = chunk.seq, window = chunk.window;
        if (last) engine.chunks.pop_front();
        start_tree(e, window, tree, true, seq, last);
        return;
    }

    // a home window with nothing in flight
    int n = static_cast<int>(engine.home.size());
    for (int i = 0; i < n; ++i) {
        int entry = (engine.round + i) % n;
        long window = engine.home[entry];
        if (window < 0) continue;
        WindowRun& run = run_[window];
        if (run.in_flight != 0 || run.ready_at > now_ || run.next >= kTrees) continue;
        if (run.state != kHome && run.state != kHandover) continue;
        ++run.in_flight;
        start_tree(e, window, run.next++, false, 0, false);
        engine.round = (entry + 1) % n;
        return;
    }

    // speculative trees, the oldest window of the ring first, then long windows in turn
    if (uses_speculation()) {
        int pick = -1;
        for (int i = 0; i < n && pick < 0; ++i) {
            long window = engine.home[i];
            if (window == oldest_ && speculable(window, true)) pick = i;
        }
        for (int i = 0; i < n && pick < 0; ++i) {
            int entry = (engine.spec_round + i) % n;
            if (engine.home[entry] >= 0 && speculable(engine.home[entry], false)) pick = entry;
        }
        if (pick >= 0) {
            long window = engine.home[pick];
            WindowRun& run = run_[window];
            ++run.in_flight;
            start_tree(e, window, run.next++, false, 0, false);
            engine.spec_round = (pick + 1) % n;
            return;
        }
    }

    // idle phase
    ++r_.idle_phases;
    last_idle_ = now_;
    engine.wants_chunk = true;
    if (next_window_ < static_cast<long>(w_.windows.size()) && !next_admissible()) {
        if (write_column_ - retire_column_ >= c_.ring_columns)
            ++r_.ring_blocked;
        else
            ++r_.reader_starved;
    }
}

void Simulator::crossbar() {
    std::vector<int> ports(c_.banks, 2);
    std::vector<int> port_a(c_.banks, 1), port_b(c_.banks, 1);
    for (int b = 0; b < c_.banks; ++b) {
        ports[b] -= reserved_now_[b];
        // with port groups, writes alternate between the two ports
        if (reserved_now_[b]) (now_ & 1 ? port_a : port_b)[b] = 0;
    }
    for (int i = 0; i < c_.engines; ++i) {
        int e = static_cast<int>((now_ + i) % c_.engines);
        Engine& engine = engines_[e];
        std::deque<Request>* queue = nullptr;
        if (!engine.retry.empty() && engine.retry.front().ready <= now_)
            queue = &engine.retry;
        else if (!engine.child.empty() && engine.child.front().ready <= now_)
            queue = &engine.child;
        else if (!engine.root.empty() && engine.root.front().ready <= now_)
            queue = &engine.root;
        if (!queue) continue;
        Request request = queue->front();
        queue->pop_front();
        Slot& slot = engine.slots[request.slot];
        ++r_.requests;
        std::vector<int>& group = e < c_.engines / 2 ? port_a : port_b;
        bool granted = c_.port_groups ? group[slot.bank] > 0 : ports[slot.bank] > 0;
        if (granted) {
            if (c_.port_groups)
                --group[slot.bank];
            else
                --ports[slot.bank];
            slot.stage = slot.stage == kRootWait ? kRootFetch : kChildFetch;
            slot.time = now_ + c_.lat_fetch;
            ++r_.issued_fetches;
        } else {
            ++r_.conflicts;
            engine.retry.push_back({request.slot, now_ + c_.lat_retry});
        }
    }
}

Result Simulator::run() {
    engines_.resize(c_.engines);
    for (Engine& engine : engines_) {
        engine.slots.resize(c_.slots);
        engine.home.assign(c_.policy == Policy::kArch ? c_.slots : c_.home_windows, -1);
    }
    run_.resize(w_.windows.size());
    reported_.assign(w_.windows.size(), 0);
    reserved_now_.assign(c_.banks, 0);
    reserved_next_.assign(c_.banks, 0);
    column_band_.resize(w_.columns);
    for (size_t b = 0; b < w_.bands.size(); ++b)
        for (int c = 0; c < w_.bands[b].cells_w; ++c) column_band_[w_.bands[b].first_column + c] = static_cast<int>(b);

    long total = static_cast<long>(w_.windows.size());
    for (now_ = 0; now_ < c_.cycle_limit; ++now_) {
        retire_and_report();
        if (reported_count_ == total) break;
        write_ring();
        admit();
        help_unit();
        for (int e = 0; e < c_.engines; ++e) {
            engine_events(e);
            engine_commit(e);
            engine_start(e);
        }
        crossbar();
    }
    r_.cycles = now_;
    r_.finished = reported_count_ == total;
    r_.useful_fetches = w_.useful_fetches();
    return r_;
}

}  // namespace

Result simulate(const Workload& workload, const Config& config) {
    Simulator simulator(workload, config);
    return simulator.run();
}

}  // namespace cyclemodel
