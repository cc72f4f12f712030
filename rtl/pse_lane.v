module pse_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire [50:0] hyp_normal,
    input  wire [29:0] hyp_offset,
    input  wire [26:0] hyp_limit,
    input  wire [3:0]  hyp_cmin,
    input  wire        hyp_degenerate,
    input  wire        in_valid,
    // score and spare fields of the slot are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] in_point,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        out_valid,
    output reg         out_inlier,
    output reg         out_in_sub
);

    localparam LANE_LATENCY = 3;

    // With |n| <= 1.0 and |d| < 2^29 the distance plus or minus T stays
    // within 31-bit signed, so all sums are carried modulo 2^31.
    function [30:0] csa_sum;
        input [30:0] a;
        input [30:0] b;
        input [30:0] c;
        csa_sum = a ^ b ^ c;
    endfunction

    function [30:0] csa_carry;
        input [30:0] a;
        input [30:0] b;
        input [30:0] c;
        csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    reg [LANE_LATENCY-1:0] valid_stage;

    always @(posedge clk) begin
        if (reset) begin
            valid_stage <= {LANE_LATENCY{1'b0}};
        end else begin
            valid_stage <= {valid_stage[LANE_LATENCY-2:0], in_valid};
        end
    end

    assign out_valid = valid_stage[LANE_LATENCY-1];

    // stage 1: point register
    reg [11:0] x_s1;
    reg [11:0] y_s1;
    reg [11:0] z_s1;
    reg        unlabelled_s1;
    reg        in_sub_s1;

    always @(posedge clk) begin
        x_s1 <= in_point[11:0];
        y_s1 <= in_point[23:12];
        z_s1 <= in_point[35:24];
        unlabelled_s1 <= (in_point[47:44] == 4'd0);
        in_sub_s1 <= (in_point[51:48] >= hyp_cmin);
    end

    // stage 2: partial products, one row per coordinate bit and axis
    wire [30:0] normal_x = {{14{hyp_normal[16]}}, hyp_normal[16:0]};
    wire [30:0] normal_y = {{14{hyp_normal[33]}}, hyp_normal[33:17]};
    wire [30:0] normal_z = {{14{hyp_normal[50]}}, hyp_normal[50:34]};

    wire [30:0] level_1 [0:24];
    wire [30:0] level_2 [0:16];
    wire [30:0] level_3 [0:11];
    wire [30:0] level_4 [0:7];
    wire [30:0] level_5 [0:5];
    wire [30:0] level_6 [0:3];

    genvar i;

    // three axes of one bit weight
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_level_1
            wire [30:0] term_x = ({31{x_s1[i]}} & normal_x) << i;
            wire [30:0] term_y = ({31{y_s1[i]}} & normal_y) << i;
            wire [30:0] term_z = ({31{z_s1[i]}} & normal_z) << i;

            assign level_1[2*i] = csa_sum(term_x, term_y, term_z);
            assign level_1[2*i+1] = csa_carry(term_x, term_y, term_z);
        end
    endgenerate

    // the offset row skips two levels because it arrives late from the broadcast
    assign level_1[24] = {hyp_offset[29], hyp_offset};

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_level_2
            assign level_2[2*i] = csa_sum(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
            assign level_2[2*i+1] = csa_carry(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
        end

        for (i = 0; i < 5; i = i + 1) begin : g_level_3
            assign level_3[2*i] = csa_sum(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
            assign level_3[2*i+1] = csa_carry(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
        end

        for (i = 0; i < 4; i = i + 1) begin : g_level_4
            assign level_4[2*i] = csa_sum(level_3[3*i], level_3[3*i+1], level_3[3*i+2]);
            assign level_4[2*i+1] = csa_carry(level_3[3*i], level_3[3*i+1], level_3[3*i+2]);
        end

        for (i = 0; i < 2; i = i + 1) begin : g_level_5
            assign level_5[2*i] = csa_sum(level_4[3*i], level_4[3*i+1], level_4[3*i+2]);
            assign level_5[2*i+1] = csa_carry(level_4[3*i], level_4[3*i+1], level_4[3*i+2]);
        end

        for (i = 0; i < 2; i = i + 1) begin : g_level_6
            assign level_6[2*i] = csa_sum(level_5[3*i], level_5[3*i+1], level_5[3*i+2]);
            assign level_6[2*i+1] = csa_carry(level_5[3*i], level_5[3*i+1], level_5[3*i+2]);
        end
    endgenerate

    assign level_2[16] = level_1[24];
    assign level_3[10] = level_2[15];
    assign level_3[11] = level_2[16];
    assign level_5[4] = level_4[6];
    assign level_5[5] = level_4[7];

    reg [30:0] row_0_s2;
    reg [30:0] row_1_s2;
    reg [30:0] row_2_s2;
    reg [30:0] row_3_s2;
    reg        unlabelled_s2;
    reg        in_sub_s2;

    always @(posedge clk) begin
        row_0_s2 <= level_6[0];
        row_1_s2 <= level_6[1];
        row_2_s2 <= level_6[2];
        row_3_s2 <= level_6[3];
        unlabelled_s2 <= unlabelled_s1;
        in_sub_s2 <= in_sub_s1;
    end

    // stage 3: last two levels, then the signs of dist + T and dist - T - 1
    wire [30:0] level_7_sum = csa_sum(row_0_s2, row_1_s2, row_2_s2);
    wire [30:0] level_7_carry = csa_carry(row_0_s2, row_1_s2, row_2_s2);
    wire [30:0] dist_sum = csa_sum(level_7_sum, level_7_carry, row_3_s2);
    wire [30:0] dist_carry = csa_carry(level_7_sum, level_7_carry, row_3_s2);

    wire [30:0] limit_low = {4'd0, hyp_limit};
    wire [30:0] limit_high = ~limit_low;

    wire [30:0] low_sum = csa_sum(dist_sum, dist_carry, limit_low);
    wire [30:0] low_carry = csa_carry(dist_sum, dist_carry, limit_low);
    wire [30:0] high_sum = csa_sum(dist_sum, dist_carry, limit_high);
    wire [30:0] high_carry = csa_carry(dist_sum, dist_carry, limit_high);

    // only the sign bits are needed, with the carry into bit 30 taken as a compare
    wire low_negative = low_sum[30] ^ low_carry[30] ^ (low_sum[29:0] > ~low_carry[29:0]);
    wire high_negative = high_sum[30] ^ high_carry[30] ^ (high_sum[29:0] > ~high_carry[29:0]);

    wire in_range = ~low_negative & high_negative;

    always @(posedge clk) begin
        out_inlier <= unlabelled_s2 & in_range & ~hyp_degenerate;
        out_in_sub <= in_sub_s2;
    end

endmodule
