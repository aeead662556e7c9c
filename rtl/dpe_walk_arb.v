// Round-robin arbiter of the slice walk requests onto the walker port, and the answer return.
module dpe_walk_arb (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ports_enable,      // low from the assertion of rst_n
    input  wire [7:0]   slice_req_valid,
    input  wire [255:0] slice_req_key,
    input  wire [287:0] slice_req_vpn,
    input  wire [39:0]  slice_req_tag,
    output wire [7:0]   slice_req_ready,
    output wire         walk_req_valid,
    input  wire         walk_req_ready,
    output wire [31:0]  walk_req_key,
    output wire [35:0]  walk_req_vpn,
    output wire [7:0]   walk_req_tag,
    input  wire         walk_rsp_valid,
    output wire         walk_rsp_ready,
    input  wire [7:0]   walk_rsp_tag,
    input  wire         walk_rsp_ok,
    input  wire [39:0]  walk_rsp_ppn,
    input  wire         walk_rsp_write,
    input  wire [15:0]  walk_rsp_gen,
    output wire [7:0]   slice_rsp_valid,
    output wire [4:0]   slice_rsp_tag,
    output wire         slice_rsp_ok,
    output wire [39:0]  slice_rsp_ppn,
    output wire         slice_rsp_write,
    output wire [15:0]  slice_rsp_gen
);

// HOLDING REGISTERS
reg  [7:0]  hold_valid;
reg  [72:0] hold_request [0:7];     // key, vpn, slice tag
wire [7:0]  hold_push;
wire [7:0]  hold_pop;

assign slice_req_ready = ~hold_valid;
assign hold_push = slice_req_valid & ~hold_valid;

genvar s;
generate
    for (s = 0; s < 8; s = s + 1) begin : g_hold
        always @(posedge clk)
            if (hold_push[s])
                hold_request[s] <= {slice_req_key[s*32 +: 32], slice_req_vpn[s*36 +: 36], slice_req_tag[s*5 +: 5]};
    end
endgenerate

always @(posedge clk)
    if (!rst_n)
        hold_valid <= 8'd0;
    else
        hold_valid <= (hold_valid & ~hold_pop) | hold_push;

// ARBITER
function [7:0] rr_pick;
    input [7:0] request;
    input [2:0] last;
    integer     step;
    reg   [2:0] index;
    reg         found;
    begin
        rr_pick = 8'd0;
        found   = 1'b0;
        for (step = 1; step <= 8; step = step + 1) begin
            index = last + step[2:0];
            if (!found && request[index]) begin
                rr_pick[index] = 1'b1;
                found          = 1'b1;
            end
        end
    end
endfunction

reg  [2:0]  last_slice;
reg         out_valid;
reg  [75:0] out_request;
wire        out_load;
wire [7:0]  grant;
wire [2:0]  grant_slice;
reg  [72:0] grant_request;
integer     i;

assign out_load = ~out_valid | (walk_req_valid & walk_req_ready);
assign grant = rr_pick(hold_valid, last_slice);
assign grant_slice = {|grant[7:4], grant[7] | grant[6] | grant[3] | grant[2], grant[7] | grant[5] | grant[3] | grant[1]};
assign hold_pop = out_load ? grant : 8'd0;

always @(*) begin
    grant_request = 73'd0;
    for (i = 0; i < 8; i = i + 1)
        grant_request = grant_request | ({73{grant[i]}} & hold_request[i]);
end

always @(posedge clk)
    if (!rst_n) begin
        out_valid  <= 1'b0;
        last_slice <= 3'd7;
    end else if (out_load) begin
        out_valid <= |hold_valid;
        if (|hold_valid)
            last_slice <= grant_slice;
    end

always @(posedge clk)
    if (out_load && |hold_valid)
        out_request <= {grant_request[72:5], grant_slice, grant_request[4:0]};

assign walk_req_valid = out_valid & ports_enable;
assign walk_req_key   = out_request[75:44];
assign walk_req_vpn   = out_request[43:8];
assign walk_req_tag   = out_request[7:0];

// ANSWERS
reg        rsp_ready_q;
reg [7:0]  rsp_valid_q;
reg [62:0] rsp_q;
wire       rsp_take;

assign walk_rsp_ready = rsp_ready_q & ports_enable;
assign rsp_take = walk_rsp_valid & walk_rsp_ready;

always @(posedge clk)
    if (!rst_n) begin
        rsp_ready_q <= 1'b0;
        rsp_valid_q <= 8'd0;
    end else begin
        rsp_ready_q <= 1'b1;
        rsp_valid_q <= rsp_take ? (8'd1 << walk_rsp_tag[7:5]) : 8'd0;
    end

// The answer's fields load every cycle, without an enable: the slices read
// them only in the cycle that rsp_valid_q names, so the walk_rsp_valid input
// reaches eight flops and no clock gate's enable.
always @(posedge clk)
    rsp_q <= {walk_rsp_tag[4:0], walk_rsp_ok, walk_rsp_ppn, walk_rsp_write, walk_rsp_gen};

assign slice_rsp_valid = rsp_valid_q;
assign slice_rsp_tag   = rsp_q[62:58];
assign slice_rsp_ok    = rsp_q[57];
assign slice_rsp_ppn   = rsp_q[56:17];
assign slice_rsp_write = rsp_q[16];
assign slice_rsp_gen   = rsp_q[15:0];

endmodule
