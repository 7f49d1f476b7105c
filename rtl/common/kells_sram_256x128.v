// 256 x 128 single-port SRAM wrapper; the macro's clock runs only in cycles with ce
module kells_sram_256x128 (
    input  wire         clk,
    input  wire         test_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    wire macro_clk;

    kells_icg u_cg_mem (
        .clk     (clk),
        .en      (ce),
        .test_en (test_en),
        .gclk    (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
