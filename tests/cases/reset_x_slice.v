`timescale 1ns/1ps

module reset_x_slice;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg wake = 1'b1;

always #0.4545 clk = ~clk;

// DUT
wire         busy;
wire         in_ready;
wire         wr_valid;
wire [149:0] wr_cmd;
wire         walk_req_valid;
wire [31:0]  walk_req_key;
wire [35:0]  walk_req_vpn;
wire [4:0]   walk_req_tag;
wire         rev_ack;
wire         ctl_ready;
wire         ctl_rsp_valid;
wire         ctl_rsp_open;
wire [5:0]   ctl_rsp_epoch;
wire [31:0]  ctl_rsp_length;
wire [31:0]  ctl_rsp_placed;
wire         bist_done;
wire [4:0]   bist_fail;
wire [1:0]   scan_out;

dpe_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wake           (wake),
    .busy           (busy),
    .in_valid       (1'b0),
    .in_desc        (160'd0),
    .in_ready       (in_ready),
    .wr_valid       (wr_valid),
    .wr_cmd         (wr_cmd),
    .wr_ready       (1'b1),
    .walk_req_valid (walk_req_valid),
    .walk_req_key   (walk_req_key),
    .walk_req_vpn   (walk_req_vpn),
    .walk_req_tag   (walk_req_tag),
    .walk_req_ready (1'b1),
    .walk_rsp_valid (1'b0),
    .walk_rsp_tag   (5'd0),
    .walk_rsp_ok    (1'b0),
    .walk_rsp_ppn   (40'd0),
    .walk_rsp_write (1'b0),
    .walk_rsp_gen   (16'd0),
    .rev_valid      (1'b0),
    .rev_key        (32'd0),
    .rev_gen        (16'd0),
    .rev_ack        (rev_ack),
    .ctl_valid      (1'b0),
    .ctl_op         (2'd0),
    .ctl_entry      (7'd0),
    .ctl_epoch      (6'd0),
    .ctl_length     (32'd0),
    .ctl_ready      (ctl_ready),
    .ctl_rsp_valid  (ctl_rsp_valid),
    .ctl_rsp_open   (ctl_rsp_open),
    .ctl_rsp_epoch  (ctl_rsp_epoch),
    .ctl_rsp_length (ctl_rsp_length),
    .ctl_rsp_placed (ctl_rsp_placed),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (2'd0),
    .scan_out       (scan_out)
);

// CHECKS
integer signal;
integer samples = 0;
integer failures = 0;
reg     flagged [0:7];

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

task check_all;
    begin
        signal = 0;
        check("busy", busy);
        check("in_ready", in_ready);
        check("wr_valid", wr_valid);
        check("walk_req_valid", walk_req_valid);
        check("rev_ack", rev_ack);
        check("ctl_ready", ctl_ready);
        check("ctl_rsp_valid", ctl_rsp_valid);
        check("bist_done", bist_done);
        samples = samples + 1;
    end
endtask

// SEQUENCE
// rst_n is held for 32 cycles with wake high, as the top does. wake falls 8
// cycles after the release, so the root gate then follows busy alone.
initial begin
    for (signal = 0; signal < 8; signal = signal + 1)
        flagged[signal] = 1'b0;

    repeat (28) @(posedge clk);
    fork
        forever begin
            @(negedge clk);
            check_all;
        end
        begin
            repeat (4) @(posedge clk);
            rst_n <= 1'b1;
            repeat (8) @(posedge clk);
            wake <= 1'b0;
            repeat (300) @(posedge clk);
            $display("reset_x: dpe_slice, %0d signals over %0d samples, %0d with X or Z", signal, samples, failures);
            $display("reset_x: end");
            $finish;
        end
    join
end

endmodule
