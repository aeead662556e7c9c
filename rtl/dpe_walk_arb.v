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
    output wire [4:0]   west_rsp_tag,       // slices 0, 1, 4 and 5
    output wire         west_rsp_ok,
    output wire [39:0]  west_rsp_ppn,
    output wire         west_rsp_write,
    output wire [15:0]  west_rsp_gen,
    output wire [4:0]   east_rsp_tag,       // slices 2, 3, 6 and 7
    output wire         east_rsp_ok,
    output wire [39:0]  east_rsp_ppn,
    output wire         east_rsp_write,
    output wire [15:0]  east_rsp_gen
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

// PICK STAGE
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

function [2:0] slice_of;
    input [7:0] one_hot;
    begin
        slice_of = {|one_hot[7:4], one_hot[7] | one_hot[6] | one_hot[3] | one_hot[2],
                    one_hot[7] | one_hot[5] | one_hot[3] | one_hot[1]};
    end
endfunction

reg  [7:0]  pick;                   // one-hot, zero when none
reg  [2:0]  last_slice;
wire [2:0]  pick_slice;
wire [7:0]  pick_next;
wire        pick_load;
wire        move;
reg  [72:0] pick_request;
integer     i;

assign pick_slice = slice_of(pick);
assign pick_next  = rr_pick(hold_valid & ~hold_pop, last_slice);
assign pick_load  = move | ~|pick;
assign hold_pop   = move ? pick : 8'd0;

// Hold the pick while the buffer is full. last_slice already names the picked
// slice, so a new pick then would pass over the waiting request.
always @(posedge clk)
    if (!rst_n) begin
        pick       <= 8'd0;
        last_slice <= 3'd7;
    end else if (pick_load) begin
        pick <= pick_next;
        if (|pick_next)
            last_slice <= slice_of(pick_next);
    end

always @(*) begin
    pick_request = 73'd0;
    for (i = 0; i < 8; i = i + 1)
        pick_request = pick_request | ({73{pick[i]}} & hold_request[i]);
end

// OUTPUT BUFFER
// The head register drives the walker port with no select behind it, and the
// second entry waits behind the head. Loads are enabled by registers alone:
// as at the host ports, walk_req_ready only clears valid bits and picks one
// of two candidate heads in the last gate ahead of the head register.
reg  [75:0] head_request;           // key, vpn, tag
reg  [75:0] second_request;
reg         head_valid;
reg         second_valid;
wire [75:0] pick_entry;
wire [75:0] head_after_pop;
wire [75:0] head_kept;
wire [75:0] head_next;
wire        pop;

assign move       = |pick & ~second_valid;
assign pop        = walk_req_valid & walk_req_ready;
assign pick_entry = {pick_request[72:5], pick_slice, pick_request[4:0]};

always @(posedge clk)
    if (move & head_valid)
        second_request <= pick_entry;

assign head_after_pop = second_valid ? second_request : pick_entry;
assign head_kept      = head_valid ? head_request : pick_entry;

dpe_late_select #(.WIDTH(76)) u_head_select (
    .select    (pop),
    .when_high (head_after_pop),
    .when_low  (head_kept),
    .selected  (head_next)
);

always @(posedge clk)
    if (move | second_valid)
        head_request <= head_next;

always @(posedge clk)
    if (!rst_n) begin
        head_valid   <= 1'b0;
        second_valid <= 1'b0;
    end else begin
        head_valid   <= second_valid | move | (head_valid & ~pop);
        second_valid <= (second_valid | (move & head_valid)) & ~pop;
    end

assign walk_req_valid = head_valid & ports_enable;
assign walk_req_key   = head_request[75:44];
assign walk_req_vpn   = head_request[43:8];
assign walk_req_tag   = head_request[7:0];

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

// ANSWER COPIES
// One copy for each half of the slices, so that no answer crosses the whole
// spine in one cycle. Bit i of the west valid names slice 0, 1, 4 or 5 and
// of the east valid slice 2, 3, 6 or 7.
reg [3:0]  west_valid;
reg [3:0]  east_valid;
reg [62:0] west_answer;
reg [62:0] east_answer;
wire [3:0] west_take = {rsp_valid_q[5], rsp_valid_q[4], rsp_valid_q[1], rsp_valid_q[0]};
wire [3:0] east_take = {rsp_valid_q[7], rsp_valid_q[6], rsp_valid_q[3], rsp_valid_q[2]};

always @(posedge clk)
    if (!rst_n) begin
        west_valid <= 4'd0;
        east_valid <= 4'd0;
    end else begin
        west_valid <= west_take;
        east_valid <= east_take;
    end

always @(posedge clk)
    if (|west_take)
        west_answer <= rsp_q;

always @(posedge clk)
    if (|east_take)
        east_answer <= rsp_q;

assign slice_rsp_valid = {east_valid[3:2], west_valid[3:2], east_valid[1:0], west_valid[1:0]};

assign west_rsp_tag   = west_answer[62:58];
assign west_rsp_ok    = west_answer[57];
assign west_rsp_ppn   = west_answer[56:17];
assign west_rsp_write = west_answer[16];
assign west_rsp_gen   = west_answer[15:0];

assign east_rsp_tag   = east_answer[62:58];
assign east_rsp_ok    = east_answer[57];
assign east_rsp_ppn   = east_answer[56:17];
assign east_rsp_write = east_answer[16];
assign east_rsp_gen   = east_answer[15:0];

endmodule
