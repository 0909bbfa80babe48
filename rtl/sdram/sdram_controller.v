// SDRAM pair controller
`default_nettype none

module sdram_controller #(
    parameter INIT_WAIT = 25024,
    parameter REFRESH_INTERVAL = 937,
    parameter T_RCD = 3,
    parameter T_RP = 3,
    parameter T_RAS = 6,
    parameter T_RC = 8,
    parameter T_WR = 2,
    parameter T_RFC = 8,
    parameter T_MRD = 2,
    parameter T_RRD = 2,
    parameter READ_TO_WRITE = 6,
    parameter CAS_LATENCY = 3,
    parameter READ_DELAY = 5,
    parameter RDATA_ADDR_BITS = 9,
    parameter WDATA_ADDR_BITS = 9
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     link_rst,

    input  wire                     cmd_valid,
    output reg                      cmd_ready,
    input  wire [29:0]              cmd_data,

    input  wire                     wdata_valid,
    output reg                      wdata_ready,
    input  wire [71:0]              wdata_data,
    input  wire [WDATA_ADDR_BITS:0] wdata_level,

    output reg                      rdata_valid,
    output reg  [63:0]              rdata_data,
    input  wire [RDATA_ADDR_BITS:0] rdata_level,

    output reg                      capture_strobe,
    input  wire                     capture_valid,
    input  wire [63:0]              capture_data,

    output reg                      sdram_cke,
    output reg                      sdram_cs_n,
    output reg                      sdram_ras_n,
    output reg                      sdram_cas_n,
    output reg                      sdram_we_n,
    output reg  [1:0]               sdram_ba,
    output reg  [12:0]              sdram_a,
    output reg  [7:0]               sdram_dqm,
    output reg  [63:0]              sdram_dq_out,
    output wire [63:0]              sdram_dq_oe,

    output reg                      init_done
);

    // Command codes {ras_n, cas_n, we_n}
    localparam [2:0] CODE_NOP       = 3'b111;
    localparam [2:0] CODE_ACTIVE    = 3'b011;
    localparam [2:0] CODE_READ      = 3'b101;
    localparam [2:0] CODE_WRITE     = 3'b100;
    localparam [2:0] CODE_PRECHARGE = 3'b010;
    localparam [2:0] CODE_REFRESH   = 3'b001;
    localparam [2:0] CODE_MODE      = 3'b000;

    // Burst length 2, sequential, CAS latency from the parameter, burst writes
    localparam [12:0] MODE_WORD = {6'b000000, CAS_LATENCY[2:0], 4'b0001};

    localparam RDATA_DEPTH = 1 << RDATA_ADDR_BITS;

    // Fault selection for the bus model checks, simulation only
`ifdef SDRAM_FAULTS
    integer fault;
    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
    end
    wire [3:0] t_rcd = (fault == 1) ? T_RCD[3:0] - 4'd1 : T_RCD[3:0];
    wire [3:0] t_rp  = (fault == 2 || fault == 4) ? T_RP[3:0] - 4'd1 : T_RP[3:0];
    // tRC is implied by tRAS and tRP at this clock, so its fault shortens both as well
    wire [3:0] t_ras = (fault == 3 || fault == 4) ? T_RAS[3:0] - 4'd2 : T_RAS[3:0];
    wire [3:0] t_rc  = (fault == 4) ? T_RC[3:0] - 4'd2 : T_RC[3:0];
    wire [3:0] t_wr  = (fault == 5) ? T_WR[3:0] - 4'd1 : T_WR[3:0];
    wire [3:0] t_rfc = (fault == 6) ? T_RFC[3:0] - 4'd1 : T_RFC[3:0];
    wire [3:0] t_mrd = T_MRD[3:0];
    wire [3:0] t_rrd = (fault == 13) ? T_RRD[3:0] - 4'd1 : T_RRD[3:0];
    wire [3:0] t_read_to_write = (fault == 14) ? READ_TO_WRITE[3:0] - 4'd2 : READ_TO_WRITE[3:0];
    wire [15:0] refresh_interval = (fault == 7) ? 16'd9000 : REFRESH_INTERVAL[15:0];
    wire [15:0] init_wait = (fault == 12) ? INIT_WAIT[15:0] - 16'd100 : INIT_WAIT[15:0];
    wire [12:0] mode_word = (fault == 9) ? {MODE_WORD[12:7], 3'd2, MODE_WORD[3:0]} : MODE_WORD;
    wire mrd_fault = (fault == 8);
    wire burst_fault = (fault == 10);
    wire dqm_fault = (fault == 11);
    wire drive_fault = (fault == 15);
    wire rrd_fault = (fault == 13);
`else
    wire [3:0] t_rcd = T_RCD[3:0];
    wire [3:0] t_rp  = T_RP[3:0];
    wire [3:0] t_ras = T_RAS[3:0];
    wire [3:0] t_rc  = T_RC[3:0];
    wire [3:0] t_wr  = T_WR[3:0];
    wire [3:0] t_rfc = T_RFC[3:0];
    wire [3:0] t_mrd = T_MRD[3:0];
    wire [3:0] t_rrd = T_RRD[3:0];
    wire [3:0] t_read_to_write = READ_TO_WRITE[3:0];
    wire [15:0] refresh_interval = REFRESH_INTERVAL[15:0];
    wire [15:0] init_wait = INIT_WAIT[15:0];
    wire [12:0] mode_word = MODE_WORD;
    wire mrd_fault = 1'b0;
    wire burst_fault = 1'b0;
    wire dqm_fault = 1'b0;
    wire drive_fault = 1'b0;
    wire rrd_fault = 1'b0;
`endif

    // Sequencer states
    localparam [3:0] S_POWER      = 4'd0;
    localparam [3:0] S_WAIT       = 4'd1;
    localparam [3:0] S_INIT_PRE   = 4'd2;
    localparam [3:0] S_INIT_REF1  = 4'd3;
    localparam [3:0] S_INIT_REF2  = 4'd4;
    localparam [3:0] S_INIT_MODE  = 4'd5;
    localparam [3:0] S_INIT_MRD   = 4'd6;
    localparam [3:0] S_RUN        = 4'd7;
    localparam [3:0] S_REF_PRE    = 4'd8;
    localparam [3:0] S_REF_CMD    = 4'd9;

    reg  [3:0]  state;
    reg  [15:0] wait_count;
    reg         wait_done;

    // Bank state, with a flag for each timer that has run out. The arrays are kept out of
    // memory inference, because yosys mapped them with a false combinational loop.
    reg  [3:0]  bank_open;
    (* mem2reg *) reg [12:0] bank_row [0:3];
    (* mem2reg *) reg [3:0]  rcd_count [0:3];
    (* mem2reg *) reg [3:0]  pre_count [0:3];
    (* mem2reg *) reg [3:0]  act_count [0:3];
    reg  [3:0]  pre_ok;
    reg  [3:0]  act_ok;
    reg  [3:0]  rrd_count;
    reg  [1:0]  bus_count;
    reg  [3:0]  turn_count;
    reg         rrd_ok;
    reg         bus_ok;
    reg         turn_ok;

    // Refresh timer
    reg  [15:0] refresh_count;
    reg         refresh_due;

    // Current command, with its bank state kept as flags
    reg         cur_valid;
    reg         cur_write;
    reg  [1:0]  cur_bank;
    reg  [12:0] cur_row;
    reg  [8:0]  cur_col;
    reg  [4:0]  cur_bursts;
    reg         cur_last;
    reg         cur_started;
    reg         cur_open;
    reg         cur_hit;
    reg         cur_rw_ok;
    reg         cur_pre_ok;
    reg         cur_act_ok;
    reg         write_ok;

    // Next command, taken from the FIFO whenever this register is empty, so the FIFO never
    // waits on a decision. Its flags are valid from its second cycle here, and nxt_known also
    // says that the controller runs with no refresh due.
    reg         nxt_valid;
    reg  [29:0] nxt_data;
    wire        nxt_write = nxt_data[29];
    wire [12:0] nxt_row = nxt_data[28:16];
    wire [1:0]  nxt_bank = nxt_data[15:14];
    wire [8:0]  nxt_col = nxt_data[13:5];
    wire [4:0]  nxt_bursts = nxt_data[4:0];
    reg         nxt_known;
    reg         nxt_open;
    reg         nxt_hit;
    reg  [3:0]  nxt_match;
    reg         nxt_pre_ok;
    reg         nxt_act_ok;

    // Write data slots for the two words of the next burst, fed through a spare register from
    // the FIFO. Each refills whenever it is empty, so the FIFO never waits on a decision either.
    // The spare register keeps the FIFO's valid, which carries the link reset, out of the burst
    // decision, and still lets a burst start while its second slot fills. The slots take the
    // link reset a cycle late from a local register, because the FIFO's valid is already low in
    // its first cycle.
    (* mem2reg *) reg slot_full [0:1];
    (* mem2reg *) reg [71:0] slot_data [0:1];
    reg         spare_full;
    reg  [71:0] spare_data;
    reg         link_rst_seen;
    wire        slot_fill = !link_rst_seen && spare_full && !(slot_full[0] && slot_full[1]);
    wire        spare_fill = !link_rst_seen && (!spare_full || slot_fill);
    wire        slots_ready = slot_full[0] && (slot_full[1] || spare_full);
    reg  [1:0]  slot_count;

    // Write burst second word and read tracking
    reg         write_second;
    reg  [4:0]  read_inflight;
    reg  [READ_DELAY+1:1] read_pipe;

    // Data checks, registered a cycle ahead. The read check leaves room for two more bursts,
    // because a READ is counted in flight only a cycle after it issues, and the write check
    // (in write_ok) counts out the word still to leave for the previous burst.
    reg read_room;

    wire [RDATA_ADDR_BITS+1:0] read_need = {1'b0, rdata_level} + {{(RDATA_ADDR_BITS-3){1'b0}}, read_inflight}
                                         + {{(RDATA_ADDR_BITS+1){1'b0}}, rdata_valid}
                                         + {{(RDATA_ADDR_BITS-1){1'b0}}, 3'd6};
    wire [WDATA_ADDR_BITS:0] cur_need = {{(WDATA_ADDR_BITS-5){1'b0}}, cur_bursts, write_second};
    wire [WDATA_ADDR_BITS:0] nxt_need = {{(WDATA_ADDR_BITS-5){1'b0}}, nxt_bursts, write_second};
    // The spare's word enters the sum as the carry in
    wire [WDATA_ADDR_BITS:0] write_words = wdata_level + {{(WDATA_ADDR_BITS-1){1'b0}}, slot_count}
                                         + {{WDATA_ADDR_BITS{1'b0}}, spare_full};
    wire cur_data_ready = write_words >= cur_need;
    wire nxt_data_ready = write_words >= nxt_need;

    // Choose one command a cycle from registered flags. The three commands of the current
    // command exclude each other. The next command prepares its bank only in a cycle that the
    // current one cannot use: none is current, or its row is open and the bus is busy. The tRRD
    // fault also uses the tRCD wait, where an ACTIVE can follow the current one at once.
    reg  run_state;

    // Waits of the sequencer, in clocks less one
    wire [15:0] rp_wait = {12'd0, t_rp} - 16'd1;
    wire [15:0] rfc_wait = {12'd0, t_rfc} - 16'd1;
    wire [15:0] mrd_wait = mrd_fault ? 16'd0 : {12'd0, t_mrd} - 16'd1;
    wire all_pre_ok = &(pre_ok | ~bank_open);
    wire all_act_ok = &act_ok;
    reg  same_bank;

    // The scheduler sees a link reset a cycle late. A read it issues in that cycle is dropped
    // with the others, and nothing else it does reaches the far side.
    wire running = run_state && !link_rst_seen;

    wire [3:0] cur_bank_bit = 4'b0001 << cur_bank;
    wire [3:0] nxt_bank_bit = 4'b0001 << nxt_bank;

    // Each command reads the timer flags of its own bank from registers that follow cur_bank and
    // nxt_bank, so no bank flag passes through a selector in the decision. A current command
    // implies a running scheduler, because the refresh waits for it and a link reset clears it,
    // and nxt_known already includes the link reset, so neither term repeats them.
    wire cur_burst_base = cur_valid && cur_hit && bus_ok && cur_rw_ok &&
                          (cur_write ? (write_ok && slots_ready) : read_room);
    wire cur_pre_base = cur_valid && cur_open && !cur_hit && cur_pre_ok;
    wire cur_act_base = cur_valid && !cur_open && rrd_ok && cur_act_ok;
    wire rcd_slot = rrd_fault && cur_hit && !cur_rw_ok;
    wire nxt_slot = !cur_valid || (!same_bank && cur_hit && (!bus_ok || rcd_slot));
    wire nxt_go = nxt_known && nxt_slot;
    wire nxt_pre_base = nxt_go && nxt_open && !nxt_hit && nxt_pre_ok;
    wire nxt_act_base = nxt_go && !nxt_open && rrd_ok && nxt_act_ok;

    wire [3:0] burst_at = {4{cur_burst_base}} & cur_bank_bit;
    wire [3:0] cur_pre_at = {4{cur_pre_base}} & cur_bank_bit;
    wire [3:0] cur_act_at = {4{cur_act_base}} & cur_bank_bit;
    wire [3:0] nxt_pre_at = {4{nxt_pre_base}} & nxt_bank_bit;
    wire [3:0] nxt_act_at = {4{nxt_act_base}} & nxt_bank_bit;

    wire burst_go = |burst_at;
    wire cur_pre_go = |cur_pre_at;
    wire cur_act_go = |cur_act_at;
    wire nxt_pre_go = |nxt_pre_at;
    wire nxt_act_go = |nxt_act_at;

    wire init_pre_go = state == S_INIT_PRE && wait_done;
    wire init_ref_go = (state == S_INIT_REF1 || state == S_INIT_REF2) && wait_done;
    wire mode_go = state == S_INIT_MODE && wait_done;
    wire ref_pre_go = state == S_REF_PRE && bank_open != 4'd0 && all_pre_ok;
    wire ref_go = state == S_REF_CMD && all_act_ok && wait_done;

    wire issue_read = burst_go && !cur_write;
    wire issue_write = burst_go && cur_write;
    wire issue_burst = burst_go;
    wire issue_act = cur_act_go || nxt_act_go;
    wire issue_pre_all = init_pre_go || ref_pre_go;
    wire issue_refresh = init_ref_go || ref_go;
    wire promote = running && nxt_valid && !refresh_due && (!cur_valid || (burst_go && cur_last));

    // The commands exclude each other, so their fields are merged without priority
    wire issue_pre = cur_pre_go || nxt_pre_go || issue_pre_all;
    wire issue_nop = !issue_burst && !issue_act && !issue_pre && !issue_refresh && !mode_go;
    wire [2:0] issue_code = ({3{issue_read}} & CODE_READ) | ({3{issue_write}} & CODE_WRITE) |
                            ({3{issue_act}} & CODE_ACTIVE) | ({3{issue_pre}} & CODE_PRECHARGE) |
                            ({3{issue_refresh}} & CODE_REFRESH) | ({3{mode_go}} & CODE_MODE) |
                            ({3{issue_nop}} & CODE_NOP);
    wire [1:0] issue_bank = mode_go ? 2'b00 : (nxt_pre_go || nxt_act_go) ? nxt_bank : cur_bank;
    wire [12:0] issue_addr = ({13{issue_burst}} & {4'd0, cur_col}) | ({13{cur_act_go}} & cur_row) |
                             ({13{nxt_act_go}} & nxt_row) | ({13{issue_pre_all}} & 13'h0400) |
                             ({13{mode_go}} & mode_word);

    // The FIFOs hold their valid low in a link reset, so the ready may see it a cycle late
    always @* cmd_ready = !nxt_valid && !link_rst_seen;

    // Effect of this cycle's command on each bank
    wire [3:0] act_at = cur_act_at | nxt_act_at;
    wire [3:0] pre_at = cur_pre_at | nxt_pre_at | {4{issue_pre_all}};
    wire [3:0] burst_pre = cur_write ? t_wr : 4'd1;

    // Flags of the next command for the next cycle
    wire same_row = cur_row == nxt_row;
    wire head_open_now = bank_open[nxt_bank];
    wire head_hit_now = head_open_now && |(nxt_match & nxt_bank_bit);
    wire head_act = nxt_act_go || (cur_act_go && same_bank);
    wire head_pre = nxt_pre_go || (cur_pre_go && same_bank) || issue_pre_all;
    wire head_open = head_act || (head_open_now && !head_pre);
    wire head_hit = head_act ? (nxt_act_go || same_row) : (head_hit_now && !head_pre);

    // Counter updates
    function [3:0] count_down;
        input [3:0] value;
        count_down = (value == 4'd0) ? 4'd0 : value - 4'd1;
    endfunction

    function [3:0] at_least;
        input [3:0] value;
        input [3:0] floor;
        at_least = (value < floor) ? floor : value;
    endfunction

    (* mem2reg *) reg [3:0] rcd_next [0:3];
    (* mem2reg *) reg [3:0] pre_next [0:3];
    (* mem2reg *) reg [3:0] act_next [0:3];
    (* mem2reg *) reg [3:0] act_base [0:3];
    (* mem2reg *) reg [3:0] act_after_pre [0:3];
    reg [3:0] rw_hold;
    reg [3:0] pre_hold;
    reg [3:0] act_hold;
    reg [3:0] act_after_pre_ok;
    reg [3:0] pre_ok_next;
    reg [3:0] act_ok_next;
    reg [3:0] rrd_next;
    reg [1:0] bus_next;
    reg [3:0] turn_next;

    // Banks of the current and next command in the next cycle
    wire [1:0] cmd_bank = cmd_data[15:14];
    wire [1:0] cur_bank_next = promote ? nxt_bank : cur_bank;
    wire [1:0] nxt_bank_next = cmd_ready ? cmd_bank : nxt_bank;

    // Timer flags of those banks for the next cycle. This cycle's command enters last, through
    // whether it hits the bank, so the bank selection does not wait for the decision.
    wire cur_on_cur = !promote || same_bank;
    wire nxt_on_cur = promote || same_bank;
    wire cur_on_nxt = cmd_ready ? cmd_bank == cur_bank : same_bank;
    wire nxt_on_nxt = !cmd_ready || cmd_bank == nxt_bank;

    wire cur_bank_act = (cur_act_go && cur_on_cur) || (nxt_act_go && nxt_on_cur);
    wire cur_bank_pre = issue_pre_all || (cur_pre_go && cur_on_cur) || (nxt_pre_go && nxt_on_cur);
    wire cur_bank_burst = burst_go && cur_on_cur;
    wire nxt_bank_act = (cur_act_go && cur_on_nxt) || (nxt_act_go && nxt_on_nxt);
    wire nxt_bank_pre = issue_pre_all || (cur_pre_go && cur_on_nxt) || (nxt_pre_go && nxt_on_nxt);
    wire nxt_bank_burst = burst_go && cur_on_nxt;

    wire cur_rw_hold = promote ? rw_hold[nxt_bank] : rw_hold[cur_bank];
    wire cur_pre_hold = promote ? pre_hold[nxt_bank] : pre_hold[cur_bank];
    wire cur_act_hold = promote ? act_hold[nxt_bank] : act_hold[cur_bank];
    wire cur_after_pre = promote ? act_after_pre_ok[nxt_bank] : act_after_pre_ok[cur_bank];
    wire nxt_pre_hold = cmd_ready ? pre_hold[cmd_bank] : pre_hold[nxt_bank];
    wire nxt_act_hold = cmd_ready ? act_hold[cmd_bank] : act_hold[nxt_bank];
    wire nxt_after_pre = cmd_ready ? act_after_pre_ok[cmd_bank] : act_after_pre_ok[nxt_bank];

    // A REFRESH or LOAD MODE REGISTER loads every bank's ACTIVE timer, and its state decode
    // enters last as well
    wire act_load = issue_refresh || (mode_go && !mrd_fault);
    wire act_load_ok = issue_refresh ? t_rfc <= 4'd1 : t_mrd <= 4'd1;

    wire cur_rw_ok_next = cur_bank_act ? t_rcd <= 4'd1 : cur_rw_hold;
    wire cur_pre_ok_next = cur_bank_act ? t_ras <= 4'd1 : !cur_bank_burst && cur_pre_hold;
    wire cur_act_ok_next = cur_bank_act ? t_rc <= 4'd1 : cur_bank_pre ? cur_after_pre :
                           act_load ? act_load_ok : cur_act_hold;
    wire nxt_pre_ok_next = nxt_bank_act ? t_ras <= 4'd1 : !nxt_bank_burst && nxt_pre_hold;
    wire nxt_act_ok_next = nxt_bank_act ? t_rc <= 4'd1 : nxt_bank_pre ? nxt_after_pre :
                           act_load ? act_load_ok : nxt_act_hold;

    // Write conditions of the next cycle, joined into write_ok
    wire turn_ok_next = issue_read ? t_read_to_write <= 4'd1 : turn_count <= 4'd1;
    wire started_next = !link_rst && !promote && (cur_started || issue_burst);
    wire write_ready_next = !issue_write && (promote ? nxt_data_ready : cur_data_ready);

    integer b;
    integer n;

    // Values that depend only on registers are prepared first, and the command of this
    // cycle picks among them last
    always @* begin
        for (n = 0; n < 4; n = n + 1) begin
            rcd_next[n] = act_at[n] ? t_rcd - 4'd1 : count_down(rcd_count[n]);
            rw_hold[n] = rcd_count[n] <= 4'd1;
            pre_hold[n] = pre_count[n] <= 4'd1;

            if (act_at[n])
                pre_next[n] = t_ras - 4'd1;
            else if (burst_at[n])
                pre_next[n] = at_least(count_down(pre_count[n]), burst_pre);
            else
                pre_next[n] = count_down(pre_count[n]);
            if (act_at[n])
                pre_ok_next[n] = t_ras <= 4'd1;
            else if (burst_at[n])
                pre_ok_next[n] = 1'b0;
            else
                pre_ok_next[n] = pre_hold[n];

            if (issue_refresh)
                act_base[n] = t_rfc - 4'd1;
            else if (mode_go && !mrd_fault)
                act_base[n] = t_mrd - 4'd1;
            else
                act_base[n] = count_down(act_count[n]);
            act_after_pre[n] = at_least(count_down(act_count[n]), t_rp - 4'd1);
            act_hold[n] = act_count[n] <= 4'd1;
            act_after_pre_ok[n] = act_after_pre[n] == 4'd0;
            if (act_at[n]) begin
                act_next[n] = t_rc - 4'd1;
                act_ok_next[n] = t_rc <= 4'd1;
            end else if (pre_at[n]) begin
                act_next[n] = act_after_pre[n];
                act_ok_next[n] = act_after_pre_ok[n];
            end else begin
                act_next[n] = act_base[n];
                act_ok_next[n] = act_base[n] == 4'd0;
            end
        end
        rrd_next = issue_act ? t_rrd - 4'd1 : count_down(rrd_count);
        bus_next = issue_burst ? (burst_fault ? 2'd0 : 2'd1) : (bus_count == 2'd0 ? 2'd0 : bus_count - 2'd1);
        turn_next = issue_read ? t_read_to_write - 4'd1 : count_down(turn_count);
    end

    // Sequencer and bank bookkeeping
    always @(posedge clk) begin
        if (rst) begin
            state <= S_POWER;
            wait_count <= 16'd0;
            wait_done <= 1'b1;
            bank_open <= 4'd0;
            rrd_count <= 4'd0;
            bus_count <= 2'd0;
            turn_count <= 4'd0;
            run_state <= 1'b0;
            rrd_ok <= 1'b1;
            bus_ok <= 1'b1;
            turn_ok <= 1'b1;
            cur_rw_ok <= 1'b1;
            cur_pre_ok <= 1'b1;
            cur_act_ok <= 1'b1;
            nxt_pre_ok <= 1'b1;
            nxt_act_ok <= 1'b1;
            write_ok <= 1'b0;
            pre_ok <= 4'hf;
            act_ok <= 4'hf;
            refresh_count <= 16'd0;
            refresh_due <= 1'b0;
            cur_valid <= 1'b0;
            cur_started <= 1'b0;
            nxt_valid <= 1'b0;
            nxt_known <= 1'b0;
            init_done <= 1'b0;
            for (b = 0; b < 4; b = b + 1) begin
                rcd_count[b] <= 4'd0;
                pre_count[b] <= 4'd0;
                act_count[b] <= 4'd0;
            end
        end else begin
            // Timers and their flags
            for (b = 0; b < 4; b = b + 1) begin
                rcd_count[b] <= rcd_next[b];
                pre_count[b] <= pre_next[b];
                act_count[b] <= act_next[b];
                pre_ok[b] <= pre_ok_next[b];
                act_ok[b] <= act_ok_next[b];
            end
            rrd_count <= rrd_next;
            bus_count <= bus_next;
            turn_count <= turn_next;
            rrd_ok <= issue_act ? t_rrd <= 4'd1 : rrd_count <= 4'd1;
            bus_ok <= issue_burst ? burst_fault : bus_count <= 2'd1;
            turn_ok <= turn_ok_next;
            cur_rw_ok <= cur_rw_ok_next;
            cur_pre_ok <= cur_pre_ok_next;
            cur_act_ok <= cur_act_ok_next;
            nxt_pre_ok <= nxt_pre_ok_next;
            nxt_act_ok <= nxt_act_ok_next;
            write_ok <= turn_ok_next && (started_next || write_ready_next);
            if (!wait_done) begin
                wait_count <= wait_count - 16'd1;
                wait_done <= wait_count == 16'd1;
            end

            // Open rows
            for (b = 0; b < 4; b = b + 1) begin
                if (act_at[b]) begin
                    bank_open[b] <= 1'b1;
                    bank_row[b] <= cur_act_go ? cur_row : nxt_row;
                end else if (pre_at[b]) begin
                    bank_open[b] <= 1'b0;
                end
            end

            // Refresh timer, counted from the end of initialization
            if (init_done) begin
                if (refresh_count == 16'd0) begin
                    refresh_count <= refresh_interval - 16'd1;
                    refresh_due <= 1'b1;
                end else begin
                    refresh_count <= refresh_count - 16'd1;
                end
            end

            // Sequencer
            case (state)
                S_POWER: begin
                    state <= S_WAIT;
                    wait_count <= init_wait;
                    wait_done <= init_wait == 16'd0;
                end
                S_WAIT: begin
                    if (wait_done)
                        state <= S_INIT_PRE;
                end
                S_INIT_PRE: begin
                    if (init_pre_go) begin
                        state <= S_INIT_REF1;
                        wait_count <= rp_wait;
                        wait_done <= rp_wait == 16'd0;
                    end
                end
                // The tMRD fault loads the mode register between the two refreshes and
                // refreshes on the next clock
                S_INIT_REF1: begin
                    if (init_ref_go) begin
                        state <= mrd_fault ? S_INIT_MODE : S_INIT_REF2;
                        wait_count <= rfc_wait;
                        wait_done <= rfc_wait == 16'd0;
                    end
                end
                S_INIT_REF2: begin
                    if (init_ref_go) begin
                        state <= mrd_fault ? S_INIT_MRD : S_INIT_MODE;
                        wait_count <= rfc_wait;
                        wait_done <= rfc_wait == 16'd0;
                    end
                end
                S_INIT_MODE: begin
                    if (mode_go) begin
                        state <= mrd_fault ? S_INIT_REF2 : S_INIT_MRD;
                        wait_count <= mrd_wait;
                        wait_done <= mrd_wait == 16'd0;
                    end
                end
                S_INIT_MRD: begin
                    if (wait_done) begin
                        state <= S_RUN;
                        run_state <= 1'b1;
                        init_done <= 1'b1;
                        refresh_count <= refresh_interval - 16'd1;
                    end
                end
                S_RUN: begin
                    if (refresh_due && !cur_valid) begin
                        state <= S_REF_PRE;
                        run_state <= 1'b0;
                    end
                end
                S_REF_PRE: begin
                    if (bank_open == 4'd0 || ref_pre_go)
                        state <= S_REF_CMD;
                end
                default: begin
                    if (ref_go) begin
                        state <= S_RUN;
                        run_state <= 1'b1;
                        refresh_due <= 1'b0;
                        wait_count <= rfc_wait;
                        wait_done <= rfc_wait == 16'd0;
                    end
                end
            endcase

            // Current and next command
            nxt_known <= running && !link_rst && nxt_valid && !promote && !refresh_due &&
                         !(init_done && refresh_count == 16'd0);
            nxt_open <= head_open;
            nxt_hit <= head_hit;
            if (link_rst)
                nxt_valid <= 1'b0;
            else if (cmd_valid && cmd_ready)
                nxt_valid <= 1'b1;
            else if (promote)
                nxt_valid <= 1'b0;
            if (cmd_ready)
                nxt_data <= cmd_data;
            same_bank <= cur_bank_next == nxt_bank_next;

            // Which open rows match the next command, compared once as it arrives
            for (b = 0; b < 4; b = b + 1) begin
                if (cmd_ready)
                    nxt_match[b] <= act_at[b] ? (cur_act_go ? cmd_data[28:16] == cur_row
                                                            : cmd_data[28:16] == nxt_row)
                                              : bank_row[b] == cmd_data[28:16];
                else if (act_at[b])
                    nxt_match[b] <= !cur_act_go || same_row;
            end

            // Load the fields on a promotion even in a link reset, which clears only the
            // valid flag, so that the bank flags follow cur_bank in every cycle
            if (promote) begin
                cur_write <= nxt_write;
                cur_bank <= nxt_bank;
            end

            if (link_rst) begin
                cur_valid <= 1'b0;
                cur_started <= 1'b0;
            end else if (promote) begin
                cur_valid <= 1'b1;
                cur_row <= nxt_row;
                cur_col <= nxt_col;
                cur_bursts <= nxt_bursts;
                cur_last <= nxt_bursts == 5'd1;
                cur_started <= 1'b0;
                cur_open <= head_open;
                cur_hit <= head_hit;
            end else begin
                cur_open <= cur_act_go || (cur_open && !cur_pre_go && !issue_pre_all);
                cur_hit <= cur_act_go || (cur_hit && !cur_pre_go && !issue_pre_all);
                if (issue_burst) begin
                    cur_col <= cur_col + 9'd2;
                    cur_bursts <= cur_bursts - 5'd1;
                    cur_last <= cur_bursts == 5'd2;
                    cur_started <= 1'b1;
                    if (cur_last)
                        cur_valid <= 1'b0;
                end
            end
        end
    end

    // Write data: the first word goes out with the command, the second a cycle later
    reg dq_drive;

    assign sdram_dq_oe = {64{dq_drive}};

    always @* wdata_ready = spare_fill;

    // Fill the slots and the spare register. The spare's data register loads whenever it may
    // fill, word or not, and slot_count counts the slots alone, so that only the spare's flag
    // waits on the FIFO's valid.
    wire first_next = (slot_fill && !slot_full[0]) || (slot_full[0] && !issue_write);
    wire second_next = (slot_fill && slot_full[0]) || (slot_full[1] && !write_second);
    wire spare_next = spare_fill ? wdata_valid : spare_full;

    always @(posedge clk) begin
        if (rst || link_rst_seen) begin
            slot_full[0] <= 1'b0;
            slot_full[1] <= 1'b0;
            spare_full <= 1'b0;
            slot_count <= 2'd0;
        end else begin
            slot_full[0] <= first_next;
            slot_full[1] <= second_next;
            spare_full <= spare_next;
            slot_count <= {1'b0, first_next} + {1'b0, second_next};
        end
        if (slot_fill) begin
            if (!slot_full[0])
                slot_data[0] <= spare_data;
            else
                slot_data[1] <= spare_data;
        end
        if (spare_fill)
            spare_data <= wdata_data;
    end

    // Output registers
    always @(posedge clk) begin
        if (rst) begin
            sdram_cke <= 1'b0;
            sdram_cs_n <= 1'b1;
            sdram_ras_n <= 1'b1;
            sdram_cas_n <= 1'b1;
            sdram_we_n <= 1'b1;
            sdram_ba <= 2'd0;
            sdram_a <= 13'd0;
            sdram_dqm <= 8'hff;
            dq_drive <= 1'b0;
            write_second <= 1'b0;
        end else begin
            sdram_cke <= state != S_POWER;
            sdram_cs_n <= issue_code == CODE_NOP;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= issue_code;
            sdram_ba <= issue_bank;
            sdram_a <= issue_addr;
            write_second <= issue_write;

            // Load write data. DQ is loaded every cycle, because it only matters while it is
            // driven.
            sdram_dq_out <= write_second ? slot_data[1][63:0] : slot_data[0][63:0];

            // Drive DQ and DQM from the state of the current command, never from the burst
            // decision, because these registers sit by the pad stage of their pins. DQ is driven
            // whenever a write is current and the read turnaround has passed, which is as early
            // as a WRITE could issue. DQM carries the first slot's mask except two clocks before
            // read data, where it must be low, and masks a second word lost to a link reset. The
            // devices ignore it on every other edge.
            dq_drive <= write_second ? !drive_fault : cur_valid && cur_write && turn_ok;
            if (write_second)
                sdram_dqm <= link_rst ? 8'hff : ~slot_data[1][71:64];
            else if (read_pipe[1] || read_pipe[2])
                sdram_dqm <= {8{dqm_fault && read_pipe[1]}};
            else
                sdram_dqm <= ~slot_data[0][71:64];
        end
    end

    // Read strobe for the capture clock, high for the two words of each burst
    always @(posedge clk) begin
        if (rst) begin
            read_pipe <= {READ_DELAY+1{1'b0}};
            capture_strobe <= 1'b0;
        end else begin
            read_pipe <= {read_pipe[READ_DELAY:1], issue_read};
            capture_strobe <= read_pipe[READ_DELAY] || read_pipe[READ_DELAY+1];
        end
    end

    reg discard;

    always @(posedge clk) begin
        if (rst)
            read_room <= 1'b0;
        else
            read_room <= read_need <= RDATA_DEPTH && !link_rst && !discard;
    end

    always @(posedge clk)
        link_rst_seen <= link_rst;

    // Read return. After a link reset every read word still in flight is dropped, and no read
    // is issued until they have all arrived. A READ is counted from the first stage of the strobe
    // pipe, because the counter sits by the capture logic, away from the command decision.

    wire [4:0] inflight_less = read_inflight - 5'd1;
    wire [4:0] inflight_more = read_inflight + 5'd1;
    wire [4:0] inflight_more2 = read_inflight + 5'd2;

    always @(posedge clk) begin
        if (rst) begin
            read_inflight <= 5'd0;
            discard <= 1'b0;
            rdata_valid <= 1'b0;
        end else begin
            if (read_pipe[1])
                read_inflight <= capture_valid ? inflight_more : inflight_more2;
            else if (capture_valid)
                read_inflight <= inflight_less;
            discard <= link_rst || (discard && read_inflight != 5'd0);
            rdata_valid <= capture_valid && !discard && !link_rst;
            rdata_data <= capture_data;
        end
    end

endmodule

`default_nettype wire
