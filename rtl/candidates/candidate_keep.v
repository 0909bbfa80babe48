// Candidate keep stores
`default_nettype none

module candidate_keep (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [1:0]  in_frame,
    input  wire [44:0] in_key,

    input  wire        flush_valid,
    input  wire [1:0]  flush_frame,
    input  wire        flush_keep,
    output reg         flush_done,
    output reg         flush_found,
    output reg         flush_store,
    output reg  [11:0] flush_count,
    output reg         flush_overflow,

    input  wire        release_valid,
    input  wire        release_store,

    input  wire        rd_store,
    input  wire [10:0] rd_addr,
    output wire [44:0] rd_data
);

    localparam [11:0] KEEP_LIMIT = 12'd2048;
    localparam [4:0]  STAGE_DEPTH = 5'd16;

    localparam [2:0] MERGE_IDLE   = 3'd0;
    localparam [2:0] MERGE_PRIME0 = 3'd1;
    localparam [2:0] MERGE_PRIME1 = 3'd2;
    localparam [2:0] MERGE_PRIME2 = 3'd3;
    localparam [2:0] MERGE_RUN    = 3'd4;
    localparam [2:0] MERGE_FINISH = 3'd5;

    localparam [1:0] FLUSH_IDLE  = 2'd0;
    localparam [1:0] FLUSH_WAIT  = 2'd1;
    localparam [1:0] FLUSH_MERGE = 2'd2;

    // Store state, one set per frame parity
    reg        active [0:1];
    reg        closing [0:1];
    reg [1:0]  frame [0:1];
    reg [11:0] count [0:1];
    // Last entry of each store beside its count, so the merge's first read address is a register
    reg [10:0] count_last [0:1];
    reg [4:0]  stage_count [0:1];
    reg [11:0] arrived [0:1];
    reg [3:0]  stage_addr [0:1];
    reg        overflow [0:1];

    // Insertion
    reg        insert_busy;
    reg        insert_scan;
    reg        insert_store;
    reg [1:0]  insert_frame;
    reg [44:0] insert_key;
    reg [44:0] insert_entry;
    reg [4:0]  insert_index;

    // Merge
    reg [2:0]  merge_state;
    reg        merge_store;
    reg [11:0] merge_index;
    reg [4:0]  merge_stage_index;
    reg [44:0] merge_stage;
    reg [10:0] merge_write;
    reg [4:0]  merge_drop;
    reg [11:0] merge_total;
    reg [10:0] merge_last;
    reg        merge_take_store;
    reg [44:0] merge_head;
    reg [44:0] merge_next;
    reg        write_en;
    reg        write_store;
    reg [10:0] write_addr;
    reg [44:0] write_data;

    // Flush
    reg [1:0]  flush_state;
    reg        flush_select;
    reg [1:0]  flush_number;
    reg        flush_keeping;

    wire merge_busy = merge_state != MERGE_IDLE;
    wire flush_busy = flush_state != FLUSH_IDLE;
    wire flush_take = flush_valid && flush_state == FLUSH_IDLE;

    // Staging buffers, sorted best first. Each step compares registered entries, and the
    // buffer is read one entry ahead of them. The insertion and the merge never work on the same
    // store at once, so each buffer has one read address that whichever of them is active moves.
    reg  [44:0] stage0 [0:15];
    reg  [44:0] stage1 [0:15];
    wire [44:0] stage0_q = stage0[stage_addr[0]];
    wire [44:0] stage1_q = stage1[stage_addr[1]];
    wire [44:0] insert_q = insert_store ? stage1_q : stage0_q;
    wire [44:0] merge_stage_q = merge_store ? stage1_q : stage0_q;

    wire        insert_move = !insert_index[4] && insert_key < insert_entry;
    wire        insert_write = insert_busy && insert_scan;
    wire [3:0]  insert_write_addr = insert_index[3:0] + 4'd1;
    wire [44:0] insert_write_data = insert_move ? insert_entry : insert_key;

    always @(posedge clk) begin
        if (insert_write && !insert_store)
            stage0[insert_write_addr] <= insert_write_data;
        if (insert_write && insert_store)
            stage1[insert_write_addr] <= insert_write_data;
    end

    // Accept a candidate into the store of its frame parity
    wire in_store = in_frame[0];
    wire match0 = !active[0] || frame[0] == in_frame;
    wire match1 = !active[1] || frame[1] == in_frame;
    wire in_match = in_store ? match1 : match0;

    // A store is open to the next candidate when nothing else works on it. The flag is
    // registered from this cycle's state and goes low with any change that could close the
    // store, so it is late by one cycle only when a store opens.
    reg  [1:0] store_open;

    assign in_ready = !rst && store_open[in_store] && in_match;

    wire accept = in_valid && in_ready;

    // Merge step from the back of the store. The choice of each step is made in the step before,
    // from both possible successors, so the store address does not wait for a comparison.
    wire        merge_has_stage = !merge_stage_index[4];
    wire        merge_more = merge_index != 12'd0 && !merge_index[11];
    wire        merge_next_later = merge_next > merge_stage;
    wire        merge_head_later = merge_head > merge_stage_q;
    wire        merge_choice = merge_take_store ? merge_more && merge_next_later : !merge_index[11] && merge_head_later;
    wire [44:0] merge_out = merge_take_store ? merge_head : merge_stage;
    wire [10:0] merge_back2 = merge_index[10:0] - 11'd2;
    wire [10:0] merge_back3 = merge_index[10:0] - 11'd3;

    reg [10:0] merge_addr;

    always @(*) begin
        case (merge_state)
            MERGE_PRIME1: merge_addr = merge_index[10:0] - 11'd1;
            MERGE_PRIME2: merge_addr = merge_back2;
            MERGE_RUN:    merge_addr = merge_take_store ? merge_back3 : merge_back2;
            default:      merge_addr = count_last[merge_store];
        endcase
    end

    // Choose the next merge, a flush first
    wire merge_full0 = stage_count[0] == STAGE_DEPTH && !closing[0] && !(flush_busy && !flush_select);
    wire merge_full1 = stage_count[1] == STAGE_DEPTH && !closing[1] && !(flush_busy && flush_select);
    wire merge_flush = flush_state == FLUSH_MERGE && stage_count[flush_select] != 5'd0;
    wire merge_start = !merge_busy && (merge_flush || merge_full0 || merge_full1);
    wire merge_pick = merge_flush ? flush_select : !merge_full0;

    // Sizes of the merge, from the store chosen in the cycle before
    wire [12:0] pick_total = {1'b0, count[merge_store]} + {8'd0, stage_count[merge_store]};
    wire        pick_over = pick_total > {1'b0, KEEP_LIMIT};
    wire [11:0] pick_kept = pick_over ? KEEP_LIMIT : pick_total[11:0];
    wire [10:0] pick_last = pick_kept[10:0] - 11'd1;

    // Store memories, 2048 entries each. A read never meets a write to the same entry, so the
    // collision logic is left out.
    (* no_rw_check *) reg [44:0] store0 [0:2047];
    (* no_rw_check *) reg [44:0] store1 [0:2047];
    reg  [44:0] store0_q;
    reg  [44:0] store1_q;
    reg         rd_select;
    wire        merge_reading = merge_busy && merge_state != MERGE_FINISH;
    wire [10:0] store0_addr = (merge_reading && !merge_store) ? merge_addr : rd_addr;
    wire [10:0] store1_addr = (merge_reading && merge_store) ? merge_addr : rd_addr;
    wire [44:0] merge_q = merge_store ? store1_q : store0_q;

    always @(posedge clk) begin
        store0_q <= store0[store0_addr];
        if (write_en && !write_store)
            store0[write_addr] <= write_data;
    end

    always @(posedge clk) begin
        store1_q <= store1[store1_addr];
        if (write_en && write_store)
            store1[write_addr] <= write_data;
    end

    always @(posedge clk)
        rd_select <= rd_store;

    assign rd_data = rd_select ? store1_q : store0_q;

    // Flush decisions
    wire flush_found_now = active[flush_select] && frame[flush_select] == flush_number;
    wire flush_check = flush_state == FLUSH_WAIT && !insert_busy && !(merge_busy && merge_store == flush_select);
    wire flush_discard = flush_check && flush_found_now && !flush_keeping;
    wire flush_finish = flush_state == FLUSH_MERGE && !merge_busy && stage_count[flush_select] == 5'd0;
    wire free_valid = release_valid || flush_discard;
    wire free_store = flush_discard ? flush_select : release_store;

    // Open flags of the stores
    wire open0 = !closing[0] && stage_count[0] != STAGE_DEPTH && !(merge_busy && !merge_store)
                 && !(merge_start && !merge_pick) && !(flush_busy && !flush_select)
                 && !(flush_take && !flush_frame[0]);
    wire open1 = !closing[1] && stage_count[1] != STAGE_DEPTH && !(merge_busy && merge_store)
                 && !(merge_start && merge_pick) && !(flush_busy && flush_select)
                 && !(flush_take && flush_frame[0]);

    always @(posedge clk)
        store_open <= (rst || insert_busy || accept) ? 2'b00 : {open1, open0};

    integer s;

    always @(posedge clk) begin
        if (rst) begin
            for (s = 0; s < 2; s = s + 1) begin
                active[s] <= 1'b0;
                closing[s] <= 1'b0;
                frame[s] <= 2'd0;
                count[s] <= 12'd0;
                count_last[s] <= 11'h7ff;
                stage_count[s] <= 5'd0;
                arrived[s] <= 12'd0;
                overflow[s] <= 1'b0;
                stage_addr[s] <= 4'd0;
            end
            insert_busy <= 1'b0;
            insert_scan <= 1'b0;
            insert_store <= 1'b0;
            insert_index <= 5'd0;
            merge_state <= MERGE_IDLE;
            merge_store <= 1'b0;
            merge_index <= 12'd0;
            merge_stage_index <= 5'd0;
            merge_write <= 11'd0;
            merge_drop <= 5'd0;
            merge_total <= 12'd0;
            merge_take_store <= 1'b0;
            write_en <= 1'b0;
            write_store <= 1'b0;
            flush_state <= FLUSH_IDLE;
            flush_select <= 1'b0;
            flush_number <= 2'd0;
            flush_keeping <= 1'b0;
            flush_done <= 1'b0;
            flush_found <= 1'b0;
            flush_store <= 1'b0;
            flush_count <= 12'd0;
            flush_overflow <= 1'b0;
        end else begin
            flush_done <= 1'b0;
            write_en <= 1'b0;

            // Take a candidate
            if (accept) begin
                insert_busy <= 1'b1;
                insert_scan <= 1'b0;
                insert_store <= in_store;
                stage_addr[in_store] <= stage_count[in_store][3:0] - 4'd1;
            end

            // Count it, then insert it into the staging buffer from its worst entry up
            if (insert_busy && !insert_scan) begin
                if (!active[insert_store]) begin
                    active[insert_store] <= 1'b1;
                    frame[insert_store] <= insert_frame;
                    arrived[insert_store] <= 12'd1;
                    overflow[insert_store] <= 1'b0;
                end else if (arrived[insert_store] == KEEP_LIMIT) begin
                    overflow[insert_store] <= 1'b1;
                end else begin
                    arrived[insert_store] <= arrived[insert_store] + 12'd1;
                end
                insert_scan <= 1'b1;
                insert_index <= stage_count[insert_store] - 5'd1;
                stage_addr[insert_store] <= stage_addr[insert_store] - 4'd1;
            end

            // Step the scan whether or not the entry moves. The index and read address are
            // loaded again before the next insertion, so the comparison reaches only the stop.
            if (insert_write) begin
                insert_index <= insert_index - 5'd1;
                stage_addr[insert_store] <= stage_addr[insert_store] - 4'd1;
                if (!insert_move) begin
                    insert_busy <= 1'b0;
                    insert_scan <= 1'b0;
                    stage_count[insert_store] <= stage_count[insert_store] + 5'd1;
                end
            end

            // Merge a staging buffer into its store from the back. Outputs past the 2048th
            // are dropped, and once the staging buffer is empty the rest of the store is in place.
            case (merge_state)
                MERGE_IDLE: begin
                    if (merge_start) begin
                        merge_state <= MERGE_PRIME0;
                        merge_store <= merge_pick;
                    end
                end
                MERGE_PRIME0: begin
                    merge_index <= count[merge_store] - 12'd1;
                    merge_stage_index <= stage_count[merge_store] - 5'd1;
                    stage_addr[merge_store] <= stage_count[merge_store][3:0] - 4'd1;
                    merge_write <= pick_last;
                    merge_drop <= pick_over ? pick_total[4:0] : 5'd0;
                    merge_total <= pick_kept;
                    merge_last <= pick_last;
                    merge_state <= MERGE_PRIME1;
                end
                MERGE_PRIME1: merge_state <= MERGE_PRIME2;
                MERGE_PRIME2: begin
                    merge_take_store <= !merge_index[11] && merge_head_later;
                    stage_addr[merge_store] <= stage_addr[merge_store] - 4'd1;
                    merge_state <= MERGE_RUN;
                end
                MERGE_RUN: begin
                    if (!merge_has_stage) begin
                        merge_state <= MERGE_FINISH;
                    end else begin
                        merge_take_store <= merge_choice;
                        if (merge_take_store) begin
                            merge_index <= merge_index - 12'd1;
                        end else begin
                            merge_stage_index <= merge_stage_index - 5'd1;
                            stage_addr[merge_store] <= stage_addr[merge_store] - 4'd1;
                        end
                        if (merge_drop != 5'd0) begin
                            merge_drop <= merge_drop - 5'd1;
                        end else begin
                            write_en <= 1'b1;
                            write_store <= merge_store;
                            merge_write <= merge_write - 11'd1;
                        end
                    end
                end
                MERGE_FINISH: begin
                    count[merge_store] <= merge_total;
                    count_last[merge_store] <= merge_last;
                    stage_count[merge_store] <= 5'd0;
                    merge_state <= MERGE_IDLE;
                end
                default: merge_state <= MERGE_IDLE;
            endcase

            // Close a store: wait for the insertion, then merge what is staged
            case (flush_state)
                FLUSH_IDLE: begin
                    if (flush_valid) begin
                        flush_state <= FLUSH_WAIT;
                        flush_select <= flush_frame[0];
                        flush_number <= flush_frame;
                        flush_keeping <= flush_keep;
                    end
                end
                FLUSH_WAIT: begin
                    if (flush_check) begin
                        if (flush_found_now && flush_keeping) begin
                            closing[flush_select] <= 1'b1;
                            flush_state <= FLUSH_MERGE;
                        end else begin
                            flush_state <= FLUSH_IDLE;
                            flush_done <= 1'b1;
                            flush_found <= flush_found_now;
                            flush_store <= flush_select;
                            flush_count <= 12'd0;
                            flush_overflow <= 1'b0;
                        end
                    end
                end
                FLUSH_MERGE: begin
                    if (flush_finish) begin
                        flush_state <= FLUSH_IDLE;
                        flush_done <= 1'b1;
                        flush_found <= 1'b1;
                        flush_store <= flush_select;
                        flush_count <= count[flush_select];
                        flush_overflow <= overflow[flush_select];
                    end
                end
                default: flush_state <= FLUSH_IDLE;
            endcase

            // Free a store after its list, or at once for a discarded frame
            if (free_valid) begin
                active[free_store] <= 1'b0;
                closing[free_store] <= 1'b0;
                count[free_store] <= 12'd0;
                count_last[free_store] <= 11'h7ff;
                stage_count[free_store] <= 5'd0;
                arrived[free_store] <= 12'd0;
                overflow[free_store] <= 1'b0;
            end
        end
    end

    // Keys, loaded before use and never reset
    wire merge_step = merge_state == MERGE_RUN && merge_has_stage;

    always @(posedge clk) begin
        if (accept) begin
            insert_frame <= in_frame;
            insert_key <= in_key;
        end
        if (insert_busy)
            insert_entry <= insert_q;

        if (merge_state == MERGE_PRIME1)
            merge_head <= merge_q;
        else if (merge_step && merge_take_store)
            merge_head <= merge_next;
        if (merge_state == MERGE_PRIME2 || (merge_step && merge_take_store))
            merge_next <= merge_q;
        if (merge_state == MERGE_PRIME2 || (merge_step && !merge_take_store))
            merge_stage <= merge_stage_q;

        if (merge_step && merge_drop == 5'd0) begin
            write_addr <= merge_write;
            write_data <= merge_out;
        end
    end

endmodule

`default_nettype wire
