// Register port: csr_clk handshake, clk-side register file and slice handle operations.
module dpe_csr (
    input  wire         csr_clk,
    input  wire         csr_rst_n,      // from the csr_clk reset synchronizer
    input  wire         core_rst_n,     // rst_n through a csr_clk reset synchronizer
    input  wire         csr_req,
    input  wire         csr_we,
    input  wire [5:0]   csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire         csr_ack,
    output reg  [31:0]  csr_rdata,
    input  wire         clk,
    input  wire         rst_n,
    output reg  [7:0]   ctl_valid,
    output wire [1:0]   ctl_op,
    output wire [6:0]   ctl_entry,
    output wire [5:0]   ctl_epoch,
    output wire [31:0]  ctl_length,
    input  wire [7:0]   ctl_ready,
    input  wire [7:0]   ctl_rsp_valid,
    input  wire [7:0]   ctl_rsp_open,
    input  wire [47:0]  ctl_rsp_epoch,
    input  wire [255:0] ctl_rsp_length,
    input  wire [255:0] ctl_rsp_placed,
    output wire [7:0]   ctl_wake,
    input  wire [7:0]   slice_busy,
    input  wire [7:0]   slice_bist,     // bist_start of each slice, clk domain
    output wire         rev_start,
    output wire [31:0]  rev_start_key,
    output wire [15:0]  rev_start_gen,
    input  wire         rev_accept,
    input  wire         rev_busy,
    output wire         drain_start,
    input  wire         drain_done
);

localparam ADDR_ID           = 6'h00;
localparam ADDR_STATUS       = 6'h01;
localparam ADDR_HANDLE       = 6'h02;
localparam ADDR_LENGTH       = 6'h03;
localparam ADDR_PLACED       = 6'h04;
localparam ADDR_HANDLE_OP    = 6'h05;
localparam ADDR_HANDLE_STATE = 6'h06;
localparam ADDR_REV_KEY      = 6'h08;
localparam ADDR_REV_GEN      = 6'h09;
localparam ADDR_REV_OP       = 6'h0A;
localparam ADDR_COUNT_SEL    = 6'h0C;
localparam ADDR_COUNT        = 6'h0D;

localparam OP_READ    = 2'd2;
localparam OP_COUNTER = 2'd3;

// CSR_CLK SIDE
localparam PORT_IDLE = 2'd0;
localparam PORT_WAIT = 2'd1;
localparam PORT_ACK  = 2'd2;

reg  [1:0]  port_state;
reg         req_level;
reg         ack_q;
reg  [5:0]  req_addr;
reg         req_we;
reg  [31:0] req_wdata;
wire        ack_sync;
reg         ack_level;
reg  [31:0] op_rdata;

dpe_sync u_ack_sync (
    .clk   (csr_clk),
    .rst_n (csr_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
);

assign csr_ack = ack_q & csr_rst_n;

// A request is only taken once the clk side has dropped the last acknowledge.
// An acknowledge still crossing when rst_n asserts is ignored, and the clk
// side carries the request out again after its reset.
always @(posedge csr_clk)
    if (!csr_rst_n) begin
        port_state <= PORT_IDLE;
        req_level  <= 1'b0;
        ack_q      <= 1'b0;
    end else if (port_state == PORT_IDLE) begin
        if (csr_req && !ack_sync) begin
            req_level  <= 1'b1;
            port_state <= PORT_WAIT;
        end
    end else if (port_state == PORT_WAIT) begin
        if (ack_sync && core_rst_n) begin
            req_level  <= 1'b0;
            ack_q      <= 1'b1;
            port_state <= PORT_ACK;
        end
    end else if (!csr_req && !ack_sync) begin
        ack_q      <= 1'b0;
        port_state <= PORT_IDLE;
    end

always @(posedge csr_clk)
    if (port_state == PORT_IDLE && csr_req && !ack_sync) begin
        req_addr  <= csr_addr;
        req_we    <= csr_we;
        req_wdata <= csr_wdata;
    end

always @(posedge csr_clk)
    if (port_state == PORT_WAIT && ack_sync && core_rst_n)
        csr_rdata <= op_rdata;

// CLK SIDE HANDSHAKE
localparam IDLE        = 3'd0;
localparam EXEC        = 3'd1;
localparam CTL_READY   = 3'd2;
localparam CTL_RSP     = 3'd3;
localparam DRAIN_START = 3'd4;
localparam DRAIN_WAIT  = 3'd5;
localparam REVOKE      = 3'd6;
localparam DONE        = 3'd7;

wire        req_sync;
reg  [2:0]  state;
reg         aborted;
reg  [5:0]  op_addr;
reg         op_we;
reg  [31:0] op_wdata;
reg  [1:0]  op_code;
reg  [2:0]  op_slice;
wire        finish;
wire        exec_write;
wire        handle_op_valid;
wire        rsp_valid;

dpe_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
);

assign exec_write      = (state == EXEC) & op_we;
assign handle_op_valid = (op_wdata == 32'd1) | (op_wdata == 32'd2) | (op_wdata == 32'd3);
assign rsp_valid       = ctl_rsp_valid[op_slice];

assign finish = ((state == EXEC) & ~(exec_write & ((op_addr == ADDR_HANDLE_OP & handle_op_valid)
                                                   | op_addr == ADDR_REV_OP | op_addr == ADDR_COUNT_SEL)))
              | ((state == CTL_READY) & slice_bist[op_slice])
              | ((state == CTL_RSP) & (slice_bist[op_slice] | (rsp_valid & op_code != OP_READ)))
              | ((state == DRAIN_WAIT) & drain_done)
              | ((state == REVOKE) & rev_accept);

// A request withdrawn by a csr_clk reset still completes here, but its
// acknowledge is suppressed so that it can't answer the next request.
always @(posedge clk)
    if (!rst_n) begin
        state     <= IDLE;
        aborted   <= 1'b0;
        ack_level <= 1'b0;
    end else begin
        if (finish) begin
            state     <= (aborted | ~req_sync) ? IDLE : DONE;
            ack_level <= ~aborted & req_sync;
            aborted   <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (req_sync)
                        state <= EXEC;
                EXEC:
                    state <= (op_addr == ADDR_REV_OP) ? REVOKE : CTL_READY;
                CTL_READY:
                    if (ctl_ready[op_slice])
                        state <= CTL_RSP;
                CTL_RSP:
                    if (rsp_valid)
                        state <= DRAIN_START;
                DRAIN_START:
                    state <= DRAIN_WAIT;
                DONE:
                    if (!req_sync) begin
                        state     <= IDLE;
                        ack_level <= 1'b0;
                    end
                default:
                    state <= state;     // DRAIN_WAIT and REVOKE leave through finish
            endcase
            if (state != IDLE && state != DONE && !req_sync)
                aborted <= 1'b1;
        end
    end

always @(posedge clk)
    if (state == IDLE && req_sync) begin
        op_addr  <= req_addr;
        op_we    <= req_we;
        op_wdata <= req_wdata;
    end

// REGISTERS
reg [15:0] handle_q;
reg [31:0] length_q;
reg [31:0] placed_q;
reg [6:0]  handle_state_q;
reg [31:0] rev_key_q;
reg [15:0] rev_gen_q;
reg [4:0]  count_sel_q;         // counter, slice
reg [31:0] count_q;
wire       read_done;
wire       count_done;

assign read_done  = (state == CTL_RSP) & rsp_valid & (op_code == OP_READ) & ~slice_bist[op_slice];
assign count_done = (state == CTL_RSP) & rsp_valid & (op_code == OP_COUNTER) & ~slice_bist[op_slice];

always @(posedge clk)
    if (!rst_n) begin
        handle_q    <= 16'd0;
        rev_key_q   <= 32'd0;
        rev_gen_q   <= 16'd0;
        count_sel_q <= 5'd0;
    end else if (exec_write) begin
        if (op_addr == ADDR_HANDLE)
            handle_q <= op_wdata[15:0];
        if (op_addr == ADDR_REV_KEY)
            rev_key_q <= op_wdata;
        if (op_addr == ADDR_REV_GEN)
            rev_gen_q <= op_wdata[15:0];
        if (op_addr == ADDR_COUNT_SEL)
            count_sel_q <= {op_wdata[5:4], op_wdata[2:0]};
    end

always @(posedge clk)
    if (!rst_n)
        length_q <= 32'd0;
    else if (exec_write && op_addr == ADDR_LENGTH)
        length_q <= op_wdata;
    else if (read_done)
        length_q <= ctl_rsp_length[op_slice*32 +: 32];

always @(posedge clk)
    if (!rst_n) begin
        placed_q       <= 32'd0;
        handle_state_q <= 7'd0;
    end else if (read_done) begin
        placed_q       <= ctl_rsp_placed[op_slice*32 +: 32];
        handle_state_q <= {ctl_rsp_epoch[op_slice*6 +: 6], ctl_rsp_open[op_slice]};
    end

always @(posedge clk)
    if (!rst_n)
        count_q <= 32'd0;
    else if (count_done)
        count_q <= ctl_rsp_placed[op_slice*32 +: 32];

// Read data
always @(posedge clk)
    if (state == EXEC) begin
        op_rdata <= 32'd0;
        if (!op_we)
            case (op_addr)
                ADDR_ID:           op_rdata <= 32'h4450_4501;
                ADDR_STATUS:       op_rdata <= {16'd0, slice_busy, 7'd0, rev_busy};
                ADDR_HANDLE:       op_rdata <= {16'd0, handle_q};
                ADDR_LENGTH:       op_rdata <= length_q;
                ADDR_PLACED:       op_rdata <= placed_q;
                ADDR_HANDLE_STATE: op_rdata <= {25'd0, handle_state_q};
                ADDR_REV_KEY:      op_rdata <= rev_key_q;
                ADDR_REV_GEN:      op_rdata <= {16'd0, rev_gen_q};
                ADDR_COUNT_SEL:    op_rdata <= {26'd0, count_sel_q[4:3], 1'b0, count_sel_q[2:0]};
                ADDR_COUNT:        op_rdata <= count_q;
                default:           op_rdata <= 32'd0;
            endcase
    end

// HANDLE OPERATIONS
// The operation waits for the slice's ctl_ready flop, so ctl_valid is raised
// exactly one cycle after ready was seen.
// HANDLE_OP 1, 2 and 3 map to ctl_op 0 (open), 1 (close) and 2 (read)
always @(posedge clk)
    if (exec_write && op_addr == ADDR_HANDLE_OP) begin
        op_code  <= op_wdata[1:0] - 2'd1;
        op_slice <= handle_q[2:0];
    end else if (exec_write && op_addr == ADDR_COUNT_SEL) begin
        op_code  <= OP_COUNTER;
        op_slice <= op_wdata[2:0];
    end

always @(posedge clk)
    if (!rst_n)
        ctl_valid <= 8'd0;
    else if (state == CTL_READY && !slice_bist[op_slice] && ctl_ready[op_slice])
        ctl_valid <= 8'd1 << op_slice;
    else
        ctl_valid <= 8'd0;

assign ctl_op     = op_code;
assign ctl_entry  = (op_code == OP_COUNTER) ? {5'd0, count_sel_q[4:3]} : handle_q[9:3];
assign ctl_epoch  = handle_q[15:10];
assign ctl_length = length_q;
assign ctl_wake   = (state == CTL_READY || state == CTL_RSP) ? (8'd1 << op_slice) : 8'd0;

assign drain_start   = state == DRAIN_START;
assign rev_start     = state == REVOKE;
assign rev_start_key = rev_key_q;
assign rev_start_gen = rev_gen_q;

endmodule
