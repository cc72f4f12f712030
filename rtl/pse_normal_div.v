module pse_normal_div (
    input  wire        clk,
    input  wire        clear,
    input  wire        load,
    input  wire [15:0] magnitude,
    input  wire        negative,
    input  wire        step,
    input  wire        apply_sign,
    input  wire [16:0] root,
    input  wire [18:0] root3p1,
    output reg  [16:0] normal,
    output wire [16:0] normal_signed
);

    // (|a| << 15) div r, two quotient bits a step. The partial remainder
    // starts as |a| >> 1 with the low bit of |a| as the first dividend bits.
    // As |a| <= r the quotient has eight digits.
    reg [16:0] remainder;
    reg [1:0]  extra;
    reg        sign;

    wire [18:0] dividend = {remainder, extra};

    // a trial that succeeds leaves a remainder below r < 2^17
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] less_one = {1'b0, dividend} - {3'd0, root};
    wire [19:0] less_two = {1'b0, dividend} - {2'd0, root, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

    // dividend is even, so dividend - 3r = (dividend | 1) - (3r + 1)
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] less_three = {1'b0, dividend | 19'd1} - {1'b0, root3p1};
    /* verilator lint_on UNUSEDSIGNAL */

    assign normal_signed = sign ? 17'd0 - normal : normal;

    always @(posedge clk) begin
        if (load) begin
            remainder <= {2'd0, magnitude[15:1]};
            extra <= {magnitude[0], 1'b0};
            sign <= negative;
        end else if (step) begin
            extra <= 2'd0;
            if (~less_three[19]) begin
                remainder <= less_three[16:0];
            end else if (~less_two[19]) begin
                remainder <= less_two[16:0];
            end else if (~less_one[19]) begin
                remainder <= less_one[16:0];
            end else begin
                remainder <= dividend[16:0];
            end
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            normal <= 17'd0;
        end else if (step) begin
            if (~less_three[19]) begin
                normal <= {normal[14:0], 2'd3};
            end else if (~less_two[19]) begin
                normal <= {normal[14:0], 2'd2};
            end else if (~less_one[19]) begin
                normal <= {normal[14:0], 2'd1};
            end else begin
                normal <= {normal[14:0], 2'd0};
            end
        end else if (apply_sign) begin
            normal <= normal_signed;
        end
    end

endmodule
