// SPI slave, mode 0, sampled in the core clock
`default_nettype none

module spi_port #(
    parameter [15:0] WRAP_FIRST = 16'h0030,
    parameter [15:0] WRAP_LAST = 16'h0041
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,

    output reg         bus_end,
    output reg         bus_read,
    output reg         bus_bad_command,
    output reg  [15:0] bus_addr,
    output reg         bus_addr_done,
    output reg         bus_wr_valid,
    output reg  [7:0]  bus_wr_data,
    output reg         bus_rd_req,
    input  wire        bus_rd_valid,
    input  wire [7:0]  bus_rd_data
);

    localparam COMMAND_WRITE = 8'h02;
    localparam COMMAND_READ  = 8'h03;

    localparam IDLE    = 3'd0;
    localparam COMMAND = 3'd1;
    localparam ADDRESS = 3'd2;
    localparam WRITE   = 3'd3;
    localparam DUMMY   = 3'd4;
    localparam READ    = 3'd5;
    localparam IGNORE  = 3'd6;

    // Synchronize the pins. The synchronizer has no reset, so the first cycle after a reset
    // already sees the pins as they are.
    wire sclk_sync;
    wire cs_n_sync;
    wire mosi_sync;

    sync_bits #(.WIDTH(3)) sync_pins (
        .clk (clk),
        .d   ({spi_sclk, spi_cs_n, spi_mosi}),
        .q   ({sclk_sync, cs_n_sync, mosi_sync})
    );

    reg  sclk_last;
    reg  armed;
    wire sclk_rise = sclk_sync && !sclk_last;
    wire sclk_fall = !sclk_sync && sclk_last;

    reg  [2:0]  state;
    reg  [2:0]  bit_count;
    reg         address_low;
    reg  [6:0]  shift_in;
    reg  [7:0]  shift_out;
    reg  [7:0]  read_byte;
    reg         load_pending;

    wire [7:0]  byte_in = {shift_in, mosi_sync};
    wire        byte_done = sclk_rise && bit_count == 3'd7;
    wire [15:0] addr_next = bus_addr == WRAP_LAST ? WRAP_FIRST : bus_addr + 16'd1;

    always @(posedge clk) begin
        if (rst) begin
            sclk_last <= 1'b0;
            armed <= 1'b0;
            state <= IDLE;
            bit_count <= 3'd0;
            address_low <= 1'b0;
            shift_in <= 7'd0;
            shift_out <= 8'd0;
            read_byte <= 8'd0;
            load_pending <= 1'b0;
            spi_miso <= 1'b0;
            bus_end <= 1'b0;
            bus_read <= 1'b0;
            bus_bad_command <= 1'b0;
            bus_addr <= 16'd0;
            bus_addr_done <= 1'b0;
            bus_wr_valid <= 1'b0;
            bus_wr_data <= 8'd0;
            bus_rd_req <= 1'b0;
        end else begin
            sclk_last <= sclk_sync;
            bus_end <= 1'b0;
            bus_bad_command <= 1'b0;
            bus_addr_done <= 1'b0;
            bus_wr_valid <= 1'b0;
            bus_rd_req <= 1'b0;

            if (bus_rd_valid)
                read_byte <= bus_rd_data;

            // Start only on a select that began after reset
            if (cs_n_sync) begin
                armed <= 1'b1;
                if (state != IDLE)
                    bus_end <= 1'b1;
                state <= IDLE;
                spi_miso <= 1'b0;
            end else if (state == IDLE && armed) begin
                state <= COMMAND;
                bit_count <= 3'd0;
                address_low <= 1'b0;
                load_pending <= 1'b0;
            end else if (state != IDLE) begin
                // Sample MOSI on the rising edge
                if (sclk_rise) begin
                    shift_in <= byte_in[6:0];
                    bit_count <= bit_count + 3'd1;
                end

                // Act on each complete byte
                if (byte_done) begin
                    case (state)
                        COMMAND: begin
                            if (byte_in == COMMAND_WRITE || byte_in == COMMAND_READ) begin
                                state <= ADDRESS;
                                bus_read <= byte_in == COMMAND_READ;
                            end else begin
                                state <= IGNORE;
                                bus_bad_command <= 1'b1;
                            end
                        end
                        ADDRESS: begin
                            address_low <= 1'b1;
                            if (!address_low) begin
                                bus_addr[15:8] <= byte_in;
                            end else begin
                                bus_addr[7:0] <= byte_in;
                                bus_addr_done <= 1'b1;
                                state <= bus_read ? DUMMY : WRITE;
                                bus_rd_req <= bus_read;
                            end
                        end
                        WRITE: begin
                            bus_wr_valid <= 1'b1;
                            bus_wr_data <= byte_in;
                        end
                        DUMMY: begin
                            state <= READ;
                            load_pending <= 1'b1;
                        end
                        READ: begin
                            load_pending <= 1'b1;
                        end
                        default: ;
                    endcase
                end

                // Step the write address after the byte has been passed on
                if (bus_wr_valid)
                    bus_addr <= addr_next;

                // Shift MISO on the falling edge. Each byte boundary loads the byte fetched during
                // the previous byte and starts the fetch of the next one.
                if (sclk_fall && state == READ) begin
                    if (load_pending) begin
                        spi_miso <= read_byte[7];
                        shift_out <= {read_byte[6:0], 1'b0};
                        load_pending <= 1'b0;
                        bus_addr <= addr_next;
                        bus_rd_req <= 1'b1;
                    end else begin
                        spi_miso <= shift_out[7];
                        shift_out <= {shift_out[6:0], 1'b0};
                    end
                end
            end
        end
    end

endmodule

`default_nettype wire
