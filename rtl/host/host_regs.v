// Host registers
`default_nettype none

module host_regs #(
    parameter CORE_HZ = 90000000,
    parameter [23:0] CLOSE_TIMER_RESET = 24'd2880000
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         bus_read,
    input  wire         bus_bad_command,
    input  wire [15:0]  bus_addr,
    input  wire         bus_addr_done,
    input  wire         bus_wr_valid,
    input  wire [7:0]   bus_wr_data,
    input  wire         bus_rd_req,
    output reg          bus_rd_valid,
    output reg  [7:0]   bus_rd_data,

    output wire         detect_enable,
    input  wire         detect_idle,
    output reg  [23:0]  det_threshold,
    output reg  [23:0]  close_timer,

    output reg          tbl_wr_valid,
    input  wire         tbl_wr_ready,
    output reg  [10:0]  tbl_wr_addr,
    output reg  [143:0] tbl_wr_data,

    output reg  [1:0]   overlay_enable,
    output reg  [23:0]  overlay_color0,
    output reg  [23:0]  overlay_color1,

    input  wire [1:0]   cam_lost,
    input  wire [31:0]  cam_lost_count,
    input  wire [33:0]  cam_rate_khz,
    input  wire [5:0]   cam_fault_cause,
    input  wire [1:0]   overlay_late,
    input  wire [1:0]   drawn_valid,
    input  wire [31:0]  drawn_list_frame,
    input  wire [31:0]  drawn_output_frame,

    input  wire [1:0]   published,
    input  wire [191:0] list_counts,
    input  wire [1:0]   close_valid,
    input  wire [31:0]  close_frame,
    input  wire [5:0]   close_status,

    output reg  [1:0]   mailbox_lock,
    output reg  [1:0]   mailbox_rd_en,
    output reg          mailbox_rd_previous,
    output reg  [5:0]   mailbox_rd_box,
    output reg  [3:0]   mailbox_rd_byte,
    output reg          mailbox_rd_header,
    input  wire [15:0]  mailbox_rd_data,
    output reg  [1:0]   snap_drawn_valid,
    output reg  [31:0]  snap_drawn_list_frame,
    output reg  [31:0]  snap_drawn_output_frame,

    input  wire         locked_sdram,
    output reg  [3:0]   reset_request,
    output reg  [1:0]   sensor_reset_n,
    output reg  [1:0]   sensor_power_down,

    output reg          host_irq_n,
    output reg          led_heartbeat,
    output reg          led_fault
);

/* verilator lint_off UNUSEDPARAM */
`include "geometry.vh"
/* verilator lint_on UNUSEDPARAM */

    localparam [15:0] WIDTH = IMAGE_WIDTH;
    localparam [15:0] HEIGHT = IMAGE_HEIGHT;

    localparam [7:0] VERSION_MAJOR = 8'd1;
    localparam [7:0] VERSION_MINOR = 8'd0;

    // Settings
    reg        enable_reg;
    reg [3:0]  reset_hold;
    reg [1:0]  sensor_reset_reg;
    reg [5:0]  irq_enable;
    reg [5:0]  irq_status;
    reg [3:0]  error_flags;
    reg [23:0] threshold_reg;
    reg [23:0] timer_reg;
    reg [10:0] table_index;
    reg [15:0] threshold_stage;
    reg [15:0] timer_stage;
    reg [7:0]  index_stage;
    reg [15:0] color_stage0;
    reg [15:0] color_stage1;
    reg [135:0] record;

    assign detect_enable = enable_reg && !tbl_wr_valid;

    // Decode a write
    wire in_regs = bus_addr[15:8] == 8'h00;
    wire write = bus_wr_valid && in_regs;
    wire [7:0] wr = bus_wr_data;
    wire write_record_last = write && bus_addr[7:0] == 8'h41;
    wire record_accept = detect_idle && !enable_reg && !tbl_wr_valid;

    // Bring the SDRAM PLL lock into the core domain
    wire sdram_locked;

    sync_bits #(.WIDTH(1)) sync_lock (
        .clk (clk),
        .d   (locked_sdram),
        .q   (sdram_locked)
    );

    // Events that set status bits
    reg  [1:0] lost_last;
    reg        idle_last;
    wire [3:0] error_set = {overlay_late, bus_bad_command, write_record_last && !record_accept};
    wire [5:0] irq_set = {detect_idle && !idle_last, |error_set, cam_lost ^ lost_last, published};

    always @(posedge clk) begin
        if (rst) begin
            enable_reg <= 1'b0;
            irq_enable <= 6'd0;
            irq_status <= 6'd0;
            error_flags <= 4'd0;
            threshold_reg <= 24'd0;
            timer_reg <= CLOSE_TIMER_RESET;
            det_threshold <= 24'd0;
            close_timer <= CLOSE_TIMER_RESET;
            table_index <= 11'd0;
            threshold_stage <= 16'd0;
            timer_stage <= 16'd0;
            index_stage <= 8'd0;
            color_stage0 <= 16'd0;
            color_stage1 <= 16'd0;
            record <= 136'd0;
            overlay_enable <= 2'b11;
            overlay_color0 <= {8'd63, 8'd102, 8'd240};
            overlay_color1 <= {8'd63, 8'd102, 8'd240};
            tbl_wr_valid <= 1'b0;
            tbl_wr_addr <= 11'd0;
            tbl_wr_data <= 144'd0;
            lost_last <= cam_lost;
            idle_last <= detect_idle;
            reset_request <= 4'd0;
            reset_hold <= 4'd0;
            sensor_reset_n <= 2'b00;
            sensor_power_down <= 2'b00;
            sensor_reset_reg <= 2'b00;
        end else begin
            lost_last <= cam_lost;
            idle_last <= detect_idle;

            // Status bits: a new event wins over a clear in the same cycle
            error_flags <= (error_flags & ~(write && bus_addr[7:0] == 8'h12 ? wr[3:0] : 4'd0)) | error_set;
            irq_status <= (irq_status & ~(write && bus_addr[7:0] == 8'h14 ? wr[5:0] : 6'd0)) | irq_set;

            // Hold each domain reset request for 16 cycles. A core request resets this
            // register too, which ends the request as soon as the core reset asserts.
            if (write && bus_addr[7:0] == 8'h15 && |wr[3:0]) begin
                reset_request <= wr[3:0];
                reset_hold <= 4'd15;
            end else if (reset_hold != 4'd0) begin
                reset_hold <= reset_hold - 4'd1;
            end else begin
                reset_request <= 4'd0;
            end

            sensor_reset_n <= ~sensor_reset_reg;

            if (write) begin
                case (bus_addr[7:0])
                    8'h10: enable_reg <= wr[0];
                    8'h13: irq_enable <= wr[5:0];
                    8'h18: threshold_stage[7:0] <= wr;
                    8'h19: threshold_stage[15:8] <= wr;
                    8'h1a: threshold_reg <= {wr, threshold_stage};
                    8'h1c: timer_stage[7:0] <= wr;
                    8'h1d: timer_stage[15:8] <= wr;
                    8'h1e: timer_reg <= {wr, timer_stage};
                    8'h20: index_stage <= wr;
                    8'h21: table_index <= {wr[2:0], index_stage};
                    8'h80: overlay_enable[0] <= wr[0];
                    8'h85: {sensor_power_down[0], sensor_reset_reg[0]} <= wr[1:0];
                    8'h81: color_stage0[15:8] <= wr;
                    8'h82: color_stage0[7:0] <= wr;
                    8'h83: overlay_color0 <= {color_stage0, wr};
                    8'hc0: overlay_enable[1] <= wr[0];
                    8'hc5: {sensor_power_down[1], sensor_reset_reg[1]} <= wr[1:0];
                    8'hc1: color_stage1[15:8] <= wr;
                    8'hc2: color_stage1[7:0] <= wr;
                    8'hc3: overlay_color1 <= {color_stage1, wr};
                    default: ;
                endcase
                if (bus_addr[7:0] >= 8'h30 && bus_addr[7:0] < 8'h41)
                    record[{bus_addr[4:0] - 5'd16, 3'd0} +: 8] <= wr;
            end

            // Pass the last record byte on with the other seventeen
            if (write_record_last && record_accept) begin
                tbl_wr_valid <= 1'b1;
                tbl_wr_addr <= table_index;
                tbl_wr_data <= {wr, record};
                table_index <= table_index + 11'd1;
            end else if (tbl_wr_ready) begin
                tbl_wr_valid <= 1'b0;
            end

            // Settings reach the detector only while it is idle
            if (detect_idle) begin
                det_threshold <= threshold_reg;
                close_timer <= timer_reg;
            end
        end
    end

    // Snapshot of the status, taken when a read address arrives
    reg [7:0]   snap_status;
    reg [3:0]   snap_error;
    reg [5:0]   snap_irq;
    reg [1:0]   snap_lost;
    reg [5:0]   snap_fault;
    reg [31:0]  snap_lost_count;
    reg [33:0]  snap_rate;
    reg [191:0] snap_counts;
    reg [1:0]   snap_close_valid;
    reg [31:0]  snap_close_frame;
    reg [5:0]   snap_close_status;

    always @(posedge clk) begin
        if (rst) begin
            snap_status <= 8'd0;
            snap_error <= 4'd0;
            snap_irq <= 6'd0;
            snap_lost <= 2'd0;
            snap_fault <= 6'd0;
            snap_lost_count <= 32'd0;
            snap_rate <= 34'd0;
            snap_counts <= 192'd0;
            snap_close_valid <= 2'd0;
            snap_close_frame <= 32'd0;
            snap_close_status <= 6'd0;
            snap_drawn_valid <= 2'd0;
            snap_drawn_list_frame <= 32'd0;
            snap_drawn_output_frame <= 32'd0;
        end else if (bus_addr_done && bus_read) begin
            snap_status <= {2'd0, sdram_locked, det_threshold != threshold_reg || close_timer != timer_reg,
                            tbl_wr_valid, cam_lost, detect_idle};
            snap_error <= error_flags;
            snap_irq <= irq_status;
            snap_lost <= cam_lost;
            snap_fault <= cam_fault_cause;
            snap_lost_count <= cam_lost_count;
            snap_rate <= cam_rate_khz;
            snap_counts <= list_counts;
            snap_close_valid <= close_valid;
            snap_close_frame <= close_frame;
            snap_close_status <= close_status;
            snap_drawn_valid <= drawn_valid;
            snap_drawn_list_frame <= drawn_list_frame;
            snap_drawn_output_frame <= drawn_output_frame;
        end
    end

    // Read, stage 1: split the address. Bit 12 picks the previous list.
    wire       in_mailbox = bus_addr[15:13] == 3'd0 && (bus_addr[11:10] == 2'd1 || bus_addr[11:10] == 2'd2);
    wire       mailbox_camera = bus_addr[11];
    wire [9:0] offset = bus_addr[9:0];
    wire [9:0] box_offset = offset - 10'd16;

    // Divide by 12 as (offset / 4) * 171 / 512, exact for offsets below 1024. The product is
    // built from shifts to keep it out of a multiplier, and its low bits are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] box_quarter = {8'd0, box_offset[9:2]};
    wire [15:0] box_product = (box_quarter << 7) + (box_quarter << 5) + (box_quarter << 3)
                            + (box_quarter << 1) + box_quarter;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0] box_index = box_product[15:9];
    wire [3:0] box_byte = box_offset[3:0] - ({box_index[0], 3'd0} + {box_index[1:0], 2'd0});

    reg [7:0]  register_byte;
    reg [7:0]  camera_byte;
    reg        read_stage2;
    reg        read_stage3;
    reg        read_stage4;
    reg        read_stage5;
    reg        read_mailbox;
    reg        read_camera;
    reg [7:0]  read_reg_addr;
    reg        read_in_regs;

    always @(posedge clk) begin
        if (rst) begin
            mailbox_lock <= 2'd0;
            mailbox_rd_en <= 2'd0;
            mailbox_rd_previous <= 1'b0;
            mailbox_rd_box <= 6'd0;
            mailbox_rd_byte <= 4'd0;
            mailbox_rd_header <= 1'b0;
            read_stage2 <= 1'b0;
            read_stage3 <= 1'b0;
            read_stage4 <= 1'b0;
            read_stage5 <= 1'b0;
            read_mailbox <= 1'b0;
            read_camera <= 1'b0;
            read_reg_addr <= 8'd0;
            read_in_regs <= 1'b0;
            bus_rd_valid <= 1'b0;
            bus_rd_data <= 8'd0;
        end else begin
            read_stage2 <= bus_rd_req;
            read_stage3 <= read_stage2;
            read_stage4 <= read_stage3;
            read_stage5 <= read_stage4;
            bus_rd_valid <= read_stage5;

            // A read of either list of a camera holds both until the select ends
            mailbox_lock <= 2'd0;
            mailbox_rd_en <= 2'd0;
            if (bus_rd_req) begin
                read_mailbox <= in_mailbox;
                read_camera <= mailbox_camera;
                read_reg_addr <= bus_addr[7:0];
                read_in_regs <= in_regs;
                if (in_mailbox) begin
                    mailbox_lock <= mailbox_camera ? 2'b10 : 2'b01;
                    mailbox_rd_en <= mailbox_camera ? 2'b10 : 2'b01;
                end
                mailbox_rd_previous <= bus_addr[12];
                mailbox_rd_header <= offset < 10'd16;
                mailbox_rd_box <= box_index < 7'd64 ? box_index[5:0] : 6'd0;
                mailbox_rd_byte <= offset < 10'd16 ? offset[3:0] : box_index < 7'd64 ? box_byte : 4'd15;
            end

            // Pick the byte once the mailbox has answered
            if (read_stage5) begin
                if (read_mailbox)
                    bus_rd_data <= read_camera ? mailbox_rd_data[15:8] : mailbox_rd_data[7:0];
                else if (read_in_regs)
                    bus_rd_data <= register_byte;
                else
                    bus_rd_data <= 8'd0;
            end
        end
    end

    // Register bytes
    wire      camera = read_reg_addr[6];

    always @(*) begin
        case (read_reg_addr[5:0])
            6'h00: camera_byte = {7'd0, overlay_enable[camera]};
            6'h01: camera_byte = camera ? overlay_color1[23:16] : overlay_color0[23:16];
            6'h02: camera_byte = camera ? overlay_color1[15:8] : overlay_color0[15:8];
            6'h03: camera_byte = camera ? overlay_color1[7:0] : overlay_color0[7:0];
            6'h04: camera_byte = {1'b0, snap_fault[camera*3 +: 3], 3'd0, snap_lost[camera]};
            6'h05: camera_byte = {6'd0, sensor_power_down[camera], sensor_reset_reg[camera]};
            6'h06: camera_byte = snap_lost_count[camera*16 +: 8];
            6'h07: camera_byte = snap_lost_count[camera*16 + 8 +: 8];
            6'h08: camera_byte = snap_rate[camera*17 +: 8];
            6'h09: camera_byte = snap_rate[camera*17 + 8 +: 8];
            6'h0a: camera_byte = {7'd0, snap_rate[camera*17 + 16]};
            6'h0c: camera_byte = snap_counts[camera*96 +: 8];
            6'h0d: camera_byte = snap_counts[camera*96 + 8 +: 8];
            6'h0e: camera_byte = snap_counts[camera*96 + 16 +: 8];
            6'h0f: camera_byte = snap_counts[camera*96 + 24 +: 8];
            6'h10: camera_byte = snap_counts[camera*96 + 32 +: 8];
            6'h11: camera_byte = snap_counts[camera*96 + 40 +: 8];
            6'h12: camera_byte = snap_counts[camera*96 + 48 +: 8];
            6'h13: camera_byte = snap_counts[camera*96 + 56 +: 8];
            6'h14: camera_byte = snap_counts[camera*96 + 64 +: 8];
            6'h15: camera_byte = snap_counts[camera*96 + 72 +: 8];
            6'h16: camera_byte = snap_counts[camera*96 + 80 +: 8];
            6'h17: camera_byte = snap_counts[camera*96 + 88 +: 8];
            6'h18: camera_byte = snap_close_frame[camera*16 +: 8];
            6'h19: camera_byte = snap_close_frame[camera*16 + 8 +: 8];
            6'h1a: camera_byte = {snap_close_valid[camera], 4'd0, snap_close_status[camera*3 +: 3]};
            default: camera_byte = 8'd0;
        endcase
    end

    always @(*) begin
        if (read_reg_addr[7])
            register_byte = camera_byte;
        else
            case (read_reg_addr)
                8'h00: register_byte = 8'h50;
                8'h01: register_byte = 8'h44;
                8'h02: register_byte = 8'h45;
                8'h03: register_byte = 8'h54;
                8'h04: register_byte = VERSION_MAJOR;
                8'h05: register_byte = VERSION_MINOR;
                8'h06: register_byte = WIDTH[7:0];
                8'h07: register_byte = WIDTH[15:8];
                8'h08: register_byte = HEIGHT[7:0];
                8'h09: register_byte = HEIGHT[15:8];
                8'h10: register_byte = {7'd0, enable_reg};
                8'h11: register_byte = snap_status;
                8'h12: register_byte = {4'd0, snap_error};
                8'h13: register_byte = {2'd0, irq_enable};
                8'h14: register_byte = {2'd0, snap_irq};
                8'h18: register_byte = threshold_reg[7:0];
                8'h19: register_byte = threshold_reg[15:8];
                8'h1a: register_byte = threshold_reg[23:16];
                8'h1c: register_byte = timer_reg[7:0];
                8'h1d: register_byte = timer_reg[15:8];
                8'h1e: register_byte = timer_reg[23:16];
                8'h20: register_byte = table_index[7:0];
                8'h21: register_byte = {5'd0, table_index[10:8]};
                default: register_byte = 8'd0;
            endcase
    end

    // Interrupt, heartbeat and fault lamps
    localparam integer HALF_SECOND = CORE_HZ / 2;
    localparam integer EIGHTH_SECOND = CORE_HZ / 8;
    localparam integer HALF_END = HALF_SECOND - 1;
    localparam integer EIGHTH_END = EIGHTH_SECOND - 1;
    localparam [26:0] HEARTBEAT_LAST = HALF_END[26:0];
    localparam [26:0] BLINK_LAST = EIGHTH_END[26:0];

    reg [26:0] heartbeat_count;
    reg [26:0] blink_count;
    reg        blink;

    always @(posedge clk) begin
        if (rst) begin
            host_irq_n <= 1'b1;
            led_heartbeat <= 1'b0;
            led_fault <= 1'b0;
            heartbeat_count <= 27'd0;
            blink_count <= 27'd0;
            blink <= 1'b0;
        end else begin
            host_irq_n <= !(|(irq_status & irq_enable));

            if (heartbeat_count == HEARTBEAT_LAST) begin
                heartbeat_count <= 27'd0;
                led_heartbeat <= !led_heartbeat;
            end else begin
                heartbeat_count <= heartbeat_count + 27'd1;
            end

            if (blink_count == BLINK_LAST) begin
                blink_count <= 27'd0;
                blink <= !blink;
            end else begin
                blink_count <= blink_count + 27'd1;
            end

            led_fault <= |cam_lost || (|error_flags && blink);
        end
    end

endmodule

`default_nettype wire
