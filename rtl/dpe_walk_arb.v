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

// Hold the pick while its entry is full. last_slice already names the picked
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
// The entries load only from registers: walk_req_ready clears a valid bit
// and moves the read pointer, and reaches no clock gate's enable.
reg  [75:0] entry_request [0:1];    // key, vpn, tag
reg  [1:0]  entry_valid;
reg         write_ptr;
reg         read_ptr;
wire        pop;
wire [1:0]  entry_set;
wire [1:0]  entry_clear;

assign move        = |pick & ~entry_valid[write_ptr];
assign pop         = walk_req_valid & walk_req_ready;
assign entry_set   = move ? (write_ptr ? 2'b10 : 2'b01) : 2'b00;
assign entry_clear = pop ? (read_ptr ? 2'b10 : 2'b01) : 2'b00;

always @(posedge clk)
    if (move)
        entry_request[write_ptr] <= {pick_request[72:5], pick_slice, pick_request[4:0]};

always @(posedge clk)
    if (!rst_n) begin
        entry_valid <= 2'b00;
        write_ptr   <= 1'b0;
        read_ptr    <= 1'b0;
    end else begin
        if (move)
            write_ptr <= ~write_ptr;
        if (pop)
            read_ptr <= ~read_ptr;
        entry_valid <= (entry_valid & ~entry_clear) | entry_set;
    end

assign walk_req_valid = entry_valid[read_ptr] & ports_enable;
assign walk_req_key   = entry_request[read_ptr][75:44];
assign walk_req_vpn   = entry_request[read_ptr][43:8];
assign walk_req_tag   = entry_request[read_ptr][7:0];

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
