// Direct data placement slice: lookup, bound check and write command generation for one slice.
module dpe_slice #(
    parameter PARK_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         wake,
    output reg          busy,

    input  wire         in_valid,
    input  wire [159:0] in_desc,
    output wire         in_ready,

    output reg          wr_valid,
    output reg  [149:0] wr_cmd,
    input  wire         wr_ready,

    output wire         walk_req_valid,
    output wire [31:0]  walk_req_key,
    output wire [35:0]  walk_req_vpn,
    output wire [4:0]   walk_req_tag,
    input  wire         walk_req_ready,
    input  wire         walk_rsp_valid,
    input  wire [4:0]   walk_rsp_tag,
    input  wire         walk_rsp_ok,
    input  wire [39:0]  walk_rsp_ppn,
    input  wire         walk_rsp_write,
    input  wire [15:0]  walk_rsp_gen,

    input  wire         rev_valid,
    input  wire [31:0]  rev_key,
    input  wire [15:0]  rev_gen,
    output wire         rev_ack,

    input  wire         ctl_valid,
    input  wire [1:0]   ctl_op,
    input  wire [6:0]   ctl_entry,
    input  wire [5:0]   ctl_epoch,
    input  wire [31:0]  ctl_length,
    output wire         ctl_ready,
    output reg          ctl_rsp_valid,
    output wire         ctl_rsp_open,
    output wire [5:0]   ctl_rsp_epoch,
    output wire [31:0]  ctl_rsp_length,
    output wire [31:0]  ctl_rsp_placed,

    input  wire         bist_start,
    output wire         bist_done,
    output wire [4:0]   bist_fail,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]   scan_out
);

// CLOCK AND RESET
wire gated_clk;
reg  reset_n;
reg  bist_request;

dpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wake | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

always @(posedge gated_clk) begin
    reset_n <= rst_n;
    bist_request <= bist_start;
end

// Scan chains are stitched by the flow, and test_mode has no function here.
assign scan_out = 2'b00;

// BIST
wire       bist_mode;
wire       bist_ce;
wire       bist_we;
wire [6:0] bist_addr;
wire       bist_data;
wire       bist_check;
wire       bist_expect;
wire [3:0] cache_mismatch;
wire       table_mismatch;

dpe_slice_bist u_bist (
    .clk           (gated_clk),
    .rst_n         (reset_n),
    .bist_start    (bist_request),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch ({table_mismatch, cache_mismatch})
);

// INTAKE
wire         replay_valid;
wire         replay_doomed;
wire [4:0]   replay_slot;
wire [137:0] replay_desc;
wire         replay_cross;
wire         replay_need0;
wire         replay_need1;
wire         replay_take;
wire         bank_busy0;
wire         bank_busy1;
wire         lookup_hold;
wire [4:0]   park_free;
wire         park_alloc;
wire         split_new;
wire         out_room;
wire         issue_read0;
wire         issue_read1;
wire [5:0]   issue_set0;
wire [5:0]   issue_set1;
wire [31:0]  issue_key;
wire [35:0]  issue_vpn;
wire         lookup_valid;
wire         lookup_op;
wire [1:0]   lookup_opcode;
wire         lookup_fail;
wire         lookup_replay;
wire [4:0]   lookup_slot;
wire [137:0] lookup_desc;
wire         lookup_cross;
wire [35:0]  lookup_vpn_next;
wire         intake_holding;

dpe_intake u_intake (
    .clk           (gated_clk),
    .rst_n         (reset_n),
    .in_valid      (in_valid),
    .in_desc       (in_desc),
    .in_ready      (in_ready),
    .ctl_valid     (ctl_valid),
    .ctl_op        (ctl_op),
    .ctl_entry     (ctl_entry),
    .ctl_epoch     (ctl_epoch),
    .ctl_length    (ctl_length),
    .ctl_ready     (ctl_ready),
    .replay_valid  (replay_valid),
    .replay_doomed (replay_doomed),
    .replay_slot   (replay_slot),
    .replay_desc   (replay_desc),
    .replay_cross  (replay_cross),
    .replay_need0  (replay_need0),
    .replay_need1  (replay_need1),
    .replay_take   (replay_take),
    .bank_busy0    (bank_busy0),
    .bank_busy1    (bank_busy1),
    .lookup_hold   (lookup_hold),
    .bist_mode     (bist_mode),
    .ready_hold    (bist_mode | bist_request),
    .park_free     (park_free),
    .park_alloc    (park_alloc),
    .split_new     (split_new),
    .out_room      (out_room),
    .issue_read0   (issue_read0),
    .issue_read1   (issue_read1),
    .issue_set0    (issue_set0),
    .issue_set1    (issue_set1),
    .issue_key     (issue_key),
    .issue_vpn     (issue_vpn),
    .lookup_valid  (lookup_valid),
    .lookup_op     (lookup_op),
    .lookup_opcode (lookup_opcode),
    .lookup_fail   (lookup_fail),
    .lookup_replay (lookup_replay),
    .lookup_slot   (lookup_slot),
    .lookup_desc   (lookup_desc),
    .lookup_cross  (lookup_cross),
    .holding       (intake_holding)
);

// TRANSLATION CACHE
wire        page0_hit;
wire [39:0] page0_ppn;
wire        page0_write;
wire        page1_hit;
wire [39:0] page1_ppn;
wire        page1_write;
wire        answer_valid;
wire [4:0]  answer_group;
wire [31:0] answer_key;
wire [35:0] answer_vpn;
wire        answer_ok;
wire        answer_stale;
wire        check_revoked;
wire [31:0] check_key;
wire [15:0] check_gen;
wire        answer_revoked;
wire [39:0] answer_ppn;
wire        answer_write;
wire        answer_take;
wire        close_valid;
wire [4:0]  close_group;
wire        close_fail;
wire        fill_hold;
wire        fill_idle;
wire [31:0] anchor_key;
wire        anchor_valid0;
wire [35:0] anchor_vpn0;
wire        anchor_valid1;
wire [35:0] anchor_vpn1;
wire        sweep_read;
wire [5:0]  sweep_set;
wire [31:0] sweep_key;

dpe_xlate_cache u_xlate_cache (
    .clk             (gated_clk),
    .rst_n           (reset_n),
    .issue_read0     (issue_read0),
    .issue_read1     (issue_read1),
    .issue_set0      (issue_set0),
    .issue_set1      (issue_set1),
    .issue_key       (issue_key),
    .issue_vpn       (issue_vpn),
    .lookup_odd      (lookup_desc[44]),
    .lookup_vpn_next (lookup_vpn_next),
    .page0_hit       (page0_hit),
    .page0_ppn       (page0_ppn),
    .page0_write     (page0_write),
    .page1_hit       (page1_hit),
    .page1_ppn       (page1_ppn),
    .page1_write     (page1_write),
    .bank_busy0      (bank_busy0),
    .bank_busy1      (bank_busy1),
    .answer_valid    (answer_valid),
    .answer_group    (answer_group),
    .answer_key      (answer_key),
    .answer_vpn      (answer_vpn),
    .answer_ok       (answer_ok),
    .answer_stale    (answer_stale),
    .answer_ppn      (answer_ppn),
    .answer_write    (answer_write),
    .answer_revoked  (answer_revoked),
    .answer_take     (answer_take),
    .close_valid     (close_valid),
    .close_group     (close_group),
    .close_fail      (close_fail),
    .fill_hold       (fill_hold),
    .fill_idle       (fill_idle),
    .anchor_key      (anchor_key),
    .anchor_valid0   (anchor_valid0),
    .anchor_vpn0     (anchor_vpn0),
    .anchor_valid1   (anchor_valid1),
    .anchor_vpn1     (anchor_vpn1),
    .sweep_read      (sweep_read),
    .sweep_set       (sweep_set),
    .sweep_key       (sweep_key),
    .bist_mode       (bist_mode),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr[5:0]),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_mismatch   (cache_mismatch)
);

// ADDRESS SPLIT
wire         split_valid;
wire [6:0]   split_entry;
wire         park_valid;
wire         park_replay;
wire [4:0]   park_slot;
wire [137:0] park_desc;
wire         park_cross;
wire [35:0]  park_vpn;
wire         leave_valid;
wire [4:0]   leave_slot;
wire         entry_change;
wire         count_in_valid;
wire         count_in_op;
wire [1:0]   count_in_opcode;
wire         count_in_fail;
wire [6:0]   count_in_entry;
wire [5:0]   count_in_epoch;
wire [12:0]  count_in_length;
wire [31:0]  count_in_value;
wire [149:0] count_in_command;

dpe_addr_split u_addr_split (
    .clk              (gated_clk),
    .rst_n            (reset_n),
    .lookup_valid     (lookup_valid),
    .lookup_op        (lookup_op),
    .lookup_opcode    (lookup_opcode),
    .lookup_fail      (lookup_fail),
    .lookup_replay    (lookup_replay),
    .lookup_slot      (lookup_slot),
    .lookup_desc      (lookup_desc),
    .lookup_cross     (lookup_cross),
    .lookup_vpn_next  (lookup_vpn_next),
    .page0_hit        (page0_hit),
    .page0_ppn        (page0_ppn),
    .page0_write      (page0_write),
    .page1_hit        (page1_hit),
    .page1_ppn        (page1_ppn),
    .page1_write      (page1_write),
    .split_valid      (split_valid),
    .split_new        (split_new),
    .split_entry      (split_entry),
    .park_valid       (park_valid),
    .park_replay      (park_replay),
    .park_slot        (park_slot),
    .park_desc        (park_desc),
    .park_cross       (park_cross),
    .park_vpn         (park_vpn),
    .leave_valid      (leave_valid),
    .leave_slot       (leave_slot),
    .entry_change     (entry_change),
    .count_in_valid   (count_in_valid),
    .count_in_op      (count_in_op),
    .count_in_opcode  (count_in_opcode),
    .count_in_fail    (count_in_fail),
    .count_in_entry   (count_in_entry),
    .count_in_epoch   (count_in_epoch),
    .count_in_length  (count_in_length),
    .count_in_value   (count_in_value),
    .count_in_command (count_in_command)
);

// PARKING BUFFER
wire        revoke_accept;
wire [31:0] revoke_key;
wire        parked_any;
wire        doomed_any;
wire        walks_any;
wire        walk_sent;

dpe_park_buffer #(
    .PARK_DEPTH (PARK_DEPTH)
) u_park_buffer (
    .clk            (gated_clk),
    .rst_n          (reset_n),
    .bist_mode      (bist_mode),
    .park_valid     (park_valid),
    .park_replay    (park_replay),
    .park_slot      (park_slot),
    .park_desc      (park_desc),
    .park_cross     (park_cross),
    .park_vpn       (park_vpn),
    .leave_valid    (leave_valid),
    .leave_slot     (leave_slot),
    .entry_change   (entry_change),
    .change_entry   (split_entry),
    .park_free      (park_free),
    .park_alloc     (park_alloc),
    .replay_valid   (replay_valid),
    .replay_doomed  (replay_doomed),
    .replay_slot    (replay_slot),
    .replay_desc    (replay_desc),
    .replay_cross   (replay_cross),
    .replay_need0   (replay_need0),
    .replay_need1   (replay_need1),
    .replay_take    (replay_take),
    .walk_req_valid (walk_req_valid),
    .walk_req_key   (walk_req_key),
    .walk_req_vpn   (walk_req_vpn),
    .walk_req_tag   (walk_req_tag),
    .walk_req_ready (walk_req_ready),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_tag   (walk_rsp_tag),
    .walk_rsp_ok    (walk_rsp_ok),
    .walk_rsp_ppn   (walk_rsp_ppn),
    .walk_rsp_write (walk_rsp_write),
    .walk_rsp_gen   (walk_rsp_gen),
    .answer_valid   (answer_valid),
    .answer_group   (answer_group),
    .answer_key     (answer_key),
    .answer_vpn     (answer_vpn),
    .answer_ok      (answer_ok),
    .answer_stale   (answer_stale),
    .answer_ppn     (answer_ppn),
    .answer_write   (answer_write),
    .answer_revoked (answer_revoked),
    .answer_take    (answer_take),
    .close_valid    (close_valid),
    .close_group    (close_group),
    .close_fail     (close_fail),
    .revoke_accept  (revoke_accept),
    .revoke_key     (revoke_key),
    .check_key      (check_key),
    .check_gen      (check_gen),
    .check_revoked  (check_revoked),
    .anchor_key     (anchor_key),
    .anchor_valid0  (anchor_valid0),
    .anchor_vpn0    (anchor_vpn0),
    .anchor_valid1  (anchor_valid1),
    .anchor_vpn1    (anchor_vpn1),
    .parked_any     (parked_any),
    .doomed_any     (doomed_any),
    .walks_any      (walks_any),
    .walk_sent      (walk_sent)
);

// HANDLE TABLE AND COUNT STAGE
wire         count_valid;
wire         out_valid;
wire         out_response;
wire [149:0] out_data;

dpe_handle_table u_handle_table (
    .clk              (gated_clk),
    .rst_n            (reset_n),
    .bist_mode        (bist_mode),
    .read_valid       (split_valid),
    .read_entry       (split_entry),
    .count_in_valid   (count_in_valid),
    .count_in_op      (count_in_op),
    .count_in_opcode  (count_in_opcode),
    .count_in_fail    (count_in_fail),
    .count_in_entry   (count_in_entry),
    .count_in_epoch   (count_in_epoch),
    .count_in_length  (count_in_length),
    .count_in_value   (count_in_value),
    .count_in_command (count_in_command),
    .park_event       (park_valid),
    .walk_event       (walk_sent),
    .count_valid      (count_valid),
    .out_valid        (out_valid),
    .out_response     (out_response),
    .out_data         (out_data),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_mismatch    (table_mismatch)
);

// REVOCATION
wire drained;
wire revoke_active;

dpe_revoke u_revoke (
    .clk           (gated_clk),
    .rst_n         (reset_n),
    .rev_valid     (rev_valid),
    .rev_key       (rev_key),
    .rev_gen       (rev_gen),
    .rev_ack       (rev_ack),
    .fill_idle     (fill_idle),
    .drained       (drained),
    .doomed_any    (doomed_any),
    .fill_hold     (fill_hold),
    .lookup_hold   (lookup_hold),
    .accept        (revoke_accept),
    .accept_key    (revoke_key),
    .sweep_read    (sweep_read),
    .sweep_set     (sweep_set),
    .sweep_key     (sweep_key),
    .check_key     (check_key),
    .check_gen     (check_gen),
    .check_revoked (check_revoked),
    .active        (revoke_active)
);

// OUTPUT QUEUE
// Every issued item holds one of five places (three stages, the queue and
// wr_cmd) until it leaves, so the stages after lookup never stall. Responses
// share the queue so that each follows the writes counted before it.
localparam QUEUE_DEPTH = 4;
localparam OUT_PLACES = 5;

reg [150:0] queue [0:QUEUE_DEPTH-1];
reg [1:0]   queue_read;
reg [1:0]   queue_write;
reg [2:0]   queue_count;

wire         queue_empty = queue_count == 3'd0;
wire         out_free = !wr_valid | wr_ready;
wire [150:0] queue_head = queue[queue_read];
wire         pop = !queue_empty & out_free;
wire         direct = queue_empty & out_free;
wire         push = out_valid & !direct;
wire [150:0] next_item = queue_empty ? {out_response, out_data} : queue_head;
wire         next_valid = queue_empty ? out_valid : 1'b1;
wire         load = out_free & next_valid;

always @(posedge gated_clk)
    if (!reset_n) begin
        queue_read <= 2'd0;
        queue_write <= 2'd0;
        queue_count <= 3'd0;
    end else begin
        if (pop)
            queue_read <= queue_read + 2'd1;
        if (push)
            queue_write <= queue_write + 2'd1;
        queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end

always @(posedge gated_clk)
    if (count_valid)
        queue[queue_write] <= {out_response, out_data};

always @(posedge gated_clk)
    if (!reset_n) begin
        wr_valid <= 1'b0;
        ctl_rsp_valid <= 1'b0;
    end else begin
        ctl_rsp_valid <= load & next_item[150];
        if (out_free)
            wr_valid <= load & !next_item[150];
    end

always @(posedge gated_clk)
    if (out_free & (!queue_empty | count_valid))
        wr_cmd <= next_item[149:0];

// A response travels in the wr_cmd register while wr_valid is low.
assign ctl_rsp_open = wr_cmd[70];
assign ctl_rsp_epoch = wr_cmd[69:64];
assign ctl_rsp_length = wr_cmd[63:32];
assign ctl_rsp_placed = wr_cmd[31:0];

wire [3:0] places_used = {3'd0, lookup_valid} + {3'd0, split_valid} + {3'd0, count_valid} + {1'b0, queue_count} + {3'd0, wr_valid};

assign out_room = places_used < OUT_PLACES;
assign drained = !lookup_valid & !split_valid & !count_valid & queue_empty & !wr_valid;

// BUSY
always @(posedge gated_clk)
    if (!reset_n)
        busy <= 1'b0;
    else
        busy <= in_valid | ctl_valid | intake_holding | !drained | ctl_rsp_valid | parked_any | walks_any |
                revoke_active | bist_request | bist_mode;

endmodule
