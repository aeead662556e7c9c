// One slice's segment of the TAP BIST data register.
module dpe_bist_segment (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       select,
    input  wire       shift_dr,
    input  wire       capture_dr,
    input  wire       update_dr,
    input  wire       scan_in,
    output wire       scan_out,
    output reg        start,
    input  wire       done,
    input  wire [4:0] fail
);

// Bit 6 (start) is nearest scan_in and bit 0 (fail[0]) drives scan_out
reg [6:0] segment;
reg       bypass;

always @(posedge tck)
    if (select && capture_dr)
        segment <= {start, done, done ? fail : 5'd0};
    else if (select && shift_dr)
        segment <= {scan_in, segment[6:1]};

always @(posedge tck)
    if (!select && capture_dr)
        bypass <= 1'b0;
    else if (!select && shift_dr)
        bypass <= scan_in;

always @(posedge tck or negedge trst_n)
    if (!trst_n)
        start <= 1'b0;
    else if (select && update_dr)
        start <= segment[6];

assign scan_out = select ? segment[0] : bypass;

endmodule
