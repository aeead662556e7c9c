// Illinois-DPE top level: eight placement slices with the receive, write, walker and register paths around them.
module dpe_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         csr_clk,
    input  wire         csr_rst_n,
    input  wire         tck,
    input  wire         trst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,

    input  wire         desc0_valid,
    input  wire [159:0] desc0_data,
    output wire         desc0_ready,
    input  wire         desc1_valid,
    input  wire [159:0] desc1_data,
    output wire         desc1_ready,
    input  wire         desc2_valid,
    input  wire [159:0] desc2_data,
    output wire         desc2_ready,
    input  wire         desc3_valid,
    input  wire [159:0] desc3_data,
    output wire         desc3_ready,

    output wire         host0_valid,
    output wire [96:0]  host0_cmd,
    input  wire         host0_ready,
    output wire         host1_valid,
    output wire [96:0]  host1_cmd,
    input  wire         host1_ready,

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

    input  wire         csr_req,
    input  wire         csr_we,
    input  wire [5:0]   csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire         csr_ack,
    output wire [31:0]  csr_rdata,

    input  wire         tms,
    input  wire         tdi,
    output wire         tdo
);

// SLICE CONNECTIONS
reg  [7:0]    slice_wake;
wire [7:0]    slice_busy;
wire [7:0]    slice_in_valid;
wire [1279:0] slice_in_desc;
wire [7:0]    slice_in_ready;
wire [7:0]    slice_wr_valid;
wire [1199:0] slice_wr_cmd;
wire [7:0]    slice_wr_ready;
wire [7:0]    slice_walk_req_valid;
wire [255:0]  slice_walk_req_key;
wire [287:0]  slice_walk_req_vpn;
wire [39:0]   slice_walk_req_tag;
wire [7:0]    slice_walk_req_ready;
wire [7:0]    slice_walk_rsp_valid;
wire [4:0]    west_answer_tag;        // slices 0, 1, 4 and 5
wire          west_answer_ok;
wire [39:0]   west_answer_ppn;
wire          west_answer_write;
wire [15:0]   west_answer_gen;
wire [4:0]    east_answer_tag;        // slices 2, 3, 6 and 7
wire          east_answer_ok;
wire [39:0]   east_answer_ppn;
wire          east_answer_write;
wire [15:0]   east_answer_gen;
wire          rev_valid;
wire [31:0]   rev_key;
wire [15:0]   rev_gen;
wire [7:0]    slice_rev_ack;
wire [7:0]    ctl_valid;
wire [1:0]    ctl_op;
wire [6:0]    ctl_entry;
wire [5:0]    ctl_epoch;
wire [31:0]   ctl_length;
wire [7:0]    slice_ctl_ready;
wire [7:0]    slice_ctl_rsp_valid;
wire [7:0]    slice_ctl_rsp_open;
wire [47:0]   slice_ctl_rsp_epoch;
wire [255:0]  slice_ctl_rsp_length;
wire [255:0]  slice_ctl_rsp_placed;
wire [7:0]    slice_bist_start;
wire [7:0]    slice_bist_done;
wire [39:0]   slice_bist_fail;

// RESETS
// rst_n is synchronized once and then piped along the spine. The top units
// leave reset in the same cycle as the slice pins, so no port comes up before
// the slices. The port enables drop the port handshakes as soon as rst_n
// asserts. Synthesis merges rst_slice_n and rst_unit_n into one flop, so any
// spread of the last stage over the floorplan is left to the flow.
wire       rst_sync_n;
wire       csr_rst_sync_n;
wire       core_rst_csr_n;      // rst_n seen from csr_clk
reg  [1:0] rst_pipe_n;
reg  [7:0] rst_slice_n;
reg        rst_unit_n;          // the top's own units
reg  [1:0] rst_settle_n;        // keeps the slices awake a little past reset
reg        walk_enable_q;
reg        desc_enable_q;
reg        host_enable_q;
wire       walk_enable;
wire       desc_enable;
wire       host_enable;

dpe_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
);

dpe_reset_sync u_csr_rst_sync (
    .clk       (csr_clk),
    .rst_in_n  (csr_rst_n),
    .test_mode (test_mode),
    .rst_out_n (csr_rst_sync_n)
);

dpe_reset_sync u_core_rst_csr_sync (
    .clk       (csr_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_csr_n)
);

always @(posedge clk) begin
    rst_pipe_n   <= {rst_pipe_n[0], rst_sync_n};
    rst_slice_n  <= {8{rst_pipe_n[1]}};
    rst_unit_n   <= rst_pipe_n[1];
    rst_settle_n <= {rst_settle_n[0], rst_unit_n};
end

// Each port edge gates its handshakes with its own copy of the synchronized
// reset, so that the gate sits beside the pins. The copies are chained because
// synthesis merges flops with equal inputs. Every copy is up before rst_unit_n,
// so the order of release is unchanged.
always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        walk_enable_q <= 1'b0;
        desc_enable_q <= 1'b0;
        host_enable_q <= 1'b0;
    end else begin
        walk_enable_q <= rst_sync_n;
        desc_enable_q <= walk_enable_q;
        host_enable_q <= desc_enable_q;
    end

assign walk_enable = test_mode ? rst_n : walk_enable_q;
assign desc_enable = test_mode ? rst_n : desc_enable_q;
assign host_enable = test_mode ? rst_n : host_enable_q;

// The clk side of the register port is also held from the assertion itself,
// so that an acknowledge about to cross to csr_clk is withdrawn early.
wire rst_register_n = rst_unit_n & rst_sync_n;

// RECEIVE PORTS AND CROSSBAR
wire [7:0] desc_pending;
wire [3:0] desc_ready;

dpe_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_unit_n),
    .ports_enable (desc_enable),
    .desc_valid   ({desc3_valid, desc2_valid, desc1_valid, desc0_valid}),
    .desc_data    ({desc3_data, desc2_data, desc1_data, desc0_data}),
    .desc_ready   (desc_ready),
    .in_ready     (slice_in_ready),
    .in_valid     (slice_in_valid),
    .in_desc      (slice_in_desc),
    .pending      (desc_pending)
);

assign desc0_ready = desc_ready[0];
assign desc1_ready = desc_ready[1];
assign desc2_ready = desc_ready[2];
assign desc3_ready = desc_ready[3];

// HOST WRITE PORTS
wire [1:0] drain_start;
wire [1:0] drain_done;

dpe_write_merge u_write_merge (
    .clk          (clk),
    .rst_n        (rst_unit_n),
    .ports_enable (host_enable),
    .in_valid     (slice_in_valid),
    .wr_valid     (slice_wr_valid),
    .wr_cmd       (slice_wr_cmd),
    .wr_ready     (slice_wr_ready),
    .host0_valid  (host0_valid),
    .host0_cmd    (host0_cmd),
    .host0_ready  (host0_ready),
    .host1_valid  (host1_valid),
    .host1_cmd    (host1_cmd),
    .host1_ready  (host1_ready),
    .drain_start  (drain_start),
    .drain_done   (drain_done)
);

// WALKER PORT
dpe_walk_arb u_walk_arb (
    .clk             (clk),
    .rst_n           (rst_unit_n),
    .ports_enable    (walk_enable),
    .slice_req_valid (slice_walk_req_valid),
    .slice_req_key   (slice_walk_req_key),
    .slice_req_vpn   (slice_walk_req_vpn),
    .slice_req_tag   (slice_walk_req_tag),
    .slice_req_ready (slice_walk_req_ready),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_key    (walk_req_key),
    .walk_req_vpn    (walk_req_vpn),
    .walk_req_tag    (walk_req_tag),
    .walk_rsp_valid  (walk_rsp_valid),
    .walk_rsp_ready  (walk_rsp_ready),
    .walk_rsp_tag    (walk_rsp_tag),
    .walk_rsp_ok     (walk_rsp_ok),
    .walk_rsp_ppn    (walk_rsp_ppn),
    .walk_rsp_write  (walk_rsp_write),
    .walk_rsp_gen    (walk_rsp_gen),
    .slice_rsp_valid (slice_walk_rsp_valid),
    .west_rsp_tag    (west_answer_tag),
    .west_rsp_ok     (west_answer_ok),
    .west_rsp_ppn    (west_answer_ppn),
    .west_rsp_write  (west_answer_write),
    .west_rsp_gen    (west_answer_gen),
    .east_rsp_tag    (east_answer_tag),
    .east_rsp_ok     (east_answer_ok),
    .east_rsp_ppn    (east_answer_ppn),
    .east_rsp_write  (east_answer_write),
    .east_rsp_gen    (east_answer_gen)
);

// REGISTER PORT AND REVOCATION
wire [7:0]  ctl_wake;
wire        rev_start;
wire [31:0] rev_start_key;
wire [15:0] rev_start_gen;
wire        rev_accept;
wire        rev_busy;

dpe_csr u_csr (
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_sync_n),
    .core_rst_n     (core_rst_csr_n),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .clk            (clk),
    .rst_n          (rst_register_n),
    .ctl_valid      (ctl_valid),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (slice_ctl_ready),
    .ctl_rsp_valid  (slice_ctl_rsp_valid),
    .ctl_rsp_open   (slice_ctl_rsp_open),
    .ctl_rsp_epoch  (slice_ctl_rsp_epoch),
    .ctl_rsp_length (slice_ctl_rsp_length),
    .ctl_rsp_placed (slice_ctl_rsp_placed),
    .ctl_wake       (ctl_wake),
    .slice_busy     (slice_busy),
    .slice_bist     (slice_bist_start),
    .rev_start      (rev_start),
    .rev_start_key  (rev_start_key),
    .rev_start_gen  (rev_start_gen),
    .rev_accept     (rev_accept),
    .rev_busy       (rev_busy),
    .drain_start    (drain_start[1]),
    .drain_done     (drain_done[1])
);

dpe_revoke_ctrl u_revoke_ctrl (
    .clk         (clk),
    .rst_n       (rst_unit_n),
    .start       (rev_start),
    .start_key   (rev_start_key),
    .start_gen   (rev_start_gen),
    .accept      (rev_accept),
    .busy        (rev_busy),
    .rev_valid   (rev_valid),
    .rev_key     (rev_key),
    .rev_gen     (rev_gen),
    .rev_ack     (slice_rev_ack),
    .drain_start (drain_start[0]),
    .drain_done  (drain_done[0])
);

// TAP AND BIST
// The chain runs from tdi through segment 7 down to segment 0, which drives
// bist_tdo, so slice 0 sits at the tdo end of the register.
wire [7:0] segment_select;
wire       bist_shift_dr;
wire       bist_capture_dr;
wire       bist_update_dr;
wire [8:0] bist_chain;
wire [7:0] segment_start;
wire [7:0] bist_done_tck;

dpe_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .segment_select  (segment_select),
    .bist_shift_dr   (bist_shift_dr),
    .bist_capture_dr (bist_capture_dr),
    .bist_update_dr  (bist_update_dr),
    .bist_tdi        (bist_chain[8]),
    .bist_tdo        (bist_chain[0])
);

genvar s;
generate
    for (s = 0; s < 8; s = s + 1) begin : g_bist
        dpe_bist_segment u_segment (
            .tck        (tck),
            .trst_n     (trst_n),
            .select     (segment_select[s]),
            .shift_dr   (bist_shift_dr),
            .capture_dr (bist_capture_dr),
            .update_dr  (bist_update_dr),
            .scan_in    (bist_chain[s+1]),
            .scan_out   (bist_chain[s]),
            .start      (segment_start[s]),
            .done       (bist_done_tck[s]),
            .fail       (slice_bist_fail[s*5 +: 5])
        );
    end
endgenerate

dpe_sync #(.WIDTH(8)) u_bist_start_sync (
    .clk   (clk),
    .rst_n (rst_unit_n),
    .d     (segment_start),
    .q     (slice_bist_start)
);

// No reset on the tck side because trst_n is asynchronous. The two flops
// settle within two tck edges.
dpe_sync #(.WIDTH(8)) u_bist_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (slice_bist_done),
    .q     (bist_done_tck)
);

// WAKE
// An ungated flop per slice, set one cycle ahead of every descriptor,
// operation, revocation and BIST run so that a sleeping slice adds no latency.
wire reset_wake = ~(rst_sync_n & (&rst_pipe_n) & (&rst_slice_n) & (&rst_settle_n));

always @(posedge clk)
    slice_wake <= {8{reset_wake | rev_start | rev_busy}} | desc_pending | ctl_wake | slice_bist_start;

// SCAN
// Chains are inserted and stitched by the flow after placement.
assign scan_out = 16'd0;

// SLICES
// Slice scan_out pins are left open here and stitched by the flow.
/* verilator lint_off PINCONNECTEMPTY */
dpe_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_slice_n[0]),
    .wake           (slice_wake[0]),
    .busy           (slice_busy[0]),
    .in_valid       (slice_in_valid[0]),
    .in_desc        (slice_in_desc[159:0]),
    .in_ready       (slice_in_ready[0]),
    .wr_valid       (slice_wr_valid[0]),
    .wr_cmd         (slice_wr_cmd[149:0]),
    .wr_ready       (slice_wr_ready[0]),
    .walk_req_valid (slice_walk_req_valid[0]),
    .walk_req_key   (slice_walk_req_key[31:0]),
    .walk_req_vpn   (slice_walk_req_vpn[35:0]),
    .walk_req_tag   (slice_walk_req_tag[4:0]),
    .walk_req_ready (slice_walk_req_ready[0]),
    .walk_rsp_valid (slice_walk_rsp_valid[0]),
    .walk_rsp_tag   (west_answer_tag),
    .walk_rsp_ok    (west_answer_ok),
    .walk_rsp_ppn   (west_answer_ppn),
    .walk_rsp_write (west_answer_write),
    .walk_rsp_gen   (west_answer_gen),
    .rev_valid      (rev_valid),
    .rev_key        (rev_key),
    .rev_gen        (rev_gen),
    .rev_ack        (slice_rev_ack[0]),
    .ctl_valid      (ctl_valid[0]),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (slice_ctl_ready[0]),
    .ctl_rsp_valid  (slice_ctl_rsp_valid[0]),
    .ctl_rsp_open   (slice_ctl_rsp_open[0]),
    .ctl_rsp_epoch  (slice_ctl_rsp_epoch[5:0]),
    .ctl_rsp_length (slice_ctl_rsp_length[31:0]),
    .ctl_rsp_placed (slice_ctl_rsp_placed[31:0]),
    .bist_start     (slice_bist_start[0]),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[4:0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
);

dpe_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_slice_n[1]),
    .wake           (slice_wake[1]),
    .busy           (slice_busy[1]),
    .in_valid       (slice_in_valid[1]),
    .in_desc        (slice_in_desc[319:160]),
    .in_ready       (slice_in_ready[1]),
    .wr_valid       (slice_wr_valid[1]),
    .wr_cmd         (slice_wr_cmd[299:150]),
    .wr_ready       (slice_wr_ready[1]),
    .walk_req_valid (slice_walk_req_valid[1]),
    .walk_req_key   (slice_walk_req_key[63:32]),
    .walk_req_vpn   (slice_walk_req_vpn[71:36]),
    .walk_req_tag   (slice_walk_req_tag[9:5]),
    .walk_req_ready (slice_walk_req_ready[1]),
    .walk_rsp_valid (slice_walk_rsp_valid[1]),
    .walk_rsp_tag   (west_answer_tag),
    .walk_rsp_ok    (west_answer_ok),
    .walk_rsp_ppn   (west_answer_ppn),
    .walk_rsp_write (west_answer_write),
    .walk_rsp_gen   (west_answer_gen),
    .rev_valid      (rev_valid),
    .rev_key        (rev_key),
    .rev_gen        (rev_gen),
    .rev_ack        (slice_rev_ack[1]),
    .ctl_valid      (ctl_valid[1]),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (slice_ctl_ready[1]),
    .ctl_rsp_valid  (slice_ctl_rsp_valid[1]),
    .ctl_rsp_open   (slice_ctl_rsp_open[1]),
    .ctl_rsp_epoch  (slice_ctl_rsp_epoch[11:6]),
    .ctl_rsp_length (slice_ctl_rsp_length[63:32]),
    .ctl_rsp_placed (slice_ctl_rsp_placed[63:32]),
    .bist_start     (slice_bist_start[1]),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[9:5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
);

dpe_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_slice_n[2]),
    .wake           (slice_wake[2]),
    .busy           (slice_busy[2]),
    .in_valid       (slice_in_valid[2]),
    .in_desc        (slice_in_desc[479:320]),
    .in_ready       (slice_in_ready[2]),
    .wr_valid       (slice_wr_valid[2]),
    .wr_cmd         (slice_wr_cmd[449:300]),
    .wr_ready       (slice_wr_ready[2]),
    .walk_req_valid (slice_walk_req_valid[2]),
    .walk_req_key   (slice_walk_req_key[95:64]),
    .walk_req_vpn   (slice_walk_req_vpn[107:72]),
    .walk_req_tag   (slice_walk_req_tag[14:10]),
    .walk_req_ready (slice_walk_req_ready[2]),
    .walk_rsp_valid (slice_walk_rsp_valid[2]),
    .walk_rsp_tag   (east_answer_tag),
    .walk_rsp_ok    (east_answer_ok),
    .walk_rsp_ppn   (east_answer_ppn),
    .walk_rsp_write (east_answer_write),
    .walk_rsp_gen   (east_answer_gen),
    .rev_valid      (rev_valid),
    .rev_key        (rev_key),
    .rev_gen        (rev_gen),
    .rev_ack        (slice_rev_ack[2]),
    .ctl_valid      (ctl_valid[2]),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (slice_ctl_ready[2]),
    .ctl_rsp_valid  (slice_ctl_rsp_valid[2]),
    .ctl_rsp_open   (slice_ctl_rsp_open[2]),
    .ctl_rsp_epoch  (slice_ctl_rsp_epoch[17:12]),
    .ctl_rsp_length (slice_ctl_rsp_length[95:64]),
    .ctl_rsp_placed (slice_ctl_rsp_placed[95:64]),
    .bist_start     (slice_bist_start[2]),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[14:10]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
);

dpe_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_slice_n[3]),
    .wake           (slice_wake[3]),
    .busy           (slice_busy[3]),
    .in_valid       (slice_in_valid[3]),
    .in_desc        (slice_in_desc[639:480]),
    .in_ready       (slice_in_ready[3]),
    .wr_valid       (slice_wr_valid[3]),
    .wr_cmd         (slice_wr_cmd[599:450]),
    .wr_ready       (slice_wr_ready[3]),
    .walk_req_valid (slice_walk_req_valid[3]),
    .walk_req_key   (slice_walk_req_key[127:96]),
    .walk_req_vpn   (slice_walk_req_vpn[143:108]),
    .walk_req_tag   (slice_walk_req_tag[19:15]),
    .walk_req_ready (slice_walk_req_ready[3]),
    .walk_rsp_valid (slice_walk_rsp_valid[3]),
    .walk_rsp_tag   (east_answer_tag),
    .walk_rsp_ok    (east_answer_ok),
    .walk_rsp_ppn   (east_answer_ppn),
    .walk_rsp_write (east_answer_write),
    .walk_rsp_gen   (east_answer_gen),
    .rev_valid      (rev_valid),
    .rev_key        (rev_key),
    .rev_gen        (rev_gen),
    .rev_ack        (slice_rev_ack[3]),
    .ctl_valid      (ctl_valid[3]),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (slice_ctl_ready[3]),
    .ctl_rsp_valid  (slice_ctl_rsp_valid[3]),
    .ctl_rsp_open   (slice_ctl_rsp_open[3]),
    .ctl_rsp_epoch  (slice_ctl_rsp_epoch[23:18]),
    .ctl_rsp_length (slice_ctl_rsp_length[127:96]),
    .ctl_rsp_placed (slice_ctl_rsp_placed[127:96]),
    .bist_start     (slice_bist_start[3]),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[19:15]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
);

dpe_slice u_slice4 (
    .clk            (clk),
    .rst_n          (rst_slice_n[4]),
    .wake           (slice_wake[4]),
    .busy           (slice_busy[4]),
    .in_valid       (slice_in_valid[4]),
    .in_desc        (slice_in_desc[799:640]),
    .in_ready       (slice_in_ready[4]),
    .wr_valid       (slice_wr_valid[4]),
    .wr_cmd         (slice_wr_cmd[749:600]),
    .wr_ready       (slice_wr_ready[4]),
    .walk_req_valid (slice_walk_req_valid[4]),
    .walk_req_key   (slice_walk_req_key[159:128]),
    .walk_req_vpn   (slice_walk_req_vpn[179:144]),
    .walk_req_tag   (slice_walk_req_tag[24:20]),
    .walk_req_ready (slice_walk_req_ready[4]),
    .walk_rsp_valid (slice_walk_rsp_valid[4]),
    .walk_rsp_tag   (west_answer_tag),
    .walk_rsp_ok    (west_answer_ok),
    .walk_rsp_ppn   (west_answer_ppn),
    .walk_rsp_write (west_answer_write),
    .walk_rsp_gen   (west_answer_gen),
    .rev_valid      (rev_valid),
    .rev_key        (rev_key),
    .rev_gen        (rev_gen),
    .rev_ack        (slice_rev_ack[4]),
    .ctl_valid      (ctl_valid[4]),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (slice_ctl_ready[4]),
    .ctl_rsp_valid  (slice_ctl_rsp_valid[4]),
    .ctl_rsp_open   (slice_ctl_rsp_open[4]),
    .ctl_rsp_epoch  (slice_ctl_rsp_epoch[29:24]),
    .ctl_rsp_length (slice_ctl_rsp_length[159:128]),
    .ctl_rsp_placed (slice_ctl_rsp_placed[159:128]),
    .bist_start     (slice_bist_start[4]),
    .bist_done      (slice_bist_done[4]),
    .bist_fail      (slice_bist_fail[24:20]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
);

dpe_slice u_slice5 (
    .clk            (clk),
    .rst_n          (rst_slice_n[5]),
    .wake           (slice_wake[5]),
    .busy           (slice_busy[5]),
    .in_valid       (slice_in_valid[5]),
    .in_desc        (slice_in_desc[959:800]),
    .in_ready       (slice_in_ready[5]),
    .wr_valid       (slice_wr_valid[5]),
    .wr_cmd         (slice_wr_cmd[899:750]),
    .wr_ready       (slice_wr_ready[5]),
    .walk_req_valid (slice_walk_req_valid[5]),
    .walk_req_key   (slice_walk_req_key[191:160]),
    .walk_req_vpn   (slice_walk_req_vpn[215:180]),
    .walk_req_tag   (slice_walk_req_tag[29:25]),
    .walk_req_ready (slice_walk_req_ready[5]),
    .walk_rsp_valid (slice_walk_rsp_valid[5]),
    .walk_rsp_tag   (west_answer_tag),
    .walk_rsp_ok    (west_answer_ok),
    .walk_rsp_ppn   (west_answer_ppn),
    .walk_rsp_write (west_answer_write),
    .walk_rsp_gen   (west_answer_gen),
    .rev_valid      (rev_valid),
    .rev_key        (rev_key),
    .rev_gen        (rev_gen),
    .rev_ack        (slice_rev_ack[5]),
    .ctl_valid      (ctl_valid[5]),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (slice_ctl_ready[5]),
    .ctl_rsp_valid  (slice_ctl_rsp_valid[5]),
    .ctl_rsp_open   (slice_ctl_rsp_open[5]),
    .ctl_rsp_epoch  (slice_ctl_rsp_epoch[35:30]),
    .ctl_rsp_length (slice_ctl_rsp_length[191:160]),
    .ctl_rsp_placed (slice_ctl_rsp_placed[191:160]),
    .bist_start     (slice_bist_start[5]),
    .bist_done      (slice_bist_done[5]),
    .bist_fail      (slice_bist_fail[29:25]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
);

dpe_slice u_slice6 (
    .clk            (clk),
    .rst_n          (rst_slice_n[6]),
    .wake           (slice_wake[6]),
    .busy           (slice_busy[6]),
    .in_valid       (slice_in_valid[6]),
    .in_desc        (slice_in_desc[1119:960]),
    .in_ready       (slice_in_ready[6]),
    .wr_valid       (slice_wr_valid[6]),
    .wr_cmd         (slice_wr_cmd[1049:900]),
    .wr_ready       (slice_wr_ready[6]),
    .walk_req_valid (slice_walk_req_valid[6]),
    .walk_req_key   (slice_walk_req_key[223:192]),
    .walk_req_vpn   (slice_walk_req_vpn[251:216]),
    .walk_req_tag   (slice_walk_req_tag[34:30]),
    .walk_req_ready (slice_walk_req_ready[6]),
    .walk_rsp_valid (slice_walk_rsp_valid[6]),
    .walk_rsp_tag   (east_answer_tag),
    .walk_rsp_ok    (east_answer_ok),
    .walk_rsp_ppn   (east_answer_ppn),
    .walk_rsp_write (east_answer_write),
    .walk_rsp_gen   (east_answer_gen),
    .rev_valid      (rev_valid),
    .rev_key        (rev_key),
    .rev_gen        (rev_gen),
    .rev_ack        (slice_rev_ack[6]),
    .ctl_valid      (ctl_valid[6]),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (slice_ctl_ready[6]),
    .ctl_rsp_valid  (slice_ctl_rsp_valid[6]),
    .ctl_rsp_open   (slice_ctl_rsp_open[6]),
    .ctl_rsp_epoch  (slice_ctl_rsp_epoch[41:36]),
    .ctl_rsp_length (slice_ctl_rsp_length[223:192]),
    .ctl_rsp_placed (slice_ctl_rsp_placed[223:192]),
    .bist_start     (slice_bist_start[6]),
    .bist_done      (slice_bist_done[6]),
    .bist_fail      (slice_bist_fail[34:30]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
);

dpe_slice u_slice7 (
    .clk            (clk),
    .rst_n          (rst_slice_n[7]),
    .wake           (slice_wake[7]),
    .busy           (slice_busy[7]),
    .in_valid       (slice_in_valid[7]),
    .in_desc        (slice_in_desc[1279:1120]),
    .in_ready       (slice_in_ready[7]),
    .wr_valid       (slice_wr_valid[7]),
    .wr_cmd         (slice_wr_cmd[1199:1050]),
    .wr_ready       (slice_wr_ready[7]),
    .walk_req_valid (slice_walk_req_valid[7]),
    .walk_req_key   (slice_walk_req_key[255:224]),
    .walk_req_vpn   (slice_walk_req_vpn[287:252]),
    .walk_req_tag   (slice_walk_req_tag[39:35]),
    .walk_req_ready (slice_walk_req_ready[7]),
    .walk_rsp_valid (slice_walk_rsp_valid[7]),
    .walk_rsp_tag   (east_answer_tag),
    .walk_rsp_ok    (east_answer_ok),
    .walk_rsp_ppn   (east_answer_ppn),
    .walk_rsp_write (east_answer_write),
    .walk_rsp_gen   (east_answer_gen),
    .rev_valid      (rev_valid),
    .rev_key        (rev_key),
    .rev_gen        (rev_gen),
    .rev_ack        (slice_rev_ack[7]),
    .ctl_valid      (ctl_valid[7]),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (slice_ctl_ready[7]),
    .ctl_rsp_valid  (slice_ctl_rsp_valid[7]),
    .ctl_rsp_open   (slice_ctl_rsp_open[7]),
    .ctl_rsp_epoch  (slice_ctl_rsp_epoch[47:42]),
    .ctl_rsp_length (slice_ctl_rsp_length[255:224]),
    .ctl_rsp_placed (slice_ctl_rsp_placed[255:224]),
    .bist_start     (slice_bist_start[7]),
    .bist_done      (slice_bist_done[7]),
    .bist_fail      (slice_bist_fail[39:35]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       ()
);
/* verilator lint_on PINCONNECTEMPTY */

endmodule
