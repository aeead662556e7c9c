// March C- memory BIST for the five macros of a slice.
module dpe_slice_bist (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       bist_start,
    output reg        bist_done,
    output reg  [4:0] bist_fail,
    output wire       bist_mode,
    output wire       bist_ce,
    output wire       bist_we,
    output wire [6:0] bist_addr,
    output wire       bist_data,
    output wire       bist_check,
    output wire       bist_expect,
    input  wire [4:0] bist_mismatch
);

// MARCH SEQUENCER
reg       running;
reg [2:0] element;          // 0 w0, 1 r0w1, 2 r1w0, 3 down r0w1, 4 down r1w0, 5 r0
reg [6:0] step;
reg       write_half;       // write access of a read-write element

wire descending      = (element == 3'd3) || (element == 3'd4);
wire next_descending = (element == 3'd2) || (element == 3'd3);
wire read_write      = (element != 3'd0) && (element != 3'd5);
wire last_step       = descending ? (step == 7'd0) : (step == 7'd127);
wire word_done       = !read_write || write_half;
wire last_access     = running && (element == 3'd5) && last_step;

always @(posedge clk)
    if (!rst_n || !bist_start) begin
        running <= 1'b0;
        element <= 3'd0;
        step <= 7'd0;
        write_half <= 1'b0;
    end else if (!running) begin
        if (element == 3'd0)
            running <= 1'b1;
    end else if (last_access) begin
        running <= 1'b0;
    end else if (!word_done) begin
        write_half <= 1'b1;
    end else begin
        write_half <= 1'b0;
        if (last_step) begin
            element <= element + 3'd1;
            step <= next_descending ? 7'd127 : 7'd0;
        end else begin
            step <= descending ? step - 7'd1 : step + 7'd1;
        end
    end

// Address bit 6 comes from the low step bit, so the register file walks 0, 64,
// 1, 65 and the 64-word macros visit each word twice in a row. The second visit
// writes the same value again, and its read is not checked on those macros.
wire repeat_visit = read_write && (step[0] ^ descending);

assign bist_mode = bist_start;
assign bist_ce   = running;
assign bist_we   = (element == 3'd0) || write_half;
assign bist_addr = {step[0], step[6:1]};
assign bist_data = element[0];

// COMPARE PIPELINE
reg       check_issued;
reg       expect_issued;
reg       repeat_issued;
reg [4:0] mismatch;
reg [1:0] drain;

always @(posedge clk) begin
    expect_issued <= ~element[0];
    repeat_issued <= repeat_visit;
end

assign bist_check  = check_issued;
assign bist_expect = expect_issued;

always @(posedge clk)
    if (!rst_n || !bist_start) begin
        check_issued <= 1'b0;
        mismatch <= 5'd0;
        bist_fail <= 5'd0;
        drain <= 2'd0;
        bist_done <= 1'b0;
    end else begin
        check_issued <= running && !bist_we;
        mismatch <= bist_mismatch & {1'b1, {4{~repeat_issued}}};
        bist_fail <= bist_fail | mismatch;
        drain <= {drain[0], last_access};
        bist_done <= bist_done | drain[1];
    end

endmodule
