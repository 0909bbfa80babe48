// Cell model test: the synthesized netlist against its own RTL
#include <cstdio>
#include <random>

#include "Vmodel_test_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
    VerilatedContext context;
    context.commandArgs(argc, argv);
    Vmodel_test_tb bench(&context);
    std::mt19937_64 random(1);

    // Read every initial word first, then mix writes, reads and clears on few and many addresses
    const int cycles = 200000;
    long mismatches = 0;
    bench.clk = 0;
    bench.eval();
    for (int cycle = 0; cycle < cycles; cycle++) {
        bool sweep = cycle < 2048;
        bool crowd = cycle % 3 == 0;
        bench.wide_write = sweep ? 0 : random() & 15;
        bench.wide_write_word = random() & (crowd ? 7 : 511);
        bench.wide_data = random() & 0xfffffffffULL;
        bench.wide_read_word = sweep ? cycle % 512 : random() & (crowd ? 7 : 511);
        bench.wide_read = sweep || (random() & 3) != 0;
        bench.wide_clear = !sweep && (random() & 31) == 0;
        bench.narrow_write = !sweep && (random() & 1);
        bench.narrow_write_word = random() & (crowd ? 7 : 2047);
        bench.narrow_data = random() & 511;
        bench.narrow_read_word = sweep ? cycle : random() & (crowd ? 7 : 2047);
        bench.factor_a = random() & 0x3ffff;
        bench.factor_b = random() & 0x3ffff;
        bench.small_write = random() & 1;
        bench.small_write_word = random() & 15;
        bench.small_read_word = random() & 15;
        bench.clk = 1;
        bench.eval();
        bench.clk = 0;
        bench.eval();

        bool same = true;
        for (int word = 0; word < 7; word++)
            same = same && bench.rtl_out[word] == bench.netlist_out[word];
        if (!same) {
            if (mismatches < 5) {
                std::printf("model-test: FAIL at cycle %d: RTL", cycle);
                for (int word = 6; word >= 0; word--)
                    std::printf(" %08x", bench.rtl_out[word]);
                std::printf(", netlist");
                for (int word = 6; word >= 0; word--)
                    std::printf(" %08x", bench.netlist_out[word]);
                std::printf("\n");
            }
            mismatches++;
        }
        if (cycle % 50000 == 0)
            std::printf("model-test: cycle %d\n", cycle);
    }
    bench.final();
    std::printf("model-test: %d cycles compared, %ld mismatches\n", cycles, mismatches);
    std::printf("model-test: %s\n", mismatches ? "FAIL" : "PASS");
    return mismatches ? 1 : 0;
}
