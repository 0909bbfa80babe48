// Tree engine
`default_nettype none

module tree_engine #(
    parameter PHASE = 0,
    parameter FRAME_BITS = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         phase,

    input  wire         admit,
    input  wire [FRAME_BITS+39:0] admit_window,
    output reg          free_any,
    output reg  [3:0]   admit_entry,

    input  wire         oldest_here,
    input  wire [3:0]   oldest_entry,
    output reg          oldest_ready,

    input  wire         handover_request,
    input  wire [3:0]   handover_entry,
    output reg          handover_valid,
    output reg          handover_cancel,
    output reg  [11:0]  handover_next,
    output reg  [27:0]  handover_score,
    output reg  [FRAME_BITS+39:0] handover_window,

    output wire         chunk_request,
    input  wire         chunk_grant,
    input  wire [3:0]   chunk_seq,
    input  wire [11:0]  chunk_start,
    input  wire [4:0]   chunk_count,
    input  wire [9:0]   chunk_ring,
    output reg          summary_valid,
    input  wire         summary_ready,
    output reg  [3:0]   summary_seq,
    output reg  [19:0]  summary_sum,
    output reg  [20:0]  summary_bound,
    output reg          summary_bounded,

    output reg  [10:0]  table_addr,
    input  wire [143:0] table_data,

    output reg          req_valid,
    output reg  [3:0]   req_bank,
    output reg  [9:0]   req_word,
    output reg          req_byte,
    input  wire         req_lost,
    input  wire [7:0]   rsp_data,

    input  wire         flush_start,
    input  wire         flush_camera,
    input  wire [FRAME_BITS-1:0] flush_frame,
    output wire         flush_busy,

    output wire         finish_valid,
    input  wire         finish_ready,
    output wire [FRAME_BITS+77:0] finish_record,

    output reg          idle
);

    // Window word: camera [0], scale [4:1], row [12:5], col [21:13], ring column [27:22],
    // admission sequence [35:28], frame tag [F+35:36], ring row [F+39:F+36].
    // Finish record: window word without the ring row [R-1:0], score [R+27:R],
    // exit tree [R+39:R+28] (2048 when passed), flushed [R+40], flush marker [R+41].
    localparam WINDOW_BITS = FRAME_BITS + 40;
    localparam RECORD_BITS = FRAME_BITS + 36;
    localparam FINISH_BITS = FRAME_BITS + 78;

    // hold entry state
    // Tree pointers live in two copies of a small RAM, read at the start and at the commit, and are
    // written a cycle after the start. An entry that has started no tree reads as tree 0, so
    // admission never writes the RAM. The start copy also marks the pointer of tree 2047.
    reg [15:0] entry_valid, entry_done, entry_handover, entry_long, entry_help, entry_fresh;
    reg [15:0] entry_unstarted, entry_spent, inflight_zero, done_seen;
    reg [11:0] next_ram [0:15];
    reg [11:0] next_copy [0:15];

    reg [WINDOW_BITS-1:0] window_ram [0:15];
    reg [9:0]  ring_ram [0:15];
    reg [27:0] score_ram [0:15];

    // offer the first free entry, registered
    integer k;
    always @(posedge clk) begin
        free_any <= ~rst & ~(&entry_valid);
        admit_entry <= 4'd0;
        for (k = 15; k >= 0; k = k - 1)
            if (!entry_valid[k]) admit_entry <= k[3:0];
    end

    // Keep a registered copy of the oldest window for the start masks. It may be a cycle old, which
    // only changes which window gets an extra tree.
    reg [3:0]  oldest_seen_entry;
    reg [15:0] oldest_seen_hot;

    always @(posedge clk) begin
        oldest_seen_entry <= oldest_entry;
        oldest_seen_hot <= (~rst & oldest_here) ? 16'h0001 << oldest_entry : 16'h0000;
    end

    // Offer the oldest window to the help unit from the registered copy, a cycle after it changes,
    // so the central register that crosses the die no longer indexes the entry flags. The help unit
    // waits for the target to hold for that extra cycle.
    always @(posedge clk)
        oldest_ready <= ~rst & |(oldest_seen_hot & entry_valid & ~entry_done & entry_help & ~entry_handover);

    // allocate and commit slots in order
    // slot pointers with a wrap bit, so their difference counts the slots in use
    reg [4:0] slot_first, slot_next;
    wire [3:0] slot_head = slot_first[3:0];
    wire [3:0] slot_tail = slot_next[3:0];
    wire       slots_full = (slot_next ^ slot_first) == 5'b10000;
    reg [15:0] slot_done;
    reg [1:0]  leaf_ram [0:15];

    reg [59:0] node_ram [0:15];
    reg [98:0] commit_ram [0:15];
    reg [8:0]  branch_ram [0:15];

    // hold claimed chunks
    reg [1:0]  chunks_started;
    reg [1:0]  chunks_held;
    reg [3:0]  chunk_seq_q [0:1];
    reg [11:0] chunk_next_q [0:1];
    reg [4:0]  chunk_left_q [0:1];
    reg [9:0]  chunk_ring_q [0:1];
    reg [1:0]  chunk_first_q;
    reg        chunk_head;

    wire start_phase = (phase == PHASE[0]);

    // Register the start masks a phase ahead, with the round-robin order applied. The entry that
    // may start in this phase is left out of the home mask. The order moves at that start, so it
    // reaches the masks one start late.
    reg  [15:0] home_pick, spec_pick;
    reg         home_any, spec_any;
    reg         oldest_spec;
    reg  [3:0]  oldest_q;
    reg  [15:0] oldest_q_hot, source_hot;
    reg  [15:0] home_round, spec_round;
    reg  [1:0]  source;
    reg  [3:0]  source_entry;
    reg         source_go;

    localparam SOURCE_NONE = 2'd0, SOURCE_HOME = 2'd1, SOURCE_SPEC = 2'd2, SOURCE_CHUNK = 2'd3;
    wire        guess = source_go & (source == SOURCE_HOME || source == SOURCE_SPEC);
    wire [15:0] guess_bit = guess ? source_hot : 16'h0000;
    wire [15:0] home_base = entry_valid & ~entry_done & inflight_zero & ~entry_spent & ~guess_bit;
    wire [15:0] spec_base = entry_valid & ~entry_done & ~entry_handover & ~entry_spent & entry_long;

    always @(posedge clk) begin
        if (rst) begin
            home_pick <= 16'h0000;
            spec_pick <= 16'h0000;
            home_any <= 1'b0;
            spec_any <= 1'b0;
            oldest_spec <= 1'b0;
        end else if (start_phase) begin
            home_pick <= |(home_base & home_round) ? home_base & home_round : home_base;
            spec_pick <= |(spec_base & spec_round) ? spec_base & spec_round : spec_base;
            home_any <= |home_base;
            spec_any <= |spec_base;
            oldest_spec <= |(oldest_seen_hot & entry_valid & ~entry_done & ~entry_handover & ~entry_spent);
            oldest_q <= oldest_seen_entry;
            oldest_q_hot <= oldest_seen_hot;
        end
    end

    // Choose the next tree source between the phases from the registered masks alone. The chosen
    // entry may have been closed since the masks were taken, by a commit, a handover probe or the
    // start of its tree 2047. Its tree is then started anyway and discarded at its commit, because
    // the entry is no longer live there. The start stays free of the entry flags this way.
    function [3:0] encode;
        input [15:0] bits;
        integer m;
        begin
            encode = 4'd0;
            for (m = 0; m < 16; m = m + 1)
                if (bits[m]) encode = encode | m[3:0];
        end
    endfunction

    // isolate the lowest candidate on the carry chain, then encode it
    wire [15:0] home_first_bit = home_pick & ~(home_pick - 16'd1);
    wire [15:0] spec_first_bit = spec_pick & ~(spec_pick - 16'd1);
    wire [3:0]  home_first = encode(home_first_bit);
    wire [3:0]  spec_first = encode(spec_first_bit);

    reg        idle_phase;

    always @(posedge clk) begin
        if (rst) begin
            source <= SOURCE_NONE;
            source_entry <= 4'd0;
            source_hot <= 16'h0000;
            source_go <= 1'b0;
            idle_phase <= 1'b0;
        end else if (!start_phase) begin
            idle_phase <= 1'b0;
            source_go <= 1'b0;
            if (slots_full) begin
                source <= SOURCE_NONE;
            end else if (chunks_started != 2'd0) begin
                source <= SOURCE_CHUNK;
                source_go <= 1'b1;
            end else if (home_any) begin
                source <= SOURCE_HOME;
                source_entry <= home_first;
                source_hot <= home_first_bit;
                source_go <= 1'b1;
            end else if (oldest_spec) begin
                source <= SOURCE_SPEC;
                source_entry <= oldest_q;
                source_hot <= oldest_q_hot;
                source_go <= 1'b1;
            end else if (spec_any) begin
                source <= SOURCE_SPEC;
                source_entry <= spec_first;
                source_hot <= spec_first_bit;
                source_go <= 1'b1;
            end else begin
                source <= SOURCE_NONE;
                idle_phase <= 1'b1;
            end
        end else begin
            source_go <= 1'b0;
        end
    end

    assign chunk_request = idle_phase & (chunks_held != 2'd2);

    // start a tree in the engine's phase
    reg        final_hold;
    reg [3:0]  final_entry;
    wire [11:0] entry_pointer = next_ram[source_entry];
    wire        entry_fresh_start = |(entry_unstarted & source_hot);
    wire [10:0] entry_tree = entry_fresh_start ? 11'd0 : entry_pointer[10:0];
    wire        entry_final = ~entry_fresh_start & entry_pointer[11];
    wire start_home = source_go & (source == SOURCE_HOME || source == SOURCE_SPEC);
    wire start_chunk = source_go & (source == SOURCE_CHUNK);
    wire start = start_home | start_chunk;

    wire        chunk_tail = chunk_head ^ chunks_started[0];
    wire [11:0] chunk_tree = chunk_next_q[chunk_head];
    wire        chunk_last = (chunk_left_q[chunk_head] == 5'd1);

    reg        st1_valid, st2_valid, st3_valid;
    reg [3:0]  st1_slot, st2_slot, st3_slot;
    reg        st1_chunk, st2_chunk, st3_chunk;
    reg [3:0]  st1_tag, st2_tag, st3_tag;
    reg [10:0] st1_tree, st2_tree, st3_tree;
    reg        st1_last, st2_last, st3_last;
    reg        st1_first, st2_first, st3_first;
    reg [9:0]  st1_ring, st2_ring, st3_ring;

    always @(posedge clk) begin
        st1_valid <= start & ~rst;
        st1_slot <= slot_tail;
        st1_chunk <= start_chunk;
        st1_tag <= start_chunk ? chunk_seq_q[chunk_head] : source_entry;
        st1_tree <= start_chunk ? chunk_tree[10:0] : entry_tree;
        st1_last <= start_chunk & chunk_last;
        st1_first <= start_chunk & chunk_first_q[chunk_head];
        st1_ring <= start_chunk ? chunk_ring_q[chunk_head] : ring_ram[source_entry];
        if (start)
            table_addr <= start_chunk ? chunk_tree[10:0] : entry_tree;

        st2_valid <= st1_valid & ~rst;
        st2_slot <= st1_slot;
        st2_chunk <= st1_chunk;
        st2_tag <= st1_tag;
        st2_tree <= st1_tree;
        st2_last <= st1_last;
        st2_first <= st1_first;
        st2_ring <= st1_ring;

        st3_valid <= st2_valid & ~rst;
        st3_slot <= st2_slot;
        st3_chunk <= st2_chunk;
        st3_tag <= st2_tag;
        st3_tree <= st2_tree;
        st3_last <= st2_last;
        st3_first <= st2_first;
        st3_ring <= st2_ring;
    end

    // split the tree record
    wire [12:0] rec_f0 = table_data[12:0];
    wire [7:0]  rec_t0 = table_data[20:13];
    wire [12:0] rec_f1 = table_data[33:21];
    wire [7:0]  rec_t1 = table_data[41:34];
    wire [12:0] rec_f2 = table_data[54:42];
    wire [7:0]  rec_t2 = table_data[62:55];
    wire [63:0] rec_leaves = table_data[126:63];
    wire [16:0] rec_cascade = table_data[143:127];

    always @(posedge clk) begin
        if (st3_valid) begin
            node_ram[st3_slot] <= {st3_ring, rec_t2, rec_f2, rec_t1, rec_f1, rec_t0};
            commit_ram[st3_slot] <= {st3_first, st3_last, st3_tree, st3_tag, st3_chunk, rec_cascade, rec_leaves};
        end
    end

    // split the address step over two registers
    reg        ra1_valid;
    reg [3:0]  ra1_slot;
    reg [5:0]  ra1_col, ra1_row;
    reg [2:0]  ra1_pair;
    reg        ra1_byte, ra1_zero;

    always @(posedge clk) begin
        ra1_valid <= st3_valid & ~rst;
        ra1_slot <= st3_slot;
        ra1_col <= st3_ring[5:0] + {2'b00, rec_f0[3:0]};
        ra1_row <= {2'b00, st3_ring[9:6]} + {1'b0, rec_f0[8:4]};
        ra1_pair <= rec_f0[12:10];
        ra1_byte <= rec_f0[9];
        ra1_zero <= (rec_f0[12:9] >= 4'd10);
    end

    // place a feature: bank (col + row + pair) mod 16, word col[5:4]*235 + row*5 + pair
    function [13:0] place_from;
        input [5:0] col;
        input [5:0] row;
        input [2:0] pair;
        reg [9:0] offset;
        begin
            offset = (col[5:4] == 2'd0) ? 10'd0 : (col[5:4] == 2'd1) ? 10'd235 :
                     (col[5:4] == 2'd2) ? 10'd470 : 10'd705;
            place_from[13:10] = col[3:0] + row[3:0] + {1'b0, pair};
            place_from[9:0] = offset + {2'b00, row, 2'b00} + {4'b0000, row} + {7'd0, pair};
        end
    endfunction

    // queue requests, one entry a slot at most
    reg [19:0] root_queue [0:15];
    reg [19:0] child_queue [0:15];
    reg [3:0]  root_head, root_tail, child_head, child_tail;
    reg [4:0]  root_count, child_count;

    wire [13:0] root_place = place_from(ra1_col, ra1_row, ra1_pair);

    // test the root value, address the child
    reg        track2_valid, track3_valid, track4_valid;
    reg [3:0]  track2_slot, track3_slot, track4_slot;
    reg        track2_child, track3_child, track4_child;
    reg        track2_zero, track3_zero, track4_zero;

    wire [7:0]  value = track4_zero ? 8'd0 : rsp_data;
    wire [59:0] node = node_ram[track4_slot];
    wire        root_back = track4_valid & ~track4_child;
    wire        child_back = track4_valid & track4_child;
    wire        branch = (value >= node[7:0]);

    reg        rc1_valid;
    reg [3:0]  rc1_slot;
    reg [12:0] rc1_feature;
    reg [9:0]  rc1_ring;
    reg        rc2_valid;
    reg [3:0]  rc2_slot;
    reg [5:0]  rc2_col, rc2_row;
    reg [2:0]  rc2_pair;
    reg        rc2_byte, rc2_zero;

    always @(posedge clk) begin
        rc1_valid <= root_back & ~rst;
        rc1_slot <= track4_slot;
        rc1_feature <= branch ? node[41:29] : node[20:8];
        rc1_ring <= node[59:50];
        if (root_back)
            branch_ram[track4_slot] <= {branch, branch ? node[49:42] : node[28:21]};

        rc2_valid <= rc1_valid & ~rst;
        rc2_slot <= rc1_slot;
        rc2_col <= rc1_ring[5:0] + {2'b00, rc1_feature[3:0]};
        rc2_row <= {2'b00, rc1_ring[9:6]} + {1'b0, rc1_feature[8:4]};
        rc2_pair <= rc1_feature[12:10];
        rc2_byte <= rc1_feature[9];
        rc2_zero <= (rc1_feature[12:9] >= 4'd10);
    end

    wire [13:0] child_place = place_from(rc2_col, rc2_row, rc2_pair);

    // Issue one request a cycle: a lost request first, then child, then root. The crossbar reports
    // a lost request two cycles after this register, so the request is kept for two cycles.
    reg        prev_valid, prev_child, prev_zero, prev_byte;
    reg [3:0]  prev_slot, prev_bank;
    reg [9:0]  prev_word;
    reg        held_valid, held_child, held_zero, held_byte;
    reg [3:0]  held_slot, held_bank;
    reg [9:0]  held_word;
    reg        req_child, req_zero;
    reg [3:0]  req_slot;

    wire [19:0] child_entry = child_queue[child_head];
    wire [19:0] root_entry = root_queue[root_head];
    wire        take_retry = req_lost;
    wire        take_child = ~take_retry & (child_count != 5'd0);
    wire        take_root = ~take_retry & ~take_child & (root_count != 5'd0);

    always @(posedge clk) begin
        prev_valid <= req_valid;
        prev_slot <= req_slot;
        prev_child <= req_child;
        prev_zero <= req_zero;
        prev_bank <= req_bank;
        prev_word <= req_word;
        prev_byte <= req_byte;
        held_valid <= prev_valid;
        held_slot <= prev_slot;
        held_child <= prev_child;
        held_zero <= prev_zero;
        held_bank <= prev_bank;
        held_word <= prev_word;
        held_byte <= prev_byte;

        if (rst) begin
            req_valid <= 1'b0;
        end else if (take_retry) begin
            req_valid <= 1'b1;
            req_slot <= held_slot;
            req_child <= held_child;
            req_zero <= held_zero;
            req_bank <= held_bank;
            req_word <= held_word;
            req_byte <= held_byte;
        end else if (take_child) begin
            req_valid <= 1'b1;
            {req_slot, req_zero, req_byte, req_bank, req_word} <= child_entry;
            req_child <= 1'b1;
        end else if (take_root) begin
            req_valid <= 1'b1;
            {req_slot, req_zero, req_byte, req_bank, req_word} <= root_entry;
            req_child <= 1'b0;
        end else begin
            req_valid <= 1'b0;
        end
    end

    // move queue pointers
    always @(posedge clk) begin
        if (rst) begin
            root_head <= 4'd0;
            root_tail <= 4'd0;
            root_count <= 5'd0;
            child_head <= 4'd0;
            child_tail <= 4'd0;
            child_count <= 5'd0;
        end else begin
            if (ra1_valid) begin
                root_queue[root_tail] <= {ra1_slot, ra1_zero, ra1_byte, root_place};
                root_tail <= root_tail + 4'd1;
            end
            if (take_root)
                root_head <= root_head + 4'd1;
            root_count <= root_count + {4'd0, ra1_valid} - {4'd0, take_root};

            if (rc2_valid) begin
                child_queue[child_tail] <= {rc2_slot, rc2_zero, rc2_byte, child_place};
                child_tail <= child_tail + 4'd1;
            end
            if (take_child)
                child_head <= child_head + 4'd1;
            child_count <= child_count + {4'd0, rc2_valid} - {4'd0, take_child};
        end
    end

    // follow granted requests to their value
    always @(posedge clk) begin
        track2_valid <= held_valid & ~req_lost & ~rst;
        track2_slot <= held_slot;
        track2_child <= held_child;
        track2_zero <= held_zero;
        track3_valid <= track2_valid & ~rst;
        track3_slot <= track2_slot;
        track3_child <= track2_child;
        track3_zero <= track2_zero;
        track4_valid <= track3_valid & ~rst;
        track4_slot <= track3_slot;
        track4_child <= track3_child;
        track4_zero <= track3_zero;
    end

    // pick the leaf at the child value
    wire [8:0] branch_node = branch_ram[track4_slot];
    wire       leaf_low = (value >= branch_node[7:0]);

    // commit in slot order
    localparam PROBE_NONE = 2'd0, PROBE_FLUSH = 2'd1, PROBE_HANDOVER = 2'd2, PROBE_MARKER = 2'd3;
    reg        flush_active;
    reg [4:0]  flush_index;
    reg        flush_camera_q;
    reg [FRAME_BITS-1:0] flush_frame_q;
    reg        handover_wait;
    reg [3:0]  handover_entry_q;

    wire [98:0] head_commit = commit_ram[slot_head];
    wire        head_chunk = head_commit[81];
    wire        head_last = head_commit[97];

    reg        w1_valid, w2_valid;
    reg [1:0]  w1_probe, w2_probe;
    reg        w1_chunk, w2_chunk;
    reg        w1_last, w1_first, w2_first;
    reg [3:0]  w1_tag, w2_tag;
    reg [10:0] w1_tree, w2_tree;
    reg [15:0] w1_leaf;
    reg [16:0] w1_cascade;
    reg        w2_final;
    reg [27:0] w2_sum;
    reg [19:0] w2_part;
    reg [WINDOW_BITS-1:0] w2_window;
    wire [RECORD_BITS-1:0] w2_record = w2_window[RECORD_BITS-1:0];

    // Later stages, used ahead
    reg         w2_exits, w2_cascade_on, w2_last, w2_live, w2_handover, w2_tree_last, w2_flush_match;
    reg         x_valid, x_chunk, x_last, x_first, x_fresh, x_from_w2, x_from_w3, x_cascade_on;
    reg  [4:0]  finish_first, finish_next;
    reg         started_home;
    reg  [3:0]  started_entry;
    wire        home_commit;
    wire        live;
    wire        w2_finishes;
    wire [3:0]  start_entry;
    wire [4:0]  finish_count;

    // The room conditions of a commit are registered. The finish queue counts as full at 11 entries,
    // seen a cycle late, which still leaves room for the commits in flight. The summary has room
    // when none is held and no last chunk tree is between the commit and the summary.
    reg        finish_room, summary_room, head_done;
    wire       probe_flush = flush_active & finish_room;
    wire       probe_handover = ~probe_flush & handover_wait & finish_room;
    wire       commit = ~probe_flush & ~probe_handover & head_done &
                        finish_room & (~(head_chunk & head_last) | summary_room);
    wire       summary_next = ~(summary_valid & summary_ready) & (summary_valid | (w2_valid & w2_chunk & w2_last));

    always @(posedge clk) begin
        finish_room <= rst | (finish_count <= 5'd10);
        summary_room <= rst | ~(summary_next | (commit & head_chunk & head_last) | (w1_valid & w1_chunk & w1_last) |
                                (x_valid & x_chunk & x_last));
    end

    // Register the done flag of the next head slot. A slot is done only from its child byte to its
    // commit, so a free slot never reads as done.
    wire [3:0] head_after = slot_head + 4'd1;
    wire       done_here = slot_done[slot_head] | (child_back & (track4_slot == slot_head));
    wire       done_after = slot_done[head_after] | (child_back & (track4_slot == head_after));

    always @(posedge clk)
        head_done <= ~rst & (commit ? done_after : done_here);

    // keep the leaf index of each slot
    wire [1:0] head_leaf_index = leaf_ram[slot_head];

    always @(posedge clk)
        if (child_back)
            leaf_ram[track4_slot] <= {branch_node[8], leaf_low};

    always @(posedge clk) begin
        w1_valid <= (commit | probe_flush | probe_handover) & ~rst;
        w1_probe <= probe_flush ? ((flush_index == 5'd16) ? PROBE_MARKER : PROBE_FLUSH) :
                    probe_handover ? PROBE_HANDOVER : PROBE_NONE;
        w1_chunk <= commit & head_chunk;
        w1_last <= head_last;
        w1_first <= head_commit[98];
        w1_tag <= probe_flush ? flush_index[3:0] : probe_handover ? handover_entry_q : head_commit[85:82];
        w1_tree <= head_commit[96:86];
        w1_leaf <= head_commit[head_leaf_index*16 +: 16];
        w1_cascade <= head_commit[80:64];
    end

    // Read the score a stage before the adder. The adder takes the score of the commit just ahead
    // from one of two bypasses, chosen here, because the RAM read may precede that commit's write.
    reg  [1:0]  x_probe;
    reg  [3:0]  x_tag;
    reg  [10:0] x_tree;
    reg  [15:0] x_leaf;
    reg  [16:0] x_cascade;
    reg  [17:0] x_exit_level;
    reg  [27:0] x_score;
    reg  [WINDOW_BITS-1:0] x_window;
    wire        x_home = x_valid & (x_probe == PROBE_NONE) & ~x_chunk;

    always @(posedge clk) begin
        x_valid <= w1_valid & ~rst;
        x_probe <= w1_probe;
        x_chunk <= w1_chunk;
        x_last <= w1_last;
        x_first <= w1_first;
        x_tag <= w1_tag;
        x_tree <= w1_tree;
        x_leaf <= w1_leaf;
        x_cascade <= w1_cascade;
        x_exit_level <= {w1_cascade[16], w1_cascade} - {{2{w1_leaf[15]}}, w1_leaf};
        x_cascade_on <= (w1_cascade != 17'h10000);
        x_score <= score_ram[w1_tag];
        x_fresh <= entry_fresh[w1_tag];
        x_from_w2 <= x_home & (x_tag == w1_tag);
        x_from_w3 <= home_commit & (w2_tag == w1_tag);
        x_window <= window_ram[w1_tag];
    end

    // accumulate the window score or the chunk's partial sum; prepare the cascade test, the chunk
    // bound and the last-tree test for the next stage
    reg  [19:0] chunk_sum;
    reg  [27:0] w3_sum;
    wire [27:0] score_in = x_from_w2 ? w2_sum : x_from_w3 ? w3_sum : (x_fresh ? 28'd0 : x_score);

    // test the cascade on each bypass source in parallel, then select
    wire [27:0] exit_wide = {{10{x_exit_level[17]}}, x_exit_level};
    wire        below_w2 = $signed(w2_sum) < $signed(exit_wide);
    wire        below_w3 = $signed(w3_sum) < $signed(exit_wide);
    wire        below_ram = x_fresh ? ($signed(x_exit_level) > $signed(18'd0)) : ($signed(x_score) < $signed(exit_wide));
    wire [19:0] part_in = x_first ? 20'd0 : chunk_sum;
    wire [19:0] part_sum = part_in + {{4{x_leaf[15]}}, x_leaf};
    wire [11:0] x_next = next_copy[x_tag];

    reg  [20:0] w2_bound_here;

    // The entry's flags are read a stage early. The commit ahead may finish the same entry in this
    // cycle, which the stage then sees as not live.
    wire        x_live = entry_valid[x_tag] & ~entry_done[x_tag];
    wire        w2_same = w2_valid & (w2_tag == x_tag);

    always @(posedge clk) begin
        w2_valid <= x_valid & ~rst;
        w2_probe <= x_probe;
        w2_chunk <= x_chunk;
        w2_last <= x_last;
        w2_first <= x_first;
        w2_tag <= x_tag;
        w2_tree <= x_tree;
        w2_sum <= score_in + {{12{x_leaf[15]}}, x_leaf};
        w3_sum <= w2_sum;
        w2_exits <= x_cascade_on & (x_from_w2 ? below_w2 : x_from_w3 ? below_w3 : below_ram);
        w2_cascade_on <= x_cascade_on;
        w2_bound_here <= {{4{x_cascade[16]}}, x_cascade} - {part_sum[19], part_sum};
        w2_part <= part_sum;
        w2_window <= x_window;
        w2_final <= ({1'b0, x_tree} + 12'd1 == x_next) & ~(start_home && start_entry == x_tag) &
                    ~(started_home && started_entry == x_tag);
        w2_live <= x_live & ~(w2_same & w2_finishes);
        w2_handover <= entry_handover[x_tag] | (w2_same & (w2_probe == PROBE_HANDOVER) & live);
        w2_tree_last <= (x_tree == 11'd2047);
        w2_flush_match <= (x_window[0] == flush_camera_q) & (x_window[36 +: FRAME_BITS] == flush_frame_q);
        if (x_valid & x_chunk)
            chunk_sum <= part_sum;
    end

    // update the window
    wire        exits = w2_exits;
    assign home_commit = w2_valid & (w2_probe == PROBE_NONE) & ~w2_chunk;
    assign live = w2_live;
    wire        ends = exits | w2_tree_last;
    wire        last_in_flight = w2_final;
    wire        flush_hit = w2_valid & (w2_probe == PROBE_FLUSH) & live & w2_flush_match;
    assign w2_finishes = (home_commit & live & (ends | (w2_handover & last_in_flight))) | flush_hit;

    // bound the chunk: the score before it must reach max(cascade - partial sum)
    reg  [20:0] chunk_bound;
    reg         chunk_bounded;
    wire        bound_take = w2_cascade_on & (w2_first | ~chunk_bounded | ($signed(w2_bound_here) > $signed(chunk_bound)));
    wire [20:0] bound_next = bound_take ? w2_bound_here : chunk_bound;
    wire        bounded_next = (w2_first ? 1'b0 : chunk_bounded) | w2_cascade_on;

    // queue finished windows
    reg  [FINISH_BITS-1:0] finish_queue [0:15];
    assign finish_count = finish_next - finish_first;
    reg         finish_push;
    reg  [FINISH_BITS-1:0] finish_entry;

    always @(*) begin
        finish_push = 1'b0;
        finish_entry = {2'b00, 12'd0, w2_sum, w2_record};
        if (home_commit & live & ends) begin
            finish_push = 1'b1;
            finish_entry = {2'b00, exits ? {1'b0, w2_tree} : 12'd2048, w2_sum, w2_record};
        end else if (flush_hit) begin
            finish_push = 1'b1;
            finish_entry = {2'b01, 12'd0, 28'd0, w2_record};
        end else if (w2_valid & (w2_probe == PROBE_MARKER)) begin
            finish_push = 1'b1;
            finish_entry = {2'b10, 12'd0, 28'd0, {RECORD_BITS{1'b0}}};
        end
    end

    // Count the queue from pointers with a wrap bit. A record becomes visible a cycle after it is
    // queued, so the flag does not wait for the push.
    reg        finish_any;
    wire       finish_pop = finish_valid & finish_ready;

    assign finish_valid = finish_any;
    assign finish_record = finish_queue[finish_first[3:0]];

    always @(posedge clk) begin
        if (finish_push)
            finish_queue[finish_next[3:0]] <= finish_entry;
        if (rst) begin
            finish_first <= 5'd0;
            finish_next <= 5'd0;
            finish_any <= 1'b0;
        end else begin
            if (finish_push)
                finish_next <= finish_next + 5'd1;
            if (finish_pop)
                finish_first <= finish_first + 5'd1;
            finish_any <= (finish_count >= 5'd2) | ((finish_count == 5'd1) & ~finish_pop);
        end
    end

    // drive handover and summary outputs
    always @(posedge clk) begin
        handover_valid <= 1'b0;
        handover_cancel <= 1'b0;
        handover_next <= {1'b0, w2_tree} + 12'd1;
        handover_score <= w2_sum;
        handover_window <= w2_window;
        if (!rst && w2_valid && (w2_probe != PROBE_HANDOVER) && w2_handover) begin
            if (home_commit & live) begin
                if (ends)
                    handover_cancel <= 1'b1;
                else if (last_in_flight)
                    handover_valid <= 1'b1;
            end else if (flush_hit) begin
                handover_cancel <= 1'b1;
            end
        end
        if (!rst && w2_valid && (w2_probe == PROBE_HANDOVER) && !live)
            handover_cancel <= 1'b1;

        if (rst) begin
            summary_valid <= 1'b0;
        end else if (summary_valid & summary_ready) begin
            summary_valid <= 1'b0;
        end else if (w2_valid & w2_chunk & w2_last) begin
            summary_valid <= 1'b1;
        end
        if (w2_valid & w2_chunk) begin
            chunk_bound <= bound_next;
            chunk_bounded <= bounded_next;
            if (w2_last) begin
                summary_seq <= w2_tag;
                summary_sum <= w2_part;
                summary_bound <= bound_next;
                summary_bounded <= bounded_next;
            end
        end
    end

    // update entries and slots
    assign start_entry = source_entry;
    integer r;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 16'h0000;
            entry_done <= 16'h0000;
            entry_handover <= 16'h0000;
            done_seen <= 16'h0000;
            slot_first <= 5'd0;
            slot_next <= 5'd0;
            slot_done <= 16'h0000;
            home_round <= 16'hffff;
            spec_round <= 16'hffff;
            chunks_started <= 2'd0;
            chunks_held <= 2'd0;
            chunk_head <= 1'b0;
            flush_active <= 1'b0;
            handover_wait <= 1'b0;
        end else begin
            // admit a window
            if (admit) begin
                entry_valid[admit_entry] <= 1'b1;
                entry_done[admit_entry] <= 1'b0;
                entry_handover[admit_entry] <= 1'b0;
                entry_long[admit_entry] <= 1'b0;
                entry_help[admit_entry] <= 1'b0;
                entry_fresh[admit_entry] <= 1'b1;
                entry_unstarted[admit_entry] <= 1'b1;
                window_ram[admit_entry] <= admit_window;
                ring_ram[admit_entry] <= {admit_window[WINDOW_BITS-1 -: 4], admit_window[27:22]};
            end

            // Release finished entries once nothing of them is in flight. The flag must have been set
            // for a cycle and no tree of the entry may start now, because a start chosen before the
            // entry finished can still come in the two cycles after.
            for (r = 0; r < 16; r = r + 1)
                if (entry_valid[r] & entry_done[r] & done_seen[r] & inflight_zero[r] &
                    ~(admit && admit_entry == r[3:0]) & ~(start_home && start_entry == r[3:0]))
                    entry_valid[r] <= 1'b0;
            done_seen <= entry_done;

            // start a tree
            if (start_home) begin
                entry_unstarted[start_entry] <= 1'b0;
                if (source == SOURCE_HOME)
                    home_round <= 16'hfffe << start_entry;
                else
                    spec_round <= 16'hfffe << start_entry;
            end
            if (start)
                slot_next <= slot_next + 5'd1;
            if (commit)
                slot_first <= slot_first + 5'd1;

            // mark the slot done, and free it at the commit
            if (child_back)
                slot_done[track4_slot] <= 1'b1;
            if (commit)
                slot_done[slot_head] <= 1'b0;

            // count claimed, started and summarized chunks
            if (start_chunk) begin
                chunk_next_q[chunk_head] <= chunk_tree + 12'd1;
                chunk_left_q[chunk_head] <= chunk_left_q[chunk_head] - 5'd1;
                chunk_first_q[chunk_head] <= 1'b0;
                if (chunk_last)
                    chunk_head <= ~chunk_head;
            end
            if (chunk_grant) begin
                chunk_seq_q[chunk_tail] <= chunk_seq;
                chunk_next_q[chunk_tail] <= chunk_start;
                chunk_left_q[chunk_tail] <= chunk_count;
                chunk_ring_q[chunk_tail] <= chunk_ring;
                chunk_first_q[chunk_tail] <= 1'b1;
            end
            chunks_started <= chunks_started + {1'b0, chunk_grant} - {1'b0, start_chunk & chunk_last};
            chunks_held <= chunks_held + {1'b0, chunk_grant} - {1'b0, w2_valid & w2_chunk & w2_last};

            // update the window at the end of the commit pipeline
            if (home_commit & live) begin
                score_ram[w2_tag] <= w2_sum;
                entry_fresh[w2_tag] <= 1'b0;
                if (ends) begin
                    entry_done[w2_tag] <= 1'b1;
                end else begin
                    if (w2_tree >= 11'd31)
                        entry_long[w2_tag] <= 1'b1;
                    if (w2_tree >= 11'd63)
                        entry_help[w2_tag] <= 1'b1;
                    if (w2_handover & last_in_flight)
                        entry_done[w2_tag] <= 1'b1;
                end
            end
            if (flush_hit)
                entry_done[w2_tag] <= 1'b1;
            if (w2_valid && w2_probe == PROBE_HANDOVER && live)
                entry_handover[w2_tag] <= 1'b1;

            // scan for a flush: sixteen entries, then a marker
            if (flush_start) begin
                flush_active <= 1'b1;
                flush_index <= 5'd0;
            end else if (probe_flush) begin
                flush_index <= flush_index + 5'd1;
                if (flush_index == 5'd16)
                    flush_active <= 1'b0;
            end

            // pass handover requests through the commit pipeline
            if (handover_request) begin
                handover_wait <= 1'b1;
                handover_entry_q <= handover_entry;
            end else if (probe_handover) begin
                handover_wait <= 1'b0;
            end
        end
        if (flush_start) begin
            flush_camera_q <= flush_camera;
            flush_frame_q <= flush_frame;
        end
    end

    // Write the tree pointers a cycle after the start. The start of tree 2047 marks the entry spent a
    // cycle later and is held until the next phase, whose choice could not see it yet.
    reg [10:0] started_tree;

    always @(posedge clk) begin
        started_home <= start_home & ~rst;
        started_entry <= start_entry;
        started_tree <= entry_tree;
        if (start_phase) begin
            final_hold <= start_home & entry_final & ~rst;
            final_entry <= start_entry;
        end
        if (started_home) begin
            next_ram[started_entry] <= {started_tree == 11'd2046, started_tree + 11'd1};
            next_copy[started_entry] <= {1'b0, started_tree} + 12'd1;
        end
        if (rst) begin
            entry_spent <= 16'h0000;
        end else begin
            if (admit)
                entry_spent[admit_entry] <= 1'b0;
            if (final_hold && !start_phase)
                entry_spent[final_entry] <= 1'b1;
        end
    end

    // Track the in-flight flag. Nothing of an entry is in flight once its last started tree has gone
    // through the commit pipeline.
    integer f;
    always @(posedge clk) begin
        for (f = 0; f < 16; f = f + 1) begin
            if (rst || (admit && admit_entry == f[3:0]))
                inflight_zero[f] <= 1'b1;
            else if (start_home && start_entry == f[3:0])
                inflight_zero[f] <= 1'b0;
            else if (home_commit && w2_tag == f[3:0] && last_in_flight)
                inflight_zero[f] <= 1'b1;
        end
    end

    assign flush_busy = flush_active | flush_start;
    // Report idle a cycle late. The admission count of the unit covers a window admitted meanwhile.
    always @(posedge clk)
        idle <= (entry_valid == 16'h0000) & (slot_next == slot_first) & (chunks_held == 2'd0) & ~summary_valid &
                  (finish_count == 5'd0) & ~w1_valid & ~x_valid & ~w2_valid & ~st1_valid & ~st2_valid &
                  ~st3_valid;

endmodule

`default_nettype wire
