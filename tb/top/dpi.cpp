// Observer entry points called from the wrapper
#include <cstdint>
#include <cstring>

#include "Vtb_top__Dpi.h"
#include "bench.h"
#include "svdpi.h"

namespace {

template <size_t N>
void to_bytes(const svBitVecVal* bits, uint8_t (&bytes)[N]) {
    for (size_t i = 0; i < N; i++)
        bytes[i] = static_cast<uint8_t>(bits[i / 4] >> (8 * (i % 4)));
}

}  // namespace

void tb_tap_present(const char* name) { tb::current_bench()->tap_present(name); }

void tb_capture_word(int camera, int kind, int data) { tb::current_bench()->on_capture_word(camera, kind, data); }

void tb_octave_cell(int camera, int frame, int scale, int row, int col, const svBitVecVal* data) {
    uint8_t bytes[10];
    to_bytes(data, bytes);
    tb::current_bench()->on_octave_cell(camera, frame, scale, row, col, bytes);
}

void tb_frame_bits(const char* port, int bits) { tb::current_bench()->set_frame_bits(port, bits); }

void tb_window_start(int camera, int frame, int scale, int row, int col) {
    tb::Bench* bench = tb::current_bench();
    bench->on_window_start(camera, bench->port_frame(camera, frame, "win_frame"), scale, row, col);
}

void tb_window_done(int camera, int frame) {
    tb::Bench* bench = tb::current_bench();
    bench->on_window_done(camera, bench->port_frame(camera, frame, "done_frame"));
}

void tb_window_report(int camera, int frame, int scale, int row, int col, int score, int exit_tree) {
    tb::Bench* bench = tb::current_bench();
    bench->on_window_report(camera, bench->port_frame(camera, frame, "report_frame"), scale, row, col, score,
                            exit_tree);
}

void tb_candidate(int camera, int frame, int scale, int row, int col, int score) {
    tb::Bench* bench = tb::current_bench();
    bench->on_candidate(camera, bench->port_frame(camera, frame, "cand_frame"), scale, row, col, score);
}

void tb_close(int unit, int camera, int frame, int status) {
    tb::current_bench()->on_close(unit, camera, frame, status);
}

void tb_list_box(int unit, int index, const svBitVecVal* box) {
    uint8_t bytes[12];
    to_bytes(box, bytes);
    tb::current_bench()->on_list_box(unit, index, bytes);
}

void tb_list_publish(int unit, int frame, int status, int overflow, int box_limit, int candidates, int boxes) {
    tb::current_bench()->on_list_publish(unit, frame, status, overflow, box_limit, candidates, boxes);
}

void tb_sdram_command(int client, int write, int words) {
    tb::current_bench()->on_sdram_command(client, write, words);
}

void tb_sdram_reset_seen() { tb::current_bench()->on_sdram_reset_seen(); }
