module pse_sram (
    input  wire         clk,
    input  wire         scan_mode,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ce & ~scan_mode),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
