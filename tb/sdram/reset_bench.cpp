// SDRAM reset bench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vreset_bench_top.h"
#include "verilated.h"

namespace {

constexpr int64_t CORE_HALF_PS = 5556;
constexpr int64_t SDRAM_HALF_PS = 4000;
constexpr int64_t SDRAM_PERIOD_PS = 8000;
constexpr int64_t CAPTURE_SHIFT_PS = 400;
constexpr int64_t RETURN_PS = 1450;

// The reset takes three SDRAM clocks to reach the bridge's request, then two core clocks of
// synchronizer and one for the held link reset, which clears port_up. Counted in sampled core
// edges from the SDRAM edge that raises sdram_rst, port_up is low by the seventh.
constexpr int DOWN_LIMIT = 7;

// The controller sets init_done within tMRD of the LOAD MODE REGISTER, about when the command
// leaves the two pad stages, and port_up follows through two synchronizer flops and its own
// register. That is at most four sampled core edges after the devices see the command, and the
// limit leaves one edge more.
constexpr int UP_LIMIT = 5;

struct Word {
    uint64_t data;
    uint8_t mask;
};

struct Command {
    bool write = false;
    uint32_t addr = 0;
    int len = 0;
    std::vector<Word> words;
    bool held = false;
    bool report = false;
    int64_t offered = -1;
};

struct Read {
    Command command;
    std::vector<uint64_t> expected;
    int done = 0;
    int wrong = 0;
    int epoch = 0;
    int64_t granted = 0;
};

struct Client {
    std::deque<Command> commands;
    std::deque<Word> owed;
    std::deque<int> writes_open;
    std::deque<Read> reads;
    bool cmd_valid = false;
    bool wdata_valid = false;
    int wdata_gap = 0;
    int64_t error_words = 0;
};

// State of one SDRAM reset as the core side sees it
enum class Phase { idle, asserted, down };

std::string describe(const Command& k) {
    char text[96];
    std::snprintf(text, sizeof text, "%s of %d words at %06x", k.write ? "write" : "read", k.len, k.addr);
    return text;
}

// Device word that was never written since the memory was initialized, as the bus model returns it
uint64_t marker(uint32_t addr) {
    uint32_t bank = (addr >> 9) & 3;
    uint32_t row = (addr >> 11) & 0x1fff;
    uint32_t column = addr & 0x1ff;
    uint32_t key = (bank << 22) | (row << 9) | column;
    uint32_t word = 0xdead0000u | (key ^ 0x00a50000u);
    return (static_cast<uint64_t>(word) << 32) | word;
}

class Bench {
public:
    Bench(int argc, char** argv) : context(new VerilatedContext) {
        context->commandArgs(argc, argv);
        top.reset(new Vreset_bench_top(context.get()));
        const char* arg = context->commandArgsPlusMatch("seed=");
        if (arg && *arg)
            random.seed(std::strtoul(arg + 6, nullptr, 10));
        arg = context->commandArgsPlusMatch("break=");
        if (arg && *arg)
            break_check = std::atoi(arg + 7);
        if (break_check == 1)
            up_limit = 1;
        if (break_check == 4)
            down_limit = 5;
        top->core_rst = 1;
        top->sdram_rst = 1;
        top->eval();
    }

    ~Bench() { top->final(); }

    Client clients[2];
    int failures = 0;

    void fail(const std::string& text) {
        std::printf("FAIL %lld ps, core cycle %lld: %s\n", static_cast<long long>(now),
                    static_cast<long long>(core_cycles), text.c_str());
        std::fflush(stdout);
        if (++failures >= 20) {
            std::printf("FAIL too many failures\n");
            std::exit(1);
        }
    }

    [[noreturn]] void finish() {
        top->final();
        std::printf("%s with %d failures\n", failures ? "FAIL" : "PASS", failures);
        std::exit(failures ? 1 : 0);
    }

    // Advance to just after the next rising edge of the core clock
    void step_core() {
        bool core_rise = false;
        while (!core_rise) {
            int64_t t = std::min(next_core, std::min(next_sdram, next_capture));
            now = t;
            context->time(t);
            bool sdram_rise = false;
            if (t == next_core) {
                if (!top->core_clk) {
                    core_rise = true;
                    before_core_edge();
                }
                top->core_clk = !top->core_clk;
                next_core += CORE_HALF_PS;
            }
            if (t == next_sdram) {
                sdram_rise = !top->sdram_clk;
                top->sdram_clk = !top->sdram_clk;
                next_sdram += SDRAM_HALF_PS;
            }
            if (t == next_capture) {
                int64_t last_edge = (t / SDRAM_PERIOD_PS) * SDRAM_PERIOD_PS;
                top->view_age_ps = static_cast<int>(t - RETURN_PS - last_edge);
                top->capture_clk = !top->capture_clk;
                next_capture += SDRAM_HALF_PS;
            }
            top->eval();
            if (context->gotFinish()) {
                fail("the bus model stopped the simulation");
                finish();
            }
            if (sdram_rise) {
                drive_sdram_reset();
                if (top->read_fifo_overflow)
                    fail("read data FIFO full on a push");
                top->eval();
            }
            if (top->capture_clk && t + SDRAM_HALF_PS == next_capture && top->capture_fifo_overflow)
                fail("capture FIFO full on a push");
        }
        after_core_edge();
        top->eval();
    }

    void wait_core(int cycles) {
        for (int i = 0; i < cycles; i++)
            step_core();
    }

    bool idle() const {
        for (const Client& c : clients)
            if (!c.commands.empty() || !c.owed.empty() || !c.reads.empty())
                return false;
        return true;
    }

    // Run until every command has been taken and has completed
    void wait_idle(int64_t limit) {
        int64_t start = core_cycles;
        while (!idle() || phase != Phase::idle) {
            step_core();
            if (core_cycles - start <= limit)
                continue;
            fail("traffic did not complete within " + std::to_string(limit) + " core cycles");
            for (int c = 0; c < 2; c++) {
                const Client& client = clients[c];
                for (const Command& k : client.commands)
                    std::printf("  client %d: %s %s, never taken\n", c, describe(k).c_str(),
                                k.held ? "held across the sdram reset" : "waiting");
                if (!client.owed.empty())
                    std::printf("  client %d: %zu write words never taken\n", c, client.owed.size());
                for (const Read& r : client.reads)
                    std::printf("  client %d: %s granted at core cycle %lld, %d words returned\n", c,
                                describe(r.command).c_str(), static_cast<long long>(r.granted), r.done);
            }
            finish();
        }
        wait_core(20);
    }

    uint32_t urandom() { return static_cast<uint32_t>(random()); }

    void queue(int client, bool write, uint32_t addr, int len, bool random_mask = false) {
        Command k;
        k.write = write;
        k.addr = addr;
        k.len = len;
        if (write) {
            for (int i = 0; i < len; i++) {
                Word w;
                w.data = (static_cast<uint64_t>(urandom()) << 32) | urandom();
                w.mask = (random_mask && urandom() % 4 == 0) ? static_cast<uint8_t>(urandom()) : 0xff;
                k.words.push_back(w);
            }
        }
        clients[client].commands.push_back(k);
    }

    // Random commands on six rows of every bank
    void queue_random(int client, int count, int write_percent) {
        for (int n = 0; n < count; n++) {
            int len = 2 * (1 + static_cast<int>(urandom() % 16));
            int column = 2 * static_cast<int>(urandom() % ((512 - len) / 2 + 1));
            uint32_t row = 0x0800 + (urandom() % 6) * 41;
            uint32_t bank = urandom() % 4;
            uint32_t addr = (row << 11) | (bank << 9) | static_cast<uint32_t>(column);
            queue(client, static_cast<int>(urandom() % 100) < write_percent, addr, len, true);
        }
    }

    // Test cases
    void power_up() {
        std::printf("CASE power-up\n");
        wait_core(10);
        top->core_rst = 0;
        reset_hold = 0;
        while (!(top->port_up & 1)) {
            step_core();
            if (core_cycles > 40000) {
                fail("port_up never rose after power-up");
                finish();
            }
        }
        std::printf("  port up at core cycle %lld\n", static_cast<long long>(core_cycles));
    }

    // Raise sdram_rst for hold SDRAM cycles and return once port_up has fallen
    void start_sdram_reset(int hold) {
        reset_hold = hold;
        while (phase != Phase::down) {
            step_core();
            if (phase == Phase::idle && reset_hold == 0 && !top->sdram_rst) {
                fail("sdram_rst was not seen");
                finish();
            }
            if (phase == Phase::asserted && core_cycles - reset_raised > 100) {
                fail("port_up never fell after sdram_rst rose");
                finish();
            }
        }
    }

    void held_write(int hold) {
        const uint32_t base = (0x1234u << 11) | (2u << 9) | 0x40u;
        std::printf("CASE write held across the end of an sdram reset of %d cycles, then read back\n", hold);
        queue(0, true, base, 16);
        wait_idle(2000);
        queue(0, false, base, 16);
        wait_idle(2000);
        start_sdram_reset(hold);
        if (!top->sdram_rst)
            fail("the write was placed after sdram_rst had ended");
        queue(0, true, base, 8);
        wait_idle(40000);
        std::printf("  reading back the held write and the words the reset lost\n");
        queue(0, false, base, 16);
        clients[0].commands.back().report = true;
        wait_idle(2000);
    }

    void held_read(int hold) {
        const uint32_t base = (0x0a51u << 11) | (1u << 9) | 0x1f0u;
        std::printf("CASE read held across the end of an sdram reset of %d cycles\n", hold);
        queue(1, true, base, 8);
        wait_idle(2000);
        start_sdram_reset(hold);
        if (!top->sdram_rst)
            fail("the read was placed after sdram_rst had ended");
        queue(1, false, base, 8);
        wait_idle(40000);
    }

    void held_pair(int hold) {
        const uint32_t base = (0x1fffu << 11) | (3u << 9) | 0x100u;
        std::printf("CASE write and read of one address held by both clients across an sdram reset of %d cycles\n",
                    hold);
        start_sdram_reset(hold);
        if (!top->sdram_rst)
            fail("the commands were placed after sdram_rst had ended");
        queue(0, true, base, 4);
        queue(1, false, base, 4);
        wait_idle(40000);
    }

    void mid_traffic(int hold) {
        std::printf("CASE sdram reset of %d cycle%s in mid-traffic\n", hold, hold == 1 ? "" : "s");
        clients[0].wdata_gap = 20;
        clients[1].wdata_gap = 20;
        int64_t errors = clients[0].error_words + clients[1].error_words;
        queue_random(0, 60, 60);
        queue_random(1, 60, 30);
        wait_core(300 + static_cast<int>(urandom() % 200));
        start_sdram_reset(hold);
        int held = 0;
        for (const Client& c : clients)
            held += !c.commands.empty();
        if (held == 0)
            fail("no command was waiting when port_up fell");
        wait_idle(60000);
        std::printf("  %lld read words completed with rdata_error\n",
                    static_cast<long long>(clients[0].error_words + clients[1].error_words - errors));
        std::printf("  read-back after the reset\n");
        queue_random(0, 30, 40);
        queue_random(1, 30, 0);
        wait_idle(20000);
        clients[0].wdata_gap = 0;
        clients[1].wdata_gap = 0;
    }

private:
    // Raise or hold sdram_rst after an SDRAM edge
    void drive_sdram_reset() {
        bool assert_reset = reset_hold > 0;
        if (assert_reset) {
            reset_hold--;
            if (!top->sdram_rst && phase == Phase::idle && !top->core_rst) {
                phase = Phase::asserted;
                reset_raised = core_cycles;
                reset_ended = -1;
                memory_lost = false;
                memory_back = -1;
                pulses = 0;
            }
        } else if (top->sdram_rst && phase != Phase::idle) {
            reset_ended = core_cycles;
        }
        top->sdram_rst = assert_reset;
    }

    uint64_t reference(uint32_t addr) const {
        auto found = memory.find(addr);
        return found == memory.end() ? marker(addr) : found->second;
    }

    // Queue space of the arbiter: 16 writes owing data and 16 reads owing words
    bool space(bool write) const {
        size_t open = 0;
        for (const Client& c : clients)
            open += write ? c.writes_open.size() : c.reads.size();
        return open < 16;
    }

    void grant(int c) {
        Client& client = clients[c];
        Command k = client.commands.front();
        client.commands.pop_front();
        if (k.held && phase != Phase::idle) {
            std::printf("  client %d: %s held for %lld core cycles, taken with port_up low\n", c, describe(k).c_str(),
                        static_cast<long long>(core_cycles - k.offered));
        } else if (k.held) {
            std::printf("  client %d: %s held for %lld core cycles, taken in port_up cycle %lld, %lld core cycles "
                        "after the sdram reset ended\n",
                        c, describe(k).c_str(), static_cast<long long>(core_cycles - k.offered),
                        static_cast<long long>(core_cycles - first_up + 1),
                        static_cast<long long>(core_cycles - reset_end_seen));
        }
        if (k.write) {
            for (int i = 0; i < k.len; i++) {
                uint64_t old = reference(k.addr + i);
                for (int b = 0; b < 8; b++)
                    if ((k.words[i].mask >> b) & 1)
                        old = (old & ~(0xffull << (8 * b))) | (k.words[i].data & (0xffull << (8 * b)));
                memory[k.addr + i] = old;
                client.owed.push_back(k.words[i]);
            }
            client.writes_open.push_back(k.len);
        } else {
            Read r;
            r.command = k;
            r.epoch = epoch;
            r.granted = core_cycles;
            for (int i = 0; i < k.len; i++)
                r.expected.push_back(reference(k.addr + i));
            client.reads.push_back(r);
        }
    }

    void read_word(int c, uint64_t word, bool error) {
        Client& client = clients[c];
        std::string who = "client " + std::to_string(c) + ": ";
        if (client.reads.empty()) {
            fail(who + "read word with no read outstanding");
            return;
        }
        Read& r = client.reads.front();
        uint32_t addr = r.command.addr + r.done;
        char text[200];
        if (error) {
            client.error_words++;
            if (r.epoch == epoch) {
                std::snprintf(text, sizeof text, "error word at %06x for a %s granted after the sdram reset",
                              addr, describe(r.command).c_str());
                fail(who + text);
                r.wrong++;
            }
            if (word != 0)
                fail(who + "error word with nonzero rdata");
        } else if (word != r.expected[r.done]) {
            std::snprintf(text, sizeof text, "%s: address %06x read %016llx expected %016llx%s",
                          describe(r.command).c_str(), addr, static_cast<unsigned long long>(word),
                          static_cast<unsigned long long>(r.expected[r.done]),
                          r.expected[r.done] == marker(addr) ? " (lost in the sdram reset)" : "");
            fail(who + text);
            r.wrong++;
        }
        if (++r.done == r.command.len) {
            if (r.command.held || r.command.report)
                std::printf("  client %d: %s%s completed, %d of %d words as expected\n", c,
                            r.command.held ? "held " : "", describe(r.command).c_str(), r.done - r.wrong, r.done);
            client.reads.pop_front();
        }
    }

    // Sample the outputs before a core edge and settle its handshakes
    void before_core_edge() {
        core_cycles++;
        bool port_up = top->port_up & 1;
        if (((top->port_up >> 1) & 1) != port_up)
            fail("the two port_up outputs differ");
        bool in_reset = top->sdram_rst || (break_check == 5 && phase == Phase::down);
        bool memory_ready = top->memory_ready;

        // Follow the sdram reset on the core side
        if (phase != Phase::idle && top->sdram_reset_seen)
            pulses++;
        if (phase == Phase::idle && top->sdram_reset_seen && !top->core_rst)
            fail("sdram_reset_seen pulsed with no sdram reset");
        if (phase != Phase::idle && !memory_ready && break_check != 6)
            memory_lost = true;
        if (phase != Phase::idle && memory_lost && memory_ready && memory_back < 0)
            memory_back = core_cycles;
        if (phase != Phase::idle && reset_ended >= 0 && reset_end_seen < reset_ended)
            reset_end_seen = core_cycles;
        if (phase == Phase::asserted) {
            if (!port_up) {
                phase = Phase::down;
                epoch++;
                memory.clear();
                if (!top->sdram_reset_seen)
                    fail("port_up fell without an sdram_reset_seen pulse in the same cycle");
                std::printf("  port_up fell %lld core cycles after sdram_rst rose\n",
                            static_cast<long long>(core_cycles - reset_raised));
            } else if (core_cycles - reset_raised == down_limit) {
                fail("port_up still high " + std::to_string(down_limit) + " core cycles after sdram_rst rose");
            }
        }
        bool first_cycle = false;
        if (phase == Phase::down && port_up) {
            first_cycle = true;
            phase = Phase::idle;
            first_up = core_cycles;
            if (reset_ended < 0 || in_reset)
                fail("port_up rose while sdram_rst is asserted");
            if (!memory_lost)
                fail("the memory was not initialized again after the sdram reset");
            else if (memory_back < 0)
                fail("port_up rose before the devices had their mode register and two refreshes");
            else if (core_cycles - memory_back > up_limit)
                fail("port_up rose " + std::to_string(core_cycles - memory_back) +
                     " core cycles after the devices were initialized, more than " + std::to_string(up_limit));
            if (pulses != 1)
                fail("sdram_reset_seen pulsed " + std::to_string(pulses) + " times for one sdram reset");
            std::printf("  port_up rose %lld core cycles after the sdram reset ended, %lld after the devices were "
                        "initialized\n",
                        static_cast<long long>(core_cycles - reset_end_seen),
                        static_cast<long long>(core_cycles - memory_back));
        }

        // Commands
        bool taken[2];
        for (int c = 0; c < 2; c++)
            taken[c] = clients[c].cmd_valid && ((top->cmd_ready >> c) & 1);
        for (int c = 0; c < 2; c++) {
            Client& client = clients[c];
            std::string who = "client " + std::to_string(c) + ": ";
            if (taken[c] && !port_up) {
                std::string what = describe(client.commands.front());
                if (in_reset)
                    fail(who + what + " accepted while sdram_rst is asserted");
                else if (phase == Phase::down)
                    fail(who + what + " accepted " + std::to_string(core_cycles - reset_end_seen) +
                         " core cycles after the sdram reset ended, before port_up rose" +
                         (memory_ready ? "" : " and before the devices were initialized"));
                else
                    fail(who + what + " accepted while port_up is low");
            }

            // A held command goes in the first port_up cycle, or the next when the other client
            // takes that one or the arbiter's queue for its kind is full
            if (client.cmd_valid && !taken[c] && port_up && client.commands.front().held &&
                (!taken[1 - c] || break_check == 2) && space(client.commands.front().write)) {
                Command& k = client.commands.front();
                fail(who + describe(k) + " held across the sdram reset not taken in port_up cycle " +
                     std::to_string(core_cycles - first_up + 1) + (first_cycle ? ", the first" : ""));
                k.held = false;
            }
            if (taken[c])
                grant(c);

            // Write data
            bool wdata_ready = (top->wdata_ready >> c) & 1;
            if (wdata_ready && client.owed.empty())
                fail(who + "wdata_ready with no write word owed");
            wdata_taken[c] = client.wdata_valid && wdata_ready;
            if (wdata_taken[c]) {
                client.owed.pop_front();
                if (--client.writes_open.front() == 0)
                    client.writes_open.pop_front();
            }

            // Read data
            if ((top->rdata_valid >> c) & 1) {
                uint64_t word = top->rdata[2 * c] | (static_cast<uint64_t>(top->rdata[2 * c + 1]) << 32);
                read_word(c, word, (top->rdata_error >> c) & 1);
            }
        }
        last_port_up = port_up;
    }

    // Drive the client inputs for the next cycle
    void after_core_edge() {
        uint8_t cmd_valid = 0;
        uint8_t wdata_valid = 0;
        for (int c = 0; c < 2; c++) {
            Client& client = clients[c];
            client.cmd_valid = !client.commands.empty();
            if (client.cmd_valid) {
                Command& k = client.commands.front();
                if (k.offered < 0)
                    k.offered = core_cycles;
                if (phase == Phase::down && !last_port_up)
                    k.held = true;
                client.cmd_valid = !(k.held && break_check == 3);
            }
            if (client.cmd_valid) {
                const Command& k = client.commands.front();
                cmd_valid |= 1 << c;
                uint64_t addr = top->cmd_addr;
                addr = (addr & ~(0xffffffull << (24 * c))) | (static_cast<uint64_t>(k.addr) << (24 * c));
                top->cmd_addr = addr;
                top->cmd_len = (top->cmd_len & ~(0x3f << (6 * c))) | (k.len << (6 * c));
                top->cmd_write = (top->cmd_write & ~(1 << c)) | (k.write << c);
            }
            bool hold = client.wdata_valid && !wdata_taken[c];
            wdata_taken[c] = false;
            client.wdata_valid = !client.owed.empty() &&
                                 (hold || static_cast<int>(urandom() % 100) >= client.wdata_gap);
            if (client.wdata_valid) {
                const Word& w = client.owed.front();
                wdata_valid |= 1 << c;
                top->wdata[2 * c] = static_cast<uint32_t>(w.data);
                top->wdata[2 * c + 1] = static_cast<uint32_t>(w.data >> 32);
                top->wmask = (top->wmask & ~(0xff << (8 * c))) | (w.mask << (8 * c));
            }
        }
        top->cmd_valid = cmd_valid;
        top->wdata_valid = wdata_valid;
    }

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vreset_bench_top> top;
    std::mt19937 random{1};
    int64_t now = 0;
    int64_t next_core = CORE_HALF_PS;
    int64_t next_sdram = SDRAM_HALF_PS;
    int64_t next_capture = SDRAM_HALF_PS + CAPTURE_SHIFT_PS;
    int64_t core_cycles = 0;
    int reset_hold = 1 << 30;

    // Broken expectations, to see the checks fail: 1 a tighter port_up rise, 2 no second cycle
    // when the other client wins the first, 3 held commands withdrawn, 4 a tighter port_up fall,
    // 5 the reset taken as asserted until port_up rises, 6 the devices' loss of initialization
    // not followed
    int break_check = 0;
    int up_limit = UP_LIMIT;
    int down_limit = DOWN_LIMIT;

    Phase phase = Phase::idle;
    int64_t reset_raised = 0;
    int64_t reset_ended = -1;
    int64_t reset_end_seen = 0;
    int64_t memory_back = -1;
    int64_t first_up = 0;
    bool memory_lost = false;
    bool last_port_up = false;
    bool wdata_taken[2] = {false, false};
    int pulses = 0;
    int epoch = 0;
    std::unordered_map<uint32_t, uint64_t> memory;
};

}  // namespace

int main(int argc, char** argv) {
    Bench bench(argc, argv);
    bench.power_up();
    bench.held_write(20);
    bench.held_read(40);
    bench.held_pair(20);
    bench.mid_traffic(20);
    bench.mid_traffic(1);
    bench.finish();
}
