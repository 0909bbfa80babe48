// Reset handshake between two domains
`default_nettype none

module reset_bridge (
    input  wire a_clk,
    input  wire a_rst_in,
    output wire a_rst_out,
    output wire a_far_reset,

    input  wire b_clk,
    input  wire b_rst_in,
    output wire b_rst_out,
    output wire b_far_reset
);

    localparam IDLE = 2'd0;
    localparam ASK  = 2'd1;
    localparam DROP = 2'd2;

    reg  [1:0] a_state;
    reg        a_held;
    wire       a_request = (a_state == ASK);
    wire       a_far_request;
    wire       a_far_echo;

    reg  [1:0] b_state;
    reg        b_held;
    wire       b_request = (b_state == ASK);
    wire       b_far_request;
    wire       b_far_echo;

    // Start both sides in reset
    initial begin
        a_state = ASK;
        a_held = 1'b1;
        b_state = ASK;
        b_held = 1'b1;
    end

    // Cross requests and echo them back
    sync_bits #(.WIDTH(2)) sync_into_a (
        .clk (a_clk),
        .d   ({b_request, b_far_request}),
        .q   ({a_far_request, a_far_echo})
    );

    sync_bits #(.WIDTH(2)) sync_into_b (
        .clk (b_clk),
        .d   ({a_request, a_far_request}),
        .q   ({b_far_request, b_far_echo})
    );

    // Hold each request until the far side echoes it. A new request waits until the old echo
    // has gone, so a reset of one cycle is never missed.
    always @(posedge a_clk) begin
        case (a_state)
            IDLE: if (a_rst_in) a_state <= ASK;
            ASK:  if (!a_rst_in && a_far_echo) a_state <= DROP;
            default: if (!a_far_echo) a_state <= a_rst_in ? ASK : IDLE;
        endcase
        a_held <= a_rst_in || a_state != IDLE || a_far_request;
    end

    always @(posedge b_clk) begin
        case (b_state)
            IDLE: if (b_rst_in) b_state <= ASK;
            ASK:  if (!b_rst_in && b_far_echo) b_state <= DROP;
            default: if (!b_far_echo) b_state <= b_rst_in ? ASK : IDLE;
        endcase
        b_held <= b_rst_in || b_state != IDLE || b_far_request;
    end

    assign a_rst_out = a_held || a_rst_in;
    assign b_rst_out = b_held || b_rst_in;
    assign a_far_reset = a_far_request;
    assign b_far_reset = b_far_request;

endmodule

`default_nettype wire
