// Coverage file of a testbench run
#include <cstdio>
#include <string>

#include "verilated.h"
#include "verilated_cov.h"

// Write to the file named by +verilator+coverage+file+, coverage.dat by default
extern "C" void release_coverage_write() {
    VerilatedContext* context = Verilated::threadContextp();
    std::string path = context->coverageFilename();
    context->coveragep()->write(path);
    std::printf("coverage: counters written to %s\n", path.c_str());
}
