// Revocation: tag sweep of both banks, parked-packet and walk marking, kept revocations and rev_ack.
module dpe_revoke (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rev_valid,
    input  wire [31:0] rev_key,
    input  wire [15:0] rev_gen,
    output reg         rev_ack,

    input  wire        fill_idle,
    input  wire        drained,
    input  wire        doomed_any,
    output wire        fill_hold,
    output wire        lookup_hold,
    output wire        accept,
    output wire [31:0] accept_key,

    output wire        sweep_read,
    output wire [5:0]  sweep_set,
    output wire [31:0] sweep_key,

    input  wire [31:0] check_key,
    input  wire [15:0] check_gen,
    output wire        check_revoked,

    output wire        active
);

localparam IDLE  = 3'd0;
localparam SWEEP = 3'd1;
localparam FLUSH = 3'd2;
localparam DRAIN = 3'd3;
localparam ACK   = 3'd4;

// PIN REGISTERS
reg        request;
reg [31:0] request_key;
reg [15:0] request_gen;

always @(posedge clk)
    if (!rst_n)
        request <= 1'b0;
    else
        request <= rev_valid;

always @(posedge clk) begin
    request_key <= rev_key;
    request_gen <= rev_gen;
end

// SEQUENCE
// A revocation is accepted only between fills, so no fill is half done when
// its walks are marked stale and the sweep starts.
reg [2:0]  state;
reg [5:0]  sweep_count;
reg [3:0]  kept_valid;
reg [31:0] kept_key0;
reg [31:0] kept_key1;
reg [31:0] kept_key2;
reg [31:0] kept_key3;
reg [15:0] kept_gen0;
reg [15:0] kept_gen1;
reg [15:0] kept_gen2;
reg [15:0] kept_gen3;

assign accept = (state == IDLE) & request & fill_idle;
assign accept_key = request_key;

always @(posedge clk)
    if (!rst_n) begin
        state <= IDLE;
        sweep_count <= 6'd0;
        rev_ack <= 1'b0;
    end else begin
        case (state)
            IDLE:
                if (accept)
                    state <= SWEEP;
            SWEEP: begin
                sweep_count <= sweep_count + 6'd1;
                if (sweep_count == 6'd63)
                    state <= FLUSH;
            end
            FLUSH:
                state <= DRAIN;
            DRAIN:
                if (drained & !doomed_any) begin
                    state <= ACK;
                    rev_ack <= 1'b1;
                end
            default:
                if (!request) begin
                    state <= IDLE;
                    rev_ack <= 1'b0;
                end
        endcase
    end

assign fill_hold = ((state == IDLE) & request) | (state == SWEEP) | (state == FLUSH);
assign lookup_hold = (state == SWEEP) | (state == FLUSH) | (state == DRAIN);
assign sweep_read = state == SWEEP;
assign sweep_set = sweep_count;
assign sweep_key = kept_key0;
assign active = request | (state != IDLE) | rev_ack;

// KEPT REVOCATIONS
always @(posedge clk)
    if (!rst_n)
        kept_valid <= 4'd0;
    else if (accept)
        kept_valid <= {kept_valid[2:0], 1'b1};

always @(posedge clk)
    if (accept) begin
        kept_key0 <= request_key;
        kept_key1 <= kept_key0;
        kept_key2 <= kept_key1;
        kept_key3 <= kept_key2;
        kept_gen0 <= request_gen;
        kept_gen1 <= kept_gen0;
        kept_gen2 <= kept_gen1;
        kept_gen3 <= kept_gen2;
    end

// A translation is installed only when its generation is newer than every kept revocation of its key.
assign check_revoked = (kept_valid[0] & (kept_key0 == check_key) & (check_gen <= kept_gen0)) |
                       (kept_valid[1] & (kept_key1 == check_key) & (check_gen <= kept_gen1)) |
                       (kept_valid[2] & (kept_key2 == check_key) & (check_gen <= kept_gen2)) |
                       (kept_valid[3] & (kept_key3 == check_key) & (check_gen <= kept_gen3));

endmodule
