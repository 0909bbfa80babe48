// Coverage file of a testbench run
`timescale 1ps / 1ps

// Write the counters when the harness finishes the model, which its own main does not do
module coverage_write;

    import "DPI-C" function void release_coverage_write();

    final release_coverage_write();

endmodule

bind tb_top coverage_write coverage_writer();
