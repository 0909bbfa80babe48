// Band reader
`default_nettype none

module band_reader (
    input  wire        clk,
    input  wire        rst,

    // Band requests and progress
    input  wire        start_valid,
    output wire        start_ready,
    input  wire [1:0]  start_buffer,
    input  wire [3:0]  start_scale,
    input  wire [3:0]  start_band,
    input  wire [4:0]  start_chunk,
    input  wire [5:0]  start_ring_col,
    input  wire [9:0]  ring_limit,
    output reg  [9:0]  cols_ready,
    output wire        end_valid,
    output reg  [1:0]  end_status,
    // The port name is part of the unit interface
    /* verilator lint_off SYMRSVDWORD */
    input  wire        abort,
    /* verilator lint_on SYMRSVDWORD */
    output wire        busy,

    // SDRAM arbiter client port 1
    input  wire        cmd_rst,
    output wire        cmd_valid,
    input  wire        cmd_ready,
    output wire        cmd_write,
    output reg  [23:0] cmd_addr,
    output reg  [5:0]  cmd_len,
    input  wire        rdata_valid,
    input  wire [63:0] rdata,
    input  wire        rdata_error,
    input  wire        port_up,

    // Window cache ring
    output wire        cache_wr_valid,
    input  wire        cache_wr_ready,
    output wire [5:0]  cache_wr_col,
    output wire [5:0]  cache_wr_row,
    output wire [79:0] cache_wr_data
);

    /* verilator lint_off UNUSEDPARAM */
    /* verilator lint_off WIDTHTRUNC */
`include "geometry.vh"
    /* verilator lint_on WIDTHTRUNC */
    /* verilator lint_on UNUSEDPARAM */

    localparam [3:0] STATE_IDLE   = 4'd0;
    localparam [3:0] STATE_SETUP  = 4'd1;
    localparam [3:0] STATE_BOUNDS = 4'd2;
    localparam [3:0] STATE_CHUNK  = 4'd3;
    localparam [3:0] STATE_SIZE   = 4'd4;
    localparam [3:0] STATE_WAIT   = 4'd5;
    localparam [3:0] STATE_ROWS   = 4'd6;
    localparam [3:0] STATE_FLUSH  = 4'd7;
    localparam [3:0] STATE_FINISH = 4'd8;
    localparam [3:0] STATE_DRAIN  = 4'd9;

    // Row modes. The first row read only fills both row memories, and below the first band the
    // second row does not reach the ring either, because its smoothed row lies above the band.
    localparam [1:0] MODE_PRIME = 2'd0;
    localparam [1:0] MODE_SKIP  = 2'd1;
    localparam [1:0] MODE_EMIT  = 2'd2;
    localparam [1:0] MODE_FLUSH = 2'd3;

    reg  [3:0] state;
    reg        command_pending;
    reg        error_seen;
    reg        end_pulse;

    wire idle = state == STATE_IDLE;
    wire draining = state == STATE_DRAIN;
    wire start_fire = start_valid && start_ready;
    wire command_fire = cmd_valid && cmd_ready;
    wire arrival = rdata_valid && !idle;
    wire stop = !idle && !draining && (abort || (arrival && rdata_error));

    assign start_ready = idle && !rst;
    assign busy = !idle;
    assign end_valid = end_pulse && !rst;
    // The request is gated by its own copy of the reset, placed by the arbiter, so that the
    // reader's reset register does not reach the arbiter's grant logic across the die.
    assign cmd_valid = command_pending && !cmd_rst;
    assign cmd_write = 1'b0;

    // Band geometry
    reg  [1:0] band_buffer;
    reg  [3:0] band_scale;
    reg  [3:0] band_number;
    reg  [5:0] band_ring_col;
    reg  [8:0] band_width;
    reg  [4:0] first_chunk;
    reg  [8:0] first_col;
    reg  [8:0] read_width;
    reg  [7:0] band_height;
    reg  [7:0] first_row;
    reg  [7:0] last_row;
    reg        needs_flush;
    reg  [4:0] last_chunk;
    wire [7:0] band_top = {band_number, 4'b0000};
    wire [8:0] band_bottom = {1'b0, band_top} + 9'd47;

    // Chunk of up to 16 band columns, with one cell more on each side where the scale has it. From
    // the second chunk on, the two cells left of the chunk and the start of its first cell come
    // from the boundary store, so a row of 16 cells reads 20 words instead of 24.
    reg  [4:0] chunk;
    reg        chunk_restore;
    reg  [4:0] chunk_width;
    reg        chunk_right_pad;
    reg  [8:0] chunk_last_cell;
    reg  [8:0] chunk_word;
    reg  [5:0] chunk_len;
    reg  [4:0] chunk_tokens;
    reg  [5:0] chunk_ring_base;
    reg  [7:0] row;
    wire [8:0] chunk_col = {chunk, 4'b0000};
    wire [8:0] chunk_remaining = band_width - chunk_col;
    wire       chunk_left_pad = chunk == 5'd0;
    // The first chunk of a band's rest and a last chunk of one column, which has no cell of its
    // own to read, are read whole
    wire       chunk_restores = !chunk_left_pad && chunk != first_chunk && chunk_remaining != 9'd1;
    // Only the word index of the last byte is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] last_byte = {1'b0, chunk_last_cell, 3'b000} + {3'b000, chunk_last_cell, 1'b0} + 13'd9;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0] chunk_words = last_byte[8:3] - chunk_word[5:0] + 6'd1;
    wire [8:0] chunk_offset = chunk_col - first_col;
    wire       chunk_allowed = {1'b0, chunk_offset} + {5'd0, chunk_width} <= ring_limit;

    // Descriptor slots. Every word in the receive buffer belongs to a queued or the current
    // descriptor, so 17 rows of at most 24 words always fit its 512 words.
    reg  [9:0] in_flight;
    reg  [4:0] queue_write;
    reg  [4:0] queue_read;
    wire       queue_empty = queue_write == queue_read;
    wire       queue_full = queue_write == {~queue_read[4], queue_read[3:0]};
    wire       row_issue = state == STATE_ROWS && port_up && !command_pending && !queue_full;
    wire       flush_issue = state == STATE_FLUSH && !queue_full;
    wire       last_issue = (row_issue && row == last_row && !needs_flush) || flush_issue;

    wire [1:0] row_mode = (row == first_row) ? MODE_PRIME :
                          (band_number != 4'd0 && row == first_row + 8'd1) ? MODE_SKIP : MODE_EMIT;
    wire [5:0] row_ring = row[5:0] - band_top[5:0] - 6'd1;
    wire [5:0] flush_ring = last_row[5:0] - band_top[5:0];

    // Descriptor of one row of a chunk
    localparam DESCRIPTOR_BITS = 33;
    wire [DESCRIPTOR_BITS-1:0] descriptor_in = flush_issue ?
        {1'b0, 1'b1, flush_ring, chunk_ring_base, chunk_width, chunk_right_pad, chunk_left_pad, chunk_width,
         5'd0, MODE_FLUSH} :
        {chunk_restore, last_issue, row_ring, chunk_ring_base, chunk_width, chunk_right_pad, chunk_left_pad,
         chunk_tokens, chunk_len[4:0], row_mode};

    // Sequence the chunks and their rows
    wire pop;
    wire drained;
    reg  current_valid;

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            command_pending <= 1'b0;
            error_seen <= 1'b0;
            end_pulse <= 1'b0;
            end_status <= 2'd0;
        end else begin
            end_pulse <= 1'b0;
            if (command_fire) command_pending <= 1'b0;
            if (arrival && rdata_error) error_seen <= 1'b1;

            if (stop) begin
                command_pending <= 1'b0;
                state <= STATE_DRAIN;
            end else begin
                case (state)
                    STATE_IDLE: if (start_fire) begin
                        band_buffer <= start_buffer;
                        band_scale <= start_scale;
                        band_number <= start_band;
                        first_chunk <= start_chunk;
                        first_col <= {start_chunk, 4'd0};
                        band_ring_col <= start_ring_col;
                        error_seen <= 1'b0;
                        state <= STATE_SETUP;
                    end

                    STATE_SETUP: begin
                        band_width <= scale_cells_w(band_scale);
                        band_height <= scale_cells_h(band_scale);
                        state <= STATE_BOUNDS;
                    end

                    STATE_BOUNDS: begin
                        first_row <= (band_number == 4'd0) ? 8'd0 : band_top - 8'd1;
                        if (band_bottom >= {1'b0, band_height}) begin
                            last_row <= band_height - 8'd1;
                            needs_flush <= 1'b1;
                        end else begin
                            last_row <= band_bottom[7:0];
                            needs_flush <= 1'b0;
                        end
                        last_chunk <= band_width[8:4] - {4'd0, band_width[3:0] == 4'd0};
                        read_width <= band_width - first_col;
                        chunk <= first_chunk;
                        state <= STATE_CHUNK;
                    end

                    STATE_CHUNK: begin
                        chunk_width <= (chunk_remaining >= 9'd16) ? 5'd16 : chunk_remaining[4:0];
                        chunk_right_pad <= chunk_remaining <= 9'd16;
                        chunk_last_cell <= (chunk_remaining <= 9'd16) ? band_width - 9'd1 : chunk_col + 9'd16;
                        chunk_restore <= chunk_restores;
                        if (chunk_restores)
                            chunk_tokens <= (chunk_remaining <= 9'd16) ? chunk_remaining[4:0] - 5'd1 : 5'd16;
                        else if (chunk_remaining <= 9'd16)
                            chunk_tokens <= chunk_remaining[4:0] + {4'd0, !chunk_left_pad};
                        else
                            chunk_tokens <= chunk_left_pad ? 5'd17 : 5'd18;
                        if (chunk_left_pad)
                            chunk_word <= 9'd0;
                        else if (chunk_restores)
                            chunk_word <= chunk_col + {2'b00, chunk, 2'b00} + 9'd2;
                        else
                            chunk_word <= chunk_col + {2'b00, chunk, 2'b00} - 9'd2;
                        state <= STATE_SIZE;
                    end

                    STATE_SIZE: begin
                        chunk_len <= chunk_words + {5'd0, chunk_words[0]};
                        chunk_ring_base <= band_ring_col + {chunk[1:0], 4'b0000};
                        row <= first_row;
                        state <= STATE_WAIT;
                    end

                    STATE_WAIT: if (chunk_allowed) state <= STATE_ROWS;

                    STATE_ROWS: if (row_issue) begin
                        command_pending <= 1'b1;
                        cmd_addr <= {1'b0, band_buffer, band_scale, row, chunk_word};
                        cmd_len <= chunk_len;
                        row <= row + 8'd1;
                        if (row == last_row) begin
                            if (needs_flush)
                                state <= STATE_FLUSH;
                            else if (chunk == last_chunk)
                                state <= STATE_FINISH;
                            else begin
                                chunk <= chunk + 5'd1;
                                state <= STATE_CHUNK;
                            end
                        end
                    end

                    STATE_FLUSH: if (flush_issue) begin
                        if (chunk == last_chunk)
                            state <= STATE_FINISH;
                        else begin
                            chunk <= chunk + 5'd1;
                            state <= STATE_CHUNK;
                        end
                    end

                    // The last row of a chunk can end in a padding word that follows its last cell
                    STATE_FINISH: if (cols_ready == {1'b0, read_width} && !current_valid && queue_empty &&
                                      drained) begin
                        end_pulse <= 1'b1;
                        end_status <= 2'd0;
                        state <= STATE_IDLE;
                    end

                    STATE_DRAIN: if (drained) begin
                        end_pulse <= 1'b1;
                        end_status <= error_seen ? 2'd2 : 2'd1;
                        state <= STATE_IDLE;
                    end

                    default: state <= STATE_IDLE;
                endcase
            end
        end
    end

    // Count the words still owed by the arbiter
    always @(posedge clk) begin
        if (rst || start_fire)
            in_flight <= 10'd0;
        else
            in_flight <= in_flight + (command_fire ? {4'd0, cmd_len} : 10'd0) - {9'd0, arrival};
    end

    // Receive buffer, 512 words in two block RAMs
    reg  [63:0] buffer_memory [0:511];
    reg  [9:0]  buffer_write;
    reg  [9:0]  buffer_read;
    reg  [63:0] word;
    reg         word_valid;
    wire        buffer_empty = buffer_write == buffer_read;
    wire        fetch = !buffer_empty && (!word_valid || pop);

    always @(posedge clk) begin
        if (arrival) buffer_memory[buffer_write[8:0]] <= rdata;
        if (fetch) word <= buffer_memory[buffer_read[8:0]];
    end

    always @(posedge clk) begin
        if (rst) begin
            buffer_write <= 10'd0;
            buffer_read <= 10'd0;
            word_valid <= 1'b0;
        end else begin
            if (arrival) buffer_write <= buffer_write + 10'd1;
            if (fetch) buffer_read <= buffer_read + 10'd1;
            word_valid <= fetch || (word_valid && !pop);
        end
    end

    // Descriptor queue
    reg  [DESCRIPTOR_BITS-1:0] queue_memory [0:15];
    wire [DESCRIPTOR_BITS-1:0] queue_head = queue_memory[queue_read[3:0]];
    wire push = row_issue || flush_issue;

    always @(posedge clk) begin
        if (push) queue_memory[queue_write[3:0]] <= descriptor_in;
    end

    // Current descriptor of the unpacker
    reg        current_restore;
    reg        current_final;
    reg  [5:0] current_ring_row;
    reg  [5:0] current_ring_base;
    reg  [4:0] current_width;
    reg        current_right_pad;
    reg        current_left_pad;
    reg  [1:0] current_mode;
    reg  [4:0] tokens_remaining;
    reg  [4:0] words_remaining;
    reg        tokens_left;
    reg        last_token;
    reg        words_left;
    reg        last_word;
    reg        fresh;

    wire       head_restore = queue_head[32];
    wire       head_final = queue_head[31];
    wire [5:0] head_ring_row = queue_head[30:25];
    wire [5:0] head_ring_base = queue_head[24:19];
    wire [4:0] head_width = queue_head[18:14];
    wire       head_right_pad = queue_head[13];
    wire       head_left_pad = queue_head[12];
    wire [4:0] head_tokens = queue_head[11:7];
    wire [4:0] head_words = queue_head[6:2];
    wire [1:0] head_mode = queue_head[1:0];

    // Every cell spans exactly two consecutive words and a word is shorter than a cell, so each
    // word taken completes at most one cell. offset is the start of the next cell in the
    // previous word in units of two bytes, and 4 means that it starts in the next word.
    reg  [63:0] previous_word;
    reg  [2:0]  offset;

    reg         token_valid;
    reg  [79:0] token_data;
    reg         token_first;
    reg         token_last;
    reg  [1:0]  token_mode;
    reg         token_left_pad;
    reg         token_right_pad;
    reg  [4:0]  token_width;
    reg  [5:0]  token_ring_base;
    reg  [5:0]  token_ring_row;
    reg         token_final;
    reg         token_restore;
    reg         token_started;
    wire        token_ready;

    // Boundary store, read ahead for the descriptor at the head of the queue
    reg          restore_ready;
    reg          restore_in_use;
    reg  [215:0] restore_data;

    wire        token_free = !token_valid || token_ready;
    wire        current_real = current_mode != MODE_FLUSH;
    wire        take = current_valid && current_real && words_left && word_valid && token_free && !draining;
    wire        emit_word = take && !fresh && offset != 3'd4 && tokens_left;
    wire        emit_flush = current_valid && !current_real && tokens_left && token_free && !draining;
    wire        emit = emit_word || emit_flush;
    wire        current_done = (take && last_word) || (emit_flush && last_token);
    wire        load = (!current_valid || current_done) && !queue_empty && !draining &&
                       (!head_restore || restore_ready);
    wire [127:0] pair = {word, previous_word};
    wire [79:0] pair_cell = pair[{1'b0, offset[1:0], 4'b0000} +: 80];

    assign pop = take || (draining && word_valid);

    always @(posedge clk) begin
        if (rst || draining) begin
            queue_write <= 5'd0;
            queue_read <= 5'd0;
            current_valid <= 1'b0;
            token_valid <= 1'b0;
        end else begin
            if (push) queue_write <= queue_write + 5'd1;
            if (load) queue_read <= queue_read + 5'd1;
            if (current_done || load) current_valid <= load;
            if (token_free) token_valid <= emit;
        end
    end

    // Load a descriptor, or count down the current one
    always @(posedge clk) begin
        if (load) begin
            current_restore <= head_restore;
            current_final <= head_final;
            current_ring_row <= head_ring_row;
            current_ring_base <= head_ring_base;
            current_width <= head_width;
            current_right_pad <= head_right_pad;
            current_left_pad <= head_left_pad;
            current_mode <= head_mode;
            tokens_remaining <= head_tokens;
            words_remaining <= head_words;
            tokens_left <= head_tokens != 5'd0;
            last_token <= head_tokens == 5'd1;
            words_left <= head_words != 5'd0;
            last_word <= head_words == 5'd1;
            fresh <= 1'b1;
            token_started <= 1'b0;
        end else begin
            if (emit) begin
                tokens_remaining <= tokens_remaining - 5'd1;
                tokens_left <= !last_token;
                last_token <= tokens_remaining == 5'd2;
                token_started <= 1'b1;
            end
            if (take) begin
                words_remaining <= words_remaining - 5'd1;
                words_left <= !last_word;
                last_word <= words_remaining == 5'd2;
                fresh <= 1'b0;
            end
        end

        if (take) begin
            previous_word <= word;
            if (fresh)
                offset <= current_left_pad ? 3'd0 : 3'd3;
            else if (offset == 3'd4)
                offset <= 3'd0;
            else
                offset <= offset + 3'd1;
        end

        // Start a restored row inside its first cell, whose first six bytes were kept
        if (load && head_restore) begin
            previous_word <= {restore_data[207:160], 16'd0};
            offset <= 3'd1;
            fresh <= 1'b0;
        end

        if (emit) begin
            token_data <= pair_cell;
            token_first <= !token_started;
            token_last <= last_token;
            token_mode <= current_mode;
            token_left_pad <= current_left_pad;
            token_right_pad <= current_right_pad;
            token_width <= current_width;
            token_ring_base <= current_ring_base;
            token_ring_row <= current_ring_row;
            token_final <= current_final;
            token_restore <= current_restore && !token_started;
        end
    end

    // Keep the two last cells and the last word of every row of a chunk that has a chunk after it.
    // The cells are taken from the token registers a cycle after the last word, which keeps the
    // save off the path from the receive buffer through the cell multiplexer.
    localparam [2:0] STORE_PHASES = 3'd6;

    wire         save_start = take && last_word && current_real && !current_right_pad;
    reg  [79:0]  token_previous;
    reg  [79:0]  save_previous_cell;
    reg  [79:0]  save_last_cell;
    reg  [47:0]  save_word;
    reg  [5:0]   save_row;
    reg  [2:0]   save_phase;
    reg          save_capture;
    reg          save_busy;
    wire [215:0] save_data = {8'd0, save_word, save_last_cell, save_previous_cell};

    always @(posedge clk) begin
        if (emit) token_previous <= token_data;
        if (save_capture) begin
            save_previous_cell <= token_previous;
            save_last_cell <= token_data;
        end

        if (save_start) begin
            save_word <= word[63:16];
            save_row <= current_ring_row;
        end

        if (save_capture)
            save_phase <= 3'd0;
        else if (save_busy)
            save_phase <= save_phase + 3'd1;
    end

    always @(posedge clk) begin
        if (rst || draining) begin
            save_capture <= 1'b0;
            save_busy <= 1'b0;
        end else begin
            save_capture <= save_start;
            if (save_capture)
                save_busy <= 1'b1;
            else if (save_phase == STORE_PHASES - 3'd1)
                save_busy <= 1'b0;
        end
    end

    // Boundary store, one row of six 36-bit words for each ring row in one block RAM
    reg  [35:0] store_memory [0:511];
    reg  [35:0] store_word;
    reg  [2:0]  fetch_phase;
    reg         fetching;
    reg         fetch_arrival;
    reg         fetch_last;
    wire        fetch_start = !fetching && !fetch_arrival && !restore_ready && !restore_in_use && !queue_empty &&
                              head_restore && !draining;
    wire        restore_taken = token_valid && token_ready && token_restore;

    always @(posedge clk) begin
        if (save_busy) store_memory[{save_row, save_phase}] <= save_data[36 * save_phase +: 36];
        if (fetching) store_word <= store_memory[{head_ring_row, fetch_phase}];
        if (fetch_arrival) restore_data <= {store_word, restore_data[215:36]};
    end

    // Read the head's boundary cells ahead, and keep them until the smoother has taken the row's
    // first cell, which carries them
    always @(posedge clk) begin
        if (rst || draining) begin
            fetching <= 1'b0;
            fetch_arrival <= 1'b0;
            fetch_last <= 1'b0;
            restore_ready <= 1'b0;
            restore_in_use <= 1'b0;
        end else begin
            if (fetch_start) begin
                fetching <= 1'b1;
                fetch_phase <= 3'd0;
            end else if (fetching) begin
                fetch_phase <= fetch_phase + 3'd1;
                if (fetch_phase == STORE_PHASES - 3'd1) fetching <= 1'b0;
            end
            fetch_arrival <= fetching;
            fetch_last <= fetching && fetch_phase == STORE_PHASES - 3'd1;
            if (fetch_last) restore_ready <= 1'b1;

            if (load && head_restore) begin
                restore_ready <= 1'b0;
                restore_in_use <= 1'b1;
            end else if (restore_taken) begin
                restore_in_use <= 1'b0;
            end
        end
    end

    // Smoothing and ring writes
    wire smoother_empty;
    wire chunk_done;
    wire [4:0] chunk_done_width;

    band_smoother smoother (
        .clk(clk),
        .rst(rst),
        .discard(draining || stop),
        .token_valid(token_valid),
        .token_ready(token_ready),
        .token_data(token_data),
        .token_first(token_first),
        .token_last(token_last),
        .token_mode(token_mode),
        .token_left_pad(token_left_pad),
        .token_right_pad(token_right_pad),
        .token_width(token_width),
        .token_ring_base(token_ring_base),
        .token_ring_row(token_ring_row),
        .token_final(token_final),
        .token_restore(token_restore),
        .token_restore_cells(restore_data[159:0]),
        .cache_wr_valid(cache_wr_valid),
        .cache_wr_ready(cache_wr_ready),
        .cache_wr_col(cache_wr_col),
        .cache_wr_row(cache_wr_row),
        .cache_wr_data(cache_wr_data),
        .chunk_done(chunk_done),
        .chunk_done_width(chunk_done_width),
        .empty(smoother_empty)
    );

    assign drained = in_flight == 10'd0 && buffer_empty && !word_valid && smoother_empty && !command_pending;

    // Advance the ready columns after each chunk
    always @(posedge clk) begin
        if (rst || start_fire)
            cols_ready <= 10'd0;
        else if (chunk_done)
            cols_ready <= cols_ready + {5'd0, chunk_done_width};
    end

endmodule

`default_nettype wire
