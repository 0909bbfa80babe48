// Host port testbench: SPI registers, table load, mailbox
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vhost.h"
#include "verilated.h"

namespace {

constexpr uint64_t kCoreHalf = 5556;  // ps, 90 MHz
constexpr int kCoreHz = CORE_HZ;

int failures = 0;

void fail(const std::string& what, double us) {
    if (failures < 30)
        std::printf("host-test: FAIL at %.2f us: %s\n", us, what.c_str());
    ++failures;
}

struct Box {
    int x, y, w, h, score, scale;
};

struct List {
    uint16_t frame = 0;
    int status = 0;
    bool overflow = false;
    bool box_limit = false;
    int candidates = 0;
    std::vector<Box> boxes;
};

struct TableWrite {
    int addr;
    std::array<uint8_t, 18> bytes;
};

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vhost> dut;
    std::mt19937 rng{77};

    uint64_t now = 0;
    uint64_t next_core = kCoreHalf;
    bool core_level = false;
    uint64_t sclk_half = 83334;  // 6 MHz
    uint64_t miso_changed = 0;
    int last_miso = 0;
    uint64_t miso_margin = ~0ull;
    uint64_t miso_worst = ~0ull;
    int ready_percent = 50;
    bool ready_stuck_low = false;
    std::deque<TableWrite> table_writes;
    uint64_t core_cycles = 0;

    // Heartbeat and lamp watch
    int heartbeat_last = 0;
    uint64_t heartbeat_toggle_cycle = 0;
    std::vector<uint64_t> heartbeat_periods;

    // List port work, one box per cycle
    std::deque<std::pair<int, List>> lists_to_send;
    size_t send_index = 0;

    // Lists to start at given times, and the time of each publish pulse
    struct Timed {
        uint64_t at;
        int camera;
        List list;
    };
    std::deque<Timed> schedule;
    std::vector<Timed> published;

    Bench() : context(new VerilatedContext), dut(new Vhost(context.get())) {
        dut->clk = 0;
        dut->rst = 1;
        dut->spi_cs_n = 1;
        dut->spi_sclk = 0;
        dut->spi_mosi = 0;
        dut->detect_idle = 1;
        dut->tbl_wr_ready = 0;
        dut->locked_sdram = 1;
        dut->eval();
    }

    // The core reset synchronizer: asserted by the pin or the request, released two edges later
    bool reset_pin = true;
    int reset_release = 2;
    int core_requests = 0;
    int longest_request = 0;
    int request_cycles = 0;

    double us() const { return now / 1e6; }

    void set_list_inputs(int camera, bool wr, int index, const Box* box, bool publish, const List* list) {
        uint32_t word[3] = {0, 0, 0};
        if (box) {
            uint64_t low = (static_cast<uint64_t>(box->x) & 0x7ff) | ((static_cast<uint64_t>(box->y) & 0x7ff) << 16) |
                           ((static_cast<uint64_t>(box->w) & 0x7ff) << 32) |
                           ((static_cast<uint64_t>(box->h) & 0x7ff) << 48);
            word[0] = static_cast<uint32_t>(low);
            word[1] = static_cast<uint32_t>(low >> 32);
            word[2] = (static_cast<uint32_t>(box->score) & 0xffffff) | ((box->scale & 15) << 24);
        }
        if (camera == 0) {
            dut->list0_wr_valid = wr;
            dut->list0_wr_index = index;
            for (int i = 0; i < 3; ++i) dut->list0_wr_box[i] = word[i];
            dut->list0_publish = publish;
            if (list) {
                dut->list0_pub_frame = list->frame;
                dut->list0_pub_status = list->status;
                dut->list0_pub_overflow = list->overflow;
                dut->list0_pub_box_limit = list->box_limit;
                dut->list0_pub_candidates = list->candidates;
                dut->list0_pub_boxes = static_cast<uint32_t>(list->boxes.size());
            }
        } else {
            dut->list1_wr_valid = wr;
            dut->list1_wr_index = index;
            for (int i = 0; i < 3; ++i) dut->list1_wr_box[i] = word[i];
            dut->list1_publish = publish;
            if (list) {
                dut->list1_pub_frame = list->frame;
                dut->list1_pub_status = list->status;
                dut->list1_pub_overflow = list->overflow;
                dut->list1_pub_box_limit = list->box_limit;
                dut->list1_pub_candidates = list->candidates;
                dut->list1_pub_boxes = static_cast<uint32_t>(list->boxes.size());
            }
        }
    }

    void core_edge() {
        ++core_cycles;
        bool table_take = dut->tbl_wr_valid && dut->tbl_wr_ready;
        TableWrite write{};
        if (table_take) {
            write.addr = dut->tbl_wr_addr;
            for (int i = 0; i < 18; ++i)
                write.bytes[i] = static_cast<uint8_t>(dut->tbl_wr_data[i / 4] >> (8 * (i % 4)));
        }
        dut->clk = 1;
        dut->eval();
        if (table_take)
            table_writes.push_back(write);
        if (dut->led_heartbeat != heartbeat_last) {
            if (heartbeat_toggle_cycle)
                heartbeat_periods.push_back(core_cycles - heartbeat_toggle_cycle);
            heartbeat_toggle_cycle = core_cycles;
            heartbeat_last = dut->led_heartbeat;
        }
        dut->tbl_wr_ready = !ready_stuck_low && static_cast<int>(rng() % 100) < ready_percent;
        if (dut->sdram_reset_request || dut->cam0_reset_request || dut->cam1_reset_request) {
            ++request_cycles;
        } else {
            if (request_cycles > longest_request)
                longest_request = request_cycles;
            request_cycles = 0;
        }
        if (dut->core_reset_request)
            ++core_requests;
        if (reset_pin || dut->core_reset_request)
            reset_release = 2;
        else if (reset_release > 0)
            --reset_release;
        dut->rst = reset_pin || dut->core_reset_request || reset_release > 0;

        // Drive the list ports
        if (lists_to_send.empty() && !schedule.empty() && schedule.front().at <= now) {
            publish(schedule.front().camera, schedule.front().list);
            schedule.pop_front();
        }
        set_list_inputs(0, false, 0, nullptr, false, nullptr);
        set_list_inputs(1, false, 0, nullptr, false, nullptr);
        for (int camera = 0; camera < 2; ++camera) {
            for (auto& entry : lists_to_send) {
                if (entry.first != camera)
                    continue;
                List& list = entry.second;
                if (send_index < list.boxes.size())
                    set_list_inputs(camera, true, static_cast<int>(send_index), &list.boxes[send_index], false,
                                    &list);
                else if (send_index == list.boxes.size()) {
                    set_list_inputs(camera, false, 0, nullptr, true, &list);
                    published.push_back({now, camera, list});
                }
            }
        }
        if (!lists_to_send.empty()) {
            size_t longest = 0;
            for (auto& entry : lists_to_send)
                longest = std::max(longest, entry.second.boxes.size());
            if (++send_index > longest) {
                lists_to_send.clear();
                send_index = 0;
            }
        }
        dut->eval();
        if (dut->spi_miso != last_miso) {
            last_miso = dut->spi_miso;
            miso_changed = now;
        }
    }

    void step() {
        now = next_core;
        core_level = !core_level;
        if (core_level) {
            core_edge();
        } else {
            dut->clk = 0;
            dut->eval();
        }
        next_core += kCoreHalf;
    }

    void wait_ps(uint64_t ps) {
        uint64_t end = now + ps;
        while (next_core <= end)
            step();
        now = end;
    }

    void wait_cycles(int cycles) {
        for (int i = 0; i < 2 * cycles; ++i)
            step();
    }

    // Publish lists on one or both ports, boxes one a cycle, both ports in the same cycles
    void publish(int camera, const List& list) {
        lists_to_send.push_back({camera, list});
    }

    void publish_now(int camera, const List& list) {
        publish(camera, list);
        while (!lists_to_send.empty())
            step();
        wait_cycles(2);
    }

    // One SPI byte, MSB first, mode 0
    uint8_t spi_byte(uint8_t out) {
        uint8_t in = 0;
        for (int bit = 7; bit >= 0; --bit) {
            dut->spi_mosi = (out >> bit) & 1;
            dut->eval();
            wait_ps(sclk_half);
            uint64_t margin = now - miso_changed;
            if (margin < miso_margin)
                miso_margin = margin;
            in = static_cast<uint8_t>((in << 1) | dut->spi_miso);
            dut->spi_sclk = 1;
            dut->eval();
            wait_ps(sclk_half);
            dut->spi_sclk = 0;
            dut->eval();
        }
        return in;
    }

    void select() {
        dut->spi_cs_n = 0;
        dut->eval();
        wait_ps(100000);
    }

    void deselect() {
        wait_ps(100000);
        dut->spi_cs_n = 1;
        dut->eval();
        wait_ps(200000);
    }

    void write(int addr, const std::vector<uint8_t>& data) {
        select();
        spi_byte(0x02);
        spi_byte(static_cast<uint8_t>(addr >> 8));
        spi_byte(static_cast<uint8_t>(addr));
        for (uint8_t b : data)
            spi_byte(b);
        deselect();
    }

    std::vector<uint8_t> read(int addr, int count) {
        miso_margin = ~0ull;
        select();
        spi_byte(0x03);
        spi_byte(static_cast<uint8_t>(addr >> 8));
        spi_byte(static_cast<uint8_t>(addr));
        spi_byte(0x00);
        std::vector<uint8_t> data;
        for (int i = 0; i < count; ++i)
            data.push_back(spi_byte(0x00));
        deselect();
        if (miso_margin < miso_worst)
            miso_worst = miso_margin;
        if (miso_margin < 20000)
            fail("MISO changed " + std::to_string(miso_margin / 1000.0) + " ns before a rising SCLK edge", us());
        return data;
    }

    uint32_t read_value(int addr, int bytes) {
        std::vector<uint8_t> data = read(addr, bytes);
        uint32_t value = 0;
        for (int i = bytes - 1; i >= 0; --i)
            value = (value << 8) | data[i];
        return value;
    }

    void expect(const std::string& what, uint32_t got, uint32_t want) {
        if (got != want) {
            char text[200];
            std::snprintf(text, sizeof text, "%s is 0x%x, expected 0x%x", what.c_str(), got, want);
            fail(text, us());
        }
    }
};

std::vector<uint8_t> header_bytes(const List& list, int sequence, bool drawn, int drawn_list, int output) {
    std::vector<uint8_t> h(16, 0);
    h[0] = list.frame & 0xff;
    h[1] = list.frame >> 8;
    h[2] = static_cast<uint8_t>(list.status);
    h[3] = static_cast<uint8_t>(0x80 | (list.box_limit << 1) | list.overflow);
    h[4] = list.candidates & 0xff;
    h[5] = static_cast<uint8_t>(list.candidates >> 8);
    h[6] = static_cast<uint8_t>(list.boxes.size());
    h[7] = drawn;
    h[8] = drawn_list & 0xff;
    h[9] = static_cast<uint8_t>(drawn_list >> 8);
    h[10] = output & 0xff;
    h[11] = static_cast<uint8_t>(output >> 8);
    h[12] = sequence & 0xff;
    h[13] = static_cast<uint8_t>(sequence >> 8);
    return h;
}

std::vector<uint8_t> box_bytes(const Box& b) {
    uint64_t low = (static_cast<uint64_t>(b.x) & 0x7ff) | ((static_cast<uint64_t>(b.y) & 0x7ff) << 16) |
                   ((static_cast<uint64_t>(b.w) & 0x7ff) << 32) | ((static_cast<uint64_t>(b.h) & 0x7ff) << 48);
    uint32_t high = (static_cast<uint32_t>(b.score) & 0xffffff) | ((b.scale & 15) << 24);
    std::vector<uint8_t> out;
    for (int i = 0; i < 8; ++i) out.push_back(static_cast<uint8_t>(low >> (8 * i)));
    for (int i = 0; i < 4; ++i) out.push_back(static_cast<uint8_t>(high >> (8 * i)));
    return out;
}

List random_list(std::mt19937& rng, uint16_t frame, int status, int count) {
    List list;
    list.frame = frame;
    list.status = status;
    list.candidates = static_cast<int>(rng() % 2049);
    list.overflow = rng() & 1;
    list.box_limit = count == 64;
    for (int i = 0; i < count; ++i) {
        Box b;
        b.x = static_cast<int>(rng() % 1280);
        b.y = static_cast<int>(rng() % 720);
        b.w = static_cast<int>(rng() % 305);
        b.h = static_cast<int>(rng() % 610);
        b.score = static_cast<int>(rng() % (1 << 24)) - (1 << 23);
        b.scale = static_cast<int>(rng() % 10);
        list.boxes.push_back(b);
    }
    return list;
}

void check_list(Bench& bench, int camera, const List& list, int sequence, const std::string& what,
                bool previous = false) {
    int base = 0x400 * (camera + 1) + (previous ? 0x1000 : 0);
    std::vector<uint8_t> got = bench.read(base, 16 + 12 * static_cast<int>(list.boxes.size()) + 12);
    std::vector<uint8_t> want = header_bytes(list, sequence, false, 0, 0);
    for (const Box& b : list.boxes)
        for (uint8_t v : box_bytes(b))
            want.push_back(v);
    for (int i = 0; i < 12; ++i)
        want.push_back(0);
    for (size_t i = 0; i < want.size(); ++i) {
        if (i >= 7 && i < 12)
            continue;
        if (got[i] != want[i]) {
            char text[160];
            std::snprintf(text, sizeof text, "%s: %s list of camera %d byte %zu is 0x%02x, expected 0x%02x",
                          what.c_str(), previous ? "previous" : "newest", camera, i, got[i], want[i]);
            fail(text, bench.us());
            return;
        }
    }
}

// CLOSE_FRAME and CLOSE_STATUS of a camera
void check_close(Bench& bench, int camera, const List& list, const std::string& what) {
    std::vector<uint8_t> got = bench.read(0x80 + 0x40 * camera + 0x18, 3);
    bench.expect(what + ": CLOSE_FRAME", got[0] | (got[1] << 8), list.frame);
    bench.expect(what + ": CLOSE_STATUS", got[2], static_cast<uint32_t>(0x80 | list.status));
}

// A good or partial list with its SEQUENCE and the time of its publish pulse
struct Kept {
    List list;
    int sequence;
    uint64_t at;
};

// Compare one read of a mailbox list with the list of its SEQUENCE. Returns that SEQUENCE, 0 for
// an empty place, or -1 after a failure.
int match_read(Bench& bench, const std::vector<uint8_t>& got, const std::vector<Kept>& kept, const std::string& what) {
    if (!(got[3] & 0x80))
        return 0;
    int sequence = got[12] | got[13] << 8;
    const Kept* found = nullptr;
    for (const Kept& k : kept)
        if (k.sequence == sequence)
            found = &k;
    if (!found) {
        fail(what + ": SEQUENCE " + std::to_string(sequence) + " is not a good or partial list", bench.us());
        return -1;
    }
    std::vector<uint8_t> want = header_bytes(found->list, sequence, false, 0, 0);
    for (const Box& b : found->list.boxes)
        for (uint8_t v : box_bytes(b))
            want.push_back(v);
    want.resize(got.size(), 0);
    for (size_t i = 0; i < want.size(); ++i) {
        if (i >= 7 && i < 12)
            continue;
        if (got[i] != want[i]) {
            char text[200];
            std::snprintf(text, sizeof text, "%s: byte %zu of the list with SEQUENCE %d is 0x%02x, expected 0x%02x",
                          what.c_str(), i, sequence, got[i], want[i]);
            fail(text, bench.us());
            return -1;
        }
    }
    return sequence;
}

// Lists of camera 0 in frame order at random latencies below one frame period, and reads of either
// list at random times. A quarter of the reads hold the select across up to three publishes
// between the header and the boxes.
void mailbox_soak(Bench& bench, int frames) {
    constexpr uint64_t kFrame = 1000000000ull;  // ps
    constexpr uint64_t kNear = 300000;          // ps either side of the lock
    constexpr int kMostBoxes = 12;
    std::mt19937 rng(91);
    int first_sequence = static_cast<int>(bench.read_value(0x8c, 2) - bench.published.size()) + 1;

    // Frame k ends at start + k periods. Its list is published within the period, a bad, lost or
    // dropped one a few us after the list before it.
    uint64_t start = bench.now + kFrame;
    uint64_t last = bench.now;
    for (int k = 0; k < frames; ++k) {
        int draw = static_cast<int>(rng() % 100);
        int status = draw < 55 ? 0 : draw < 70 ? 1 : 2 + draw % 3;
        uint64_t latency = status <= 1 ? kFrame / 50 + rng() % (kFrame * 46 / 50) : rng() % (kFrame / 100);
        uint64_t at = std::max(start + k * kFrame + latency, last + 2000000);
        int boxes = status <= 1 ? static_cast<int>(rng() % (kMostBoxes + 1)) : 0;
        bench.schedule.push_back({at, 0, random_list(rng, static_cast<uint16_t>(2000 + k), status, boxes)});
        last = at;
    }

    // The good or partial lists published since the core reset
    auto kept_lists = [&bench, first_sequence] {
        std::vector<Kept> kept;
        for (size_t i = 0; i < bench.published.size(); ++i)
            if (bench.published[i].list.status <= 1)
                kept.push_back({bench.published[i].list, first_sequence + static_cast<int>(i), bench.published[i].at});
        return kept;
    };

    // SEQUENCE of the newest or previous list when the lock was taken at a time
    auto expected = [](const std::vector<Kept>& kept, uint64_t time, bool previous) {
        int place = 0;
        for (const Kept& k : kept)
            if (k.at < time)
                ++place;
        place -= previous ? 2 : 1;
        return place < 0 ? 0 : kept[static_cast<size_t>(place)].sequence;
    };

    std::array<int, 4> spans{};
    int reads = 0;
    uint64_t finish = last + 2 * kFrame;
    while (bench.now < finish) {
        bench.wait_ps(rng() % (kFrame / 4));
        bool previous = rng() % 3 == 0;
        bool held = rng() % 4 == 0;
        int base = previous ? 0x1400 : 0x400;

        // Header first, then the boxes, in one select
        bench.select();
        bench.spi_byte(0x03);
        bench.spi_byte(static_cast<uint8_t>(base >> 8));
        bench.spi_byte(static_cast<uint8_t>(base));
        uint64_t lock_at = bench.now;
        bench.spi_byte(0x00);
        std::vector<uint8_t> got;
        for (int i = 0; i < 16; ++i)
            got.push_back(bench.spi_byte(0));
        if (held)
            bench.wait_ps(rng() % (kFrame * 7 / 2));
        for (int i = 0; i < 12 * kMostBoxes + 12; ++i)
            got.push_back(bench.spi_byte(0));
        uint64_t unlock_at = bench.now;
        bench.deselect();
        ++reads;

        std::vector<Kept> kept = kept_lists();
        if (held) {
            int during = 0;
            for (const Kept& k : kept)
                if (k.at > lock_at && k.at < unlock_at)
                    ++during;
            ++spans[static_cast<size_t>(std::min(during, 3))];
        }

        // The list read is whole, and it is the newest or previous one at the lock
        std::string what = std::string(previous ? "previous" : "newest") + " list in the soak";
        int sequence = match_read(bench, got, kept, what);
        if (sequence < 0)
            continue;
        int early = expected(kept, lock_at - kNear, previous);
        int late = expected(kept, lock_at + kNear, previous);
        if (sequence != early && sequence != late) {
            char text[200];
            const Kept* want = nullptr;
            for (const Kept& k : kept)
                if (k.sequence == late)
                    want = &k;
            double age = want ? (static_cast<double>(lock_at) - static_cast<double>(want->at)) / 1e6 : 0.0;
            std::snprintf(text, sizeof text,
                          "%s has SEQUENCE %d, expected %d, published %.1f us before the read (frame period %.1f us)",
                          what.c_str(), sequence, late, age, kFrame / 1e6);
            fail(text, bench.us());
        }
    }

    std::printf("host-test: mailbox soak of %d frames, %d reads, held reads over 0, 1, 2 and 3 or more lists: "
                "%d, %d, %d, %d\n", frames, reads, spans[0], spans[1], spans[2], spans[3]);
    for (int span = 1; span <= 3; ++span)
        if (!spans[static_cast<size_t>(span)])
            fail("no held read in the soak saw " + std::to_string(span) + " list(s) published", bench.us());
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;
    Vhost* dut = bench.dut.get();

    // A select that spans the end of reset is ignored
    bench.wait_cycles(5);
    dut->spi_cs_n = 0;
    dut->eval();
    bench.wait_cycles(3);
    bench.reset_pin = false;
    bench.wait_cycles(3);
    bench.spi_byte(0x02);
    bench.spi_byte(0x00);
    bench.spi_byte(0x10);
    bench.spi_byte(0x01);
    bench.deselect();
    bench.expect("CONTROL after a select that spanned reset", bench.read_value(0x10, 1), 0);

    // A select in the first cycle after a reset works
    bench.reset_pin = true;
    bench.wait_cycles(4);
    bench.reset_pin = false;
    while (dut->rst)
        bench.step();
    bench.step();
    bench.step();
    dut->spi_cs_n = 0;
    dut->eval();
    bench.wait_ps(100000);
    bench.spi_byte(0x03);
    bench.spi_byte(0x00);
    bench.spi_byte(0x00);
    bench.spi_byte(0x00);
    std::string id;
    for (int i = 0; i < 4; ++i)
        id.push_back(static_cast<char>(bench.spi_byte(0)));
    bench.deselect();
    std::printf("host-test: identification \"%s\" read in the first cycle after reset\n", id.c_str());
    if (id != "PDET")
        fail("identification read as " + id, bench.us());

    // Identification, version and geometry
    std::vector<uint8_t> ident = bench.read(0x0000, 10);
    bench.expect("VERSION", ident[4] | (ident[5] << 8), 0x0001);
    bench.expect("IMAGE_WIDTH", ident[6] | (ident[7] << 8), IMAGE_WIDTH);
    bench.expect("IMAGE_HEIGHT", ident[8] | (ident[9] << 8), IMAGE_HEIGHT);
    bench.expect("unmapped byte", bench.read_value(0x0300, 1), 0);

    // Reset values
    bench.expect("overlay 0 color", bench.read_value(0x81, 3), 0xf0663f);
    bench.expect("overlay 1 enable", bench.read_value(0xc0, 1), 1);
    bench.expect("overlay color output", dut->overlay_color0, (63u << 16) | (102u << 8) | 240u);
    bench.expect("STATUS", bench.read_value(0x11, 1), 0x21);
    bench.expect("CLOSE_TIMER reset", bench.read_value(0x1c, 3), 2880000);

    // Settings written while idle reach the detector at once
    bench.write(0x18, {0x34, 0x12, 0xfe});
    bench.write(0x1c, {0x40, 0x42, 0x0f});
    bench.wait_cycles(4);
    bench.expect("DET_THRESHOLD", bench.read_value(0x18, 3), 0xfe1234);
    bench.expect("det_threshold output", dut->det_threshold, 0xfe1234);
    bench.expect("close_timer output", dut->close_timer, 0x0f4240);

    // A field changes only when its last byte arrives
    bench.write(0x18, {0x99, 0x88});
    bench.expect("DET_THRESHOLD with two of three bytes written", bench.read_value(0x18, 3), 0xfe1234);
    bench.write(0x1a, {0x00});
    bench.expect("DET_THRESHOLD after its last byte", bench.read_value(0x18, 3), 0x008899);

    // Settings written during detection wait for idle
    bench.write(0x10, {0x01});
    dut->detect_idle = 0;
    bench.wait_cycles(4);
    bench.write(0x18, {0x05, 0x00, 0x00});
    bench.expect("det_threshold during detection", dut->det_threshold, 0x008899);
    bench.expect("STATUS during detection", bench.read_value(0x11, 1), 0x30);
    if (!dut->detect_enable)
        fail("detect_enable not driven", bench.us());

    // Table load while detecting is rejected
    bench.write(0x13, {0x10});
    bench.write(0x20, {0x05, 0x00});
    std::vector<uint8_t> record(18);
    for (int i = 0; i < 18; ++i)
        record[i] = static_cast<uint8_t>(0x11 * (i + 1));
    bench.write(0x30, record);
    bench.wait_cycles(10);
    bench.expect("table writes during detection", static_cast<uint32_t>(bench.table_writes.size()), 0);
    bench.expect("ERROR after a rejected record", bench.read_value(0x12, 1), 0x01);
    bench.expect("HOST_IRQ_N after a rejected record", dut->host_irq_n, 0);
    bench.expect("TABLE_INDEX after a rejected record", bench.read_value(0x20, 2), 5);
    bench.write(0x12, {0x01});
    bench.write(0x14, {0x3f});
    bench.wait_cycles(4);
    bench.expect("ERROR after clear", bench.read_value(0x12, 1), 0);
    bench.expect("HOST_IRQ_N after clear", dut->host_irq_n, 1);

    // Disable, reach idle, and load three records in one transaction
    bench.write(0x10, {0x00});
    dut->detect_idle = 1;
    bench.wait_cycles(4);
    bench.expect("det_threshold once idle", dut->det_threshold, 0x000005);
    std::vector<uint8_t> stream;
    for (int r = 0; r < 3; ++r)
        for (int i = 0; i < 18; ++i)
            stream.push_back(static_cast<uint8_t>(r * 40 + i * 3 + 1));
    bench.write(0x30, stream);
    bench.wait_cycles(20);
    std::printf("host-test: %zu table records written\n", bench.table_writes.size());
    bench.expect("table records", static_cast<uint32_t>(bench.table_writes.size()), 3);
    for (size_t r = 0; r < bench.table_writes.size() && r < 3; ++r) {
        bench.expect("record address", bench.table_writes[r].addr, static_cast<uint32_t>(5 + r));
        for (int i = 0; i < 18; ++i)
            if (bench.table_writes[r].bytes[i] != stream[r * 18 + i]) {
                fail("record " + std::to_string(r) + " byte " + std::to_string(i) + " differs", bench.us());
                break;
            }
    }
    bench.expect("TABLE_INDEX after three records", bench.read_value(0x20, 2), 8);

    // A record that arrives while the table port still holds the last one is rejected
    bench.ready_stuck_low = true;
    bench.write(0x30, stream);
    bench.expect("STATUS with a record held", bench.read_value(0x11, 1) & 0x08, 0x08);
    bench.ready_stuck_low = false;
    bench.wait_cycles(20);
    bench.expect("records after the held one", static_cast<uint32_t>(bench.table_writes.size()), 4);
    bench.expect("ERROR after a record behind a held one", bench.read_value(0x12, 1), 0x01);
    bench.write(0x12, {0xff});
    bench.table_writes.clear();

    // Bad command
    bench.select();
    bench.spi_byte(0x55);
    bench.spi_byte(0x00);
    bench.spi_byte(0x10);
    bench.spi_byte(0x01);
    bench.deselect();
    bench.expect("ERROR after a bad command", bench.read_value(0x12, 1), 0x02);
    bench.expect("CONTROL after a bad command", bench.read_value(0x10, 1), 0);
    bench.write(0x12, {0xff});

    // Overlay settings and camera status
    bench.write(0x80, {0x00, 0x10, 0x80, 0x80});
    bench.expect("overlay 0 enable output", dut->overlay_enable & 1, 0);
    bench.expect("overlay 0 color output", dut->overlay_color0, 0x108080);
    dut->cam_lost = 2;
    dut->cam_lost_count = 3u << 16;
    dut->cam_rate_khz = 74250ull << 17 | 37125;
    dut->cam_fault_cause = 5 << 3;
    bench.write(0x13, {0x0c});
    bench.wait_cycles(4);
    std::vector<uint8_t> cam1 = bench.read(0xc4, 7);
    bench.expect("camera 1 status", cam1[0], 0x51);
    bench.expect("camera 1 lost count", cam1[2] | (cam1[3] << 8), 3);
    bench.expect("camera 1 clock", cam1[4] | (cam1[5] << 8) | (cam1[6] << 16), 74250);
    bench.expect("camera 0 clock", bench.read_value(0x88, 3), 37125);
    bench.expect("IRQ_STATUS after a loss", bench.read_value(0x14, 1) & 0x0c, 0x08);
    bench.expect("HOST_IRQ_N after a loss", dut->host_irq_n, 0);
    bench.wait_cycles(8);
    bench.expect("fault lamp while a camera is lost", dut->led_fault, 1);
    bench.write(0x14, {0x0c});
    dut->cam_lost = 0;
    bench.wait_cycles(4);
    bench.expect("IRQ_STATUS after recovery", bench.read_value(0x14, 1) & 0x0c, 0x08);
    bench.write(0x14, {0x0c});
    bench.write(0x13, {0x00});

    // Mailbox: one list per camera, then reads of each
    List a0 = random_list(bench.rng, 100, 0, 5);
    List a1 = random_list(bench.rng, 200, 1, 64);
    bench.publish(0, a0);
    bench.publish(1, a1);
    while (!bench.lists_to_send.empty())
        bench.step();
    bench.wait_cycles(4);
    check_list(bench, 0, a0, 1, "first list of camera 0");
    check_list(bench, 1, a1, 1, "first list of camera 1");
    std::vector<uint8_t> tail = bench.read(0x800 + 16 + 12 * 64, 1024 - 16 - 12 * 64);
    for (size_t i = 0; i < tail.size(); ++i)
        if (tail[i] != 0) {
            fail("mailbox byte " + std::to_string(16 + 12 * 64 + i) + " beyond the last box is not 0", bench.us());
            break;
        }
    std::printf("host-test: lists of 5 and 64 boxes read back\n");

    // Drawn-list report in the header
    dut->drawn_valid = 1;
    dut->drawn_list_frame = 99;
    dut->drawn_output_frame = 101;
    bench.wait_cycles(2);
    std::vector<uint8_t> drawn = bench.read(0x407, 5);
    bench.expect("drawn flag", drawn[0], 1);
    bench.expect("drawn list frame", drawn[1] | (drawn[2] << 8), 99);
    bench.expect("drawn output frame", drawn[3] | (drawn[4] << 8), 101);

    // A read that starts with the header keeps its list while new ones are published. Of the four
    // lists published meanwhile, the two newest good or partial ones are seen afterwards.
    List b0 = random_list(bench.rng, 101, 0, 40);
    List c0 = random_list(bench.rng, 102, 2, 0);
    List e0 = random_list(bench.rng, 103, 1, 7);
    List f0 = random_list(bench.rng, 104, 0, 12);
    bench.miso_margin = ~0ull;
    bench.select();
    bench.spi_byte(0x03);
    bench.spi_byte(0x04);
    bench.spi_byte(0x00);
    bench.spi_byte(0x00);
    std::vector<uint8_t> during;
    for (int i = 0; i < 16 + 12 * 5; ++i) {
        during.push_back(bench.spi_byte(0));
        if (i == 16)
            bench.publish(0, b0);
        if (i == 30)
            bench.publish(0, c0);
        if (i == 44)
            bench.publish(0, e0);
        if (i == 58)
            bench.publish(0, f0);
    }
    bench.deselect();
    std::vector<uint8_t> want = header_bytes(a0, 1, true, 99, 101);
    for (const Box& b : a0.boxes)
        for (uint8_t v : box_bytes(b))
            want.push_back(v);
    bool same = during.size() == want.size();
    for (size_t i = 0; same && i < want.size(); ++i)
        same = during[i] == want[i];
    std::printf("host-test: read during four publications returned the %s list\n", same ? "old" : "WRONG");
    if (!same)
        fail("list changed during a locked read", bench.us());
    dut->drawn_valid = 0;
    check_list(bench, 0, f0, 5, "newest list after a locked read");
    check_list(bench, 0, e0, 4, "previous list after a locked read", true);
    check_close(bench, 0, f0, "after a locked read");

    // A bad, lost or dropped list is status only
    bench.write(0x14, {0x3f});
    List g0 = random_list(bench.rng, 105, 4, 0);
    bench.publish_now(0, g0);
    bench.expect("LIST0 after a dropped list", bench.read_value(0x14, 1) & 0x01, 0x01);
    check_close(bench, 0, g0, "after a dropped list");
    check_list(bench, 0, f0, 5, "newest list after a dropped list");
    check_list(bench, 0, e0, 4, "previous list after a dropped list", true);
    bench.write(0x14, {0x3f});
    std::printf("host-test: dropped list checked against the newest and previous lists\n");

    // Counters by status
    const int statuses[] = {0, 0, 1, 2, 3, 4, 4};
    List last_kept;
    List second_kept;
    for (int s : statuses) {
        List list = random_list(bench.rng, static_cast<uint16_t>(300 + s), s, 1);
        if (s <= 1) {
            second_kept = last_kept;
            last_kept = list;
        }
        bench.publish_now(1, list);
    }
    std::vector<uint8_t> counts = bench.read(0xcc, 12);
    const int want_counts[] = {8, 2, 2, 1, 1, 2};
    for (int i = 0; i < 6; ++i)
        bench.expect("camera 1 counter " + std::to_string(i), counts[2 * i] | (counts[2 * i + 1] << 8),
                     want_counts[i]);
    bench.expect("camera 0 lists", bench.read_value(0x8c, 2), 6);
    check_list(bench, 1, last_kept, 4, "newest list of camera 1 after three status lists");
    check_list(bench, 1, second_kept, 3, "previous list of camera 1 after three status lists", true);

    // A publication in mid-write of the next list after an unlock
    List d0 = random_list(bench.rng, 106, 0, 10);
    bench.publish_now(0, d0);
    check_list(bench, 0, d0, 7, "list published after a locked read");
    check_list(bench, 0, f0, 5, "previous list after a locked read", true);

    // A list held by a read of the previous list, then a status list at each cycle around the
    // end of the select. The held list must come in whatever the order.
    int sequence = 7;
    int kept_sequence = 7;
    List kept = d0;
    for (int offset = 0; offset < 8; ++offset) {
        List held = random_list(bench.rng, static_cast<uint16_t>(400 + offset), offset & 1, 3 + offset);
        List status = random_list(bench.rng, static_cast<uint16_t>(500 + offset), 2 + offset % 3, 0);
        bench.select();
        bench.spi_byte(0x03);
        bench.spi_byte(0x14);
        bench.spi_byte(0x00);
        bench.spi_byte(0x00);
        bench.spi_byte(0);
        bench.publish_now(0, held);
        bench.spi_byte(0);
        bench.wait_ps(100000);
        dut->spi_cs_n = 1;
        dut->eval();
        bench.wait_cycles(offset);
        bench.publish_now(0, status);
        bench.wait_ps(200000);
        sequence += 2;
        check_list(bench, 0, held, sequence - 1, "held list, status list " + std::to_string(offset) +
                                                     " cycles after the select");
        check_list(bench, 0, kept, kept_sequence, "previous of a held list", true);
        check_close(bench, 0, status, "status list at the end of a select");
        kept = held;
        kept_sequence = sequence - 1;
    }
    std::printf("host-test: status lists checked at 0 to 7 cycles after the end of a select\n");

    // Heartbeat period
    bench.wait_cycles(kCoreHz * 2 / 2 + 10);
    if (bench.heartbeat_periods.empty()) {
        fail("heartbeat did not toggle", bench.us());
    } else {
        uint64_t period = bench.heartbeat_periods.back();
        std::printf("host-test: heartbeat toggles every %llu cycles\n", static_cast<unsigned long long>(period));
        bench.expect("heartbeat half period", static_cast<uint32_t>(period), kCoreHz / 2);
    }

    // A slow clock with an uneven duty cycle
    bench.sclk_half = 400000;
    bench.expect("identification at 1.25 MHz", bench.read_value(0x00, 4), 0x54454450);
    bench.sclk_half = 83334;

    // Reset in mid-transaction: the rest of the select is ignored
    bench.write(0x10, {0x01});
    bench.select();
    bench.spi_byte(0x02);
    bench.spi_byte(0x00);
    bench.spi_byte(0x13);
    bench.reset_pin = true;
    bench.wait_cycles(5);
    bench.reset_pin = false;
    bench.spi_byte(0x3f);
    bench.deselect();
    bench.expect("CONTROL after a reset in mid-transaction", bench.read_value(0x10, 1), 0);
    bench.expect("IRQ_ENABLE after a reset in mid-transaction", bench.read_value(0x13, 1), 0);
    bench.expect("mailbox valid flag after reset", bench.read_value(0x403, 1), 0);
    bench.expect("previous valid flag after reset", bench.read_value(0x1403, 1), 0);
    bench.expect("CLOSE_STATUS after reset", bench.read_value(0x9a, 1), 0);

    // Sensor control pins
    bench.write(0x85, {0x03});
    bench.wait_cycles(3);
    bench.expect("camera 0 sensor reset pin", dut->sensor_reset_n, 0x2);
    bench.expect("camera 0 power-down pin", dut->sensor_power_down, 0x1);
    bench.expect("SENSOR_CONTROL", bench.read_value(0x85, 1), 0x03);
    bench.write(0x85, {0x00});

    // Domain reset requests, and the camera request of a lost camera
    bench.longest_request = 0;
    bench.write(0x15, {0x0e});
    bench.wait_cycles(40);
    std::printf("host-test: domain reset requests held %d cycles\n", bench.longest_request);
    bench.expect("domain reset request length", bench.longest_request, 16);
    dut->cam_lost = 1;
    bench.wait_cycles(2);
    bench.expect("camera 0 request while lost", dut->cam0_reset_request, 1);
    dut->cam_lost = 0;
    bench.wait_cycles(2);

    // Core reset through its own register
    bench.write(0x13, {0x3f});
    bench.write(0x15, {0x01});
    bench.wait_cycles(10);
    std::printf("host-test: core reset request held %d cycle(s)\n", bench.core_requests);
    if (bench.core_requests < 1 || bench.core_requests > 2)
        fail("core reset request held " + std::to_string(bench.core_requests) + " cycles", bench.us());
    bench.expect("IRQ_ENABLE after a core reset request", bench.read_value(0x13, 1), 0);

    bench.published.clear();

    // End a header read with CS_N rising 0 to 30 ns after the last SCLK fall. The fetch of the
    // next byte may lock the mailbox in the cycle in which the select ends.
    for (int step = 0; step <= 15; ++step) {
        List list = random_list(bench.rng, static_cast<uint16_t>(600 + step), step & 1, 2 + step % 3);
        bench.select();
        bench.spi_byte(0x03);
        bench.spi_byte(0x04);
        bench.spi_byte(0x00);
        bench.spi_byte(0x00);
        for (int i = 0; i < 16; ++i)
            bench.spi_byte(0);
        bench.wait_ps(2000ull * step);
        dut->spi_cs_n = 1;
        dut->eval();
        bench.wait_ps(300000);
        bench.publish_now(0, list);
        check_list(bench, 0, list, step + 1,
                   "list published after a select that ended " + std::to_string(2 * step) + " ns after SCLK fell");
    }
    std::printf("host-test: selects ending 0 to 30 ns after the last SCLK fall release the mailbox\n");

    // Start a read at box 0 while a list is published in each of 24 cycles around the lock. The
    // box must come whole from the list before or from the new one.
    for (int offset = 0; offset < 24; ++offset) {
        List before = bench.published.back().list;
        List after = random_list(bench.rng, static_cast<uint16_t>(700 + offset), 0, 3);
        bench.select();
        bench.spi_byte(0x03);
        bench.spi_byte(0x04);
        uint64_t last_rise = bench.now + 15 * bench.sclk_half;
        bench.schedule.push_back({last_rise + (offset - 8) * 2 * kCoreHalf, 0, after});
        bench.spi_byte(0x10);
        bench.spi_byte(0x00);
        std::vector<uint8_t> got;
        for (int i = 0; i < 12; ++i)
            got.push_back(bench.spi_byte(0));
        bench.deselect();
        if (got != box_bytes(before.boxes[0]) && got != box_bytes(after.boxes[0]))
            fail("box 0 read with a publish " + std::to_string(offset - 8) +
                     " cycles after the address mixes two lists", bench.us());
        if (!bench.schedule.empty() || bench.published.back().list.frame != after.frame)
            fail("list at offset " + std::to_string(offset) + " was not published", bench.us());
    }
    std::printf("host-test: box reads whole with a publish in each cycle around the lock\n");

    // Soak of the mailbox, 200 frames unless --soak-frames says otherwise
    int soak_frames = 200;
    for (int i = 1; i + 1 < argc; ++i)
        if (std::string(argv[i]) == "--soak-frames")
            soak_frames = std::atoi(argv[i + 1]);
    mailbox_soak(bench, soak_frames);

    std::printf("host-test: MISO settled at least %.1f ns before each rising SCLK edge\n", bench.miso_worst / 1000.0);
    std::printf("host-test: %d failure(s)\n", failures);
    std::printf("host-test: %s\n", failures ? "FAILED" : "passed");
    return failures ? 1 : 0;
}
