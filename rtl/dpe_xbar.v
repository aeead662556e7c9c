// Receive buffers and descriptor crossbar from the four receive ports to the eight slices.
module dpe_xbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ports_enable,  // low from the assertion of rst_n
    input  wire [3:0]    desc_valid,
    input  wire [639:0]  desc_data,
    output wire [3:0]    desc_ready,
    input  wire [7:0]    in_ready,
    output wire [7:0]    in_valid,
    output wire [1279:0] in_desc,
    output wire [7:0]    pending        // a descriptor for the slice is held here
);

// RECEIVE BUFFERS
// Two slots per port, written in place. older names the slot that came first
// while both are full, and a pop may take either slot.
reg  [159:0] slot0_desc [0:3];
reg  [159:0] slot1_desc [0:3];
reg  [3:0]   slot0_valid;
reg  [3:0]   slot1_valid;
reg  [3:0]   older;
reg  [3:0]   ready_q;
wire [3:0]   push;
wire [3:0]   pop;
wire [3:0]   offer_valid;
wire [3:0]   offer_slot;
wire [2:0]   offer_slice [0:3];

assign desc_ready = ready_q & {4{ports_enable}};
assign push = desc_valid & desc_ready;

genvar p;
generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
        wire [159:0] data_in    = desc_data[p*160 +: 160];
        wire         push_slot1 = slot0_valid[p];
        wire         slot0_next;
        wire         slot1_next;

        assign slot0_next = (slot0_valid[p] & ~(pop[p] & ~offer_slot[p])) | (push[p] & ~push_slot1);
        assign slot1_next = (slot1_valid[p] & ~(pop[p] & offer_slot[p])) | (push[p] & push_slot1);

        always @(posedge clk)
            if (push[p] & ~push_slot1)
                slot0_desc[p] <= data_in;

        always @(posedge clk)
            if (push[p] & push_slot1)
                slot1_desc[p] <= data_in;

        always @(posedge clk)
            if (!rst_n) begin
                slot0_valid[p] <= 1'b0;
                slot1_valid[p] <= 1'b0;
                older[p]       <= 1'b0;
                ready_q[p]     <= 1'b0;
            end else begin
                slot0_valid[p] <= slot0_next;
                slot1_valid[p] <= slot1_next;
                if (push[p])
                    older[p] <= ~push_slot1;
                ready_q[p] <= ~(slot0_next & slot1_next);
            end

        // Offer
        // The port offers its older descriptor, or the newer one when the
        // older one's slice is not ready and the newer goes to another slice.
        // Order is only kept per slice, so one full slice does not hold up a
        // port's traffic to the others.
        wire       head_slot   = slot1_valid[p] & (~slot0_valid[p] | older[p]);
        wire [2:0] slice0      = slot0_desc[p][82:80];
        wire [2:0] slice1      = slot1_desc[p][82:80];
        wire [2:0] head_slice  = head_slot ? slice1 : slice0;
        wire [2:0] spare_slice = head_slot ? slice0 : slice1;
        wire       head_ok     = (slot0_valid[p] | slot1_valid[p]) & in_ready[head_slice];
        wire       spare_ok    = slot0_valid[p] & slot1_valid[p] & in_ready[spare_slice] & (spare_slice != head_slice);

        assign offer_valid[p] = head_ok | spare_ok;
        assign offer_slot[p]  = head_ok ? head_slot : ~head_slot;
        assign offer_slice[p] = head_ok ? head_slice : spare_slice;
    end
endgenerate

// SLICE ARBITERS
// One round robin per slice over the port offers. in_ready is the slice's own
// flop, so a grant is good for the cycle after.
function [3:0] rr_pick;
    input [3:0] request;
    input [1:0] last;
    integer     step;
    reg   [1:0] index;
    reg         found;
    begin
        rr_pick = 4'b0000;
        found   = 1'b0;
        for (step = 1; step <= 4; step = step + 1) begin
            index = last + step[1:0];
            if (!found && request[index]) begin
                rr_pick[index] = 1'b1;
                found          = 1'b1;
            end
        end
    end
endfunction

reg  [1:0] last_port [0:7];
wire [3:0] grant     [0:7];

genvar s;
generate
    for (s = 0; s < 8; s = s + 1) begin : g_arb
        wire [3:0] request;

        assign request[0] = offer_valid[0] & (offer_slice[0] == s);
        assign request[1] = offer_valid[1] & (offer_slice[1] == s);
        assign request[2] = offer_valid[2] & (offer_slice[2] == s);
        assign request[3] = offer_valid[3] & (offer_slice[3] == s);
        assign grant[s]   = rr_pick(request, last_port[s]);

        always @(posedge clk)
            if (!rst_n)
                last_port[s] <= 2'd3;
            else if (|grant[s])
                last_port[s] <= {grant[s][3] | grant[s][2], grant[s][3] | grant[s][1]};
    end
endgenerate

assign pop = grant[0] | grant[1] | grant[2] | grant[3] | grant[4] | grant[5] | grant[6] | grant[7];

// TRANSPORT REGISTERS
// One per port at the west end. The descriptor and a one-hot slice select run
// east, and the 4:1 select is placed at each slice's pins.
// The descriptor is loaded whenever the port holds one, granted or not,
// because only the select says whether it goes anywhere. This keeps the
// arbitration off the load enable of the 160 bits.
reg [159:0] transport_desc   [0:3];
reg [7:0]   transport_select [0:3];

generate
    for (p = 0; p < 4; p = p + 1) begin : g_transport
        always @(posedge clk)
            if (slot0_valid[p] | slot1_valid[p])
                transport_desc[p] <= offer_slot[p] ? slot1_desc[p] : slot0_desc[p];

        always @(posedge clk)
            if (!rst_n)
                transport_select[p] <= 8'd0;
            else
                transport_select[p] <= {grant[7][p], grant[6][p], grant[5][p], grant[4][p],
                                        grant[3][p], grant[2][p], grant[1][p], grant[0][p]};
    end
endgenerate

// SLICE HALVES
// Slices 0, 1, 4 and 5 form the west half and read the transport registers.
// Slices 2, 3, 6 and 7 form the east half and read the relay. Bit i of a
// half's vectors is the half's i-th slice in that order.
wire [3:0]   west_select [0:3];
wire [3:0]   east_select [0:3];
wire [3:0]   west_valid;
wire [3:0]   east_valid;
wire [639:0] west_desc;
wire [639:0] east_desc;
wire [3:0]   east_ready = {in_ready[7], in_ready[6], in_ready[3], in_ready[2]};
wire [3:0]   east_flight;       // a descriptor for the slice is past the slots

generate
    for (p = 0; p < 4; p = p + 1) begin : g_half
        assign west_select[p] = {transport_select[p][5], transport_select[p][4],
                                 transport_select[p][1], transport_select[p][0]};
        assign east_select[p] = {transport_select[p][7], transport_select[p][6],
                                 transport_select[p][3], transport_select[p][2]};
    end
endgenerate

assign in_valid = {east_valid[3:2], west_valid[3:2], east_valid[1:0], west_valid[1:0]};
assign in_desc  = {east_desc[639:320], west_desc[639:320], east_desc[319:0], west_desc[319:0]};

// WEST SLICE PINS
genvar i;
generate
    for (i = 0; i < 4; i = i + 1) begin : g_west
        wire [3:0] from_port;

        assign from_port[0] = west_select[0][i];
        assign from_port[1] = west_select[1][i];
        assign from_port[2] = west_select[2][i];
        assign from_port[3] = west_select[3][i];

        assign west_valid[i] = |from_port;
        assign west_desc[i*160 +: 160] = ({160{from_port[0]}} & transport_desc[0])
                                       | ({160{from_port[1]}} & transport_desc[1])
                                       | ({160{from_port[2]}} & transport_desc[2])
                                       | ({160{from_port[3]}} & transport_desc[3]);
    end
endgenerate

// RELAY
// The east slices lie too far along the spine for one cycle, so their
// descriptors stop halfway, a cycle after the transport register.
reg [159:0] relay_desc   [0:3];
reg [3:0]   relay_select [0:3];

generate
    for (p = 0; p < 4; p = p + 1) begin : g_relay
        always @(posedge clk)
            if (|east_select[p])
                relay_desc[p] <= transport_desc[p];

        always @(posedge clk)
            if (!rst_n)
                relay_select[p] <= 4'd0;
            else
                relay_select[p] <= east_select[p];
    end
endgenerate

// EAST SLICE PINS
// The arbiter granted on in_ready two cycles before the relay reaches the
// pins, a cycle more than the slice allows. A relay descriptor goes to
// in_valid only if in_ready was high in the cycle before, and waits in the
// hold register otherwise. The two never hold one for the same slice at
// once, because no grant is made while in_ready is low.
generate
    for (i = 0; i < 4; i = i + 1) begin : g_east
        wire [3:0]   from_relay;
        wire         relay_valid;
        wire [159:0] relay_pick;
        reg          ready_before;   // in_ready of the cycle before
        reg          hold_valid;
        reg  [159:0] hold_desc;

        assign from_relay[0] = relay_select[0][i];
        assign from_relay[1] = relay_select[1][i];
        assign from_relay[2] = relay_select[2][i];
        assign from_relay[3] = relay_select[3][i];
        assign relay_valid   = |from_relay;
        assign relay_pick    = ({160{from_relay[0]}} & relay_desc[0])
                             | ({160{from_relay[1]}} & relay_desc[1])
                             | ({160{from_relay[2]}} & relay_desc[2])
                             | ({160{from_relay[3]}} & relay_desc[3]);

        always @(posedge clk)
            if (!rst_n) begin
                ready_before <= 1'b0;
                hold_valid   <= 1'b0;
            end else begin
                ready_before <= east_ready[i];
                hold_valid   <= (hold_valid | relay_valid) & ~ready_before;
            end

        always @(posedge clk)
            if (relay_valid & ~ready_before)
                hold_desc <= relay_pick;

        assign east_valid[i]           = (hold_valid | relay_valid) & ready_before;
        assign east_desc[i*160 +: 160] = ({160{hold_valid}} & hold_desc) | relay_pick;
        assign east_flight[i]          = east_select[0][i] | east_select[1][i] | east_select[2][i]
                                       | east_select[3][i] | relay_valid | hold_valid;
    end
endgenerate

// WAKE REQUESTS
// A slice's pin register loads only while its gate is open, so a descriptor
// keeps its slice awake from the slot until it reaches the pins.
wire [7:0] in_flight = {east_flight[3:2], west_valid[3:2], east_flight[1:0], west_valid[1:0]};

generate
    for (s = 0; s < 8; s = s + 1) begin : g_pending
        wire [3:0] in_slot0;
        wire [3:0] in_slot1;

        assign in_slot0[0] = slot0_valid[0] & (slot0_desc[0][82:80] == s);
        assign in_slot0[1] = slot0_valid[1] & (slot0_desc[1][82:80] == s);
        assign in_slot0[2] = slot0_valid[2] & (slot0_desc[2][82:80] == s);
        assign in_slot0[3] = slot0_valid[3] & (slot0_desc[3][82:80] == s);
        assign in_slot1[0] = slot1_valid[0] & (slot1_desc[0][82:80] == s);
        assign in_slot1[1] = slot1_valid[1] & (slot1_desc[1][82:80] == s);
        assign in_slot1[2] = slot1_valid[2] & (slot1_desc[2][82:80] == s);
        assign in_slot1[3] = slot1_valid[3] & (slot1_desc[3][82:80] == s);

        assign pending[s] = (|in_slot0) | (|in_slot1) | in_flight[s];
    end
endgenerate

endmodule
