// Client arbiter on the core side
`default_nettype none

module sdram_arbiter #(
    parameter QUEUE_BITS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         read_port_rst,
    input  wire         write_port_rst,
    input  wire         link_rst,
    input  wire         far_reset,
    input  wire         far_ready,

    // Client ports, client 0 in the low bits
    input  wire [1:0]   cmd_valid,
    output reg  [1:0]   cmd_ready,
    input  wire [1:0]   cmd_write,
    input  wire [47:0]  cmd_addr,
    input  wire [11:0]  cmd_len,
    input  wire [1:0]   wdata_valid,
    output reg  [1:0]   wdata_ready,
    input  wire [127:0] wdata,
    input  wire [15:0]  wmask,
    output wire [1:0]   rdata_valid,
    output reg  [63:0]  rdata,
    output reg          rdata_error,
    output wire         port_up,
    output reg          sdram_reset_seen,

    // Crossing FIFOs
    output reg          fifo_cmd_valid,
    input  wire         fifo_cmd_ready,
    output reg  [29:0]  fifo_cmd_data,
    output reg          fifo_wdata_valid,
    input  wire         fifo_wdata_ready,
    output reg  [71:0]  fifo_wdata_data,
    input  wire         fifo_rdata_valid,
    input  wire [63:0]  fifo_rdata_data
);

    localparam QUEUE_DEPTH = 1 << QUEUE_BITS;

    // Write queue: client and length of each granted write, in grant order
    reg  [5:0]            write_queue [0:QUEUE_DEPTH-1];
    reg  [QUEUE_BITS:0]   write_head;
    reg  [QUEUE_BITS:0]   write_tail;
    reg  [5:0]            write_taken;
    reg  [QUEUE_BITS:0]   write_drop;
    reg  [QUEUE_BITS:0]   write_count;
    reg                   write_space;
    reg                   write_pending;
    wire [5:0]            write_entry = write_queue[write_head[QUEUE_BITS-1:0]];
    wire                  write_client = write_entry[5];
    wire                  write_last = write_taken + 6'd1 == {write_entry[4:0], 1'b0};
    wire                  write_dropping = write_drop != {(QUEUE_BITS+1){1'b0}};

    // Read queue: client and length of each granted read, in grant order
    reg  [5:0]            read_queue [0:QUEUE_DEPTH-1];
    reg  [QUEUE_BITS:0]   read_head;
    reg  [QUEUE_BITS:0]   read_tail;
    reg  [5:0]            read_taken;
    reg  [QUEUE_BITS:0]   read_lost;
    reg  [QUEUE_BITS:0]   read_count;
    reg                   read_space;
    wire [5:0]            read_entry = read_queue[read_head[QUEUE_BITS-1:0]];
    wire                  read_client = read_entry[5];
    wire                  read_last = read_taken + 6'd1 == {read_entry[4:0], 1'b0};
    wire                  read_losing = read_lost != {(QUEUE_BITS+1){1'b0}};

    // Ports stay quiet while this side is in reset. The read and write ports take copies of rst
    // placed by the band reader and the writer, which leave reset in the same cycle as this side.
    reg  [1:0] rdata_valid_reg;
    reg        port_up_reg;

    assign rdata_valid = rdata_valid_reg & {2{!read_port_rst}};
    assign port_up = port_up_reg && !link_rst;

    // Grant one command a cycle, round robin between the clients
    reg        prefer;
    reg  [1:0] eligible;
    reg        grant;
    reg        grant_client;
    wire       accepting = port_up && fifo_cmd_ready;

    always @* begin
        eligible[0] = cmd_valid[0] && (cmd_write[0] ? write_space : read_space);
        eligible[1] = cmd_valid[1] && (cmd_write[1] ? write_space : read_space);
        grant = accepting && eligible != 2'b00;
        grant_client = (eligible == 2'b11) ? prefer : eligible[1];
        cmd_ready[0] = grant && !grant_client;
        cmd_ready[1] = grant && grant_client;
    end

    wire        grant_write = cmd_write[grant_client];
    wire [23:0] grant_addr = grant_client ? cmd_addr[47:24] : cmd_addr[23:0];
    // Lengths are even, so bit 0 is never used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  grant_len = grant_client ? cmd_len[11:6] : cmd_len[5:0];
    /* verilator lint_on UNUSEDSIGNAL */

    always @* begin
        fifo_cmd_valid = grant;
        fifo_cmd_data = {grant_write, grant_addr, grant_len[5:1]};
    end

    // Route write data from the client that owns the oldest write
    wire write_take = !rst && write_pending && wdata_valid[write_client] &&
                      (write_dropping || fifo_wdata_ready);
    wire write_done = write_take && write_last;

    always @* begin
        wdata_ready[0] = !write_port_rst && write_pending && !write_client && (write_dropping || fifo_wdata_ready);
        wdata_ready[1] = !write_port_rst && write_pending && write_client && (write_dropping || fifo_wdata_ready);
        fifo_wdata_valid = write_pending && !write_dropping && wdata_valid[write_client];
        fifo_wdata_data = write_client ? {wmask[15:8], wdata[127:64]} : {wmask[7:0], wdata[63:0]};
    end

    // Return read data, or error words for reads lost in a link reset
    wire read_take = read_losing || fifo_rdata_valid;
    wire read_done = read_take && read_last;

    // Queue occupancy after this cycle, prepared for each outcome of the handshakes
    wire write_push = grant && grant_write;
    wire read_push = grant && !grant_write;
    wire write_up = write_push && !write_done;
    wire write_down = write_done && !write_push;
    wire read_up = read_push && !read_done;
    wire read_down = read_done && !read_push;
    wire [QUEUE_BITS:0] write_count_plus = write_count + 1'b1;
    wire [QUEUE_BITS:0] write_count_minus = write_count - 1'b1;
    wire [QUEUE_BITS:0] read_count_plus = read_count + 1'b1;
    wire [QUEUE_BITS:0] read_count_minus = read_count - 1'b1;
    wire write_at_top = write_count == QUEUE_DEPTH[QUEUE_BITS:0] - 1'b1;
    wire write_at_one = write_count == {{QUEUE_BITS{1'b0}}, 1'b1};
    wire read_at_top = read_count == QUEUE_DEPTH[QUEUE_BITS:0] - 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            prefer <= 1'b0;
            write_head <= {(QUEUE_BITS+1){1'b0}};
            write_tail <= {(QUEUE_BITS+1){1'b0}};
            write_taken <= 6'd0;
            write_drop <= {(QUEUE_BITS+1){1'b0}};
            write_count <= {(QUEUE_BITS+1){1'b0}};
            write_space <= 1'b1;
            write_pending <= 1'b0;
            read_head <= {(QUEUE_BITS+1){1'b0}};
            read_tail <= {(QUEUE_BITS+1){1'b0}};
            read_taken <= 6'd0;
            read_lost <= {(QUEUE_BITS+1){1'b0}};
            read_count <= {(QUEUE_BITS+1){1'b0}};
            read_space <= 1'b1;
            rdata_valid_reg <= 2'b00;
            rdata_error <= 1'b0;
            port_up_reg <= 1'b0;
        end else begin
            // Queue each grant
            if (grant) begin
                prefer <= !grant_client;
                if (grant_write) begin
                    write_queue[write_tail[QUEUE_BITS-1:0]] <= {grant_client, grant_len[5:1]};
                    write_tail <= write_tail + 1'b1;
                end else begin
                    read_queue[read_tail[QUEUE_BITS-1:0]] <= {grant_client, grant_len[5:1]};
                    read_tail <= read_tail + 1'b1;
                end
            end

            if (write_up) begin
                write_count <= write_count_plus;
                write_space <= !write_at_top;
                write_pending <= 1'b1;
            end else if (write_down) begin
                write_count <= write_count_minus;
                write_space <= 1'b1;
                write_pending <= !write_at_one;
            end
            if (read_up) begin
                read_count <= read_count_plus;
                read_space <= !read_at_top;
            end else if (read_down) begin
                read_count <= read_count_minus;
                read_space <= 1'b1;
            end

            // Count the words of the oldest write
            if (write_done) begin
                write_taken <= 6'd0;
                write_head <= write_head + 1'b1;
            end else if (write_take) begin
                write_taken <= write_taken + 6'd1;
            end

            // Writes granted before a link reset have their data taken and dropped
            if (link_rst)
                write_drop <= write_count - {{QUEUE_BITS{1'b0}}, write_done};
            else if (write_done && write_dropping)
                write_drop <= write_drop - 1'b1;

            // Count the words of the oldest read
            if (read_done) begin
                read_taken <= 6'd0;
                read_head <= read_head + 1'b1;
            end else if (read_take) begin
                read_taken <= read_taken + 6'd1;
            end

            // Reads granted before a link reset complete with error words
            if (link_rst)
                read_lost <= read_count - {{QUEUE_BITS{1'b0}}, read_done};
            else if (read_done && read_losing)
                read_lost <= read_lost - 1'b1;

            rdata_valid_reg[0] <= read_take && !read_client;
            rdata_valid_reg[1] <= read_take && read_client;
            rdata_error <= read_losing;

            port_up_reg <= !link_rst && !read_losing && far_ready;
        end

        rdata <= read_losing ? 64'd0 : fifo_rdata_data;
    end

    // Report an sdram domain reset once, at its start
    reg far_reset_seen;

    always @(posedge clk) begin
        if (rst) begin
            far_reset_seen <= 1'b1;
            sdram_reset_seen <= 1'b0;
        end else begin
            far_reset_seen <= far_reset;
            sdram_reset_seen <= far_reset && !far_reset_seen;
        end
    end

endmodule

`default_nettype wire
