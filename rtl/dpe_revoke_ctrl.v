// Revocation sequencer over the eight slices and the write-merge drain.
module dpe_revoke_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,           // held until accept
    input  wire [31:0] start_key,
    input  wire [15:0] start_gen,
    output wire        accept,
    output wire        busy,            // STATUS[0], also wakes every slice
    output reg         rev_valid,
    output reg  [31:0] rev_key,
    output reg  [15:0] rev_gen,
    input  wire [7:0]  rev_ack,
    output wire        drain_start,
    input  wire        drain_done
);

localparam IDLE        = 3'd0;
localparam ACK_WAIT    = 3'd1;
localparam DRAIN_START = 3'd2;
localparam DRAIN_WAIT  = 3'd3;
localparam RELEASE     = 3'd4;

reg [2:0] state;

// A new revocation waits until every rev_ack of the last one has fallen
assign accept      = (state == IDLE) & ~|rev_ack;
assign busy        = state != IDLE;
assign drain_start = state == DRAIN_START;

always @(posedge clk)
    if (!rst_n) begin
        state     <= IDLE;
        rev_valid <= 1'b0;
    end else if (state == IDLE) begin
        if (start && accept) begin
            rev_valid <= 1'b1;
            state     <= ACK_WAIT;
        end
    end else if (state == ACK_WAIT) begin
        if (&rev_ack)
            state <= DRAIN_START;
    end else if (state == DRAIN_START) begin
        state <= DRAIN_WAIT;
    end else if (state == DRAIN_WAIT) begin
        if (drain_done) begin
            rev_valid <= 1'b0;
            state     <= RELEASE;
        end
    end else if (~|rev_ack) begin
        state <= IDLE;
    end

always @(posedge clk)
    if (start && accept) begin
        rev_key <= start_key;
        rev_gen <= start_gen;
    end

endmodule
