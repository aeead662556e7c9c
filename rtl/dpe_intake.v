// Slice intake: pin registers, input buffer, and the issue arbiter that feeds the lookup stage.
module dpe_intake (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire [159:0] in_desc,
    output reg          in_ready,

    input  wire         ctl_valid,
    input  wire [1:0]   ctl_op,
    input  wire [6:0]   ctl_entry,
    input  wire [5:0]   ctl_epoch,
    input  wire [31:0]  ctl_length,
    output reg          ctl_ready,

    input  wire         replay_valid,
    input  wire         replay_doomed,
    input  wire [4:0]   replay_slot,
    input  wire [137:0] replay_desc,
    input  wire         replay_cross,
    input  wire         replay_need0,
    input  wire         replay_need1,
    output wire         replay_take,

    input  wire         bank_busy0,
    input  wire         bank_busy1,
    input  wire         lookup_hold,
    input  wire         bist_mode,
    input  wire         ready_hold,
    input  wire [4:0]   park_free,
    input  wire         park_alloc,
    input  wire         split_new,
    input  wire         out_room,

    output wire         issue_read0,
    output wire         issue_read1,
    output wire [5:0]   issue_set0,
    output wire [5:0]   issue_set1,
    output wire [31:0]  issue_key,
    output wire [35:0]  issue_vpn,

    output reg          lookup_valid,
    output reg          lookup_op,
    output reg  [1:0]   lookup_opcode,
    output reg          lookup_fail,
    output reg          lookup_replay,
    output reg  [4:0]   lookup_slot,
    output reg  [137:0] lookup_desc,    // {buf, length, epoch, entry, offset, key}
    output reg          lookup_cross,
    output wire         holding
);

// PIN REGISTERS AND BUFFER
reg         pin_valid;
reg [159:0] pin_desc;
reg [1:0]   buffer_count;
reg [145:0] buffer0;                // {first bank 0 set, crosses, bad, packed descriptor}
reg [145:0] buffer1;
reg         ready_last;

reg         op_valid;
reg [1:0]   op_code;
reg [6:0]   op_entry;
reg [5:0]   op_epoch;
reg [31:0]  op_length;
reg [1:0]   op_ahead;               // descriptors that arrived before the operation

// PIN DECODE
// Packed descriptor: {buf, length, epoch, entry, offset, key}. The page
// crossing and the bank 0 set are decoded once at the pin and kept in the buffer.
wire [15:0]  pin_length = pin_desc[111:96];
wire         pin_bad = (pin_desc[127:112] != 16'd0) | (pin_length == 16'd0) | (pin_length > 16'd4096);
wire [12:0]  pin_end = {1'b0, pin_desc[43:32]} + pin_desc[108:96];
wire         pin_cross = pin_end[12] & (pin_end[11:0] != 12'd0);
wire [5:0]   pin_set0 = pin_desc[50:45] + {5'd0, pin_desc[44]};
wire [145:0] pin_packed = {pin_set0, pin_cross, pin_bad, pin_desc[159:128], pin_desc[108:96], pin_desc[95:90],
                           pin_desc[89:83], pin_desc[79:32], pin_desc[31:0]};

// HEAD DECODE
wire         head_valid = pin_valid | (buffer_count != 2'd0);
wire [145:0] head = (buffer_count != 2'd0) ? buffer0 : pin_packed;
wire         head_bad = head[138];
wire         head_cross = head[139];
wire [5:0]   head_set0 = head[145:140];
wire [137:0] head_packed = head[137:0];
wire         head_need0 = !head[44] | head_cross;
wire         head_need1 = head[44] | head_cross;

// REPLAY DECODE
wire [5:0]   replay_set0 = replay_desc[50:45] + {5'd0, replay_desc[44]};

wire [137:0] op_packed = {45'd0, op_epoch, op_entry, 48'd0, op_length};

// ISSUE ARBITRATION
// A new descriptor needs a free parking entry beyond every new one already
// between issue and the parking decision, because a miss is known only there.
wire       lookup_new = lookup_valid & !lookup_op & !lookup_fail & !lookup_replay;
wire [4:0] park_claims = {4'd0, park_alloc} + {4'd0, lookup_new} + {4'd0, split_new};
wire       park_room = park_free > park_claims;

wire replay_banks = !(replay_need0 & bank_busy0) & !(replay_need1 & bank_busy1);
wire head_banks = !(head_need0 & bank_busy0) & !(head_need1 & bank_busy1);

// A replay candidate holds back operations and new descriptors even while it
// waits for its bank, so every data select below comes from flops. The
// candidate changes every cycle, so the head gets the next free cycle.
wire replay_ok = replay_doomed | bist_mode | (!lookup_hold & replay_banks);
wire op_due = op_valid & (op_ahead == 2'd0);
wire op_ok = !lookup_hold;
wire head_ok = head_valid & !lookup_hold & (bist_mode | head_bad | (park_room & head_banks));

wire issue = rst_n & out_room;
wire take_replay = issue & replay_valid & replay_ok;
wire take_op = issue & !replay_valid & op_due & op_ok;
wire take_head = issue & !replay_valid & !op_due & head_ok;

assign replay_take = take_replay;

// LOOKUP REQUEST
wire replay_lookup = take_replay & !replay_doomed & !bist_mode;
wire head_lookup = take_head & !head_bad & !bist_mode;

assign issue_read0 = (replay_lookup & replay_need0) | (head_lookup & head_need0);
assign issue_read1 = (replay_lookup & replay_need1) | (head_lookup & head_need1);
assign issue_set0 = replay_valid ? replay_set0 : head_set0;
assign issue_set1 = replay_valid ? replay_desc[50:45] : head[50:45];

// LOOKUP STAGE REGISTER
always @(posedge clk)
    if (!rst_n)
        lookup_valid <= 1'b0;
    else
        lookup_valid <= take_replay | take_op | take_head;

assign issue_key = replay_valid ? replay_desc[31:0] : head[31:0];
assign issue_vpn = replay_valid ? replay_desc[79:44] : head[79:44];

always @(posedge clk) begin
    lookup_op <= !replay_valid & op_due;
    lookup_opcode <= op_code;
    lookup_replay <= replay_valid;
    lookup_slot <= replay_slot;
    if (replay_valid) begin
        lookup_desc <= replay_desc;
        lookup_fail <= replay_doomed | bist_mode;
        lookup_cross <= replay_cross;
    end else if (op_due) begin
        lookup_desc <= op_packed;
        lookup_fail <= 1'b0;
        lookup_cross <= 1'b0;
    end else begin
        lookup_desc <= head_packed;
        lookup_fail <= head_bad | bist_mode;
        lookup_cross <= head_cross;
    end
end

// DESCRIPTOR BUFFER
wire buffer_empty = buffer_count == 2'd0;
wire buffer_one = buffer_count == 2'd1;
wire buffer_two = buffer_count == 2'd2;

// The pin register is the third place: with the buffer full and the head
// not taken, it keeps its descriptor, and no new one can arrive then.
wire pin_hold = pin_valid & buffer_two & !take_head;

always @(posedge clk)
    if (in_valid)
        pin_desc <= in_desc;

always @(posedge clk)
    if (!rst_n) begin
        pin_valid <= 1'b0;
        buffer_count <= 2'd0;
    end else begin
        pin_valid <= in_valid | pin_hold;
        if (buffer_empty)
            buffer_count <= {1'b0, pin_valid & !take_head};
        else if (take_head)
            buffer_count <= buffer_count - 2'd1 + {1'b0, pin_valid};
        else if (!buffer_two)
            buffer_count <= buffer_count + {1'b0, pin_valid};
    end

always @(posedge clk) begin
    if ((buffer_empty & pin_valid & !take_head) | (buffer_one & take_head & pin_valid))
        buffer0 <= pin_packed;
    else if (buffer_two & take_head)
        buffer0 <= buffer1;
    if ((buffer_one & !take_head & pin_valid) | (buffer_two & take_head & pin_valid))
        buffer1 <= pin_packed;
end

// READY
// The top may present a descriptor in each of the two cycles after in_ready
// was seen high, so in_ready rises only when the pin register and the buffer
// can hold both of those and one more.
wire [2:0] held = {1'b0, buffer_count} + {2'd0, pin_valid};
wire [2:0] pending = held - {2'd0, take_head} + {2'd0, ready_last} + {2'd0, in_ready};

always @(posedge clk)
    if (!rst_n) begin
        in_ready <= 1'b0;
        ready_last <= 1'b0;
    end else begin
        in_ready <= !ready_hold & (pending <= 3'd2);
        ready_last <= in_ready;
    end

// HANDLE OPERATION REGISTER
// The top sends one operation at a time and waits for its response, so one
// register at the pin holds it. A descriptor arriving in the same cycle goes first.
wire [2:0] ahead_next = held - {2'd0, take_head} + {2'd0, in_valid};

always @(posedge clk)
    if (!rst_n)
        op_valid <= 1'b0;
    else if (ctl_valid)
        op_valid <= 1'b1;
    else if (take_op)
        op_valid <= 1'b0;

always @(posedge clk)
    if (ctl_valid) begin
        op_code <= ctl_op;
        op_entry <= ctl_entry;
        op_epoch <= ctl_epoch;
        op_length <= ctl_length;
        op_ahead <= ahead_next[1:0];
    end else if (take_head) begin
        op_ahead <= op_ahead - 2'd1;
    end

always @(posedge clk)
    if (!rst_n)
        ctl_ready <= 1'b0;
    else
        ctl_ready <= !ready_hold & !op_valid & !ctl_valid;

assign holding = head_valid | op_valid;

endmodule
