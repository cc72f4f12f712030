module pse_cordic #(
    parameter WIDTH = 34
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    scan_en,
    input  wire                    enable,
    input  wire                    vectoring,
    input  wire                    z_negative,
    input  wire [4:0]              shift_amount,
    input  wire                    load_add,
    input  wire signed [WIDTH-1:0] load_x,
    input  wire signed [WIDTH-1:0] load_y,
    input  wire signed [WIDTH-1:0] load_x_operand,
    input  wire signed [WIDTH-1:0] load_y_operand,
    input  wire                    load_invert_x,
    input  wire                    load_invert_y,
    input  wire                    load_shift,
    input  wire signed [WIDTH-1:0] load_shift_x,
    input  wire signed [WIDTH-1:0] load_shift_y,
    output reg  signed [WIDTH-1:0] add_x,
    output reg  signed [WIDTH-1:0] add_y,
    output reg  signed [WIDTH-1:0] shift_x,
    output reg  signed [WIDTH-1:0] shift_y
);

    // two independent problems alternate between the shift stage and the add
    // stage, so each takes two cycles an iteration and both stages stay busy.
    reg signed [WIDTH-1:0] operand_x;
    reg signed [WIDTH-1:0] operand_y;
    reg                    invert_x;
    reg                    invert_y;

    // shift stage
    wire signed [WIDTH-1:0] shifted_x = shift_x >>> shift_amount;
    wire signed [WIDTH-1:0] shifted_y = shift_y >>> shift_amount;

    // vectoring turns toward y = 0, rotation toward z = 0
    wire next_invert_x = vectoring ? shift_y[WIDTH-1] : ~z_negative;

    // add stage
    // the operands are stored already inverted, and the add takes the unit
    wire signed [WIDTH-1:0] sum_x = add_x + operand_y + {{(WIDTH-1){1'b0}}, invert_x};
    wire signed [WIDTH-1:0] sum_y = add_y + operand_x + {{(WIDTH-1){1'b0}}, invert_y};

    wire add_clk;
    wire shift_clk;

    pse_clock_gate u_add_gate (
        .clk         (clk),
        .enable      (reset | load_add | enable),
        .test_enable (scan_en),
        .gclk        (add_clk)
    );

    always @(posedge add_clk) begin
        if (load_add) begin
            add_x <= load_x;
            add_y <= load_y;
            operand_x <= load_x_operand ^ {WIDTH{load_invert_y}};
            operand_y <= load_y_operand ^ {WIDTH{load_invert_x}};
            invert_x <= load_invert_x;
            invert_y <= load_invert_y;
        end else begin
            add_x <= shift_x;
            add_y <= shift_y;
            operand_x <= shifted_x ^ {WIDTH{~next_invert_x}};
            operand_y <= shifted_y ^ {WIDTH{next_invert_x}};
            invert_x <= next_invert_x;
            invert_y <= ~next_invert_x;
        end
    end

    pse_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (reset | load_shift | enable),
        .test_enable (scan_en),
        .gclk        (shift_clk)
    );

    always @(posedge shift_clk) begin
        if (load_shift) begin
            shift_x <= load_shift_x;
            shift_y <= load_shift_y;
        end else begin
            shift_x <= sum_x;
            shift_y <= sum_y;
        end
    end

endmodule
