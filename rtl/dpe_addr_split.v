// Split stage: registers the lookup result, forms the two segments and checks write permission.
module dpe_addr_split (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         lookup_valid,
    input  wire         lookup_op,
    input  wire [1:0]   lookup_opcode,
    input  wire         lookup_fail,
    input  wire         lookup_replay,
    input  wire [4:0]   lookup_slot,
    input  wire [137:0] lookup_desc,
    input  wire         lookup_cross,
    input  wire [35:0]  lookup_vpn_next,
    input  wire         page0_hit,
    input  wire [39:0]  page0_ppn,
    input  wire         page0_write,
    input  wire         page1_hit,
    input  wire [39:0]  page1_ppn,
    input  wire         page1_write,

    output reg          split_valid,
    output wire         split_new,
    output wire [6:0]   split_entry,

    output wire         park_valid,
    output wire         park_replay,
    output wire [4:0]   park_slot,
    output wire [137:0] park_desc,
    output wire         park_cross,
    output reg  [35:0]  park_vpn,       // page to walk
    output wire         leave_valid,
    output wire [4:0]   leave_slot,
    output wire         entry_change,   // open or close of split_entry

    output wire         count_in_valid,
    output wire         count_in_op,
    output wire [1:0]   count_in_opcode,
    output wire         count_in_fail,
    output wire [6:0]   count_in_entry,
    output wire [5:0]   count_in_epoch,
    output wire [12:0]  count_in_length,
    output wire [31:0]  count_in_value,
    output wire [149:0] count_in_command
);

// SPLIT STAGE REGISTER
reg         split_op;
reg [1:0]   split_opcode;
reg         split_fail;
reg         split_replay;
reg [4:0]   split_slot;
reg [137:0] split_desc;
reg         split_cross;
reg [39:0]  split_ppn0;
reg [39:0]  split_ppn1;
reg         split_write0;
reg         split_write1;
reg         split_miss;

always @(posedge clk)
    if (!rst_n)
        split_valid <= 1'b0;
    else
        split_valid <= lookup_valid;

always @(posedge clk) begin
    split_op <= lookup_op;
    split_opcode <= lookup_opcode;
    split_fail <= lookup_fail;
    split_replay <= lookup_replay;
    split_slot <= lookup_slot;
    split_desc <= lookup_desc;
    split_cross <= lookup_cross;
    split_ppn0 <= page0_ppn;
    split_ppn1 <= page1_ppn;
    split_write0 <= page0_write;
    split_write1 <= page1_write;
    park_vpn <= page0_hit ? lookup_vpn_next : lookup_desc[79:44];
    split_miss <= !page0_hit | (lookup_cross & !page1_hit);
end

// FIELDS
wire [31:0] key = split_desc[31:0];
wire [11:0] page_offset = split_desc[43:32];
wire [12:0] length = split_desc[105:93];
wire [31:0] payload = split_desc[137:106];

assign split_entry = split_desc[86:80];
assign split_new = split_valid & !split_op & !split_fail & !split_replay;

// PARKING
// A packet that misses on either page parks whole and walks the first page it missed.
assign park_valid = split_valid & !split_op & !split_fail & split_miss;
assign park_replay = split_replay;
assign park_slot = split_slot;
assign park_desc = split_desc;
assign park_cross = split_cross;
assign leave_valid = split_valid & split_replay & !park_valid;
assign leave_slot = split_slot;
assign entry_change = split_valid & split_op & !split_opcode[1];

// SEGMENTS
wire [12:0] first_length = split_cross ? 13'd4096 - {1'b0, page_offset} : length;
wire [12:0] second_length = split_cross ? {1'b0, page_offset} + length - 13'd4096 : 13'd0;
wire [39:0] second_ppn = split_cross ? split_ppn1 : 40'd0;
wire        permitted = split_write0 & (!split_cross | split_write1);

assign count_in_valid = split_valid & !park_valid;
assign count_in_op = split_op;
assign count_in_opcode = split_opcode;
assign count_in_fail = split_fail | !permitted;
assign count_in_entry = split_desc[86:80];
assign count_in_epoch = split_desc[92:87];
assign count_in_length = length;
assign count_in_value = key;
assign count_in_command = {second_length, second_ppn, payload, first_length, split_ppn0, page_offset};

endmodule
