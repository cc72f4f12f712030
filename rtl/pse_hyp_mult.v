module pse_hyp_mult (
    input  wire        clk,
    input  wire        issue,
    input  wire [16:0] a,
    input  wire [12:0] b,
    output reg  [29:0] product
);

    // Signed 17 x 13 bits. The first stage reduces the modified Baugh-Wooley
    // rows to two in carry-save form, and the second adds them with the
    // constant of the inverted sign terms.
    localparam [29:0] SIGN_CONSTANT = 30'h20011000;

    reg [16:0] a_reg;
    reg [12:0] b_reg;
    reg [29:0] sum_reg;
    reg [29:0] carry_reg;

    always @(posedge clk) begin
        if (issue) begin
            a_reg <= a;
            b_reg <= b;
        end
    end

    function [29:0] csa_sum;
        input [29:0] x;
        input [29:0] y;
        input [29:0] z;
        csa_sum = x ^ y ^ z;
    endfunction

    function [29:0] csa_carry;
        input [29:0] x;
        input [29:0] y;
        input [29:0] z;
        csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // partial product rows, the sign terms inverted
    wire [29:0] row [0:12];

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_row
            wire [16:0] bits = {~(a_reg[16] & b_reg[i]), a_reg[15:0] & {16{b_reg[i]}}};
            assign row[i] = {13'd0, bits} << i;
        end
    endgenerate

    wire [16:0] last_bits = {a_reg[16] & b_reg[12], ~(a_reg[15:0] & {16{b_reg[12]}})};
    assign row[12] = {13'd0, last_bits} << 12;

    // thirteen rows to two
    wire [29:0] s0 = csa_sum(row[0], row[1], row[2]);
    wire [29:0] c0 = csa_carry(row[0], row[1], row[2]);
    wire [29:0] s1 = csa_sum(row[3], row[4], row[5]);
    wire [29:0] c1 = csa_carry(row[3], row[4], row[5]);
    wire [29:0] s2 = csa_sum(row[6], row[7], row[8]);
    wire [29:0] c2 = csa_carry(row[6], row[7], row[8]);
    wire [29:0] s3 = csa_sum(row[9], row[10], row[11]);
    wire [29:0] c3 = csa_carry(row[9], row[10], row[11]);

    wire [29:0] t0 = csa_sum(s0, c0, s1);
    wire [29:0] d0 = csa_carry(s0, c0, s1);
    wire [29:0] t1 = csa_sum(c1, s2, c2);
    wire [29:0] d1 = csa_carry(c1, s2, c2);
    wire [29:0] t2 = csa_sum(s3, c3, row[12]);
    wire [29:0] d2 = csa_carry(s3, c3, row[12]);

    wire [29:0] u0 = csa_sum(t0, d0, t1);
    wire [29:0] e0 = csa_carry(t0, d0, t1);
    wire [29:0] u1 = csa_sum(d1, t2, d2);
    wire [29:0] e1 = csa_carry(d1, t2, d2);

    wire [29:0] v0 = csa_sum(u0, e0, u1);
    wire [29:0] f0 = csa_carry(u0, e0, u1);

    always @(posedge clk) begin
        sum_reg <= csa_sum(v0, f0, e1);
        carry_reg <= csa_carry(v0, f0, e1);
    end

    // constant and carry-propagate add
    wire [29:0] final_sum = csa_sum(sum_reg, carry_reg, SIGN_CONSTANT);
    wire [29:0] final_carry = csa_carry(sum_reg, carry_reg, SIGN_CONSTANT);

    always @(posedge clk) begin
        product <= final_sum + final_carry;
    end

endmodule
