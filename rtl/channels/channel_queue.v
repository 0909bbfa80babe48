`default_nettype none
// Slot side-data queue

module channel_queue #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             clear,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data
);

    // Slots leave in the order they entered, at most twelve apart, so a
    // sixteen-entry ring without full or empty flags is enough.
    reg [WIDTH-1:0] entries [0:15];
    reg [3:0]       write_pointer;
    reg [3:0]       read_pointer;

    always @(posedge clk) begin
        if (write_enable)
            entries[write_pointer] <= write_data;
    end

    always @(posedge clk) begin
        if (clear) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            if (write_enable)
                write_pointer <= write_pointer + 4'd1;
            if (read_enable)
                read_pointer <= read_pointer + 4'd1;
        end
    end

    assign read_data = entries[read_pointer];

endmodule
`default_nettype wire
