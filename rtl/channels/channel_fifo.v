`default_nettype none
// Show-ahead FIFO

module channel_fifo #(
    parameter WIDTH = 24,
    parameter DEPTH = 16,
    parameter ADDR_WIDTH = 4
) (
    input  wire              clk,
    input  wire              clear,
    input  wire              push,
    input  wire [WIDTH-1:0]  push_data,
    input  wire              pop,
    output reg               out_valid,
    output reg  [WIDTH-1:0]  out_data,
    output reg  [ADDR_WIDTH+1:0] count
);

    // a word is read only after the cycle that wrote it
    (* no_rw_check *)
    reg [WIDTH-1:0]      memory [0:DEPTH-1];
    reg [ADDR_WIDTH-1:0] write_pointer;
    reg [ADDR_WIDTH-1:0] read_pointer;
    reg [ADDR_WIDTH:0]   stored;
    reg                  fetched_valid;
    reg [WIDTH-1:0]      fetched_data;

    wire move  = fetched_valid && (!out_valid || pop);
    wire fetch = (stored != 0) && (!fetched_valid || move);

    // write side
    always @(posedge clk) begin
        if (push)
            memory[write_pointer] <= push_data;
    end

    // read side, one registered read then the output register
    always @(posedge clk) begin
        if (fetch)
            fetched_data <= memory[read_pointer];
        if (move)
            out_data <= fetched_data;
    end

    // pointers and flags
    always @(posedge clk) begin
        if (clear) begin
            write_pointer <= {ADDR_WIDTH{1'b0}};
            read_pointer <= {ADDR_WIDTH{1'b0}};
            stored <= {(ADDR_WIDTH+1){1'b0}};
            fetched_valid <= 1'b0;
            out_valid <= 1'b0;
            count <= {(ADDR_WIDTH+2){1'b0}};
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (fetch)
                read_pointer <= read_pointer + 1'b1;
            stored <= stored + {{ADDR_WIDTH{1'b0}}, push} - {{ADDR_WIDTH{1'b0}}, fetch};
            if (fetch)
                fetched_valid <= 1'b1;
            else if (move)
                fetched_valid <= 1'b0;
            if (move)
                out_valid <= 1'b1;
            else if (pop)
                out_valid <= 1'b0;
            count <= count + {{(ADDR_WIDTH+1){1'b0}}, push} - {{(ADDR_WIDTH+1){1'b0}}, pop && out_valid};
        end
    end

endmodule
`default_nettype wire
