// larger clock gates behave as the ICGx1 model
module ICGx2_ASAP7_75t_R (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    ICGx1_ASAP7_75t_R u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule

module ICGx3_ASAP7_75t_R (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    ICGx1_ASAP7_75t_R u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule

module ICGx4_ASAP7_75t_R (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    ICGx1_ASAP7_75t_R u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule

module ICGx5_ASAP7_75t_R (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    ICGx1_ASAP7_75t_R u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule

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

    ICGx1_ASAP7_75t_R u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule
