// Handle table and count stage: handle checks, message bound, bytes-placed update, operations and counters.
module dpe_handle_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_mode,

    input  wire         read_valid,
    input  wire [6:0]   read_entry,

    input  wire         count_in_valid,
    input  wire         count_in_op,
    input  wire [1:0]   count_in_opcode,
    input  wire         count_in_fail,
    input  wire [6:0]   count_in_entry,
    input  wire [5:0]   count_in_epoch,
    input  wire [12:0]  count_in_length,
    input  wire [31:0]  count_in_value,
    input  wire [149:0] count_in_command,

    input  wire         park_event,
    input  wire         walk_event,

    output reg          count_valid,
    output wire         out_valid,
    output wire         out_response,
    output wire [149:0] out_data,       // write command, or {open, epoch, length, placed}

    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [6:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire         bist_expect,
    output wire         bist_mismatch
);

localparam OP_OPEN  = 2'd0;
localparam OP_CLOSE = 2'd1;
localparam OP_READ  = 2'd2;

// COUNT STAGE REGISTER
reg         count_op;
reg [1:0]   count_opcode;
reg         count_fail;
reg [6:0]   count_entry;
reg [5:0]   count_epoch;
reg [12:0]  count_length;
reg [31:0]  count_value;
reg [149:0] count_command;

always @(posedge clk)
    if (!rst_n)
        count_valid <= 1'b0;
    else
        count_valid <= count_in_valid;

always @(posedge clk) begin
    count_op <= count_in_op;
    count_opcode <= count_in_opcode;
    count_fail <= count_in_fail;
    count_entry <= count_in_entry;
    count_epoch <= count_in_epoch;
    count_length <= count_in_length;
    count_value <= count_in_value;
    count_command <= count_in_command;
end

// LENGTH TABLE
// Each word holds {message length, remaining length}. The read is issued one
// stage ahead, so only the previous count-stage write needs a bypass.
wire [63:0] table_rdata;
wire        table_write;
wire [63:0] table_wdata;

dpe_rf_128x64 u_handle_rf (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .ren           (read_valid),
    .raddr         (read_entry),
    .rdata         (table_rdata),
    .wen           (table_write),
    .waddr         (count_entry),
    .wdata         (table_wdata),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
);

reg        last_write;
reg [6:0]  last_entry;
reg [63:0] last_word;

wire        bypass = last_write & (last_entry == count_entry);
wire [63:0] word = bypass ? last_word : table_rdata;

// HANDLE STATE
// Loaded marks an entry opened since reset or BIST, whose length table word is
// meaningful. The state is read one stage ahead, like the length table, and
// the previous count-stage operation is bypassed.
reg [127:0] open;
reg [127:0] loaded;
wire [767:0] epoch_all;

function [127:0] decode;
    input [6:0] entry;
    integer position;
    reg [7:0] low;
    reg [15:0] high;
    begin
        low = 8'd1 << entry[2:0];
        high = 16'd1 << entry[6:3];
        for (position = 0; position < 128; position = position + 1)
            decode[position] = low[position % 8] & high[position / 8];
    end
endfunction

wire [127:0] read_select = decode(read_entry);
wire [127:0] write_select = decode(count_entry);
reg          read_open;
reg          read_loaded;
reg  [5:0]   read_epoch;
integer      index;

always @(*) begin
    read_open = 1'b0;
    read_loaded = 1'b0;
    read_epoch = 6'd0;
    for (index = 0; index < 128; index = index + 1) begin
        read_open = read_open | (read_select[index] & open[index]);
        read_loaded = read_loaded | (read_select[index] & loaded[index]);
        read_epoch = read_epoch | ({6{read_select[index]}} & epoch_all[6 * index +: 6]);
    end
end

reg        state_open;
reg        state_loaded;
reg [5:0]  state_epoch;
reg        last_op;
reg        last_open;
reg        last_loaded;
reg [5:0]  last_epoch;

always @(posedge clk) begin
    state_open <= read_open;
    state_loaded <= read_loaded;
    state_epoch <= read_epoch;
end

wire       state_bypass = last_op & (last_entry == count_entry);
wire       entry_open = state_bypass ? last_open : state_open;
wire       entry_loaded = state_bypass ? last_loaded : state_loaded;
wire [5:0] entry_epoch = state_bypass ? last_epoch : state_epoch;

// BOUND AND COUNT
// One subtract on the remaining length: its borrow is the bound failure and
// its difference is the new remaining length.
wire [32:0] remaining_next = {1'b0, word[31:0]} - {20'd0, count_length};
wire        handle_ok = entry_open & (entry_epoch == count_epoch);
wire        packet = count_valid & !count_op;
wire        place = packet & !count_fail & handle_ok & !remaining_next[32] & !bist_mode;
wire        failed = packet & !place;
wire        open_op = count_valid & count_op & (count_opcode == OP_OPEN) & !bist_mode;
wire        close_op = count_valid & count_op & (count_opcode == OP_CLOSE) & !bist_mode;

assign table_write = place | open_op;
assign table_wdata = open_op ? {count_value, count_value} : {word[63:32], remaining_next[31:0]};

always @(posedge clk)
    if (!rst_n)
        last_write <= 1'b0;
    else
        last_write <= table_write;

always @(posedge clk) begin
    last_entry <= count_entry;
    last_word <= table_wdata;
    last_open <= open_op;
    last_loaded <= open_op | entry_loaded;
    last_epoch <= open_op ? count_epoch : entry_epoch;
end

always @(posedge clk)
    if (!rst_n)
        last_op <= 1'b0;
    else
        last_op <= open_op | close_op;

always @(posedge clk)
    if (!rst_n) begin
        open <= 128'd0;
        loaded <= 128'd0;
    end else if (bist_mode) begin
        open <= 128'd0;
        loaded <= 128'd0;
    end else if (open_op) begin
        open <= open | write_select;
        loaded <= loaded | write_select;
    end else if (close_op) begin
        open <= open & ~write_select;
    end

genvar position;
generate
    for (position = 0; position < 128; position = position + 1) begin : g_epoch
        reg [5:0] epoch;

        always @(posedge clk)
            if (open_op & write_select[position])
                epoch <= count_epoch;

        assign epoch_all[6 * position +: 6] = epoch;
    end
endgenerate

// COUNTERS
// Events are registered before they are added, and a read adds the one still pending.
reg [31:0] placed_count;
reg [31:0] failed_count;
reg [31:0] parked_count;
reg [31:0] walk_count;
reg [3:0]  pending;                 // {walk, parked, failed, placed}

always @(posedge clk)
    if (!rst_n) begin
        pending <= 4'd0;
        placed_count <= 32'd0;
        failed_count <= 32'd0;
        parked_count <= 32'd0;
        walk_count <= 32'd0;
    end else begin
        pending <= {walk_event, park_event, failed, place};
        placed_count <= placed_count + {31'd0, pending[0]};
        failed_count <= failed_count + {31'd0, pending[1]};
        parked_count <= parked_count + {31'd0, pending[2]};
        walk_count <= walk_count + {31'd0, pending[3]};
    end

// RESPONSE
wire [31:0] message_length = entry_loaded ? word[63:32] : 32'd0;
wire [31:0] message_placed = entry_loaded ? word[63:32] - word[31:0] : 32'd0;
wire [31:0] counter_base = (count_entry[1:0] == 2'd0) ? placed_count :
                           (count_entry[1:0] == 2'd1) ? failed_count :
                           (count_entry[1:0] == 2'd2) ? parked_count : walk_count;
wire [31:0] counter_value = counter_base + {31'd0, pending[count_entry[1:0]]};
wire        read_op = count_opcode == OP_READ;
wire [70:0] response = read_op ? {entry_open, entry_loaded ? entry_epoch : 6'd0, message_length, message_placed} :
                       (count_opcode == 2'd3) ? {39'd0, counter_value} : 71'd0;

assign out_valid = place | (count_valid & count_op);
assign out_response = count_op;
assign out_data = count_op ? {79'd0, response} : count_command;

endmodule
