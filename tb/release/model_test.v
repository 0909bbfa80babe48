// Reference logic for the cell model test
`default_nettype none

module model_test (
    input  wire        clk,
    input  wire [3:0]  wide_write,
    input  wire [8:0]  wide_write_word,
    input  wire [35:0] wide_data,
    input  wire [8:0]  wide_read_word,
    input  wire        wide_read,
    input  wire        wide_clear,
    output reg  [35:0] wide_out,
    output reg  [35:0] plain_out,

    input  wire        narrow_write,
    input  wire [10:0] narrow_write_word,
    input  wire [8:0]  narrow_data,
    input  wire [10:0] narrow_read_word,
    output reg  [8:0]  narrow_out,

    input  wire [17:0] factor_a,
    input  wire [17:0] factor_b,
    output reg  [35:0] signed_product,
    output reg  [33:0] unsigned_product,
    output reg  [27:0] mixed_product,

    input  wire        small_write,
    input  wire [3:0]  small_write_word,
    input  wire [3:0]  small_read_word,
    output wire [7:0]  small_out,
    output reg  [35:0] total
);

    integer i;
    integer b;

    // Wide memory with byte enables and known contents
    reg [35:0] wide [0:511];

    initial
        for (i = 0; i < 512; i = i + 1)
            wide[i] = {i[8:0], ~i[8:0], i[8:0] ^ 9'h155, i[8:0] + 9'd7};

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1)
            if (wide_write[b])
                wide[wide_write_word][b * 9 +: 9] <= wide_data[b * 9 +: 9];
        if (wide_clear)
            wide_out <= 36'd0;
        else if (wide_read)
            wide_out <= wide[wide_read_word];
    end

    // Wide memory without a read reset, which yosys maps with the asynchronous reset mode
    reg [35:0] plain [0:511];

    always @(posedge clk) begin
        if (wide_write[0])
            plain[wide_write_word] <= wide_data;
        plain_out <= plain[wide_read_word];
    end

    // Narrow memory, 2048 words of 9 bits
    reg [8:0] narrow [0:2047];

    initial
        for (i = 0; i < 2048; i = i + 1)
            narrow[i] = i[8:0] ^ {i[10:9], 7'd0};

    always @(posedge clk) begin
        if (narrow_write)
            narrow[narrow_write_word] <= narrow_data;
        narrow_out <= narrow[narrow_read_word];
    end

    // Multipliers, signed, unsigned and mixed
    always @(posedge clk) begin
        signed_product <= $signed(factor_a) * $signed(factor_b);
        unsigned_product <= factor_a[16:0] * factor_b[16:0];
        mixed_product <= $signed(factor_a[11:0]) * $signed({1'b0, factor_b[14:0]});
    end

    // Distributed memory with an asynchronous read, and a wide adder
    reg [7:0] distributed [0:15];

    always @(posedge clk)
        if (small_write)
            distributed[small_write_word] <= factor_a[7:0];

    assign small_out = distributed[small_read_word];

    initial total = 36'd0;

    always @(posedge clk)
        total <= total + {factor_a, factor_b};

endmodule

`default_nettype wire
