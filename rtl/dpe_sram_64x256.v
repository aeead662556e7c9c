// SRAM wrapper with the BIST access path and compare.
module dpe_sram_64x256 (
    input  wire         clk,
    input  wire         bist_mode,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [5:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire         bist_expect,
    output wire         bist_mismatch
);

wire         macro_ce    = bist_mode ? bist_ce : ce;
wire         macro_we    = bist_mode ? bist_we : we;
wire [5:0]   macro_addr  = bist_mode ? bist_addr : addr;
wire [255:0] macro_wdata = bist_mode ? {256{bist_data}} : wdata;

fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
);

assign bist_mismatch = bist_check & (rdata != {256{bist_expect}});

endmodule
