module pse_mac (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               in_valid,
    input  wire signed [17:0] in_a,
    input  wire signed [17:0] in_b,
    input  wire               in_first,
    input  wire               in_shift,
    input  wire               in_negate,
    input  wire               in_last,
    input  wire [3:0]         in_tag,
    output reg                out_valid,
    output reg  [3:0]         out_tag,
    output reg  [49:0]        out_value
);

    // the accumulator works modulo 2^50. in_first starts a new sum,
    // in_shift multiplies the running sum by 2^17 before the product is added,
    // and in_negate subtracts the product instead.
    localparam WIDTH = 50;

    // operand registers
    reg signed [17:0] a_reg;
    reg signed [17:0] b_reg;
    reg               valid_m0;
    reg               first_m0;
    reg               shift_m0;
    reg               negate_m0;
    reg               last_m0;
    reg [3:0]         tag_m0;

    always @(posedge clk) begin
        a_reg <= in_a;
        b_reg <= in_b;
        first_m0 <= in_first;
        shift_m0 <= in_shift;
        negate_m0 <= in_negate;
        last_m0 <= in_last;
        tag_m0 <= in_tag;
    end

    // baugh-Wooley partial products, with the two negative rows inverted and
    // their correction folded into one constant row
    localparam [WIDTH-1:0] CORRECTION = {{15{1'b1}}, 16'd0, 1'b1, 18'd0};

    wire [19*WIDTH-1:0] product_rows;

    genvar j;
    genvar i;
    generate
        for (j = 0; j < 18; j = j + 1) begin : row
            wire [17:0] bits;
            for (i = 0; i < 18; i = i + 1) begin : column
                if ((i == 17) != (j == 17)) begin : inverted
                    assign bits[i] = ~(a_reg[i] & b_reg[j]);
                end else begin : plain
                    assign bits[i] = a_reg[i] & b_reg[j];
                end
            end
            assign product_rows[j*WIDTH +: WIDTH] = {{(WIDTH-18){1'b0}}, bits} << j;
        end
    endgenerate

    assign product_rows[18*WIDTH +: WIDTH] = CORRECTION;

    wire [WIDTH-1:0] product_sum;
    wire [WIDTH-1:0] product_carry;

    pse_csa_tree #(
        .ROWS  (19),
        .WIDTH (WIDTH)
    ) u_product_tree (
        .rows  (product_rows),
        .sum   (product_sum),
        .carry (product_carry)
    );

    reg [WIDTH-1:0] sum_m1;
    reg [WIDTH-1:0] carry_m1;
    reg             valid_m1;
    reg             first_m1;
    reg             shift_m1;
    reg             negate_m1;
    reg             last_m1;
    reg [3:0]       tag_m1;

    always @(posedge clk) begin
        sum_m1 <= product_sum;
        carry_m1 <= product_carry;
        first_m1 <= first_m0;
        shift_m1 <= shift_m0;
        negate_m1 <= negate_m0;
        last_m1 <= last_m0;
        tag_m1 <= tag_m0;
    end

    // carry-save accumulation; a subtraction adds the inverted rows and
    // injects its two units into the free low bits of the carry rows
    reg  [WIDTH-1:0] acc_sum;
    reg  [WIDTH-1:0] acc_carry;
    reg              valid_m2;
    reg              last_m2;
    reg  [3:0]       tag_m2;

    wire [WIDTH-1:0] invert = {WIDTH{negate_m1}};
    wire [WIDTH-1:0] keep_sum = first_m1 ? {WIDTH{1'b0}} : (shift_m1 ? (acc_sum << 17) : acc_sum);
    wire [WIDTH-1:0] keep_carry = first_m1 ? {WIDTH{1'b0}} : (shift_m1 ? (acc_carry << 17) : acc_carry);
    wire [WIDTH-1:0] row_sum = sum_m1 ^ invert;
    wire [WIDTH-1:0] row_carry = carry_m1 ^ invert;

    wire [WIDTH-1:0] level1_sum = keep_sum ^ keep_carry ^ row_sum;
    wire [WIDTH-2:0] level1_majority = (keep_sum[WIDTH-2:0] & keep_carry[WIDTH-2:0]) | (keep_sum[WIDTH-2:0] & row_sum[WIDTH-2:0]) | (keep_carry[WIDTH-2:0] & row_sum[WIDTH-2:0]);
    wire [WIDTH-1:0] level1_carry = {level1_majority, negate_m1};
    wire [WIDTH-1:0] level_sum = level1_sum ^ level1_carry ^ row_carry;
    wire [WIDTH-2:0] level2_majority = (level1_sum[WIDTH-2:0] & level1_carry[WIDTH-2:0]) | (level1_sum[WIDTH-2:0] & row_carry[WIDTH-2:0]) | (level1_carry[WIDTH-2:0] & row_carry[WIDTH-2:0]);
    wire [WIDTH-1:0] level_carry = {level2_majority, negate_m1};

    wire accumulate_clk;
    wire result_clk;

    pse_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (reset | valid_m1),
        .test_enable (scan_en),
        .gclk        (accumulate_clk)
    );

    always @(posedge accumulate_clk) begin
        acc_sum <= level_sum;
        acc_carry <= level_carry;
    end

    always @(posedge clk) begin
        last_m2 <= last_m1;
        tag_m2 <= tag_m1;
    end

    // final addition
    pse_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (reset | (valid_m2 & last_m2)),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        out_value <= acc_sum + acc_carry;
    end

    always @(posedge clk) begin
        out_tag <= tag_m2;
    end

    // valid bits
    always @(posedge clk) begin
        if (reset) begin
            valid_m0 <= 1'b0;
            valid_m1 <= 1'b0;
            valid_m2 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_m0 <= in_valid;
            valid_m1 <= valid_m0;
            valid_m2 <= valid_m1;
            out_valid <= valid_m2 & last_m2;
        end
    end

endmodule
