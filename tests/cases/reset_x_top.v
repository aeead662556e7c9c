`timescale 1ns/1ps

module reset_x_top;

// CLOCKS
reg clk = 1'b0;
reg csr_clk = 1'b0;
reg tck = 1'b0;

always #0.4545 clk = ~clk;
always #2 csr_clk = ~csr_clk;
always #10 tck = ~tck;

// RESETS
// All three resets are low from time zero, so every flop starts at X and has
// only the reset to bring it to a known value.
reg rst_n = 1'b0;
reg csr_rst_n = 1'b0;
reg trst_n = 1'b0;

// DUT
wire        desc0_ready;
wire        desc1_ready;
wire        desc2_ready;
wire        desc3_ready;
wire        host0_valid;
wire        host1_valid;
wire [96:0] host0_cmd;
wire [96:0] host1_cmd;
wire        walk_req_valid;
wire [31:0] walk_req_key;
wire [35:0] walk_req_vpn;
wire [7:0]  walk_req_tag;
wire        walk_rsp_ready;
wire        csr_ack;
wire [31:0] csr_rdata;
wire        tdo;
wire [15:0] scan_out;

dpe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .desc0_valid    (1'b0),
    .desc0_data     (160'd0),
    .desc0_ready    (desc0_ready),
    .desc1_valid    (1'b0),
    .desc1_data     (160'd0),
    .desc1_ready    (desc1_ready),
    .desc2_valid    (1'b0),
    .desc2_data     (160'd0),
    .desc2_ready    (desc2_ready),
    .desc3_valid    (1'b0),
    .desc3_data     (160'd0),
    .desc3_ready    (desc3_ready),
    .host0_valid    (host0_valid),
    .host0_cmd      (host0_cmd),
    .host0_ready    (1'b1),
    .host1_valid    (host1_valid),
    .host1_cmd      (host1_cmd),
    .host1_ready    (1'b1),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (1'b1),
    .walk_req_key   (walk_req_key),
    .walk_req_vpn   (walk_req_vpn),
    .walk_req_tag   (walk_req_tag),
    .walk_rsp_valid (1'b0),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_tag   (8'd0),
    .walk_rsp_ok    (1'b0),
    .walk_rsp_ppn   (40'd0),
    .walk_rsp_write (1'b0),
    .walk_rsp_gen   (16'd0),
    .csr_req        (1'b0),
    .csr_we         (1'b0),
    .csr_addr       (6'd0),
    .csr_wdata      (32'd0),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .tms            (1'b0),
    .tdi            (1'b0),
    .tdo            (tdo)
);

// CHECKS
integer signal;
integer samples = 0;
integer failures = 0;
reg     flagged [0:127];

task check(input string name, input value);
    begin
        if (value !== 1'b0 && value !== 1'b1 && !flagged[signal]) begin
            flagged[signal] = 1'b1;
            failures = failures + 1;
            $display("reset_x: %s is %b at %0t ps", name, value, $time);
        end
        signal = signal + 1;
    end
endtask

task check_slice(input string slice, input [7:0] control);
    begin
        check({slice, ".busy"}, control[7]);
        check({slice, ".in_ready"}, control[6]);
        check({slice, ".wr_valid"}, control[5]);
        check({slice, ".walk_req_valid"}, control[4]);
        check({slice, ".rev_ack"}, control[3]);
        check({slice, ".ctl_ready"}, control[2]);
        check({slice, ".ctl_rsp_valid"}, control[1]);
        check({slice, ".bist_done"}, control[0]);
    end
endtask

`define SLICE_CONTROL(s) {dut.s.busy, dut.s.in_ready, dut.s.wr_valid, dut.s.walk_req_valid, dut.s.rev_ack, dut.s.ctl_ready, dut.s.ctl_rsp_valid, dut.s.bist_done}

integer bit_index;

task check_all;
    begin
        signal = 0;
        check("desc0_ready", desc0_ready);
        check("desc1_ready", desc1_ready);
        check("desc2_ready", desc2_ready);
        check("desc3_ready", desc3_ready);
        check("host0_valid", host0_valid);
        check("host1_valid", host1_valid);
        check("walk_req_valid", walk_req_valid);
        check("walk_rsp_ready", walk_rsp_ready);
        check("csr_ack", csr_ack);
        check("tdo", tdo);
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
            check($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
        check_slice("u_slice0", `SLICE_CONTROL(u_slice0));
        check_slice("u_slice1", `SLICE_CONTROL(u_slice1));
        check_slice("u_slice2", `SLICE_CONTROL(u_slice2));
        check_slice("u_slice3", `SLICE_CONTROL(u_slice3));
        check_slice("u_slice4", `SLICE_CONTROL(u_slice4));
        check_slice("u_slice5", `SLICE_CONTROL(u_slice5));
        check_slice("u_slice6", `SLICE_CONTROL(u_slice6));
        check_slice("u_slice7", `SLICE_CONTROL(u_slice7));
        samples = samples + 1;
    end
endtask

// SEQUENCE
// The resets are held for 100 ns: 110 clk, 25 csr_clk and 5 tck cycles.
// Checking starts 20 ns before the release, once every reset has acted, and
// goes on for 300 ns after it, sampled at each falling edge of clk.
initial begin
    for (signal = 0; signal < 128; signal = signal + 1)
        flagged[signal] = 1'b0;

    #80;
    fork
        forever begin
            @(negedge clk);
            check_all;
        end
        begin
            #20;
            rst_n = 1'b1;
            csr_rst_n = 1'b1;
            trst_n = 1'b1;
            #300;
            $display("reset_x: dpe_top, %0d signals over %0d samples, %0d with X or Z", signal, samples, failures);
            $display("reset_x: end");
            $finish;
        end
    join
end

endmodule
