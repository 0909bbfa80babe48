// Help unit for the window that holds the oldest ring column
`default_nettype none

module engine_help #(
    parameter ENGINES = 8
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  oldest_valid,
    input  wire [2:0]            oldest_engine,
    input  wire [3:0]            oldest_entry,
    input  wire [ENGINES-1:0]    oldest_ready,

    output reg  [ENGINES-1:0]    handover_request,
    output reg  [3:0]            handover_entry,
    input  wire [ENGINES-1:0]    handover_valid,
    input  wire [ENGINES-1:0]    handover_cancel,
    input  wire [ENGINES*12-1:0] handover_next,
    input  wire [ENGINES*28-1:0] handover_score,
    input  wire [ENGINES*56-1:0] handover_window,

    input  wire [ENGINES-1:0]    chunk_request,
    output reg  [ENGINES-1:0]    chunk_grant,
    output reg  [3:0]            chunk_seq,
    output reg  [11:0]           chunk_start,
    output reg  [11:0]           chunk_end,
    output reg  [9:0]            chunk_ring,

    input  wire [ENGINES-1:0]    summary_valid,
    output reg  [ENGINES-1:0]    summary_ready,
    input  wire [ENGINES*4-1:0]  summary_seq,
    input  wire [ENGINES*20-1:0] summary_sum,
    input  wire [ENGINES*21-1:0] summary_bound,
    input  wire [ENGINES-1:0]    summary_bounded,

    input  wire                  flush_check,
    input  wire                  flush_camera,
    input  wire [15:0]           flush_frame,
    input  wire                  flush_marker,

    output wire                  finish_valid,
    input  wire                  finish_ready,
    output wire [93:0]           finish_record,

    output wire                  idle
);

    integer e;

    // hold the target window
    reg        active, pending;
    reg [2:0]  pending_engine;
    reg [55:0] window;
    reg [27:0] score;
    reg [11:0] next_claim;
    reg        rerun;
    reg        draining;
    reg        marker_pending;

    // queue finished windows
    reg [93:0] finish_queue [0:3];
    reg [1:0]  finish_head, finish_tail;
    reg [2:0]  finish_count;
    reg        finish_push;
    reg [93:0] finish_entry;

    assign finish_valid = (finish_count != 3'd0);
    assign finish_record = finish_queue[finish_head];

    // keep claims and summaries in claim order
    reg [3:0]  claim_seq, combine_seq;
    reg [4:0]  outstanding;
    reg [15:0] live, arrived;
    reg [12:0] claim_ram [0:15];
    reg [41:0] summary_ram [0:15];

    // pick engines in turn, skipping one granted in the last two cycles, which has not yet counted
    // its chunk
    reg [ENGINES-1:0] claim_mask, summary_mask;
    reg [ENGINES-1:0] granted_1, granted_2;
    wire [ENGINES-1:0] claim_open = chunk_request & ~granted_1 & ~granted_2;
    wire [ENGINES-1:0] claim_high = claim_open & claim_mask;
    wire [ENGINES-1:0] claim_set = |claim_high ? claim_high : claim_open;
    wire [ENGINES-1:0] summary_open = summary_valid & ~summary_ready;
    wire [ENGINES-1:0] summary_high = summary_open & summary_mask;
    wire [ENGINES-1:0] summary_set = |summary_high ? summary_high : summary_open;
    wire               claim_any = |claim_open;
    wire               summary_any = |summary_open;
    reg  [2:0]         claim_pick, summary_pick;

    always @(*) begin
        claim_pick = 3'd0;
        summary_pick = 3'd0;
        for (e = ENGINES - 1; e >= 0; e = e - 1) begin
            if (claim_set[e]) claim_pick = e[2:0];
            if (summary_set[e]) summary_pick = e[2:0];
        end
    end

    wire        summary_take = |(summary_valid & summary_ready);
    reg  [3:0]  taken_seq;
    reg  [41:0] taken_summary;

    always @(*) begin
        taken_seq = 4'd0;
        taken_summary = 42'd0;
        for (e = 0; e < ENGINES; e = e + 1)
            if (summary_ready[e]) begin
                taken_seq = taken_seq | summary_seq[e*4 +: 4];
                taken_summary = taken_summary | {summary_bounded[e], summary_bound[e*21 +: 21], summary_sum[e*20 +: 20]};
            end
    end

    wire [11:0] claim_span = rerun ? 12'd1 : 12'd16;
    wire [12:0] claim_limit = {1'b0, next_claim} + {1'b0, claim_span};
    wire [11:0] claim_stop = claim_limit[12:11] != 2'b00 ? 12'd2048 : claim_limit[11:0];
    // limit open claims to fifteen, so sequence numbers never wrap
    wire [3:0]  claim_span_used = claim_seq - combine_seq;
    wire        claim = active & ~draining & ~next_claim[11] & (claim_span_used != 4'd15) &
                        (outstanding != 5'd16) & claim_any;

    // combine the next summary in claim order
    reg        combine_stage, combine_apply;
    reg [19:0] combine_sum;
    reg [20:0] combine_bound;
    reg        combine_bounded;
    reg [11:0] combine_first;
    reg        combine_final;

    wire [41:0] combine_entry = summary_ram[combine_seq];
    wire [12:0] combine_claim = claim_ram[combine_seq];
    wire        combine_take = active & ~combine_stage & ~combine_apply & arrived[combine_seq] & live[combine_seq] &
                               (finish_count < 3'd2);

    wire [27:0] bound_wide = {{7{combine_bound[20]}}, combine_bound};
    // compare and add in one stage, apply the result in the next
    reg         exits;
    reg  [27:0] score_after;

    always @(posedge clk) begin
        exits <= combine_bounded & ($signed(score) < $signed(bound_wide));
        score_after <= score + {{8{combine_sum[19]}}, combine_sum};
    end

    // match the target against the flush a cycle ahead, including a target that arrives now
    reg         flush_match;
    wire        arriving = pending & handover_valid[pending_engine];
    wire [16:0] window_next = arriving ? handover_window[pending_engine*56 +: 17] : window[16:0];
    always @(posedge clk)
        flush_match <= ~rst & flush_check & (window_next[0] == flush_camera) & (window_next[16:1] == flush_frame);
    wire        flushed = flush_check & active & flush_match;

    // register the oldest window's readiness, and wait for its engine and entry to settle
    reg         oldest_any, idle_seen;
    reg  [2:0]  oldest_engine_q;
    reg  [3:0]  oldest_entry_q;

    always @(posedge clk) begin
        oldest_any <= ~rst & oldest_valid & (|oldest_ready);
        oldest_engine_q <= oldest_engine;
        oldest_entry_q <= oldest_entry;
        idle_seen <= ~rst & (|chunk_request);
    end

    wire        start_help = ~active & ~pending & (outstanding == 5'd0) & oldest_any & idle_seen &
                             (oldest_engine_q == oldest_engine) & (oldest_entry_q == oldest_entry);

    wire        rewind = combine_apply & ~flushed & exits & ~rerun;
    wire        retire = flushed | (combine_apply & ((exits & rerun) | (~exits & combine_final)));

    wire        exit_found = combine_apply & ~flushed & exits & rerun;
    wire        passed = combine_apply & ~flushed & ~exits & combine_final;
    wire        marker_push = marker_pending & ~flush_check & ~flushed & ~exit_found & ~passed &
                              (finish_count < 3'd3);

    wire [51:0] record = {window[55:48], window[43:0]};

    always @(*) begin
        finish_push = 1'b0;
        finish_entry = {2'b10, 92'd0};
        if (flushed) begin
            finish_push = 1'b1;
            finish_entry = {2'b01, 12'd0, 28'd0, record};
        end else if (exit_found) begin
            finish_push = 1'b1;
            finish_entry = {2'b00, combine_first, score_after, record};
        end else if (passed) begin
            finish_push = 1'b1;
            finish_entry = {2'b00, 12'd2048, score_after, record};
        end else if (marker_push) begin
            finish_push = 1'b1;
        end
    end

    always @(posedge clk) begin
        handover_request <= {ENGINES{1'b0}};
        chunk_grant <= {ENGINES{1'b0}};
        summary_ready <= {ENGINES{1'b0}};

        // choose a target and ask its engine to hand it over
        if (start_help) begin
            pending <= 1'b1;
            pending_engine <= oldest_engine_q;
            handover_request[oldest_engine_q] <= 1'b1;
            handover_entry <= oldest_entry_q;
        end
        if (pending & handover_cancel[pending_engine])
            pending <= 1'b0;
        if (pending & handover_valid[pending_engine]) begin
            pending <= 1'b0;
            active <= 1'b1;
            window <= handover_window[pending_engine*56 +: 56];
            score <= handover_score[pending_engine*28 +: 28];
            next_claim <= handover_next[pending_engine*12 +: 12];
            rerun <= 1'b0;
            combine_seq <= claim_seq;
        end

        // grant one chunk a cycle
        if (claim) begin
            chunk_grant[claim_pick] <= 1'b1;
            chunk_seq <= claim_seq;
            chunk_start <= next_claim;
            chunk_end <= claim_stop;
            chunk_ring <= window[47:38];
            claim_ram[claim_seq] <= {claim_stop[11], next_claim};
            claim_seq <= claim_seq + 4'd1;
            next_claim <= claim_stop;
        end

        // take one summary a cycle: the registered ready picks the engine, and the summary is stored
        // in the cycle of the transfer; stale ones are stored too but never live
        if (summary_any) begin
            summary_ready[summary_pick] <= 1'b1;
            summary_mask <= 8'hfe << summary_pick;
        end
        if (summary_take)
            summary_ram[taken_seq] <= taken_summary;

        // combine a summary
        combine_stage <= combine_take & ~flushed;
        combine_apply <= combine_stage & ~flushed;
        if (combine_take) begin
            combine_sum <= combine_entry[19:0];
            combine_bound <= combine_entry[40:20];
            combine_bounded <= combine_entry[41];
            combine_first <= combine_claim[11:0];
            combine_final <= combine_claim[12];
        end

        if (retire) begin
            active <= 1'b0;
            live <= 16'h0000;
        end else if (rewind) begin
            rerun <= 1'b1;
            next_claim <= combine_first;
            combine_seq <= claim_seq + {3'd0, claim};
            live <= 16'h0000;
            draining <= 1'b1;
        end else if (combine_apply) begin
            score <= score_after;
            combine_seq <= combine_seq + 4'd1;
            live[combine_seq] <= 1'b0;
        end
        if (claim & ~rewind & ~retire)
            live[claim_seq] <= 1'b1;

        // record arrivals; stale ones are never live, and a new claim clears its own flag
        if (claim)
            arrived[claim_seq] <= 1'b0;
        if (summary_take)
            arrived[taken_seq] <= 1'b1;
        if (combine_take)
            arrived[combine_seq] <= 1'b0;

        outstanding <= outstanding + {4'd0, claim} - {4'd0, summary_take};
        if (draining && outstanding == 5'd0)
            draining <= 1'b0;
        if (claim)
            claim_mask <= 8'hfe << claim_pick;
        granted_1 <= claim ? ({{(ENGINES-1){1'b0}}, 1'b1} << claim_pick) : {ENGINES{1'b0}};
        granted_2 <= granted_1;

        // send a flush marker after any cancelled target
        if (flush_marker)
            marker_pending <= 1'b1;
        else if (marker_push)
            marker_pending <= 1'b0;

        // queue finished windows
        if (finish_push) begin
            finish_queue[finish_tail] <= finish_entry;
            finish_tail <= finish_tail + 2'd1;
        end
        if (finish_valid & finish_ready)
            finish_head <= finish_head + 2'd1;
        finish_count <= finish_count + {2'd0, finish_push} - {2'd0, finish_valid & finish_ready};

        if (rst) begin
            active <= 1'b0;
            pending <= 1'b0;
            draining <= 1'b0;
            marker_pending <= 1'b0;
            finish_head <= 2'd0;
            finish_tail <= 2'd0;
            finish_count <= 3'd0;
            combine_stage <= 1'b0;
            combine_apply <= 1'b0;
            claim_seq <= 4'd0;
            combine_seq <= 4'd0;
            outstanding <= 5'd0;
            live <= 16'h0000;
            arrived <= 16'h0000;
            claim_mask <= 8'hff;
            summary_mask <= 8'hff;
            granted_1 <= {ENGINES{1'b0}};
            granted_2 <= {ENGINES{1'b0}};
            handover_request <= {ENGINES{1'b0}};
            chunk_grant <= {ENGINES{1'b0}};
            summary_ready <= {ENGINES{1'b0}};
        end
    end

    assign idle = ~active & ~pending & (outstanding == 5'd0) & (finish_count == 3'd0) & ~marker_pending;

endmodule

`default_nettype wire
