module pse_csa_tree #(
    parameter ROWS = 3,
    parameter WIDTH = 8
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // rows are consumed three at a time in order and each compressor appends
    // its two outputs, which gives a Wallace-like tree of ROWS - 2 compressors.
    localparam TOTAL = 3 * ROWS - 4;

    wire [TOTAL*WIDTH-1:0] queue;

    assign queue[ROWS*WIDTH-1:0] = rows;

    genvar k;
    generate
        for (k = 0; k < ROWS - 2; k = k + 1) begin : level
            wire [WIDTH-1:0] a = queue[(3*k)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] b = queue[(3*k+1)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] c = queue[(3*k+2)*WIDTH +: WIDTH];
            wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

            assign queue[(ROWS+2*k)*WIDTH +: WIDTH] = a ^ b ^ c;
            assign queue[(ROWS+2*k+1)*WIDTH +: WIDTH] = {majority, 1'b0};
        end
    endgenerate

    assign sum = queue[(TOTAL-2)*WIDTH +: WIDTH];
    assign carry = queue[(TOTAL-1)*WIDTH +: WIDTH];

endmodule
