// SDRAM pair unit testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vsdram_tb_top.h"
#include "verilated.h"

namespace {

constexpr int64_t CORE_HALF_PS = 5556;
constexpr int64_t SDRAM_HALF_PS = 4000;
constexpr int64_t SDRAM_PERIOD_PS = 8000;

struct Command {
    bool write;
    uint32_t addr;
    int len;
};

struct Word {
    uint64_t data;
    uint8_t mask;
};

struct Expect {
    uint64_t data;
    uint8_t known;
    uint32_t addr;
    int epoch;
};

struct Known {
    uint64_t data;
    uint8_t known;
};

struct Client {
    std::deque<Command> commands;
    std::deque<Word> staged;
    std::deque<Word> outgoing;
    std::deque<Expect> expected;
    std::deque<int> writes_open;
    std::deque<int> reads_open;
    bool cmd_valid = false;
    bool wdata_valid = false;
    int wdata_gap = 10;
    int64_t grants = 0;
    int64_t granted_words = 0;
    int64_t read_words = 0;
    int64_t error_words = 0;
};

class Bench {
public:
    Bench(int argc, char** argv) : context(new VerilatedContext), top(nullptr) {
        context->commandArgs(argc, argv);
        top.reset(new Vsdram_tb_top(context.get()));
        const char* arg = context->commandArgsPlusMatch("seed=");
        if (arg && *arg)
            random.seed(std::strtoul(arg + 6, nullptr, 10));
        arg = context->commandArgsPlusMatch("capture_shift_ps=");
        if (arg && *arg)
            capture_shift = std::strtoll(arg + 18, nullptr, 10);
        arg = context->commandArgsPlusMatch("return_ps=");
        if (arg && *arg)
            return_delay = std::strtoll(arg + 11, nullptr, 10);
        arg = context->commandArgsPlusMatch("fault=");
        if (arg && *arg)
            fault = std::atoi(arg + 7);
        arg = context->commandArgsPlusMatch("break=");
        if (arg && *arg)
            break_check = std::atoi(arg + 7);
        arg = context->commandArgsPlusMatch("case=");
        if (arg && *arg)
            only_case = arg + 6;
        arg = context->commandArgsPlusMatch("corrupt=");
        if (arg && *arg)
            corrupt_word = std::atoll(arg + 9);
        next_capture = SDRAM_HALF_PS + capture_shift;
        top->core_rst = 1;
        top->sdram_rst = 1;
        top->eval();
    }

    ~Bench() { top->final(); }

    int fault = 0;
    int failures = 0;
    int break_check = 0;
    std::string only_case;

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
                // The pins are seen return_delay late. The age is measured from the last edge of
                // the forwarded clock pin (a falling edge of sdram_clk) already simulated, so it is
                // negative when the pins are seen as they were before that edge. The bus model
                // adds the flight time of the clock to the devices.
                int64_t last_edge = (t / SDRAM_PERIOD_PS) * SDRAM_PERIOD_PS;
                int64_t age = t - return_delay - last_edge;
                top->view_age_ps = static_cast<int>(age);
                top->capture_clk = !top->capture_clk;
                next_capture += SDRAM_HALF_PS;
            }
            top->eval();
            if (context->gotFinish()) {
                std::printf("FAIL simulation finished early at %lld ps\n", static_cast<long long>(now));
                std::exit(1);
            }
            if (sdram_rise) {
                sdram_cycles++;
                top->sdram_rst = sdram_reset_hold > 0;
                if (sdram_reset_hold > 0)
                    sdram_reset_hold--;
                if (top->read_fifo_overflow)
                    fail("read data FIFO full on a push");
                if (sdram_cycles > 2 && top->forward_mismatch)
                    fail("forwarded clock is not the inverse of sdram_clk");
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
            if (!c.commands.empty() || !c.outgoing.empty() || !c.expected.empty())
                return false;
        return true;
    }

    void wait_idle(int64_t limit) {
        int64_t start = sdram_cycles;
        while (!idle()) {
            step_core();
            if (sdram_cycles - start > limit) {
                fail("traffic did not drain");
                for (int c = 0; c < 2; c++)
                    std::printf("  client %d: %zu commands, %zu write words, %zu read words outstanding\n", c,
                                clients[c].commands.size(), clients[c].outgoing.size(),
                                clients[c].expected.size());
                finish();
            }
        }
        wait_core(20);
    }

    void fail(const std::string& text) {
        std::printf("FAIL %lld ps: %s\n", static_cast<long long>(now), text.c_str());
        failures++;
        if (failures >= 20) {
            std::printf("FAIL too many failures\n");
            std::exit(1);
        }
    }

    [[noreturn]] void finish() {
        top->final();
        std::printf("%s with %d failures\n", failures ? "FAIL" : "PASS", failures);
        std::exit(failures ? 1 : 0);
    }

    // Commands and their data
    uint32_t urandom() { return static_cast<uint32_t>(random()); }

    void queue_command(int client, bool write, uint32_t addr, int len, bool random_mask) {
        clients[client].commands.push_back({write, addr, len});
        if (write) {
            for (int i = 0; i < len; i++) {
                Word w;
                w.data = (static_cast<uint64_t>(urandom()) << 32) | urandom();
                w.mask = (random_mask && urandom() % 4 == 0) ? static_cast<uint8_t>(urandom()) : 0xff;
                clients[client].staged.push_back(w);
            }
        }
    }

    static uint32_t cell_row_address(int buffer, int scale, int row) {
        return (static_cast<uint32_t>(buffer & 3) << 21) | (static_cast<uint32_t>(scale & 15) << 17) |
               (static_cast<uint32_t>((row >> 2) & 63) << 11) | (static_cast<uint32_t>(row & 3) << 9);
    }

    void queue_row_write(int client, int buffer, int row) {
        for (int col = 0; col < 400; col += 32)
            queue_command(client, true, cell_row_address(buffer, 0, row) + col, std::min(32, 400 - col), false);
    }

    // Random commands on six rows of every bank, of any length or of the shortest
    void queue_random(int client, int count, int write_percent, bool shortest = false) {
        for (int n = 0; n < count; n++) {
            int len = shortest ? 2 : 2 * (1 + static_cast<int>(urandom() % 16));
            int col = 2 * static_cast<int>(urandom() % ((512 - len) / 2 + 1));
            uint32_t row = 0x1000 + (urandom() % 6) * 37;
            uint32_t bank = urandom() % 4;
            uint32_t addr = (row << 11) | (bank << 9) | static_cast<uint32_t>(col);
            queue_command(client, static_cast<int>(urandom() % 100) < write_percent, addr, len, true);
        }
    }

    // Test cases
    void power_up() {
        std::printf("CASE power-up\n");
        wait_core(10);
        top->core_rst = 0;
        client_rst = false;
        sdram_reset_hold = 0;
        int64_t start = sdram_cycles;
        while (!top->port_up) {
            step_core();
            if (sdram_cycles - start > 30000) {
                fail("port_up never rose");
                finish();
            }
        }
        std::printf("  port up after %lld sdram cycles\n", static_cast<long long>(sdram_cycles - start));
    }

    void fault_run() {
        std::printf("CASE fault %d\n", fault);
        for (int n = 0; n < 12; n++) {
            queue_random(0, 40, 60);
            queue_random(1, 40, 30);
            wait_idle(300000);
            queue_random(0, 40, 60, true);
            queue_random(1, 40, 30, true);
            wait_idle(300000);
        }
        std::printf("FAIL fault %d ran to the end without a model violation\n", fault);
        std::exit(2);
    }

    void pyramid(const char* label, int rows, int writer_share) {
        int64_t start_cycles = sdram_cycles;
        int64_t start_data = top->data_edges;
        int64_t start_words[2] = {clients[0].granted_words, clients[1].granted_words};
        int written = 0;
        int chunk = 0;
        int read_row = 0;
        while (written < rows) {
            int64_t writes = clients[0].granted_words - start_words[0];
            int64_t reads = clients[1].granted_words - start_words[1];
            if (clients[0].commands.size() < 4 &&
                (writer_share >= 100 || writes * (100 - writer_share) <= reads * writer_share)) {
                queue_row_write(0, 1, written);
                written++;
            }
            if (clients[1].commands.size() < 4) {
                queue_command(1, false, cell_row_address(0, 0, read_row) + chunk * 24, 24, false);
                if (++read_row == 47) {
                    read_row = 0;
                    chunk = (chunk + 1) % 16;
                }
            }
            step_core();
        }
        while (!clients[0].commands.empty())
            step_core();
        int64_t cycles = sdram_cycles - start_cycles;
        int64_t data = top->data_edges - start_data;
        std::printf("EFFICIENCY %s: %lld data edges in %lld sdram cycles = %.1f%%, write words %lld, read words %lld\n",
                    label, static_cast<long long>(data), static_cast<long long>(cycles), 100.0 * data / cycles,
                    static_cast<long long>(clients[0].granted_words - start_words[0]),
                    static_cast<long long>(clients[1].granted_words - start_words[1]));
        wait_idle(200000);
    }

    void check_rows(int client, int buffer, int rows) {
        for (int row = 0; row < rows; row++)
            for (int col = 0; col < 400; col += 32)
                queue_command(client, false, cell_row_address(buffer, 0, row) + col, std::min(32, 400 - col),
                              false);
        wait_idle(400000);
    }

    // A command waiting when the port comes up is taken on the first cycle it can be: the first
    // port_up cycle, unless the other client wins that cycle
    // The arbiter holds at most 16 writes whose data are still coming and 16 reads whose data
    // are still returning
    bool queue_space(bool write) const {
        size_t open = 0;
        for (const Client& c : clients)
            open += write ? c.writes_open.size() : c.reads_open.size();
        return open < 16;
    }

    // Once the port has gone down, a waiting command must be taken in the first or, when the
    // other client wins that cycle, the second cycle of port_up
    void first_accesses(const char* what) {
        int delay[2] = {-1, -1};
        int cycles = 0;
        int up_cycles = 0;
        bool seen_down = false;
        while (delay[0] < 0 || delay[1] < 0) {
            if (!last_port_up)
                seen_down = true;
            else if (seen_down)
                up_cycles++;
            for (int c = 0; c < 2; c++) {
                if (delay[c] >= 0)
                    continue;
                if (last_cmd_valid[c] && last_cmd_ready[c])
                    delay[c] = cycles;
                else if (up_cycles >= 1 && up_cycles <= 2 && last_cmd_valid[c] && last_space[c] &&
                         !(last_cmd_valid[1 - c] && last_cmd_ready[1 - c]))
                    fail("port up but the waiting command of client " + std::to_string(c) + " was not taken");
            }
            if (delay[0] >= 0 && delay[1] >= 0)
                break;
            step_core();
            if (++cycles > 200000) {
                fail("first access never taken");
                finish();
            }
        }
        if (!seen_down)
            fail("port_up did not fall in the " + std::string(what) + " reset");
        std::printf("  first accesses taken %d and %d core cycles after the %s reset ended, port up %d cycles after\n",
                    delay[0], delay[1], what, port_up_delay);
    }

    void sdram_reset(int hold) {
        int seen_before = reset_seen;
        int64_t errors_before = clients[0].error_words + clients[1].error_words;
        queue_random(0, 80, 60);
        queue_random(1, 80, 30);
        wait_core(300 + static_cast<int>(urandom() % 200));
        sdram_reset_pending = true;
        sdram_reset_hold = hold;
        while (sdram_reset_hold > 0 || top->sdram_rst)
            step_core();
        reset_end_cycle = core_cycles;
        port_up_delay = -1;
        first_accesses("sdram");
        wait_idle(200000);
        if (sdram_reset_pending)
            fail("port_up did not fall on an sdram reset");
        if (reset_seen != seen_before + 1)
            fail("sdram_reset_seen pulsed " + std::to_string(reset_seen - seen_before) + " times for one reset");
        int64_t lost = clients[0].error_words + clients[1].error_words - errors_before;
        std::printf("  %lld read words completed with rdata_error\n", static_cast<long long>(lost));
        if (lost == 0)
            fail("no read was lost in the sdram reset");
    }

    void core_reset() {
        queue_random(0, 100, 60);
        queue_random(1, 100, 30);
        for (int row = 0; row < 8; row++)
            queue_row_write(0, 2, row);
        wait_core(400 + static_cast<int>(urandom() % 200));
        top->core_rst = 1;
        client_rst = true;
        step_core();
        for (Client& c : clients) {
            c.commands.clear();
            c.staged.clear();
            c.outgoing.clear();
            c.expected.clear();
            c.writes_open.clear();
            c.reads_open.clear();
        }

        // Writes that may not have reached the memory are unknown
        for (const Command& w : recent_writes)
            for (int i = 0; i < w.len; i++)
                memory.erase(w.addr + i);
        recent_writes.clear();
        wait_core(8);
        queue_command(0, true, 0x2c4a00, 16, false);
        queue_command(1, false, 0x2c4a00, 16, false);
        queue_random(0, 40, 60);
        queue_random(1, 40, 30);
        top->core_rst = 0;
        client_rst = false;
        reset_end_cycle = core_cycles;
        port_up_delay = -1;
        step_core();
        first_accesses("core");
        wait_idle(100000);
        std::printf("  the link reset found %d write words in the controller's slots and spare\n",
                    top->link_reset_words);
    }

    // A core reset while the controller holds write words in both slots and the spare, which
    // it must drop. The write waits behind a queue of reads on other rows of one bank, so its
    // words stay in the controller until the link reset, and a write placed after the reset is
    // read back.
    void held_words_reset() {
        int gap = clients[0].wdata_gap;
        clients[0].wdata_gap = 0;
        for (int n = 0; n < 10; n++)
            queue_command(1, false, (static_cast<uint32_t>(0x0300 + 7 * n) << 11) | (1u << 9), 32, false);
        while (clients[1].commands.size() > 7)
            step_core();
        queue_command(0, true, (0x0377u << 11) | (2u << 9) | 0x40u, 32, false);
        int waited = 0;
        while (!top->words_held) {
            step_core();
            if (++waited > 2000) {
                fail("the controller never held write words in both slots and the spare");
                finish();
            }
        }
        int resets_before = top->link_resets;
        top->core_rst = 1;
        client_rst = true;
        step_core();
        for (Client& c : clients) {
            c.commands.clear();
            c.staged.clear();
            c.outgoing.clear();
            c.expected.clear();
            c.writes_open.clear();
            c.reads_open.clear();
        }
        for (const Command& w : recent_writes)
            for (int i = 0; i < w.len; i++)
                memory.erase(w.addr + i);
        recent_writes.clear();
        wait_core(8);
        if (top->link_resets != resets_before + 1)
            fail("the core reset gave " + std::to_string(top->link_resets - resets_before) + " link resets, not one");
        else if (top->link_reset_words != 3)
            fail("the link reset found " + std::to_string(top->link_reset_words) +
                 " write words in the controller's slots and spare, not 3");
        std::printf("  the link reset found %d write words in the controller's slots and spare\n",
                    top->link_reset_words);

        // Write and read back one address after the reset
        const uint32_t base = (0x0377u << 11) | (3u << 9) | 0x80u;
        queue_command(0, true, base, 16, false);
        queue_command(1, false, base, 16, false);
        queue_command(0, true, base + 16, 2, false);
        queue_command(1, false, base + 16, 2, false);
        top->core_rst = 0;
        client_rst = false;
        reset_end_cycle = core_cycles;
        port_up_delay = -1;
        step_core();
        first_accesses("core");
        wait_idle(100000);
        clients[0].wdata_gap = gap;
    }

    void summary() {
        std::printf("SUMMARY grants %lld %lld, read words %lld %lld, error words %lld %lld, sdram resets seen %d\n",
                    static_cast<long long>(clients[0].grants), static_cast<long long>(clients[1].grants),
                    static_cast<long long>(clients[0].read_words), static_cast<long long>(clients[1].read_words),
                    static_cast<long long>(clients[0].error_words), static_cast<long long>(clients[1].error_words),
                    reset_seen);
    }

    Client clients[2];
    int reset_seen = 0;
    int64_t sdram_cycles = 0;

private:
    // Sample the outputs and settle the handshakes of this edge
    void before_core_edge() {
        core_cycles++;
        last_port_up = top->port_up & 1;
        for (int c = 0; c < 2; c++) {
            Client& client = clients[c];
            last_space[c] = client.cmd_valid && queue_space(client.commands.front().write);
            last_cmd_valid[c] = client.cmd_valid;
            last_cmd_ready[c] = (top->cmd_ready >> c) & 1;
            bool port_up = (top->port_up >> c) & 1;
            if (((top->cmd_ready >> c) & 1) && !port_up)
                fail("client " + std::to_string(c) + ": cmd_ready while port_up is low");
            if (top->core_rst && ((top->rdata_valid >> c) & 1))
                fail("client " + std::to_string(c) + ": read data during core reset");
            if (top->core_rst && ((top->wdata_ready >> c) & 1))
                fail("client " + std::to_string(c) + ": wdata_ready during core reset");
            if (client_rst)
                continue;

            // Grant
            if (client.cmd_valid && ((top->cmd_ready >> c) & 1)) {
                Command g = client.commands.front();
                client.commands.pop_front();
                client.grants++;
                client.granted_words += g.len;
                if (g.write)
                    client.writes_open.push_back(g.len);
                else
                    client.reads_open.push_back(g.len);
                if (g.write) {
                    recent_writes.push_back(g);
                    if (recent_writes.size() > 64)
                        recent_writes.pop_front();
                    for (int i = 0; i < g.len; i++) {
                        Word w = client.staged.front();
                        client.staged.pop_front();
                        Known& k = memory[g.addr + i];
                        for (int b = 0; b < 8; b++)
                            if ((w.mask >> b) & 1)
                                k.data = (k.data & ~(0xffull << (8 * b))) | (w.data & (0xffull << (8 * b)));
                        k.known |= w.mask;
                        client.outgoing.push_back(w);
                    }
                } else {
                    for (int i = 0; i < g.len; i++) {
                        Expect e{0, 0, g.addr + i, epoch};
                        auto found = memory.find(g.addr + i);
                        if (found != memory.end()) {
                            e.data = found->second.data;
                            e.known = found->second.known;
                        }
                        client.expected.push_back(e);
                    }
                }
            }
            wdata_taken[c] = client.wdata_valid && ((top->wdata_ready >> c) & 1);
            if (wdata_taken[c]) {
                client.outgoing.pop_front();
                if (--client.writes_open.front() == 0)
                    client.writes_open.pop_front();
            }

            // Read data
            if ((top->rdata_valid >> c) & 1) {
                if (client.expected.empty()) {
                    fail("client " + std::to_string(c) + ": read word with no read outstanding");
                } else {
                    Expect e = client.expected.front();
                    client.expected.pop_front();
                    client.read_words++;
                    if (--client.reads_open.front() == 0)
                        client.reads_open.pop_front();
                    uint64_t word = (c == 0) ? top->rdata[0] | (static_cast<uint64_t>(top->rdata[1]) << 32)
                                             : top->rdata[2] | (static_cast<uint64_t>(top->rdata[3]) << 32);

                    // Flip one bit of a chosen word, to see the comparison fail
                    if (++words_seen == corrupt_word)
                        word ^= 1;
                    if ((top->rdata_error >> c) & 1) {
                        client.error_words++;
                        // Break 2 expects the opposite, to see this check fail
                        if ((e.epoch == epoch) != (break_check == 2))
                            fail("client " + std::to_string(c) + ": error word for a read granted after the last sdram reset");
                    } else {
                        for (int b = 0; b < 8; b++) {
                            uint64_t lane = 0xffull << (8 * b);
                            if (((e.known >> b) & 1) && (word & lane) != (e.data & lane)) {
                                char text[160];
                                std::snprintf(text, sizeof text, "client %d: address %06x read %016llx expected %016llx known %02x",
                                              c, e.addr, static_cast<unsigned long long>(word),
                                              static_cast<unsigned long long>(e.data), e.known);
                                fail(text);
                                break;
                            }
                        }
                    }
                }
            }
        }

        if (top->sdram_reset_seen)
            reset_seen++;

        // An sdram reset takes effect on the core side when port_up falls: no command is granted
        // from then on, every read granted before may end in error words and the contents are lost
        if (port_up_before && !last_port_up && sdram_reset_pending) {
            sdram_reset_pending = false;
            epoch++;
            memory.clear();
        }
        if (!port_up_before && last_port_up && port_up_delay < 0)
            port_up_delay = static_cast<int>(core_cycles - reset_end_cycle);
        port_up_before = last_port_up;
    }

    // Drive the inputs for the next cycle
    void after_core_edge() {
        uint8_t cmd_valid = 0;
        uint8_t wdata_valid = 0;
        for (int c = 0; c < 2; c++) {
            Client& client = clients[c];
            if (client_rst) {
                client.cmd_valid = false;
                client.wdata_valid = false;
                continue;
            }
            client.cmd_valid = !client.commands.empty();
            if (client.cmd_valid) {
                const Command& k = client.commands.front();
                cmd_valid |= 1 << c;
                set_command(c, k);
            }
            bool hold = client.wdata_valid && !wdata_taken[c];
            client.wdata_valid = hold || (!client.outgoing.empty() &&
                                          static_cast<int>(urandom() % 100) >= client.wdata_gap);
            if (client.wdata_valid) {
                const Word& w = client.outgoing.front();
                wdata_valid |= 1 << c;
                top->wdata[2 * c] = static_cast<uint32_t>(w.data);
                top->wdata[2 * c + 1] = static_cast<uint32_t>(w.data >> 32);
                top->wmask = (top->wmask & ~(0xff << (8 * c))) | (w.mask << (8 * c));
            }
            wdata_taken[c] = false;
        }
        top->cmd_valid = cmd_valid;
        top->wdata_valid = wdata_valid;
    }

    void set_command(int c, const Command& k) {
        uint64_t addr = top->cmd_addr;
        addr = (addr & ~(0xffffffull << (24 * c))) | (static_cast<uint64_t>(k.addr) << (24 * c));
        top->cmd_addr = addr;
        top->cmd_len = (top->cmd_len & ~(0x3f << (6 * c))) | (k.len << (6 * c));
        top->cmd_write = (top->cmd_write & ~(1 << c)) | (k.write << c);
    }

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsdram_tb_top> top;
    std::mt19937 random{1};
    int64_t capture_shift = 400;
    int64_t return_delay = 1450;
    int64_t now = 0;
    int64_t next_core = CORE_HALF_PS;
    int64_t next_sdram = SDRAM_HALF_PS;
    int64_t next_capture = 0;
    int64_t core_cycles = 0;
    int64_t reset_end_cycle = 0;
    int port_up_delay = -1;
    int sdram_reset_hold = 1 << 30;
    bool client_rst = true;
    bool wdata_taken[2] = {false, false};
    bool last_cmd_valid[2] = {false, false};
    bool last_cmd_ready[2] = {false, false};
    bool last_port_up = false;
    bool last_space[2] = {false, false};
    bool port_up_before = false;
    bool sdram_reset_pending = false;
    int epoch = 0;
    int64_t words_seen = 0;
    int64_t corrupt_word = 0;
    std::unordered_map<uint32_t, Known> memory;
    std::deque<Command> recent_writes;
};

}  // namespace

int main(int argc, char** argv) {
    Bench bench(argc, argv);
    bench.power_up();
    if (bench.fault)
        bench.fault_run();

    // Run the held-word case alone, straight after power-up
    if (bench.only_case == "held_words") {
        std::printf("CASE core reset with write words in the controller's slots and spare\n");
        bench.held_words_reset();
        bench.summary();
        bench.finish();
    }

    std::printf("CASE pyramid fill\n");
    for (int row = 0; row < 47; row++)
        bench.queue_row_write(0, 0, row);
    bench.wait_idle(400000);

    std::printf("CASE pyramid pattern, both clients saturated\n");
    bench.pyramid("saturated", 48, 100);
    std::printf("CASE pyramid pattern, writer held to 30%% of the words\n");
    bench.pyramid("budget mix", 24, 30);
    std::printf("CASE pyramid read-back\n");
    bench.check_rows(1, 1, 24);

    std::printf("CASE random traffic\n");
    bench.clients[0].wdata_gap = 30;
    bench.clients[1].wdata_gap = 50;
    for (int n = 0; n < 4; n++) {
        bench.queue_random(0, 150, 70);
        bench.queue_random(1, 150, 30);
        bench.wait_idle(400000);
    }

    std::printf("CASE core reset in mid-traffic\n");
    bench.core_reset();
    std::printf("CASE read-back after the core reset\n");
    bench.queue_random(0, 100, 20);
    bench.queue_random(1, 150, 0);
    bench.wait_idle(400000);

    std::printf("CASE sdram reset in mid-traffic, held 20 cycles\n");
    bench.sdram_reset(20);
    std::printf("CASE sdram reset in mid-traffic, held 1 cycle\n");
    bench.sdram_reset(1);

    std::printf("CASE random traffic after the resets\n");
    bench.queue_random(0, 150, 50);
    bench.queue_random(1, 150, 30);
    bench.wait_idle(400000);

    std::printf("CASE core reset with write words in the controller's slots and spare\n");
    bench.held_words_reset();

    bench.summary();
    if (bench.clients[0].error_words + bench.clients[1].error_words == 0)
        bench.fail("no read completed with rdata_error");
    // Break 1 expects a third pulse, to see this check fail
    if (bench.reset_seen != (bench.break_check == 1 ? 3 : 2))
        bench.fail("sdram_reset_seen pulsed " + std::to_string(bench.reset_seen) + " times for two sdram resets");
    bench.finish();
}
