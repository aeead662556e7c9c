// Key-translation cache: two VPN-interleaved 4-way banks with their fill engine and revocation sweep.
module dpe_xlate_cache (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        issue_read0,
    input  wire        issue_read1,
    input  wire [5:0]  issue_set0,
    input  wire [5:0]  issue_set1,

    input  wire [31:0] issue_key,
    input  wire [35:0] issue_vpn,
    input  wire        lookup_odd,      // first page of the packet in the lookup stage is odd
    output reg  [35:0] lookup_vpn_next,
    output wire        page0_hit,
    output wire [39:0] page0_ppn,
    output wire        page0_write,
    output wire        page1_hit,
    output wire [39:0] page1_ppn,
    output wire        page1_write,
    output wire        bank_busy0,
    output wire        bank_busy1,

    input  wire        answer_valid,
    input  wire [4:0]  answer_group,
    input  wire [31:0] answer_key,
    input  wire [35:0] answer_vpn,
    input  wire        answer_ok,
    input  wire        answer_stale,
    input  wire        answer_revoked,
    input  wire [39:0] answer_ppn,
    input  wire        answer_write,
    output wire        answer_take,
    output wire        close_valid,
    output wire [4:0]  close_group,
    output wire        close_fail,
    input  wire        fill_hold,
    output wire        fill_idle,

    input  wire [31:0] anchor_key,
    input  wire        anchor_valid0,
    input  wire [35:0] anchor_vpn0,
    input  wire        anchor_valid1,
    input  wire [35:0] anchor_vpn1,

    input  wire        sweep_read,
    input  wire [5:0]  sweep_set,
    input  wire [31:0] sweep_key,

    input  wire        bist_mode,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [5:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    output wire [3:0]  bist_mismatch   // {data1, data0, tag1, tag0}
);

localparam FILL_IDLE   = 3'd0;
localparam FILL_EVAL   = 3'd1;
localparam FILL_READ   = 3'd2;
localparam FILL_CHECK  = 3'd3;
localparam FILL_ANCHOR = 3'd4;
localparam FILL_WRITE  = 3'd5;
localparam FILL_CLOSE  = 3'd6;

// One-hot set select, from two predecoded halves.
function [63:0] decode;
    input [5:0] set;
    integer position;
    reg [7:0] low;
    reg [7:0] high;
    begin
        low = 8'd1 << set[2:0];
        high = 8'd1 << set[5:3];
        for (position = 0; position < 64; position = position + 1)
            decode[position] = low[position % 8] & high[position / 8];
    end
endfunction

// FILL ENGINE
// EVAL decides the answer's outcome and READ reads the set. While the macro
// holds its output, CHECK looks for the translation already in the set and
// ANCHOR for the anchor's translation, both on the bank's lookup comparators.
// WRITE writes the merged set. The bank is owned from READ to WRITE.
reg [2:0]  fill_state;
reg [4:0]  fill_group;
reg [31:0] fill_key;
reg [35:0] fill_vpn;
reg        fill_own0;
reg        fill_own1;
reg [39:0] fill_ppn;
reg        fill_permission;
reg        fill_ok;
reg        fill_stale;
reg        fill_revoked;
reg        fill_fail;
reg [3:0]  fill_valid;
reg [1:0]  fill_oldest;
reg [3:0]  fill_victim_onehot;
reg [1:0]  fill_victim;
reg        fill_replace;
reg        fill_duplicate;
wire [3:0] fill_way_hit;

wire       fill_bank = fill_vpn[0];
wire [5:0] fill_set = fill_vpn[6:1];
wire       fill_owns = (fill_state == FILL_READ) | (fill_state == FILL_CHECK) | (fill_state == FILL_ANCHOR) |
                       (fill_state == FILL_WRITE);
wire       fill_start = (fill_state == FILL_IDLE) & answer_valid & !fill_hold;

// A fault fails its waiters, a walk crossed by a revocation replays them, and
// a generation that a kept revocation covers fails them.
wire fill_install = fill_ok & !fill_stale & !fill_revoked & !bist_mode;

always @(posedge clk)
    if (!rst_n)
        fill_state <= FILL_IDLE;
    else
        case (fill_state)
            FILL_IDLE:
                if (fill_start)
                    fill_state <= FILL_EVAL;
            FILL_EVAL:
                fill_state <= fill_install ? FILL_READ : FILL_CLOSE;
            FILL_READ:
                fill_state <= FILL_CHECK;
            FILL_CHECK:
                fill_state <= FILL_ANCHOR;
            FILL_ANCHOR:
                fill_state <= FILL_WRITE;
            default:
                fill_state <= FILL_IDLE;
        endcase

always @(posedge clk)
    if (fill_state == FILL_IDLE) begin
        fill_group <= answer_group;
        fill_key <= answer_key;
        fill_vpn <= answer_vpn;
        fill_ppn <= answer_ppn;
        fill_permission <= answer_write;
        fill_ok <= answer_ok;
        fill_stale <= answer_stale;
        fill_revoked <= answer_revoked;
    end

always @(posedge clk)
    if (fill_state == FILL_EVAL)
        fill_fail <= !fill_ok | (!fill_stale & fill_revoked);

// Bank ownership from flops, because it gates every lookup issue.
always @(posedge clk)
    if (!rst_n) begin
        fill_own0 <= 1'b0;
        fill_own1 <= 1'b0;
    end else begin
        fill_own0 <= ((fill_state == FILL_EVAL) & fill_install | fill_owns & (fill_state != FILL_WRITE)) & !fill_bank;
        fill_own1 <= ((fill_state == FILL_EVAL) & fill_install | fill_owns & (fill_state != FILL_WRITE)) & fill_bank;
    end

assign answer_take = fill_start;
assign fill_idle = fill_state == FILL_IDLE;
assign close_valid = (fill_state == FILL_WRITE) | (fill_state == FILL_CLOSE);
assign close_group = fill_group;
assign close_fail = (fill_state == FILL_CLOSE) & fill_fail;

// MACRO PORTS
wire [255:0] tag_rdata0;
wire [255:0] tag_rdata1;
wire [255:0] data_rdata0;
wire [255:0] data_rdata1;
wire [255:0] tag_wdata0;
wire [255:0] tag_wdata1;
wire [255:0] data_wdata0;
wire [255:0] data_wdata1;
wire         fill_commit;

wire fill_access = (fill_state == FILL_READ) | fill_commit;
wire fill_write0 = fill_commit & !fill_bank;
wire fill_write1 = fill_commit & fill_bank;

wire [5:0] tag_addr0 = fill_own0 ? fill_set : (sweep_read ? sweep_set : issue_set0);
wire [5:0] tag_addr1 = fill_own1 ? fill_set : (sweep_read ? sweep_set : issue_set1);
wire [5:0] data_addr0 = fill_own0 ? fill_set : issue_set0;
wire [5:0] data_addr1 = fill_own1 ? fill_set : issue_set1;

dpe_sram_64x256 u_tag0 (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .ce            (issue_read0 | fill_access & !fill_bank | sweep_read),
    .we            (fill_write0),
    .addr          (tag_addr0),
    .wdata         (tag_wdata0),
    .rdata         (tag_rdata0),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
);

dpe_sram_64x256 u_tag1 (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .ce            (issue_read1 | fill_access & fill_bank | sweep_read),
    .we            (fill_write1),
    .addr          (tag_addr1),
    .wdata         (tag_wdata1),
    .rdata         (tag_rdata1),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
);

dpe_sram_64x256 u_data0 (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .ce            (issue_read0 | fill_access & !fill_bank),
    .we            (fill_write0),
    .addr          (data_addr0),
    .wdata         (data_wdata0),
    .rdata         (data_rdata0),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
);

dpe_sram_64x256 u_data1 (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .ce            (issue_read1 | fill_access & fill_bank),
    .we            (fill_write1),
    .addr          (data_addr1),
    .wdata         (data_wdata1),
    .rdata         (data_rdata1),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3])
);

// SWEEP
reg        sweep_check;
reg [5:0]  sweep_set_last;

always @(posedge clk)
    if (!rst_n)
        sweep_check <= 1'b0;
    else
        sweep_check <= sweep_read;

always @(posedge clk)
    sweep_set_last <= sweep_set;

wire [3:0] key_match0;              // key half of the lookup comparators
wire [3:0] key_match1;

// VALID BITS AND REPLACEMENT ORDER
wire [511:0] valid_all;             // bank, set, way
wire [255:0] oldest_all;            // bank, set

genvar bank;
genvar set;
generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
        for (set = 0; set < 64; set = set + 1) begin : g_set
            reg [3:0] valid;
            reg [1:0] oldest;
            wire fill_here = fill_commit & (fill_bank == bank) & (fill_set == set);
            wire sweep_here = sweep_check & (sweep_set_last == set);

            always @(posedge clk)
                if (!rst_n)
                    valid <= 4'd0;
                else if (bist_mode)
                    valid <= 4'd0;
                else if (sweep_here)
                    valid <= valid & ~(bank ? key_match1 : key_match0);
                else if (fill_here)
                    valid <= valid | fill_victim_onehot;

            always @(posedge clk)
                if (!rst_n)
                    oldest <= 2'd0;
                else if (fill_here & fill_replace)
                    oldest <= fill_victim + 2'd1;

            assign valid_all[256 * bank + 4 * set +: 4] = valid;
            assign oldest_all[128 * bank + 2 * set +: 2] = oldest;
        end
    end
endgenerate

// LOOKUP COMPARE
// Each bank compares against a probe register loaded at issue. While the fill
// owns a bank, it loads the probe with its own translation for CHECK and with
// the anchor's for ANCHOR.
reg [5:0]  lookup_set0;
reg [5:0]  lookup_set1;
reg [60:0] probe0;
reg [60:0] probe1;
reg        fill_compare0;
reg        fill_compare1;

always @(posedge clk) begin
    if (issue_read0)
        lookup_set0 <= issue_set0;
    if (issue_read1)
        lookup_set1 <= issue_set1;
end

// Bank 0 holds even pages, so an odd first page puts the second page there.
wire [35:0] issue_vpn_next = issue_vpn + 36'd1;
wire [35:0] issue_bank_vpn0 = issue_vpn[0] ? issue_vpn_next : issue_vpn;
wire [35:0] issue_bank_vpn1 = issue_vpn[0] ? issue_vpn : issue_vpn_next;

wire [60:0] fill_probe = {fill_vpn[35:7], fill_key};
wire [35:0] anchor_vpn = fill_bank ? anchor_vpn1 : anchor_vpn0;
wire        anchor_here = (fill_bank ? anchor_valid1 : anchor_valid0) & (anchor_vpn[6:1] == fill_set);
wire [60:0] anchor_probe = {anchor_vpn[35:7], anchor_key};
wire [60:0] fill_next_probe = (fill_state == FILL_READ) ? fill_probe : anchor_probe;
wire        fill_loads = (fill_state == FILL_READ) | (fill_state == FILL_CHECK);

// The sweep compares keys only, on the key half of the same comparators.
always @(posedge clk) begin
    lookup_vpn_next <= issue_vpn_next;
    if (fill_loads & !fill_bank)
        probe0 <= fill_next_probe;
    else
        probe0 <= {issue_bank_vpn0[35:7], sweep_read ? sweep_key : issue_key};
    if (fill_loads & fill_bank)
        probe1 <= fill_next_probe;
    else
        probe1 <= {issue_bank_vpn1[35:7], sweep_read ? sweep_key : issue_key};
end

always @(posedge clk)
    if (!rst_n) begin
        fill_compare0 <= 1'b0;
        fill_compare1 <= 1'b0;
    end else begin
        fill_compare0 <= fill_loads & !fill_bank;
        fill_compare1 <= fill_loads & fill_bank;
    end

wire [63:0] lookup_select0 = decode(lookup_set0);
wire [63:0] lookup_select1 = decode(lookup_set1);
wire [63:0] fill_select = decode(fill_set);
reg  [3:0]  set_valid0;
reg  [3:0]  set_valid1;
reg  [3:0]  fill_set_valid;
reg  [1:0]  fill_set_oldest;
integer     index;

// Valid bits are read through one-hot selects so that they arrive with the macro data.
always @(*) begin
    set_valid0 = 4'd0;
    set_valid1 = 4'd0;
    fill_set_valid = 4'd0;
    fill_set_oldest = 2'd0;
    for (index = 0; index < 64; index = index + 1) begin
        set_valid0 = set_valid0 | ({4{lookup_select0[index]}} & valid_all[4 * index +: 4]);
        set_valid1 = set_valid1 | ({4{lookup_select1[index]}} & valid_all[256 + 4 * index +: 4]);
        fill_set_valid = fill_set_valid | ({4{fill_select[index]}} & (fill_bank ? valid_all[256 + 4 * index +: 4] : valid_all[4 * index +: 4]));
        fill_set_oldest = fill_set_oldest | ({2{fill_select[index]}} & (fill_bank ? oldest_all[128 + 2 * index +: 2] : oldest_all[2 * index +: 2]));
    end
end

wire [3:0]  lookup_valid0 = fill_compare0 ? fill_valid : set_valid0;
wire [3:0]  lookup_valid1 = fill_compare1 ? fill_valid : set_valid1;

wire [3:0]  way_hit0;
wire [3:0]  way_hit1;
wire [40:0] way_data0 [0:3];
wire [40:0] way_data1 [0:3];

genvar way;
generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
        assign key_match0[way] = tag_rdata0[64 * way +: 32] == probe0[31:0];
        assign key_match1[way] = tag_rdata1[64 * way +: 32] == probe1[31:0];
        assign way_hit0[way] = lookup_valid0[way] & key_match0[way] & (tag_rdata0[64 * way + 32 +: 29] == probe0[60:32]);
        assign way_hit1[way] = lookup_valid1[way] & key_match1[way] & (tag_rdata1[64 * way + 32 +: 29] == probe1[60:32]);
        assign way_data0[way] = way_hit0[way] ? data_rdata0[64 * way +: 41] : 41'd0;
        assign way_data1[way] = way_hit1[way] ? data_rdata1[64 * way +: 41] : 41'd0;
    end
endgenerate

wire [40:0] bank_data0 = way_data0[0] | way_data0[1] | way_data0[2] | way_data0[3];
wire [40:0] bank_data1 = way_data1[0] | way_data1[1] | way_data1[2] | way_data1[3];
wire        bank_hit0 = |way_hit0;
wire        bank_hit1 = |way_hit1;

assign page0_hit = lookup_odd ? bank_hit1 : bank_hit0;
assign page0_ppn = lookup_odd ? bank_data1[39:0] : bank_data0[39:0];
assign page0_write = lookup_odd ? bank_data1[40] : bank_data0[40];
assign page1_hit = lookup_odd ? bank_hit0 : bank_hit1;
assign page1_ppn = lookup_odd ? bank_data0[39:0] : bank_data1[39:0];
assign page1_write = lookup_odd ? bank_data0[40] : bank_data1[40];

assign bank_busy0 = fill_own0 | sweep_read | sweep_check;
assign bank_busy1 = fill_own1 | sweep_read | sweep_check;

// FILL MERGE
// The macros have no write mask, so the fill writes back the whole set with
// its own way merged in. The macro output holds the set from READ to WRITE.
assign fill_way_hit = fill_bank ? way_hit1 : way_hit0;

// Victim: an invalid way first, else the oldest, stepping past the way that
// holds a translation of the anchor packet.
wire [3:0] anchor_match = {4{anchor_here}} & fill_way_hit;
wire [1:0] victim = !fill_valid[0] ? 2'd0 :
                    !fill_valid[1] ? 2'd1 :
                    !fill_valid[2] ? 2'd2 :
                    !fill_valid[3] ? 2'd3 :
                    anchor_match[fill_oldest] ? fill_oldest + 2'd1 : fill_oldest;

always @(posedge clk) begin
    if (fill_state == FILL_READ) begin
        fill_valid <= fill_set_valid;
        fill_oldest <= fill_set_oldest;
    end
    if (fill_state == FILL_CHECK)
        fill_duplicate <= |fill_way_hit;
    if (fill_state == FILL_ANCHOR) begin
        fill_victim <= victim;
        fill_victim_onehot <= 4'd1 << victim;
        fill_replace <= &fill_valid;
    end
end

generate
    for (way = 0; way < 4; way = way + 1) begin : g_merge
        assign tag_wdata0[64 * way +: 64] = fill_victim_onehot[way] ? {3'b000, fill_probe} : tag_rdata0[64 * way +: 64];
        assign tag_wdata1[64 * way +: 64] = fill_victim_onehot[way] ? {3'b000, fill_probe} : tag_rdata1[64 * way +: 64];
        assign data_wdata0[64 * way +: 64] = fill_victim_onehot[way] ? {23'd0, fill_permission, fill_ppn} : data_rdata0[64 * way +: 64];
        assign data_wdata1[64 * way +: 64] = fill_victim_onehot[way] ? {23'd0, fill_permission, fill_ppn} : data_rdata1[64 * way +: 64];
    end
endgenerate

assign fill_commit = (fill_state == FILL_WRITE) & !fill_duplicate & !bist_mode;

endmodule
