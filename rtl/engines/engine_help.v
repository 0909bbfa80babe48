// Help unit for the window that holds the oldest ring column
`default_nettype none

module engine_help #(
    parameter ENGINES = 8,
    parameter FRAME_BITS = 2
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
    input  wire [ENGINES*(FRAME_BITS+40)-1:0] handover_window,

    input  wire [ENGINES-1:0]    chunk_request,
    output reg  [ENGINES-1:0]    chunk_grant,
    output reg  [3:0]            chunk_seq,
    output reg  [11:0]           chunk_start,
    output reg  [4:0]            chunk_count,
    output reg  [9:0]            chunk_ring,

    input  wire [ENGINES-1:0]    summary_valid,
    output reg  [ENGINES-1:0]    summary_ready,
    input  wire [ENGINES*4-1:0]  summary_seq,
    input  wire [ENGINES*20-1:0] summary_sum,
    input  wire [ENGINES*21-1:0] summary_bound,
    input  wire [ENGINES-1:0]    summary_bounded,

    input  wire                  flush_check,
    input  wire                  flush_camera,
    input  wire [FRAME_BITS-1:0] flush_frame,
    input  wire                  flush_marker,

    output wire                  finish_valid,
    input  wire                  finish_ready,
    output wire [FRAME_BITS+77:0] finish_record,

    output wire                  idle
);

    localparam WINDOW_BITS = FRAME_BITS + 40;
    localparam RECORD_BITS = FRAME_BITS + 36;
    localparam FINISH_BITS = FRAME_BITS + 78;

    integer e;

    // hold the target window
    reg        active, pending;
    reg [2:0]  pending_engine;
    reg [WINDOW_BITS-1:0] window;
    reg [27:0] score;
    reg [11:0] next_claim;
    reg        rerun;
    reg        draining;
    reg        marker_pending;

    // queue finished windows
    reg [FINISH_BITS-1:0] finish_queue [0:3];
    reg [1:0]  finish_head, finish_tail;
    reg [2:0]  finish_count;
    reg        finish_push;
    reg [FINISH_BITS-1:0] finish_entry;

    assign finish_valid = (finish_count != 3'd0);
    assign finish_record = finish_queue[finish_head];

    // keep claims and summaries in claim order
    reg [3:0]  claim_seq, combine_seq, claimed_seq;
    reg        claimed;
    reg [4:0]  outstanding;
    reg [15:0] live, arrived;
    reg [12:0] claim_ram [0:15];
    reg [41:0] summary_ram [0:15];

    // Pick engines in turn from the requests of the last cycle. An engine granted in the last two
    // cycles is skipped, because the request seen was made before it counted its chunk.
    reg [ENGINES-1:0] claim_mask, summary_mask;
    reg [ENGINES-1:0] granted_1, granted_2;
    reg [ENGINES-1:0] request_q;
    wire [ENGINES-1:0] claim_open = request_q & ~granted_1 & ~granted_2;
    wire [ENGINES-1:0] claim_high = claim_open & claim_mask;
    wire [ENGINES-1:0] claim_set = |claim_high ? claim_high : claim_open;
    wire [ENGINES-1:0] summary_open = summary_valid & ~summary_ready;
    wire [ENGINES-1:0] summary_high = summary_open & summary_mask;
    wire [ENGINES-1:0] summary_set = |summary_high ? summary_high : summary_open;
    wire               claim_any = |claim_open;
    wire               summary_any = |summary_open;
    wire [ENGINES-1:0] claim_first = claim_set & ~(claim_set - {{(ENGINES-1){1'b0}}, 1'b1});
    wire [ENGINES-1:0] summary_first = summary_set & ~(summary_set - {{(ENGINES-1){1'b0}}, 1'b1});

    // Register a taken summary before it is stored. It stays outstanding until stored, so draining
    // ends and new claims start only after the last write of an old claim.
    wire        summary_take = |(summary_valid & summary_ready);
    reg         stored;
    reg  [3:0]  stored_seq;
    reg  [41:0] stored_summary;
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
    wire [4:0]  claim_count = claim_stop[4:0] - next_claim[4:0];
    // Limit open claims to fifteen, so sequence numbers never wrap. No claim is made while a
    // summary is applied or the target is flushed, so a claim never meets a rewind or a retire.
    reg         combine_stage, combine_apply;
    wire        flushed;
    wire [3:0]  claim_span_used = claim_seq - combine_seq;
    wire        claim = active & ~draining & ~combine_apply & ~flushed & ~next_claim[11] &
                        (claim_span_used != 4'd15) & (outstanding != 5'd16) & claim_any;

    // combine the next summary in claim order
    reg [19:0] combine_sum;
    reg [20:0] combine_bound;
    reg        combine_bounded;
    reg [11:0] combine_first;
    reg        combine_final;

    wire [41:0] combine_entry = summary_ram[combine_seq];
    wire [12:0] combine_claim = claim_ram[combine_seq];
    // The head summary's flags are registered for the sequence number of the next cycle, so a
    // summary that arrives at the head is combined a cycle later. A stale flag after a rewind or a
    // retire is masked by draining and active.
    reg         head_ready;
    wire [3:0]  combine_next = combine_seq + 4'd1;
    wire        combine_take = active & ~draining & ~combine_stage & ~combine_apply & head_ready &
                               (finish_count < 3'd2);

    always @(posedge clk)
        head_ready <= ~rst & (combine_apply ? arrived[combine_next] & live[combine_next] :
                                              arrived[combine_seq] & live[combine_seq] & ~combine_take);

    wire [27:0] bound_wide = {{7{combine_bound[20]}}, combine_bound};
    // compare and add in one stage, apply the result in the next
    reg         exits;
    reg  [27:0] score_after;

    always @(posedge clk) begin
        exits <= combine_bounded & ($signed(score) < $signed(bound_wide));
        score_after <= score + {{8{combine_sum[19]}}, combine_sum};
    end

    // Match the target against the flush, including a target that has just arrived. The arriving
    // window is registered first, so its match comes a cycle after the window, and the match of
    // the target before it is ignored in that cycle.
    reg         flush_match, target_new;
    reg  [FRAME_BITS:0] window_seen;
    wire [WINDOW_BITS-1:0] arrival = handover_window[pending_engine*WINDOW_BITS +: WINDOW_BITS];
    wire        arriving = pending & handover_valid[pending_engine];
    always @(posedge clk) begin
        window_seen <= arriving ? {arrival[36 +: FRAME_BITS], arrival[0]} : {window[36 +: FRAME_BITS], window[0]};
        flush_match <= ~rst & flush_check & (window_seen[0] == flush_camera) &
                       (window_seen[FRAME_BITS:1] == flush_frame);
        target_new <= arriving;
    end
    assign flushed = flush_check & active & flush_match & ~target_new;

    // Register the oldest window's readiness, and wait for its engine and entry to settle. An
    // engine's ready flag belongs to the oldest window of two cycles before, so the target must be
    // unchanged over the last three cycles. The comparison is registered too, so the target is the
    // one seen a cycle ago.
    reg         oldest_any, idle_seen, oldest_steady;
    reg  [2:0]  oldest_engine_q, oldest_engine_qq;
    reg  [3:0]  oldest_entry_q, oldest_entry_qq;

    always @(posedge clk) begin
        oldest_any <= ~rst & oldest_valid & (|oldest_ready);
        oldest_engine_q <= oldest_engine;
        oldest_entry_q <= oldest_entry;
        oldest_engine_qq <= oldest_engine_q;
        oldest_entry_qq <= oldest_entry_q;
        oldest_steady <= (oldest_engine_q == oldest_engine) & (oldest_entry_q == oldest_entry) &
                         (oldest_engine_qq == oldest_engine_q) & (oldest_entry_qq == oldest_entry_q);
        idle_seen <= ~rst & (|chunk_request);
        request_q <= rst ? {ENGINES{1'b0}} : chunk_request;
    end

    wire        start_help = ~active & ~pending & (outstanding == 5'd0) & oldest_any & idle_seen & oldest_steady;

    wire        rewind = combine_apply & ~flushed & exits & ~rerun;
    wire        retire = flushed | (combine_apply & ((exits & rerun) | (~exits & combine_final)));

    wire        exit_found = combine_apply & ~flushed & exits & rerun;
    wire        passed = combine_apply & ~flushed & ~exits & combine_final;
    wire        marker_push = marker_pending & ~flush_check & ~flushed & ~exit_found & ~passed &
                              (finish_count < 3'd3);

    wire [RECORD_BITS-1:0] record = window[RECORD_BITS-1:0];

    always @(*) begin
        finish_push = 1'b0;
        finish_entry = {2'b10, {(FINISH_BITS-2){1'b0}}};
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
            window <= arrival;
            score <= handover_score[pending_engine*28 +: 28];
            next_claim <= handover_next[pending_engine*12 +: 12];
            rerun <= 1'b0;
            combine_seq <= claim_seq;
            arrived <= 16'h0000;
        end

        // grant one chunk a cycle
        if (claim) begin
            chunk_grant <= claim_first;
            chunk_seq <= claim_seq;
            chunk_start <= next_claim;
            chunk_count <= claim_count;
            chunk_ring <= {window[WINDOW_BITS-1 -: 4], window[27:22]};
            claim_ram[claim_seq] <= {claim_stop[11], next_claim};
            claim_seq <= claim_seq + 4'd1;
            next_claim <= claim_stop;
        end

        // Take one summary a cycle. The registered ready picks the engine, and the round-robin mask
        // follows it a cycle later. Stale summaries are stored too but are never live.
        if (summary_any)
            summary_ready <= summary_first;
        if (|summary_ready)
            summary_mask <= ~((summary_ready << 1) - {{(ENGINES-1){1'b0}}, 1'b1});

        // store the summary taken in the last cycle
        if (stored)
            summary_ram[stored_seq] <= stored_summary;
        stored <= ~rst & summary_take;
        stored_seq <= taken_seq;
        stored_summary <= taken_summary;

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

        // mark a claim live a cycle later, before a rewind or a retire clears every flag
        if (claimed)
            live[claimed_seq] <= 1'b1;
        claimed <= ~rst & claim;
        claimed_seq <= claim_seq;

        if (retire) begin
            active <= 1'b0;
            live <= 16'h0000;
        end else if (rewind) begin
            rerun <= 1'b1;
            next_claim <= combine_first;
            combine_seq <= claim_seq;
            live <= 16'h0000;
            draining <= 1'b1;
        end else if (combine_apply) begin
            score <= score_after;
            combine_seq <= combine_seq + 4'd1;
            live[combine_seq] <= 1'b0;
        end

        // Record arrivals. Stale ones are never live, and they are cleared when the last of them has
        // come back, at the end of a drain or when the next target arrives.
        if (stored)
            arrived[stored_seq] <= 1'b1;
        if (combine_take)
            arrived[combine_seq] <= 1'b0;

        outstanding <= outstanding + {4'd0, claim} - {4'd0, stored};
        if (draining && outstanding == 5'd0) begin
            draining <= 1'b0;
            arrived <= 16'h0000;
        end
        if (|chunk_grant)
            claim_mask <= ~((chunk_grant << 1) - {{(ENGINES-1){1'b0}}, 1'b1});
        granted_1 <= claim ? claim_first : {ENGINES{1'b0}};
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
