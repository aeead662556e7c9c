// Parking buffer: missed packets, walk groups and their answers, replay selection and the anchor.
module dpe_park_buffer #(
    parameter PARK_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_mode,

    input  wire         park_valid,
    input  wire         park_replay,
    input  wire [4:0]   park_slot,
    input  wire [137:0] park_desc,
    input  wire         park_cross,
    input  wire [35:0]  park_vpn,       // page to walk
    input  wire         leave_valid,
    input  wire [4:0]   leave_slot,
    input  wire         entry_change,   // open or close leaving the split stage
    input  wire [6:0]   change_entry,
    output reg  [4:0]   park_free,      // free entries one cycle ago
    output reg          park_alloc,     // an entry was taken one cycle ago

    output wire         replay_valid,
    output wire         replay_doomed,
    output wire [4:0]   replay_slot,
    output reg  [137:0] replay_desc,
    output reg          replay_cross,
    output reg          replay_need0,   // the replay reads bank 0
    output reg          replay_need1,
    input  wire         replay_take,

    output reg          walk_req_valid,
    output reg  [31:0]  walk_req_key,
    output reg  [35:0]  walk_req_vpn,
    output reg  [4:0]   walk_req_tag,
    input  wire         walk_req_ready,
    input  wire         walk_rsp_valid,
    input  wire [4:0]   walk_rsp_tag,
    input  wire         walk_rsp_ok,
    input  wire [39:0]  walk_rsp_ppn,
    input  wire         walk_rsp_write,
    input  wire [15:0]  walk_rsp_gen,

    output wire         answer_valid,
    output wire [4:0]   answer_group,
    output wire [31:0]  answer_key,
    output wire [35:0]  answer_vpn,
    output wire         answer_ok,
    output wire         answer_stale,
    output wire [39:0]  answer_ppn,
    output wire         answer_write,
    output wire         answer_revoked,
    input  wire         answer_take,
    input  wire         close_valid,
    input  wire [4:0]   close_group,
    input  wire         close_fail,

    input  wire         revoke_accept,
    input  wire [31:0]  revoke_key,
    output wire [31:0]  check_key,      // answer in the pin register, against kept revocations
    output wire [15:0]  check_gen,
    input  wire         check_revoked,

    output wire [31:0]  anchor_key,
    output wire         anchor_valid0,
    output wire [35:0]  anchor_vpn0,    // anchor page held in bank 0
    output wire         anchor_valid1,
    output wire [35:0]  anchor_vpn1,

    output wire         parked_any,
    output wire         doomed_any,
    output wire         walks_any,
    output wire         walk_sent
);

localparam WAIT  = 2'd0;
localparam READY = 2'd1;
localparam DOOM  = 2'd2;
localparam FLY   = 2'd3;

localparam GROUP_NONE   = 3'd0;
localparam GROUP_REQ    = 3'd1;
localparam GROUP_FLIGHT = 3'd2;
localparam GROUP_ANSWER = 3'd3;
localparam GROUP_TAKEN  = 3'd4;

// Lowest set bit as a one-hot vector, each bit from its own OR tree.
function [31:0] lowest_one;
    input [31:0] vector;
    integer position;
    begin
        for (position = 0; position < 32; position = position + 1)
            lowest_one[position] = vector[position] & ~(|(vector & ((32'd1 << position) - 32'd1)));
    end
endfunction

function [4:0] index_of;
    input [31:0] onehot;
    integer position;
    begin
        index_of = 5'd0;
        for (position = 0; position < 32; position = position + 1)
            index_of = index_of | ({5{onehot[position]}} & position[4:0]);
    end
endfunction

// ANSWER PIN REGISTERS
reg        response_valid;
reg [4:0]  response_tag;
reg        response_ok;
reg [39:0] response_ppn;
reg        response_write;
reg [15:0] response_gen;

always @(posedge clk)
    if (!rst_n)
        response_valid <= 1'b0;
    else
        response_valid <= walk_rsp_valid;

always @(posedge clk) begin
    response_tag <= walk_rsp_tag;
    response_ok <= walk_rsp_ok;
    response_ppn <= walk_rsp_ppn;
    response_write <= walk_rsp_write;
    response_gen <= walk_rsp_gen;
end

// The generation check is made when the answer arrives. A revocation accepted
// later marks the group stale, which also keeps the answer from installing.
wire [PARK_DEPTH-1:0] response_onehot;
reg  [31:0]           response_key;

// ENTRY STORAGE
// Entries and walk groups are allocated apart. A group keeps its own key and
// page until it closes, so its tag is never reused in flight, and an entry is
// free as soon as its packet has left.
reg [137:0]           entry_desc [0:PARK_DEPTH-1];
reg [PARK_DEPTH-1:0]  entry_cross;
integer     index;

wire [PARK_DEPTH-1:0] occupied;
wire [PARK_DEPTH-1:0] free;
wire [PARK_DEPTH-1:0] replayable;
wire [PARK_DEPTH-1:0] doomed;
wire [PARK_DEPTH-1:0] group_busy;
wire [PARK_DEPTH-1:0] group_free;
wire [PARK_DEPTH-1:0] group_request;
wire [PARK_DEPTH-1:0] group_answered;
wire [PARK_DEPTH-1:0] group_match;
wire [PARK_DEPTH-1:0] answer_onehot = lowest_one({{(32 - PARK_DEPTH){1'b0}}, group_answered});
reg  [4:0]            candidate_slot;
reg                   candidate_valid;
reg  [PARK_DEPTH-1:0] candidate_onehot;

wire [32 * PARK_DEPTH - 1:0] group_key_all;

always @(*) begin
    response_key = 32'd0;
    for (index = 0; index < PARK_DEPTH; index = index + 1)
        response_key = response_key | ({32{response_onehot[index]}} & group_key_all[32 * index +: 32]);
end

assign check_key = response_key;
assign check_gen = response_gen;

// PARKING DECISION
wire [PARK_DEPTH-1:0] alloc_onehot = lowest_one({{(32 - PARK_DEPTH){1'b0}}, free});
wire [4:0]            alloc_slot = index_of({{(32 - PARK_DEPTH){1'b0}}, alloc_onehot});
wire [4:0]            match_slot = index_of({{(32 - PARK_DEPTH){1'b0}}, group_match});
wire [PARK_DEPTH-1:0] group_onehot = lowest_one({{(32 - PARK_DEPTH){1'b0}}, group_free});
wire [4:0]            group_slot = index_of({{(32 - PARK_DEPTH){1'b0}}, group_onehot});

// A miss on a group that closes in this very cycle was not covered by its
// fill, so the packet parks ready to replay instead of joining. A miss that
// finds every group taken parks without one and replays at the next close.
wire closing_match = close_valid & group_match[close_group];
wire joins = (|group_match) & !closing_match;
wire creates = !(|group_match) & (|group_free);
wire groupless = !(|group_match) & !(|group_free);

always @(posedge clk)
    if (park_valid & !park_replay)
        entry_desc[alloc_slot] <= park_desc;

always @(posedge clk)
    if (park_valid & !park_replay)
        entry_cross <= (entry_cross & ~alloc_onehot) | ({PARK_DEPTH{park_cross}} & alloc_onehot);

// WALK REQUEST
wire [36 * PARK_DEPTH - 1:0] group_vpn_all;
wire [44 * PARK_DEPTH - 1:0] group_answer_all;   // {stale, revoked, ok, write, ppn}
wire [PARK_DEPTH-1:0]        request_onehot = lowest_one({{(32 - PARK_DEPTH){1'b0}}, group_request});
wire [4:0]                   request_slot = index_of({{(32 - PARK_DEPTH){1'b0}}, request_onehot});
reg  [31:0]                  request_key;
reg  [35:0]                  request_vpn;

always @(*) begin
    request_key = 32'd0;
    request_vpn = 36'd0;
    for (index = 0; index < PARK_DEPTH; index = index + 1) begin
        request_key = request_key | ({32{request_onehot[index]}} & group_key_all[32 * index +: 32]);
        request_vpn = request_vpn | ({36{request_onehot[index]}} & group_vpn_all[36 * index +: 36]);
    end
end

// The request register is loaded only when empty, which keeps walk_req_ready
// off the load path at the cost of one idle cycle between requests.
wire request_load = (|group_request) & !walk_req_valid;

always @(posedge clk)
    if (!rst_n)
        walk_req_valid <= 1'b0;
    else if (request_load)
        walk_req_valid <= 1'b1;
    else if (walk_req_ready)
        walk_req_valid <= 1'b0;

always @(posedge clk)
    if (request_load) begin
        walk_req_tag <= request_slot;
        walk_req_key <= request_key;
        walk_req_vpn <= request_vpn;
    end

assign walk_sent = walk_req_valid & walk_req_ready;

// PARKED ENTRIES
// An open or close of a handle entry dooms that entry's parked packets as it
// leaves the split stage, so none of them counts in a later message. A replay
// already in flight behind the operation is judged at the count stage, or is
// doomed when it parks again.
genvar slot;
generate
    for (slot = 0; slot < PARK_DEPTH; slot = slot + 1) begin : g_entry
        reg        busy;
        reg [1:0]  state;
        reg [4:0]  group;
        reg        unattached;          // parked without a group
        reg        handle_changed;

        wire [31:0] key = entry_desc[slot][31:0];
        wire        parks_here = park_valid & (park_replay ? (park_slot == slot) : alloc_onehot[slot]);
        wire        leaves_here = leave_valid & (leave_slot == slot);
        wire        revoked_key = revoke_accept & (key == revoke_key);
        wire        changed_here = entry_change & (entry_desc[slot][86:80] == change_entry);
        wire        waiting = (state == WAIT) | (state == READY);
        wire        group_closes = unattached | (close_group == group);

        always @(posedge clk)
            if (!rst_n)
                busy <= 1'b0;
            else if (parks_here)
                busy <= 1'b1;
            else if (leaves_here)
                busy <= 1'b0;

        always @(posedge clk)
            if (parks_here & !park_replay)
                handle_changed <= 1'b0;
            else if (busy & changed_here)
                handle_changed <= 1'b1;

        always @(posedge clk)
            if (parks_here) begin
                if (park_replay & handle_changed)
                    state <= DOOM;
                else if (joins | creates | (groupless & !close_valid))
                    state <= WAIT;
                else
                    state <= READY;
                group <= joins ? match_slot : group_slot;
                unattached <= groupless;
            end else if (replay_take & candidate_onehot[slot]) begin
                state <= FLY;
            end else if (busy & waiting & (bist_mode | revoked_key | changed_here)) begin
                state <= DOOM;
            end else if (busy & (state == WAIT) & close_valid & group_closes) begin
                state <= (close_fail & !unattached) ? DOOM : READY;
            end

        assign occupied[slot] = busy;
        assign free[slot] = !busy;
        assign replayable[slot] = busy & ((state == READY) | (state == DOOM));
        assign doomed[slot] = busy & (state == DOOM);
    end
endgenerate

// WALK GROUPS
generate
    for (slot = 0; slot < PARK_DEPTH; slot = slot + 1) begin : g_group
        reg [2:0]  group_state;
        reg [31:0] key;
        reg        stale;
        reg [35:0] vpn;
        reg        revoked;
        reg        ok;
        reg        permission;
        reg [39:0] ppn;

        wire creates_here = park_valid & creates & group_onehot[slot];
        wire closed_here = close_valid & (close_group == slot);
        wire doom_now = bist_mode | (revoke_accept & (key == revoke_key));

        always @(posedge clk)
            if (!rst_n)
                group_state <= GROUP_NONE;
            else if (creates_here)
                group_state <= GROUP_REQ;
            else if (closed_here)
                group_state <= GROUP_NONE;
            else if (request_load & request_onehot[slot])
                group_state <= GROUP_FLIGHT;
            else if (response_valid & (response_tag == slot) & (group_state == GROUP_FLIGHT))
                group_state <= GROUP_ANSWER;
            else if (answer_take & answer_onehot[slot])
                group_state <= GROUP_TAKEN;

        always @(posedge clk)
            if (creates_here | closed_here)
                stale <= 1'b0;
            else if ((group_state != GROUP_NONE) & doom_now)
                stale <= 1'b1;

        always @(posedge clk)
            if (creates_here) begin
                key <= park_desc[31:0];
                vpn <= park_vpn;
            end

        always @(posedge clk)
            if (response_valid & response_onehot[slot]) begin
                revoked <= check_revoked;
                ok <= response_ok;
                permission <= response_write;
                ppn <= response_ppn;
            end

        assign group_busy[slot] = group_state != GROUP_NONE;
        assign group_free[slot] = group_state == GROUP_NONE;
        assign group_request[slot] = group_state == GROUP_REQ;
        assign group_answered[slot] = group_state == GROUP_ANSWER;
        assign group_match[slot] = (group_state != GROUP_NONE) & (key == park_desc[31:0]) & (vpn == park_vpn);
        assign group_key_all[32 * slot +: 32] = key;
        assign group_vpn_all[36 * slot +: 36] = vpn;
        assign group_answer_all[44 * slot +: 44] = {stale, revoked, ok, permission, ppn};
        assign response_onehot[slot] = response_tag == slot;
    end
endgenerate

// REPLAY CANDIDATE
// The next entry ready to replay after the current candidate, in circular
// index order, is registered with its decode, so the issue arbiter starts from
// flops. The current candidate is left out of the next choice whether or not
// it is taken, which keeps the choice off the issue decision. Whether it is
// doomed is read live.
// The choice rotates because a revocation's drain holds back ready replays
// until the doomed ones have left. Taken lowest first, two held entries would
// alternate as candidate and a doomed entry above them would never be offered.
wire [PARK_DEPTH-1:0] candidate_below = candidate_onehot | (candidate_onehot - 1'b1);  // all ones with no candidate
wire [PARK_DEPTH-1:0] replay_ahead = replayable & ~candidate_below;
wire [PARK_DEPTH-1:0] ahead_pick = lowest_one({{(32 - PARK_DEPTH){1'b0}}, replay_ahead});
wire [PARK_DEPTH-1:0] wrap_pick = lowest_one({{(32 - PARK_DEPTH){1'b0}}, replayable & ~candidate_onehot});
wire [PARK_DEPTH-1:0] replay_pick = (|replay_ahead) ? ahead_pick : wrap_pick;
reg  [137:0]          pick_desc;
wire                  pick_cross = |(replay_pick & entry_cross);

always @(*) begin
    pick_desc = 138'd0;
    for (index = 0; index < PARK_DEPTH; index = index + 1)
        pick_desc = pick_desc | ({138{replay_pick[index]}} & entry_desc[index]);
end

always @(posedge clk)
    if (!rst_n) begin
        candidate_valid <= 1'b0;
        candidate_onehot <= {PARK_DEPTH{1'b0}};
    end else begin
        candidate_valid <= |replay_pick;
        candidate_onehot <= replay_pick;
    end

always @(posedge clk) begin
    candidate_slot <= index_of({{(32 - PARK_DEPTH){1'b0}}, replay_pick});
    replay_desc <= pick_desc;
    replay_cross <= pick_cross;
    replay_need0 <= !pick_desc[44] | pick_cross;
    replay_need1 <= pick_desc[44] | pick_cross;
end

// A candidate stays ready or doomed until it is taken, and the next choice
// leaves it out, so the flop alone says that it can replay.
assign replay_valid = candidate_valid;
assign replay_slot = candidate_slot;
assign replay_doomed = |(doomed & candidate_onehot);

// ANSWER SELECTION
reg  [43:0]           answer_fields;
reg  [31:0]           answer_key_pick;
reg  [35:0]           answer_vpn_pick;

always @(*) begin
    answer_fields = 44'd0;
    answer_key_pick = 32'd0;
    answer_vpn_pick = 36'd0;
    for (index = 0; index < PARK_DEPTH; index = index + 1) begin
        answer_fields = answer_fields | ({44{answer_onehot[index]}} & group_answer_all[44 * index +: 44]);
        answer_key_pick = answer_key_pick | ({32{answer_onehot[index]}} & group_key_all[32 * index +: 32]);
        answer_vpn_pick = answer_vpn_pick | ({36{answer_onehot[index]}} & group_vpn_all[36 * index +: 36]);
    end
end

assign answer_valid = |group_answered;
assign answer_group = index_of({{(32 - PARK_DEPTH){1'b0}}, answer_onehot});
assign answer_key = answer_key_pick;
assign answer_vpn = answer_vpn_pick;
assign answer_stale = answer_fields[43];
assign answer_revoked = answer_fields[42];
assign answer_ok = answer_fields[41];
assign answer_write = answer_fields[40];
assign answer_ppn = answer_fields[39:0];

// ANCHOR
// The pointer rests on an occupied entry until its packet leaves, then steps
// on in index order, so every parked packet is the anchor in turn.
reg  [4:0]   anchor_slot;
wire [137:0] anchor_desc = entry_desc[anchor_slot];
wire [35:0]  anchor_first = anchor_desc[79:44];
wire [35:0]  anchor_second = anchor_first + 36'd1;
wire         anchor_cross = entry_cross[anchor_slot];
wire         anchor_held = occupied[anchor_slot];

always @(posedge clk)
    if (!rst_n)
        anchor_slot <= 5'd0;
    else if (!anchor_held)
        anchor_slot <= (anchor_slot == PARK_DEPTH - 1) ? 5'd0 : anchor_slot + 5'd1;

assign anchor_key = anchor_desc[31:0];
assign anchor_valid0 = anchor_held & (!anchor_first[0] | anchor_cross);
assign anchor_valid1 = anchor_held & (anchor_first[0] | anchor_cross);
assign anchor_vpn0 = anchor_first[0] ? anchor_second : anchor_first;
assign anchor_vpn1 = anchor_first[0] ? anchor_first : anchor_second;

// STATUS
reg [4:0] free_count;

always @(*) begin
    free_count = 5'd0;
    for (index = 0; index < PARK_DEPTH; index = index + 1)
        free_count = free_count + {4'd0, free[index]};
end

always @(posedge clk)
    if (!rst_n) begin
        park_free <= 5'd0;
        park_alloc <= 1'b0;
    end else begin
        park_free <= free_count;
        park_alloc <= park_valid & !park_replay;
    end

assign parked_any = |occupied;
assign doomed_any = |doomed;
assign walks_any = |group_busy;

endmodule
