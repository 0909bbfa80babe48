// Detection engines
`default_nettype none

module detect_engines #(
    parameter FRAME_BITS = 16
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         cache_wr_valid,
    output wire         cache_wr_ready,
    input  wire [5:0]   cache_wr_col,
    input  wire [5:0]   cache_wr_row,
    input  wire [79:0]  cache_wr_data,

    input  wire         win_valid,
    output wire         win_ready,
    input  wire         win_camera,
    input  wire [FRAME_BITS-1:0] win_frame,
    input  wire [3:0]   win_scale,
    input  wire [7:0]   win_row,
    input  wire [8:0]   win_col,
    input  wire [5:0]   win_ring_col,
    input  wire [3:0]   win_ring_row,

    output reg          done_valid,
    output reg  [5:0]   done_ring_col,
    output reg          done_camera,
    output reg  [FRAME_BITS-1:0] done_frame,

    input  wire         flush_valid,
    input  wire         flush_camera,
    input  wire [FRAME_BITS-1:0] flush_frame,
    output reg          flush_done,

    output wire         cand_valid,
    input  wire         cand_ready,
    output wire         cand_camera,
    output wire [FRAME_BITS-1:0] cand_frame,
    output wire [3:0]   cand_scale,
    output wire [7:0]   cand_row,
    output wire [8:0]   cand_col,
    output wire [23:0]  cand_score,

    input  wire [23:0]  det_threshold,

    input  wire         tbl_wr_valid,
    output wire         tbl_wr_ready,
    input  wire [10:0]  tbl_wr_addr,
    input  wire [143:0] tbl_wr_data,

    output wire         engines_idle
);

    localparam ENGINES = 8;
    localparam WINDOW_BITS = FRAME_BITS + 40;
    localparam RECORD_BITS = FRAME_BITS + 36;
    localparam FINISH_BITS = FRAME_BITS + 78;
    localparam SCORE = RECORD_BITS, EXIT = RECORD_BITS + 28, FLUSHED = RECORD_BITS + 40,
               MARKER = RECORD_BITS + 41;

    integer e;

    // alternate the table phase
    reg phase;
    always @(posedge clk)
        phase <= rst ? 1'b0 : ~phase;

    // connect the engines
    wire [ENGINES-1:0]     engine_free;
    wire [ENGINES*4-1:0]   engine_first;
    wire [ENGINES-1:0]     oldest_ready;
    wire [ENGINES-1:0]     handover_valid, handover_cancel;
    wire [ENGINES*12-1:0]  handover_next;
    wire [ENGINES*28-1:0]  handover_score;
    wire [ENGINES*WINDOW_BITS-1:0] handover_window;
    wire [ENGINES-1:0]     handover_request;
    wire [3:0]             handover_entry;
    wire [ENGINES-1:0]     chunk_request, chunk_grant;
    wire [3:0]             chunk_seq;
    wire [11:0]            chunk_start;
    wire [4:0]             chunk_count;
    wire [9:0]             chunk_ring;
    wire [ENGINES-1:0]     summary_valid, summary_ready, summary_bounded;
    wire [ENGINES*4-1:0]   summary_seq;
    wire [ENGINES*20-1:0]  summary_sum;
    wire [ENGINES*21-1:0]  summary_bound;
    wire [ENGINES*11-1:0]  table_addr;
    wire [4*144-1:0]       table_data;
    wire [ENGINES-1:0]     req_valid, req_byte, req_lost;
    wire [ENGINES*4-1:0]   req_bank;
    wire [ENGINES*10-1:0]  req_word;
    wire [ENGINES*8-1:0]   rsp_data;
    wire [ENGINES-1:0]     flush_busy, engine_idle;
    wire [ENGINES:0]       finish_valid;
    reg  [ENGINES:0]       finish_ready;
    wire [(ENGINES+1)*FINISH_BITS-1:0] finish_record;
    wire                   help_idle;

    // Admit in turn to engines with a free entry, from registered per-engine summaries. The engine
    // offered in this cycle and one admitted in the last are skipped, because their summaries are not
    // yet updated.
    reg        admit_ok;
    reg [7:0]  admit_pick;
    reg [7:0]  admit_mask;
    reg [7:0]  seq_head, seq_tail;
    reg [255:0] seq_busy;
    // the block RAMs are all taken by the cache and the tables
    (* ram_style = "distributed" *)
    reg [6:0]  owner [0:255];

    wire admit = win_valid & admit_ok;
    assign win_ready = admit_ok;

    reg [ENGINES-1:0]   admitted_1;

    wire [ENGINES-1:0] engine_open = engine_free & ~admitted_1 & ~(admit_ok ? admit_pick : {ENGINES{1'b0}});
    wire [ENGINES-1:0] open_high = engine_open & admit_mask;
    wire [ENGINES-1:0] open_pick = |open_high ? open_high : engine_open;
    wire [ENGINES-1:0] pick_first = open_pick & ~(open_pick - {{(ENGINES-1){1'b0}}, 1'b1});

    // encode the offered engine and select its first free entry
    reg [2:0] admit_engine;
    reg [3:0] admit_entry;

    always @(*) begin
        admit_engine = 3'd0;
        admit_entry = 4'd0;
        for (e = 0; e < ENGINES; e = e + 1)
            if (admit_pick[e]) begin
                admit_engine = admit_engine | e[2:0];
                admit_entry = admit_entry | engine_first[e*4 +: 4];
            end
    end

    always @(posedge clk) begin
        if (rst) begin
            admit_ok <= 1'b0;
            admit_pick <= 8'h00;
            admit_mask <= 8'hff;
            admitted_1 <= {ENGINES{1'b0}};
            seq_tail <= 8'd0;
        end else begin
            admit_ok <= (|engine_open) & ((seq_tail - seq_head) < 8'd240);
            admit_pick <= pick_first;
            admitted_1 <= admit ? admit_pick : {ENGINES{1'b0}};
            if (admit) begin
                admit_mask <= ~((admit_pick << 1) - 8'd1);
                seq_tail <= seq_tail + 8'd1;
                owner[seq_tail] <= {admit_engine, admit_entry};
            end
        end
    end

    wire [WINDOW_BITS-1:0] admit_window = {win_ring_row, win_frame, seq_tail, win_ring_col, win_col, win_row,
                                           win_scale, win_camera};

    // Pop one finish record a cycle with a registered grant into a four-entry staging queue. A grant
    // is given while two entries are free, which leaves room for the record of the grant before it.
    // The head waits in the output register until its candidate, if any, is accepted.
    reg  [ENGINES:0]   grant;
    reg  [ENGINES:0]   grant_mask;
    reg  [2:0]         stage_count;
    reg  [1:0]         stage_head, stage_tail;
    reg  [FINISH_BITS-1:0] stage_record [0:3];
    reg                out_valid;
    reg  [FINISH_BITS-1:0] out_record;
    reg                out_cand;

    wire out_marker = out_record[MARKER];
    wire out_complete = out_valid & (out_marker | ~out_cand | cand_ready);
    wire out_load = ~out_valid | out_complete;

    wire [ENGINES:0] take = grant & finish_valid;
    wire             taken = |take;
    reg  [FINISH_BITS-1:0] taken_record;
    integer          s;

    always @(*) begin
        taken_record = {FINISH_BITS{1'b0}};
        for (s = 0; s <= ENGINES; s = s + 1)
            if (grant[s]) taken_record = taken_record | finish_record[s*FINISH_BITS +: FINISH_BITS];
        finish_ready = grant;
    end

    // The round-robin mask follows the registered grant, a cycle after the pick.
    wire [ENGINES:0] want_high = finish_valid & grant_mask;
    wire [ENGINES:0] want_pick = |want_high ? want_high : finish_valid;
    wire [ENGINES:0] pick_one = want_pick & ~(want_pick - {{ENGINES{1'b0}}, 1'b1});

    wire stage_pop = out_load & (stage_count != 3'd0);
    wire stage_room = (stage_count <= 3'd2);

    // test for a candidate: passed, at or above the threshold
    wire [FINISH_BITS-1:0] next_record = stage_record[stage_head];
    wire [27:0] threshold_wide = {{4{det_threshold[23]}}, det_threshold};
    wire        next_cand = ~next_record[MARKER] & ~next_record[FLUSHED] & (next_record[EXIT +: 12] == 12'd2048) &
                            ($signed(next_record[SCORE +: 28]) >= $signed(threshold_wide));

    assign cand_valid = out_valid & out_cand;
    assign cand_camera = out_record[0];
    assign cand_frame = out_record[36 +: FRAME_BITS];
    assign cand_scale = out_record[4:1];
    assign cand_row = out_record[12:5];
    assign cand_col = out_record[21:13];
    wire [27:0] out_score = out_record[SCORE +: 28];
    assign cand_score = ($signed(out_score) > $signed(28'h07fffff)) ? 24'h7fffff :
                        ($signed(out_score) < $signed(28'hf800000)) ? 24'h800000 : out_score[23:0];

    // Window results for simulation, removed by synthesis. A report goes with the done of every window
    // that was not flushed; report_flushed marks the others.
    /* verilator lint_off UNUSEDSIGNAL */
    reg         report_valid;
    reg         report_camera;
    reg  [FRAME_BITS-1:0] report_frame;
    reg  [3:0]  report_scale;
    reg  [7:0]  report_row;
    reg  [8:0]  report_col;
    reg  [27:0] report_score;
    reg  [11:0] report_exit;
    reg         report_flushed;
    /* verilator lint_on UNUSEDSIGNAL */

    reg       retire_valid;
    reg [7:0] retire_seq;

    reg [3:0] markers;
    always @(posedge clk) begin
        if (taken)
            stage_record[stage_tail] <= taken_record;
        if (rst) begin
            grant <= {(ENGINES+1){1'b0}};
            grant_mask <= {(ENGINES+1){1'b1}};
            stage_count <= 3'd0;
            stage_head <= 2'd0;
            stage_tail <= 2'd0;
            out_valid <= 1'b0;
            done_valid <= 1'b0;
            report_valid <= 1'b0;
            seq_head <= 8'd0;
            seq_busy <= 256'd0;
            retire_valid <= 1'b0;
        end else begin
            grant <= stage_room ? pick_one : {(ENGINES+1){1'b0}};
            if (|grant)
                grant_mask <= ~((grant << 1) - {{ENGINES{1'b0}}, 1'b1});
            if (taken)
                stage_tail <= stage_tail + 2'd1;
            if (stage_pop)
                stage_head <= stage_head + 2'd1;
            stage_count <= stage_count + {2'b00, taken} - {2'b00, stage_pop};

            if (out_load) begin
                out_valid <= stage_count != 3'd0;
                out_record <= next_record;
                out_cand <= next_cand;
            end
            done_valid <= out_complete & ~out_marker;
            retire_valid <= out_complete & ~out_marker;
            report_valid <= out_complete & ~out_marker & ~out_record[FLUSHED];

            // track the oldest admitted window still out
            // The retirement is applied a cycle after the output completes, so the candidate ready
            // only reaches a register and not the 256-entry decode. The oldest flag may then be a
            // cycle late, which only changes which window gets help.
            if (admit)
                seq_busy[seq_tail] <= 1'b1;
            if (retire_valid)
                seq_busy[retire_seq] <= 1'b0;
            if (seq_head != seq_tail && !seq_busy[seq_head])
                seq_head <= seq_head + 8'd1;
        end
        retire_seq <= out_record[35:28];
        done_camera <= out_record[0];
        done_frame <= out_record[36 +: FRAME_BITS];
        done_ring_col <= out_record[27:22];
        report_camera <= out_record[0];
        report_frame <= out_record[36 +: FRAME_BITS];
        report_scale <= out_record[4:1];
        report_row <= out_record[12:5];
        report_col <= out_record[21:13];
        report_score <= out_score;
        report_exit <= out_record[EXIT +: 12];
        report_flushed <= out_record[FLUSHED];
    end

    reg        oldest_valid;
    reg [2:0]  oldest_engine;
    reg [3:0]  oldest_entry;
    always @(posedge clk) begin
        oldest_valid <= ~rst & (seq_head != seq_tail) & seq_busy[seq_head];
        {oldest_engine, oldest_entry} <= owner[seq_head];
    end

    // Flush: the engines scan their entries, the help unit drops a matching target, then every
    // source sends a marker through the output stage.
    reg        flush_active, flush_queued, flush_start, flush_check, flush_marker;
    reg        flush_camera_q, queued_camera;
    reg [FRAME_BITS-1:0] flush_frame_q, queued_frame;
    reg [2:0]  flush_wait;
    reg        scanning;

    always @(posedge clk) begin
        flush_start <= 1'b0;
        flush_marker <= 1'b0;
        flush_done <= 1'b0;
        if (rst) begin
            flush_active <= 1'b0;
            flush_queued <= 1'b0;
            flush_check <= 1'b0;
            scanning <= 1'b0;
            markers <= 4'd0;
        end else begin
            if (flush_valid & (flush_active | flush_queued)) begin
                flush_queued <= 1'b1;
                queued_camera <= flush_camera;
                queued_frame <= flush_frame;
            end
            if (!flush_active && (flush_valid || flush_queued)) begin
                flush_active <= 1'b1;
                flush_start <= 1'b1;
                flush_check <= 1'b1;
                scanning <= 1'b1;
                flush_wait <= 3'd0;
                markers <= 4'd0;
                flush_camera_q <= flush_queued ? queued_camera : flush_camera;
                flush_frame_q <= flush_queued ? queued_frame : flush_frame;
                if (!flush_valid)
                    flush_queued <= 1'b0;
            end
            if (scanning && !flush_start && flush_busy == {ENGINES{1'b0}}) begin
                flush_wait <= flush_wait + 3'd1;
                if (flush_wait == 3'd5) begin
                    scanning <= 1'b0;
                    flush_check <= 1'b0;
                    flush_marker <= 1'b1;
                end
            end
            if (out_complete & out_marker)
                markers <= markers + 4'd1;
            if (flush_active && !scanning && markers == 4'd9) begin
                flush_active <= 1'b0;
                flush_done <= 1'b1;
            end
        end
    end

    // instantiate the engines
    genvar g;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : g_engine
            tree_engine #(.PHASE(g % 2), .FRAME_BITS(FRAME_BITS)) engine (
                .clk(clk),
                .rst(rst),
                .phase(phase),
                .admit(admit & admit_pick[g]),
                .admit_entry(engine_first[g*4 +: 4]),
                .admit_window(admit_window),
                .free_any(engine_free[g]),
                .oldest_here(oldest_valid && oldest_engine == g),
                .oldest_entry(oldest_entry),
                .oldest_ready(oldest_ready[g]),
                .handover_request(handover_request[g]),
                .handover_entry(handover_entry),
                .handover_valid(handover_valid[g]),
                .handover_cancel(handover_cancel[g]),
                .handover_next(handover_next[g*12 +: 12]),
                .handover_score(handover_score[g*28 +: 28]),
                .handover_window(handover_window[g*WINDOW_BITS +: WINDOW_BITS]),
                .chunk_request(chunk_request[g]),
                .chunk_grant(chunk_grant[g]),
                .chunk_seq(chunk_seq),
                .chunk_start(chunk_start),
                .chunk_count(chunk_count),
                .chunk_ring(chunk_ring),
                .summary_valid(summary_valid[g]),
                .summary_ready(summary_ready[g]),
                .summary_seq(summary_seq[g*4 +: 4]),
                .summary_sum(summary_sum[g*20 +: 20]),
                .summary_bound(summary_bound[g*21 +: 21]),
                .summary_bounded(summary_bounded[g]),
                .table_addr(table_addr[g*11 +: 11]),
                .table_data(table_data[(g/2)*144 +: 144]),
                .req_valid(req_valid[g]),
                .req_bank(req_bank[g*4 +: 4]),
                .req_word(req_word[g*10 +: 10]),
                .req_byte(req_byte[g]),
                .req_lost(req_lost[g]),
                .rsp_data(rsp_data[g*8 +: 8]),
                .flush_start(flush_start),
                .flush_camera(flush_camera_q),
                .flush_frame(flush_frame_q),
                .flush_busy(flush_busy[g]),
                .finish_valid(finish_valid[g]),
                .finish_ready(finish_ready[g]),
                .finish_record(finish_record[g*FINISH_BITS +: FINISH_BITS]),
                .idle(engine_idle[g])
            );
        end
    endgenerate

    engine_help #(.ENGINES(ENGINES), .FRAME_BITS(FRAME_BITS)) help (
        .clk(clk),
        .rst(rst),
        .oldest_valid(oldest_valid),
        .oldest_engine(oldest_engine),
        .oldest_entry(oldest_entry),
        .oldest_ready(oldest_ready),
        .handover_request(handover_request),
        .handover_entry(handover_entry),
        .handover_valid(handover_valid),
        .handover_cancel(handover_cancel),
        .handover_next(handover_next),
        .handover_score(handover_score),
        .handover_window(handover_window),
        .chunk_request(chunk_request),
        .chunk_grant(chunk_grant),
        .chunk_seq(chunk_seq),
        .chunk_start(chunk_start),
        .chunk_count(chunk_count),
        .chunk_ring(chunk_ring),
        .summary_valid(summary_valid),
        .summary_ready(summary_ready),
        .summary_seq(summary_seq),
        .summary_sum(summary_sum),
        .summary_bound(summary_bound),
        .summary_bounded(summary_bounded),
        .flush_check(flush_check),
        .flush_camera(flush_camera_q),
        .flush_frame(flush_frame_q),
        .flush_marker(flush_marker),
        .finish_valid(finish_valid[ENGINES]),
        .finish_ready(finish_ready[ENGINES]),
        .finish_record(finish_record[ENGINES*FINISH_BITS +: FINISH_BITS]),
        .idle(help_idle)
    );

    window_cache #(.ENGINES(ENGINES)) cache (
        .clk(clk),
        .rst(rst),
        .cache_wr_valid(cache_wr_valid),
        .cache_wr_ready(cache_wr_ready),
        .cache_wr_col(cache_wr_col),
        .cache_wr_row(cache_wr_row),
        .cache_wr_data(cache_wr_data),
        .req_valid(req_valid),
        .req_bank(req_bank),
        .req_word(req_word),
        .req_byte(req_byte),
        .lost(req_lost),
        .rsp_data(rsp_data)
    );

    // report idle when no window is anywhere in the unit
    reg idle_q;
    always @(posedge clk)
        idle_q <= ~rst & (&engine_idle) & help_idle & ~out_valid & ~flush_active & (seq_head == seq_tail);
    assign engines_idle = idle_q;

    tree_tables tables (
        .clk(clk),
        .rst(rst),
        .phase(phase),
        .read_addr(table_addr),
        .read_data(table_data),
        .idle(idle_q),
        .wr_valid(tbl_wr_valid),
        .wr_ready(tbl_wr_ready),
        .wr_addr(tbl_wr_addr),
        .wr_data(tbl_wr_data)
    );

endmodule

`default_nettype wire
