// Asynchronous FIFO with Gray pointers
`default_nettype none

module async_fifo #(
    parameter WIDTH = 8,
    parameter ADDR_BITS = 4
) (
    input  wire                 wr_clk,
    input  wire                 wr_rst,
    input  wire                 wr_valid,
    output wire                 wr_ready,
    input  wire [WIDTH-1:0]     wr_data,
    output reg  [ADDR_BITS:0]   wr_level,

    input  wire                 rd_clk,
    input  wire                 rd_rst,
    output wire                 rd_valid,
    input  wire                 rd_ready,
    output reg  [WIDTH-1:0]     rd_data,
    output reg  [ADDR_BITS:0]   rd_level
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    function [ADDR_BITS:0] to_gray;
        input [ADDR_BITS:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDR_BITS:0] from_gray;
        input [ADDR_BITS:0] value;
        integer i;
        begin
            from_gray[ADDR_BITS] = value[ADDR_BITS];
            for (i = ADDR_BITS - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i+1] ^ value[i];
        end
    endfunction

    // Write side. Every next-state value is prepared for both outcomes of wr_valid, so the
    // handshake only drives the final select.
    reg  [ADDR_BITS:0] wr_pointer;
    reg  [ADDR_BITS:0] wr_gray;
    reg  [ADDR_BITS:0] wr_far;
    reg                wr_full;
    wire [ADDR_BITS:0] wr_far_gray;
    reg  [ADDR_BITS:0] wr_pointer_plus;
    wire [ADDR_BITS:0] wr_used = wr_pointer - wr_far;
    wire [ADDR_BITS:0] wr_used_plus = wr_pointer_plus - wr_far;

    wire wr_take = wr_valid && wr_ready;

    assign wr_ready = !wr_full && !wr_rst;

    always @(posedge wr_clk) begin
        if (wr_take)
            memory[wr_pointer[ADDR_BITS-1:0]] <= wr_data;
    end

    always @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_pointer <= {(ADDR_BITS+1){1'b0}};
            wr_pointer_plus <= {{ADDR_BITS{1'b0}}, 1'b1};
            wr_gray <= {(ADDR_BITS+1){1'b0}};
            wr_far <= {(ADDR_BITS+1){1'b0}};
            wr_full <= 1'b0;
            wr_level <= {(ADDR_BITS+1){1'b0}};
        end else begin
            wr_far <= from_gray(wr_far_gray);
            if (wr_take) begin
                wr_pointer <= wr_pointer_plus;
                wr_pointer_plus <= wr_pointer_plus + 1'b1;
                wr_gray <= to_gray(wr_pointer_plus);
                wr_level <= wr_used_plus;
                wr_full <= wr_used_plus == DEPTH[ADDR_BITS:0];
            end else begin
                wr_level <= wr_used;
                wr_full <= wr_used == DEPTH[ADDR_BITS:0];
            end
        end
    end

    // Read side, prepared the same way for both outcomes of rd_ready. The incremented pointer
    // is kept in a register, so the stored-word test compares two registers and the load only
    // drives the final select.
    reg  [ADDR_BITS:0] rd_pointer;
    reg  [ADDR_BITS:0] rd_pointer_plus;
    reg  [ADDR_BITS:0] rd_gray;
    reg  [ADDR_BITS:0] rd_far;
    reg                rd_full;
    reg                rd_stored;
    wire [ADDR_BITS:0] rd_far_gray;
    wire [ADDR_BITS:0] rd_far_next = from_gray(rd_far_gray);
    wire               rd_stored_if_load = rd_far != rd_pointer_plus;
    wire               rd_stored_if_hold = rd_far != rd_pointer;
    wire [ADDR_BITS:0] rd_stored_count = rd_far - rd_pointer;
    wire [ADDR_BITS:0] rd_stored_count_plus = rd_stored_count + 1'b1;

    wire rd_load = !rd_rst && rd_stored && (!rd_full || rd_ready);

    assign rd_valid = rd_full && !rd_rst;

    always @(posedge rd_clk) begin
        if (rd_load)
            rd_data <= memory[rd_pointer[ADDR_BITS-1:0]];
    end

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_pointer <= {(ADDR_BITS+1){1'b0}};
            rd_pointer_plus <= {{ADDR_BITS{1'b0}}, 1'b1};
            rd_gray <= {(ADDR_BITS+1){1'b0}};
            rd_far <= {(ADDR_BITS+1){1'b0}};
            rd_full <= 1'b0;
            rd_stored <= 1'b0;
            rd_level <= {(ADDR_BITS+1){1'b0}};
        end else begin
            rd_far <= rd_far_next;
            if (rd_load) begin
                rd_pointer <= rd_pointer_plus;
                rd_pointer_plus <= rd_pointer_plus + 1'b1;
                rd_gray <= to_gray(rd_pointer_plus);
                rd_full <= 1'b1;
                rd_stored <= rd_stored_if_load;
            end else begin
                rd_full <= rd_full && !rd_ready;
                rd_stored <= rd_stored_if_hold;
            end

            // Words held, the output register included, with new words counted a cycle late
            rd_level <= (rd_full && !rd_ready) ? rd_stored_count_plus : rd_stored_count;
        end
    end

    // Cross the Gray pointers
    sync_bits #(.WIDTH(ADDR_BITS + 1)) sync_rd_gray (
        .clk (wr_clk),
        .d   (rd_gray),
        .q   (wr_far_gray)
    );

    sync_bits #(.WIDTH(ADDR_BITS + 1)) sync_wr_gray (
        .clk (rd_clk),
        .d   (wr_gray),
        .q   (rd_far_gray)
    );

endmodule

`default_nettype wire
