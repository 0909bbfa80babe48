// Cell model test bench
`default_nettype none

module model_test_tb (
    input  logic        clk,
    input  logic [3:0]  wide_write,
    input  logic [8:0]  wide_write_word,
    input  logic [35:0] wide_data,
    input  logic [8:0]  wide_read_word,
    input  logic        wide_read,
    input  logic        wide_clear,
    input  logic        narrow_write,
    input  logic [10:0] narrow_write_word,
    input  logic [8:0]  narrow_data,
    input  logic [10:0] narrow_read_word,
    input  logic [17:0] factor_a,
    input  logic [17:0] factor_b,
    input  logic        small_write,
    input  logic [3:0]  small_write_word,
    input  logic [3:0]  small_read_word,
    output logic [223:0] rtl_out,
    output logic [223:0] netlist_out
);

    model_test rtl (
        .clk, .wide_write, .wide_write_word, .wide_data, .wide_read_word, .wide_read, .wide_clear,
        .wide_out(rtl_out[35:0]), .narrow_write, .narrow_write_word, .narrow_data,
        .narrow_read_word, .narrow_out(rtl_out[44:36]), .factor_a, .factor_b,
        .signed_product(rtl_out[80:45]), .unsigned_product(rtl_out[114:81]),
        .mixed_product(rtl_out[142:115]), .small_write, .small_write_word, .small_read_word,
        .small_out(rtl_out[150:143]), .total(rtl_out[186:151]), .plain_out(rtl_out[222:187])
    );

    model_test_netlist cells (
        .clk, .wide_write, .wide_write_word, .wide_data, .wide_read_word, .wide_read, .wide_clear,
        .wide_out(netlist_out[35:0]), .narrow_write, .narrow_write_word, .narrow_data,
        .narrow_read_word, .narrow_out(netlist_out[44:36]), .factor_a, .factor_b,
        .signed_product(netlist_out[80:45]), .unsigned_product(netlist_out[114:81]),
        .mixed_product(netlist_out[142:115]), .small_write, .small_write_word, .small_read_word,
        .small_out(netlist_out[150:143]), .total(netlist_out[186:151]), .plain_out(netlist_out[222:187])
    );

    assign rtl_out[223] = 1'b0;
    assign netlist_out[223] = 1'b0;

endmodule

`default_nettype wire
