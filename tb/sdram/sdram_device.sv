// Bus model of one 512 Mbit x32 SDR SDRAM

module sdram_device #(
    parameter int DEVICE = 0,
    parameter longint CLOCK_PERIOD_PS = 8000,
    parameter longint T_RCD_PS = 18000,
    parameter longint T_RP_PS = 18000,
    parameter longint T_RAS_PS = 42000,
    parameter longint T_RC_PS = 60000,
    parameter longint T_RFC_PS = 60000,
    parameter longint T_RRD_PS = 12000,
    parameter longint T_WR_CK = 2,
    parameter longint T_MRD_CK = 2,
    parameter longint T_REFI_PS = 7812500,
    parameter longint REFRESH_POSTPONE = 8,
    parameter longint POWER_UP_PS = 200000000,
    parameter longint CL2_MIN_PERIOD_PS = 10000,
    parameter longint T_AC_PS = 5400,
    parameter longint T_OH_PS = 2700,
    parameter longint T_LZ_PS = 1000,
    parameter longint T_HZ_PS = 5400,
    parameter longint FORWARD_DELAY_PS = 3250
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_in,
    input  logic [31:0] dq_in_enable,
    input  int          view_age_ps,
    output logic [31:0] dq_out,
    output logic        dq_out_enable
);

    // Figures in clocks
    localparam longint RCD = (T_RCD_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam longint RP = (T_RP_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam longint RAS = (T_RAS_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam longint RC = (T_RC_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam longint RFC = (T_RFC_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam longint RRD = (T_RRD_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam longint POWER_UP = (POWER_UP_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam longint NEVER = -1000000;

    // Storage, keyed by {bank, row, column}
    bit [31:0] store [bit [23:0]];

    // Device state
    longint cycle = 0;
    bit     powered = 0;
    longint power_start = 0;
    bit     precharged = 0;
    int     init_refreshes = 0;
    bit     mode_set = 0;
    longint cas_latency = 3;
    longint burst_length = 2;
    bit     single_write = 0;
    longint last_mode = NEVER;
    longint last_refresh = NEVER;
    longint last_activate_any = NEVER;
    longint operation_start = 0;
    longint refreshes = 0;
    longint burst_end = NEVER;

    bit        bank_active [4];
    bit [12:0] bank_row [4];
    longint    bank_activate [4];
    longint    bank_precharge [4];
    longint    bank_write_end [4];
    longint    bank_read [4];

    // Data transfer schedule, indexed by cycle modulo 16
    bit        out_valid [16];
    bit [31:0] out_data [16];
    bit        in_valid [16];
    bit [23:0] in_address [16];
    bit [3:0]  dqm_history [4];

    // Data edges, for the efficiency figure
    longint data_cycles = 0;

    // Output words of the last edge, the next edge and the edge before the last
    bit        near_valid;
    bit [31:0] near_data;
    bit        far_valid;
    bit [31:0] far_data;
    bit        old_valid;
    bit [31:0] old_data;

    function automatic string name();
        return $sformatf("sdram_model dev%0d cycle %0d", DEVICE, cycle);
    endfunction

    // Stop at the first violation unless +sdram_max_errors=N asks for more
    int errors = 0;
    int max_errors = 1;

    initial begin
        if (!$value$plusargs("sdram_max_errors=%d", max_errors))
            max_errors = 1;
    end

    int rule_count [string];

    function automatic void violation(string rule, string text);
        if (!rule_count.exists(rule))
            rule_count[rule] = 0;
        rule_count[rule]++;
        if (rule_count[rule] <= 5)
            $display("ERROR %s: %s violated: %s", name(), rule, text);
        errors++;
        if (errors >= max_errors)
            $fatal(1, "SDRAM bus model stopped on a %s violation", rule);
    endfunction

    function automatic bit undriven(logic [3:0] mask);
        for (int i = 0; i < 4; i++)
            if (!mask[i] && dq_in_enable[8*i +: 8] != 8'hff)
                return 1;
        return 0;
    endfunction

    function automatic void need(string rule, longint since, longint minimum, string what);
        if (cycle - since < minimum)
            violation(rule, $sformatf("%s %0d clocks after the earlier command, minimum %0d",
                                      what, cycle - since, minimum));
    endfunction

    function automatic bit [31:0] read_word(bit [23:0] address);
        if (store.exists(address))
            return store[address];
        return 32'hdead0000 | {8'h00, address[23:0]} ^ 32'h00a50000;
    endfunction

    function automatic void write_word(bit [23:0] address, bit [31:0] data, bit [3:0] mask);
        bit [31:0] old = read_word(address);
        for (int i = 0; i < 4; i++)
            if (!mask[i])
                old[8*i +: 8] = data[8*i +: 8];
        store[address] = old;
    endfunction

    function automatic bit any_active();
        return bank_active[0] || bank_active[1] || bank_active[2] || bank_active[3];
    endfunction

    function automatic void restart_power_up();
        if (powered)
            $display("INFO %s: CKE low, contents dropped, power-up sequence restarts", name());
        powered = 0;
        precharged = 0;
        init_refreshes = 0;
        mode_set = 0;
        store.delete();
        for (int b = 0; b < 4; b++) begin
            bank_active[b] = 0;
            bank_activate[b] = NEVER;
            bank_precharge[b] = NEVER;
            bank_write_end[b] = NEVER;
            bank_read[b] = NEVER;
        end
        for (int i = 0; i < 16; i++) begin
            out_valid[i] = 0;
            in_valid[i] = 0;
        end
        near_valid = 0;
        far_valid = 0;
        old_valid = 0;
        last_mode = NEVER;
        last_refresh = NEVER;
        last_activate_any = NEVER;
        burst_end = NEVER;
    endfunction

    function automatic void check_precharge(int b);
        if (!bank_active[b])
            return;
        need("tRAS", bank_activate[b], RAS, $sformatf("PRECHARGE of bank %0d", b));
        need("tWR", bank_write_end[b], T_WR_CK, $sformatf("PRECHARGE of bank %0d after write data", b));
        if (cycle - bank_read[b] < burst_length)
            violation("burst", $sformatf("PRECHARGE of bank %0d cuts a read burst short", b));
    endfunction

    function automatic void check_idle(string what);
        if (any_active())
            violation("bank state", $sformatf("%s with a bank open", what));
        for (int b = 0; b < 4; b++) begin
            need("tRP", bank_precharge[b], RP, $sformatf("%s after PRECHARGE of bank %0d", what, b));
            need("tRC", bank_activate[b], RC, $sformatf("%s after ACTIVE of bank %0d", what, b));
        end
    endfunction

    function automatic void check_ready(string what);
        if (!mode_set || init_refreshes < 2)
            violation("initialization", $sformatf("%s before precharge, two refreshes and mode register", what));
    endfunction

    function automatic void decode_mode(bit [12:0] value);
        bit [2:0] length_code = value[2:0];
        bit [2:0] latency_code = value[6:4];
        if (value[3])
            violation("burst", "interleaved burst type is not used by this model");
        if (value[8:7] != 2'b00 || value[12:10] != 3'b000)
            violation("mode register", $sformatf("reserved operating mode %h", value));
        case (latency_code)
            2: cas_latency = 2;
            3: cas_latency = 3;
            default: violation("CAS latency", $sformatf("reserved CAS latency code %0d", latency_code));
        endcase
        if (cas_latency == 2 && CLOCK_PERIOD_PS < CL2_MIN_PERIOD_PS)
            violation("CAS latency", $sformatf("CAS latency 2 needs a clock period of %0d ps or more, clock is %0d ps",
                                               CL2_MIN_PERIOD_PS, CLOCK_PERIOD_PS));
        case (length_code)
            0: burst_length = 1;
            1: burst_length = 2;
            2: burst_length = 4;
            3: burst_length = 8;
            default: violation("burst", $sformatf("burst length code %0d is not supported", length_code));
        endcase
        single_write = value[9];
    endfunction

    // Sample the bus on the rising edge
    always @(posedge clk) begin
        bit [2:0] code;
        int slot;
        int b;
        bit [23:0] address;

        // The controller may drive DQ only where the device does not, checked on both edges
        if (dq_in_enable != 32'd0 && (near_valid || (far_valid && T_HZ_PS > CLOCK_PERIOD_PS)))
            violation("DQ contention", "the controller drives DQ while the device drives read data");

        cycle++;
        slot = int'(cycle % 16);
        dqm_history[int'(cycle % 4)] = dqm;

        // Write data of this edge
        if (powered && in_valid[slot]) begin
            data_cycles++;
            if (undriven(dqm))
                violation("DQ write data", "write data edge with DQ not driven by the controller");
            write_word(in_address[slot], dq_in, dqm);
        end
        in_valid[slot] = 0;

        // Read data of this edge, masked by DQM two edges before
        if (out_valid[slot]) begin
            data_cycles++;
            if (dqm_history[int'((cycle - 2) % 4)] != 4'h0)
                violation("DQM", "DQM high two clocks before a read data edge");
        end

        if (!cke) begin
            restart_power_up();
        end else begin
            if (!powered) begin
                powered = 1;
                power_start = cycle;
            end

            code = {ras_n, cas_n, we_n};
            if (!cs_n && code != 3'b111) begin
                // Any command
                if (cycle - power_start < POWER_UP)
                    violation("power-up", $sformatf("command %b %0d clocks after CKE rose, minimum %0d",
                                                    code, cycle - power_start, POWER_UP));
                need("tMRD", last_mode, T_MRD_CK, "command after LOAD MODE REGISTER");
                need("tRFC", last_refresh, RFC, "command after AUTO REFRESH");
                b = int'(ba);

                case (code)
                    3'b011: begin
                        check_ready("ACTIVE");
                        if (bank_active[b])
                            violation("bank state", $sformatf("ACTIVE to open bank %0d", b));
                        need("tRP", bank_precharge[b], RP, $sformatf("ACTIVE of bank %0d after PRECHARGE", b));
                        need("tRC", bank_activate[b], RC, $sformatf("ACTIVE of bank %0d after ACTIVE", b));
                        need("tRRD", last_activate_any, RRD, $sformatf("ACTIVE of bank %0d after ACTIVE of another bank", b));
                        bank_active[b] = 1;
                        bank_row[b] = a;
                        bank_activate[b] = cycle;
                        last_activate_any = cycle;
                    end

                    3'b101, 3'b100: begin
                        check_ready(code[0] ? "READ" : "WRITE");
                        if (!bank_active[b])
                            violation("bank state", $sformatf("READ or WRITE to closed bank %0d", b));
                        need("tRCD", bank_activate[b], RCD, $sformatf("READ or WRITE of bank %0d after ACTIVE", b));
                        if (a[10])
                            violation("burst", "auto precharge is not used by this model");
                        if (cycle < burst_end)
                            violation("burst", "READ or WRITE cuts the previous burst short");
                        burst_end = cycle + burst_length;
                        for (int i = 0; i < int'(burst_length); i++) begin
                            bit [8:0] column;
                            column = (a[8:0] & ~9'(burst_length - 1)) |
                                     ((a[8:0] + 9'(i)) & 9'(burst_length - 1));
                            address = {ba, bank_row[b], column};
                            if (code[0]) begin
                                out_valid[int'((cycle + cas_latency + longint'(i)) % 16)] = 1;
                                out_data[int'((cycle + cas_latency + longint'(i)) % 16)] = read_word(address);
                            end else if (i == 0) begin
                                data_cycles++;
                                if (undriven(dqm))
                                    violation("DQ write data", "write data edge with DQ not driven by the controller");
                                write_word(address, dq_in, dqm);
                            end else if (!single_write) begin
                                in_valid[int'((cycle + longint'(i)) % 16)] = 1;
                                in_address[int'((cycle + longint'(i)) % 16)] = address;
                            end
                        end
                        if (code[0])
                            bank_read[b] = cycle;
                        else
                            bank_write_end[b] = cycle + (single_write ? 0 : burst_length - 1);
                    end

                    3'b010: begin
                        if (a[10]) begin
                            for (int i = 0; i < 4; i++)
                                check_precharge(i);
                            for (int i = 0; i < 4; i++) begin
                                if (bank_active[i] || !precharged)
                                    bank_precharge[i] = cycle;
                                bank_active[i] = 0;
                            end
                            precharged = 1;
                        end else begin
                            check_precharge(b);
                            if (bank_active[b])
                                bank_precharge[b] = cycle;
                            bank_active[b] = 0;
                        end
                    end

                    3'b001: begin
                        if (!precharged)
                            violation("initialization", "AUTO REFRESH before the first PRECHARGE ALL");
                        check_idle("AUTO REFRESH");
                        need("tRFC", last_refresh, RFC, "AUTO REFRESH after AUTO REFRESH");
                        last_refresh = cycle;
                        if (mode_set && init_refreshes >= 2) begin
                            refreshes++;
                        end else begin
                            init_refreshes++;
                            if (mode_set && init_refreshes == 2) begin
                                operation_start = cycle;
                                refreshes = 0;
                            end
                        end
                    end

                    3'b000: begin
                        if (!precharged)
                            violation("initialization", "LOAD MODE REGISTER before the first PRECHARGE ALL");
                        check_idle("LOAD MODE REGISTER");
                        if (ba !== 2'b00)
                            violation("command", "LOAD MODE REGISTER with BA not 0");
                        decode_mode(a);
                        last_mode = cycle;
                        if (!mode_set)
                            $display("INFO %s: mode register CL %0d BL %0d", name(), cas_latency, burst_length);
                        mode_set = 1;
                        if (init_refreshes >= 2) begin
                            operation_start = cycle;
                            refreshes = 0;
                        end
                    end

                    default: violation("command", $sformatf("unsupported command %b", code));
                endcase
            end

            // Refresh debt, counted from the end of initialization
            if (mode_set && init_refreshes >= 2) begin
                longint owed;
                owed = ((cycle - operation_start) * CLOCK_PERIOD_PS) / T_REFI_PS - refreshes;
                if (owed > REFRESH_POSTPONE)
                    violation("refresh interval", $sformatf("%0d refreshes owed, at most %0d may be postponed",
                                                            owed, REFRESH_POSTPONE));
            end
        end

        // Words for this edge and the next
        old_valid = far_valid;
        old_data = far_data;
        far_valid = out_valid[int'(cycle % 16)];
        far_data = out_data[int'(cycle % 16)];
        near_valid = out_valid[int'((cycle + 1) % 16)];
        near_data = out_data[int'((cycle + 1) % 16)];
        out_valid[int'(cycle % 16)] = 0;
    end

    always @(negedge clk) begin
        if (dq_in_enable != 32'd0 && ((near_valid && T_LZ_PS <= CLOCK_PERIOD_PS / 2) ||
                                      (far_valid && T_HZ_PS > CLOCK_PERIOD_PS / 2)))
            violation("DQ contention", "the controller drives DQ while the device drives read data");
    end

    // Flight time of the forwarded clock from its pin to the device, which +sdram_forward_ps=N
    // overrides. The clock input of this model is the clock at the FPGA pin.
    longint forward_ps;

    initial begin
        if (!$value$plusargs("sdram_forward_ps=%d", forward_ps))
            forward_ps = FORWARD_DELAY_PS;
        if (forward_ps < 0 || forward_ps >= CLOCK_PERIOD_PS / 2)
            $fatal(1, "sdram_model: forward delay %0d ps outside 0 to half a period", forward_ps);
        if (DEVICE == 0)
            $display("INFO sdram_model: forwarded clock reaches the devices %0d ps after its pin", forward_ps);
    end

    // Output as seen view_age_ps after the last rising edge at the clock pin, or before it when
    // negative: the device edge comes forward_ps after the pin edge, the word of an edge holds for
    // tOH after it, the word of the next edge is valid from tAC, and the bus floats from tHZ after
    // the last word
    always_comb begin
        longint age;
        bit     first_valid;
        bit     second_valid;
        bit [31:0] first_data;
        bit [31:0] second_data;
        age = longint'(view_age_ps) - forward_ps;
        if (age < 0) begin
            age = age + CLOCK_PERIOD_PS;
            first_valid = old_valid;
            first_data = old_data;
            second_valid = far_valid;
            second_data = far_data;
        end else begin
            first_valid = far_valid;
            first_data = far_data;
            second_valid = near_valid;
            second_data = near_data;
        end
        dq_out_enable = (second_valid && age >= T_LZ_PS) || (first_valid && age < T_HZ_PS);
        if (first_valid && age < T_OH_PS)
            dq_out = first_data;
        else if (second_valid && age >= T_AC_PS)
            dq_out = second_data;
        else
            dq_out = 32'hbad0bad0 ^ 32'(cycle);
    end

    initial restart_power_up();

endmodule
