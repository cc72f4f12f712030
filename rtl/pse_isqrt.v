module pse_isqrt (
    input  wire        clk,
    input  wire        init,
    input  wire        step,
    input  wire [3:0]  chunk,
    output reg  [16:0] root,
    output reg  [18:0] root3p1
);

    // Two root bits a step from four radicand bits, most significant first.
    // With R the root so far the trials are 8R + 1, 16R + 4 and 24R + 9,
    // and 3R + 1 is kept so that the last trial needs no adder.
    reg  [18:0] remainder;
    wire [22:0] value = {remainder, chunk};

    // a trial that succeeds leaves a remainder below 2^19
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] less_one = {1'b0, value} - {4'd0, root, 3'b001};
    wire [23:0] less_two = {1'b0, value} - {3'd0, root, 4'b0100};
    wire [23:0] less_three = {1'b0, value} - {2'd0, root3p1, 3'b001};
    /* verilator lint_on UNUSEDSIGNAL */

    // root3p1 is below 2^17 before the last step
    wire [16:0] r3_less_one = root3p1[16:0] - 17'd1;
    wire [16:0] r3_plus_one = root3p1[16:0] + 17'd1;

    always @(posedge clk) begin
        if (init) begin
            remainder <= 19'd0;
            root <= 17'd0;
            root3p1 <= 19'd1;
        end else if (step) begin
            if (~less_three[23]) begin
                remainder <= less_three[18:0];
                root <= {root[14:0], 2'd3};
                root3p1 <= {r3_plus_one, 2'b10};
            end else if (~less_two[23]) begin
                remainder <= less_two[18:0];
                root <= {root[14:0], 2'd2};
                root3p1 <= {root3p1[16:0], 2'b11};
            end else if (~less_one[23]) begin
                remainder <= less_one[18:0];
                root <= {root[14:0], 2'd1};
                root3p1 <= {root3p1[16:0], 2'b00};
            end else begin
                remainder <= value[18:0];
                root <= {root[14:0], 2'd0};
                root3p1 <= {r3_less_one, 2'b01};
            end
        end
    end

endmodule
