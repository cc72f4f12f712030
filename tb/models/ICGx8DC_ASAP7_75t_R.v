module ICGx8DC_ASAP7_75t_R (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latch;

    // transparent while the clock is low
    // verilator lint_off LATCH
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end
    // verilator lint_on LATCH

    assign GCLK = CLK & enable_latch;

endmodule
