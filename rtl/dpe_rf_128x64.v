// Register file wrapper with the BIST access path and compare.
module dpe_rf_128x64 (
    input  wire        clk,
    input  wire        bist_mode,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [6:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    output wire        bist_mismatch
);

wire        macro_ren   = bist_mode ? (bist_ce & ~bist_we) : ren;
wire [6:0]  macro_raddr = bist_mode ? bist_addr : raddr;
wire        macro_wen   = bist_mode ? (bist_ce & bist_we) : wen;
wire [6:0]  macro_waddr = bist_mode ? bist_addr : waddr;
wire [63:0] macro_wdata = bist_mode ? {64{bist_data}} : wdata;

fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
);

assign bist_mismatch = bist_check & (rdata != {64{bist_expect}});

endmodule
