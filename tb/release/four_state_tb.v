// Four-state run of pdet_top
`timescale 1ps / 1ps
`default_nettype none

module four_state_tb;

    // Times in ps, counted from the release of HOST_RESET_N where stated
    parameter integer RESET_US = 2;
    parameter integer SETTLE_US = 20;
    parameter integer RUN_US = 400;
    parameter integer SAMPLE_PS = 1000;
    parameter integer REPORT_LIMIT = 8;

    localparam integer CONTROLS = 23;
    localparam integer DATA_OUTPUTS = 5;

    // Board clocks
    reg ref_clk = 1'b0;
    reg cam0_pclk = 1'b0;
    reg cam1_pclk = 1'b0;

    always #20000 ref_clk = ~ref_clk;

    initial begin
        #3100;
        forever #6734 cam0_pclk = ~cam0_pclk;
    end

    initial begin
        #9900;
        forever #6735 cam1_pclk = ~cam1_pclk;
    end

    // Idle sensors, idle SPI bus, host reset
    reg host_reset_n = 1'b0;

    wire        cam0_reset_n;
    wire        cam0_pwdn;
    wire        cam1_reset_n;
    wire        cam1_pwdn;
    wire        vid0_pclk;
    wire [15:0] vid0_d;
    wire        vid0_hsync;
    wire        vid0_vsync;
    wire        vid0_de;
    wire        vid1_pclk;
    wire [15:0] vid1_d;
    wire        vid1_hsync;
    wire        vid1_vsync;
    wire        vid1_de;
    wire [1:0]  sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [7:0]  sdram_dqm;
    wire [63:0] sdram_dq;
    wire        spi_miso;
    wire        host_irq_n;
    wire [1:0]  led;

    pdet_top dut (
        .REF_CLK      (ref_clk),
        .HOST_RESET_N (host_reset_n),
        .CAM0_PCLK    (cam0_pclk),
        .CAM0_D       (16'd0),
        .CAM0_HSYNC   (1'b0),
        .CAM0_VSYNC   (1'b0),
        .CAM0_DE      (1'b0),
        .CAM0_RESET_N (cam0_reset_n),
        .CAM0_PWDN    (cam0_pwdn),
        .CAM1_PCLK    (cam1_pclk),
        .CAM1_D       (16'd0),
        .CAM1_HSYNC   (1'b0),
        .CAM1_VSYNC   (1'b0),
        .CAM1_DE      (1'b0),
        .CAM1_RESET_N (cam1_reset_n),
        .CAM1_PWDN    (cam1_pwdn),
        .VID0_PCLK    (vid0_pclk),
        .VID0_D       (vid0_d),
        .VID0_HSYNC   (vid0_hsync),
        .VID0_VSYNC   (vid0_vsync),
        .VID0_DE      (vid0_de),
        .VID1_PCLK    (vid1_pclk),
        .VID1_D       (vid1_d),
        .VID1_HSYNC   (vid1_hsync),
        .VID1_VSYNC   (vid1_vsync),
        .VID1_DE      (vid1_de),
        .SDRAM_CLK    (sdram_clk),
        .SDRAM_CKE    (sdram_cke),
        .SDRAM_CS_N   (sdram_cs_n),
        .SDRAM_RAS_N  (sdram_ras_n),
        .SDRAM_CAS_N  (sdram_cas_n),
        .SDRAM_WE_N   (sdram_we_n),
        .SDRAM_BA     (sdram_ba),
        .SDRAM_A      (sdram_a),
        .SDRAM_DQM    (sdram_dqm),
        .SDRAM_DQ     (sdram_dq),
        .SPI_SCLK     (1'b0),
        .SPI_CS_N     (1'b1),
        .SPI_MOSI     (1'b0),
        .SPI_MISO     (spi_miso),
        .HOST_IRQ_N   (host_irq_n),
        .LED          (led)
    );

    // Control outputs, one bit each
    wire [CONTROLS-1:0] control = {
        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_clk[1], sdram_clk[0],
        vid0_hsync, vid0_vsync, vid0_de, vid0_pclk,
        vid1_hsync, vid1_vsync, vid1_de, vid1_pclk,
        spi_miso, host_irq_n,
        cam0_reset_n, cam0_pwdn, cam1_reset_n, cam1_pwdn,
        led[1], led[0]
    };

    function [8*16-1:0] control_name;
        input integer index;
        case (index)
            22: control_name = "SDRAM_CKE";
            21: control_name = "SDRAM_CS_N";
            20: control_name = "SDRAM_RAS_N";
            19: control_name = "SDRAM_CAS_N";
            18: control_name = "SDRAM_WE_N";
            17: control_name = "SDRAM_CLK[1]";
            16: control_name = "SDRAM_CLK[0]";
            15: control_name = "VID0_HSYNC";
            14: control_name = "VID0_VSYNC";
            13: control_name = "VID0_DE";
            12: control_name = "VID0_PCLK";
            11: control_name = "VID1_HSYNC";
            10: control_name = "VID1_VSYNC";
            9:  control_name = "VID1_DE";
            8:  control_name = "VID1_PCLK";
            7:  control_name = "SPI_MISO";
            6:  control_name = "HOST_IRQ_N";
            5:  control_name = "CAM0_RESET_N";
            4:  control_name = "CAM0_PWDN";
            3:  control_name = "CAM1_RESET_N";
            2:  control_name = "CAM1_PWDN";
            1:  control_name = "LED[1]";
            default: control_name = "LED[0]";
        endcase
    endfunction

    // Data outputs, reported but not judged
    wire [DATA_OUTPUTS-1:0] data_unknown = {
        ^sdram_ba === 1'bx, ^sdram_a === 1'bx, ^sdram_dqm === 1'bx,
        ^vid0_d === 1'bx, ^vid1_d === 1'bx
    };

    function [8*16-1:0] data_name;
        input integer index;
        case (index)
            4: data_name = "SDRAM_BA";
            3: data_name = "SDRAM_A";
            2: data_name = "SDRAM_DQM";
            1: data_name = "VID0_D";
            default: data_name = "VID1_D";
        endcase
    endfunction

    // Sampling state per output
    reg [63:0] release_time;
    reg [63:0] check_time;
    reg [63:0] stop_time;
    reg        started = 1'b0;
    reg        checking = 1'b0;
    integer    samples = 0;

    reg [CONTROLS-1:0] bad = {CONTROLS{1'b0}};
    reg [CONTROLS-1:0] known_once = {CONTROLS{1'b0}};
    reg [63:0] first_known [0:CONTROLS-1];
    reg [63:0] first_bad [0:CONTROLS-1];
    reg [63:0] last_bad [0:CONTROLS-1];
    integer    bad_samples [0:CONTROLS-1];
    integer    reports [0:CONTROLS-1];
    reg [63:0] data_first_bad [0:DATA_OUTPUTS-1];
    integer    data_bad_samples [0:DATA_OUTPUTS-1];

    integer i;
    integer j;
    integer k;
    integer failed;
    integer unknown_registers;
    reg [8*256-1:0] listing;

    // SDRAM commands whose address pins are judged
    localparam integer COMMANDS = 5;

    reg [COMMANDS-1:0] command_seen = {COMMANDS{1'b0}};
    integer command_count [0:COMMANDS-1];
    integer command_bad [0:COMMANDS-1];
    reg [63:0] command_first_bad [0:COMMANDS-1];
    integer command;
    reg     address_unknown;

    initial begin
        for (i = 0; i < CONTROLS; i = i + 1) begin
            first_known[i] = 0;
            first_bad[i] = 0;
            last_bad[i] = 0;
            bad_samples[i] = 0;
            reports[i] = 0;
        end
        for (i = 0; i < DATA_OUTPUTS; i = i + 1) begin
            data_first_bad[i] = 0;
            data_bad_samples[i] = 0;
        end
        for (i = 0; i < COMMANDS; i = i + 1) begin
            command_count[i] = 0;
            command_bad[i] = 0;
            command_first_bad[i] = 0;
        end
    end

    function real us;
        input [63:0] t;
        us = t / 1.0e6;
    endfunction

    // Sample every output on a fixed grid from the start of the check window
    always @(posedge checking) begin
        while (checking) begin
            samples = samples + 1;
            for (j = 0; j < CONTROLS; j = j + 1) begin
                if (control[j] === 1'bx || control[j] === 1'bz) begin
                    if (!bad[j]) begin
                        bad[j] = 1'b1;
                        if (bad_samples[j] == 0)
                            first_bad[j] = $time;
                        if (reports[j] < REPORT_LIMIT)
                            $display("four-state: %0s is %b at %.3f us", control_name(j), control[j],
                                     us($time));
                        reports[j] = reports[j] + 1;
                    end
                    bad_samples[j] = bad_samples[j] + 1;
                    last_bad[j] = $time;
                end else if (bad[j]) begin
                    bad[j] = 1'b0;
                    if (reports[j] < REPORT_LIMIT)
                        $display("four-state: %0s is known again at %.3f us", control_name(j), us($time));
                end
            end
            for (j = 0; j < DATA_OUTPUTS; j = j + 1) begin
                if (data_unknown[j]) begin
                    if (data_bad_samples[j] == 0)
                        data_first_bad[j] = $time;
                    data_bad_samples[j] = data_bad_samples[j] + 1;
                end
            end
            #(SAMPLE_PS);
        end
    end

    // Note when each output first becomes known, before the window as well
    always @(control or posedge started) begin
        for (k = 0; k < CONTROLS; k = k + 1) begin
            if (started && !known_once[k] && control[k] !== 1'bx && control[k] !== 1'bz) begin
                known_once[k] = 1'b1;
                first_known[k] = $time;
            end
        end
    end

    // Address pins at each SDRAM command that reads them. The device samples the command on
    // the rising edge of SDRAM_CLK, so the pins are judged there and not on the sample grid.

    function [8*16-1:0] command_name;
        input integer index;
        case (index)
            4: command_name = "LOAD MODE";
            3: command_name = "ACTIVE";
            2: command_name = "READ";
            1: command_name = "WRITE";
            default: command_name = "PRECHARGE";
        endcase
    endfunction

    always @(posedge sdram_clk[0]) begin
        command = -1;
        if (checking && sdram_cke === 1'b1 && sdram_cs_n === 1'b0) begin
            case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
                3'b000: command = 4;
                3'b011: command = 3;
                3'b101: command = 2;
                3'b100: command = 1;
                3'b010: command = 0;
                default: command = -1;
            endcase
        end
        if (command >= 0) begin
            // Check the bank and the address bits that the command uses
            case (command)
                4, 3: address_unknown = ^{sdram_ba, sdram_a} === 1'bx;
                2, 1: address_unknown = ^{sdram_ba, sdram_a[10:0]} === 1'bx;
                default: address_unknown = sdram_a[10] !== 1'b1 && ^{sdram_ba, sdram_a[10]} === 1'bx;
            endcase
            command_seen[command] = 1'b1;
            command_count[command] = command_count[command] + 1;
            if (address_unknown) begin
                if (command_bad[command] == 0) begin
                    command_first_bad[command] = $time;
                    $display("four-state: %0s command with BA %b and A %b at %.3f us", command_name(command),
                             sdram_ba, sdram_a, us($time));
                end
                command_bad[command] = command_bad[command] + 1;
            end
        end
    end

    // Reset, run, verdict
    initial begin
        if (!$value$plusargs("listing=%s", listing))
            listing = "unknown_registers.txt";
        if ($test$plusargs("vcd")) begin
            $dumpfile("four_state.vcd");
            $dumpvars(0, four_state_tb);
        end

        // Let the unknown values settle through the logic before recording outputs
        #1;
        $register_start(dut);
        #1;
        started = 1'b1;

        release_time = RESET_US * 64'd1000000;
        check_time = release_time + SETTLE_US * 64'd1000000;
        stop_time = release_time + RUN_US * 64'd1000000;
        $display("four-state: HOST_RESET_N low until %.3f us, outputs judged from %.3f us to %.3f us",
                 us(release_time), us(check_time), us(stop_time));
        $display("four-state: one sample every %0d ps", SAMPLE_PS);

        #(release_time - 2);
        host_reset_n = 1'b1;
        $display("four-state: HOST_RESET_N released at %.3f us", us($time));

        #(check_time - release_time);
        checking = 1'b1;
        $display("four-state: judging outputs from %.3f us", us($time));

        while ($time < stop_time) begin
            if (stop_time - $time > 50 * 64'd1000000)
                #(50 * 64'd1000000);
            else
                #(stop_time - $time);
            $display("four-state: %.3f us, %0d samples", us($time), samples);
        end
        checking = 1'b0;

        // Summary per output
        failed = 0;
        $display("four-state: %-14s %12s %12s %12s %10s", "output", "known from", "first X/Z", "last X/Z",
                 "X/Z samples");
        for (i = CONTROLS - 1; i >= 0; i = i - 1) begin
            if (bad_samples[i] > 0) begin
                failed = failed + 1;
                $display("four-state: %-14s %9.3f us %9.3f us %9.3f us %10d  FAIL", control_name(i),
                         us(first_known[i]), us(first_bad[i]), us(last_bad[i]), bad_samples[i]);
            end else if (!known_once[i]) begin
                failed = failed + 1;
                $display("four-state: %-14s %12s %12s %12s %10d  FAIL", control_name(i), "never", "-", "-",
                         bad_samples[i]);
            end else begin
                $display("four-state: %-14s %9.3f us %12s %12s %10d  pass", control_name(i),
                         us(first_known[i]), "-", "-", 0);
            end
        end
        for (i = DATA_OUTPUTS - 1; i >= 0; i = i - 1)
            if (data_bad_samples[i] > 0)
                $display("four-state: note, data output %0s has X or Z in %0d samples from %.3f us",
                         data_name(i), data_bad_samples[i], us(data_first_bad[i]));

        // Summary per SDRAM command
        for (i = COMMANDS - 1; i >= 0; i = i - 1) begin
            if (command_bad[i] > 0) begin
                failed = failed + 1;
                $display("four-state: %-14s %6d commands, %6d with an unknown address from %.3f us  FAIL",
                         command_name(i), command_count[i], command_bad[i], us(command_first_bad[i]));
            end else begin
                $display("four-state: %-14s %6d commands, address known  pass", command_name(i), command_count[i]);
            end
        end

        unknown_registers = $register_unknown(dut, listing);
        $display("four-state: registers still unknown are listed in %0s", listing);
        $display("four-state: %0d samples of %0d control outputs", samples, CONTROLS);
        if (unknown_registers < 0 || samples == 0)
            $display("four-state: FAIL, the run did not complete its records");
        else if (failed == 0)
            $display("four-state: PASS");
        else
            $display("four-state: FAIL, %0d control outputs or SDRAM commands unknown after %.3f us", failed,
                     us(check_time));
        $finish;
    end

endmodule

`default_nettype wire
