// SDRAM reset bench top

module reset_bench_top (
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         sdram_clk,
    input  logic         sdram_rst,
    input  logic         capture_clk,
    input  int           view_age_ps,

    input  logic [1:0]   cmd_valid,
    output logic [1:0]   cmd_ready,
    input  logic [1:0]   cmd_write,
    input  logic [47:0]  cmd_addr,
    input  logic [11:0]  cmd_len,
    input  logic [1:0]   wdata_valid,
    output logic [1:0]   wdata_ready,
    input  logic [127:0] wdata,
    input  logic [15:0]  wmask,
    output logic [1:0]   rdata_valid,
    output logic [127:0] rdata,
    output logic [1:0]   rdata_error,
    output logic [1:0]   port_up,
    output logic         sdram_reset_seen,

    output longint       data_edges,
    output logic         read_fifo_overflow,
    output logic         capture_fifo_overflow,
    output logic         forward_mismatch,
    output int           link_resets,
    output int           link_reset_words,
    output logic         words_held,
    output logic         memory_ready
);

    sdram_tb_top bench (.*);

    // Both devices have seen PRECHARGE ALL, two refreshes and the mode register
    assign memory_ready = bench.model.dev0.mode_set && bench.model.dev0.init_refreshes >= 2 &&
                          bench.model.dev1.mode_set && bench.model.dev1.init_refreshes >= 2;

endmodule
