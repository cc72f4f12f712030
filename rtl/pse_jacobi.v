module pse_jacobi (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               clear,

    input  wire               a_write,
    input  wire [2:0]         a_index,
    input  wire [26:0]        a_data,
    input  wire               start,
    output reg                busy,
    output reg                done,

    output reg                mac_valid,
    output reg  [17:0]        mac_a,
    output wire [17:0]        mac_b,
    output reg                mac_first,
    output reg                mac_shift,
    output reg                mac_last,
    output reg  [3:0]         mac_tag,
    input  wire               mac_out_valid,
    input  wire [3:0]         mac_out_tag,
    input  wire [33:0]        mac_out_scaled,

    output wire [101:0]       diagonal,
    output wire [242:0]       vectors
);

    localparam signed [24:0] ATAN_0 = 25'sd3294199;
    localparam signed [24:0] HALF_PI_ATAN_0 = 25'sd9882596;
    localparam [17:0] INVK = 18'd39797;
    localparam signed [26:0] ONE = 27'sd16777216;

    localparam S_IDLE = 3'd0;
    localparam S_VLOAD = 3'd1;
    localparam S_VRUN = 3'd2;
    localparam S_RLOAD = 3'd3;
    localparam S_RRUN = 3'd4;
    localparam S_DRAIN = 3'd5;

    // matrix state
    reg signed [33:0] a00;
    reg signed [33:0] a11;
    reg signed [33:0] a22;
    reg signed [33:0] a01;
    reg signed [33:0] a02;
    reg signed [33:0] a12;
    reg signed [26:0] v [0:8];

    assign diagonal = {a22, a11, a00};

    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : pack
            assign vectors[27*g +: 27] = v[g];
        end
    endgenerate

    // sequence state
    reg [2:0]  state;
    reg [1:0]  pair;
    reg [1:0]  sweep;
    reg [5:0]  count;
    reg [4:0]  shift_amount;
    reg signed [24:0] angle;
    reg        offdiag_ready;
    reg        prep_ready;

    wire last_pair = (sweep == 2'd3) & (pair == 2'd2);
    wire count_odd = count[0];

    // elements of the current pair (p, q, r)
    reg signed [33:0] a_pq;
    reg signed [33:0] a_pr;
    reg signed [33:0] a_qr;

    always @(*) begin
        case (pair)
            2'd0: begin
                a_pq = a01;
                a_pr = a02;
                a_qr = a12;
            end
            2'd1: begin
                a_pq = a02;
                a_pr = a01;
                a_qr = a12;
            end
            default: begin
                a_pq = a12;
                a_pr = a01;
                a_qr = a02;
            end
        endcase
    end

    // diagonal update and set-up of the next pair
    reg [2:0]         alu_step;
    reg [2:0]         alu_op;
    reg [1:0]         prep_pair;
    reg signed [33:0] big_r;
    reg signed [34:0] diag_sum;
    reg signed [33:0] diff;
    reg signed [33:0] diff_negated;

    reg signed [33:0] prep_pp;
    reg signed [33:0] prep_qq;

    always @(*) begin
        case (prep_pair)
            2'd0: begin
                prep_pp = a00;
                prep_qq = a11;
            end
            2'd1: begin
                prep_pp = a00;
                prep_qq = a22;
            end
            default: begin
                prep_pp = a11;
                prep_qq = a22;
            end
        endcase
    end

    reg signed [34:0] alu_a;
    reg signed [34:0] alu_b;
    reg               alu_subtract;

    // operands are registered a cycle ahead of the addition, the second one
    // already inverted for a subtraction; step 3 is left empty so that the
    // set-up of the next pair sees both new diagonals
    reg signed [34:0] alu_select_b;
    reg               alu_select_subtract;

    always @(*) begin
        case (alu_step)
            3'd1: begin
                alu_select_b = {big_r[33], big_r};
                alu_select_subtract = 1'b1;
            end
            3'd2: begin
                alu_select_b = {big_r[33], big_r};
                alu_select_subtract = 1'b0;
            end
            3'd4: begin
                alu_select_b = {prep_pp[33], prep_pp};
                alu_select_subtract = 1'b1;
            end
            3'd5: begin
                alu_select_b = {prep_qq[33], prep_qq};
                alu_select_subtract = 1'b1;
            end
            default: begin
                alu_select_b = {prep_qq[33], prep_qq};
                alu_select_subtract = 1'b0;
            end
        endcase
    end

    always @(posedge clk) begin
        case (alu_step)
            3'd1, 3'd2: alu_a <= diag_sum;
            3'd4: alu_a <= {prep_qq[33], prep_qq};
            default: alu_a <= {prep_pp[33], prep_pp};
        endcase
        alu_b <= alu_select_b ^ {35{alu_select_subtract}};
        alu_subtract <= alu_select_subtract;
    end

    wire signed [34:0] alu_result = alu_a + alu_b + {34'd0, alu_subtract};
    wire signed [33:0] alu_half = alu_result[34:1];

    // datapaths: dp0 carries the vectoring and the (A_pr, A_qr) pair with
    // row 0 of V, dp1 carries rows 1 and 2 of V
    wire signed [33:0] y_start = a_pq <<< 1;
    wire               x_negative = diff[33];
    wire               y_negative = y_start[33];
    wire               angle_negative = angle[24];

    wire signed [33:0] dp0_add_x;
    wire signed [33:0] dp0_add_y;
    wire signed [33:0] dp0_shift_x;
    wire signed [33:0] dp0_shift_y;
    wire signed [26:0] dp1_add_x;
    wire signed [26:0] dp1_add_y;
    wire signed [26:0] dp1_shift_x;
    wire signed [26:0] dp1_shift_y;
    reg                turn_clockwise;

    wire vector_load = (state == S_VLOAD) & offdiag_ready & prep_ready;
    reg  rotate_load;
    wire dp0_enable = (state == S_VRUN) | (state == S_RRUN);
    wire dp1_enable = (state == S_RRUN);

    // column p is 0 or 1, column q is 1 or 2
    wire               p_is_1 = (pair == 2'd2);
    wire               q_is_1 = (pair == 2'd0);
    wire signed [26:0] v0p = p_is_1 ? v[1] : v[0];
    wire signed [26:0] v0q = q_is_1 ? v[1] : v[2];
    wire signed [26:0] v1p = p_is_1 ? v[4] : v[3];
    wire signed [26:0] v1q = q_is_1 ? v[4] : v[5];
    wire signed [26:0] v2p = p_is_1 ? v[7] : v[6];
    wire signed [26:0] v2q = q_is_1 ? v[7] : v[8];

    pse_cordic #(
        .WIDTH (34)
    ) u_dp0 (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .enable         (dp0_enable),
        .vectoring      (state == S_VRUN),
        .z_negative     (angle_negative),
        .shift_amount   (shift_amount),
        .load_add       (vector_load | rotate_load),
        .load_x         (rotate_load ? a_pr : (x_negative ? diff_negated : diff)),
        .load_y         (rotate_load ? a_qr : (y_negative ? diff : diff_negated)),
        .load_x_operand (rotate_load ? a_pr : y_start),
        .load_y_operand (rotate_load ? a_qr : y_start),
        .load_invert_x  (rotate_load ? ~angle_negative : y_negative),
        .load_invert_y  (rotate_load ? angle_negative : x_negative),
        .load_shift     (rotate_load),
        .load_shift_x   ({{7{v0p[26]}}, v0p}),
        .load_shift_y   ({{7{v0q[26]}}, v0q}),
        .add_x          (dp0_add_x),
        .add_y          (dp0_add_y),
        .shift_x        (dp0_shift_x),
        .shift_y        (dp0_shift_y)
    );

    pse_cordic #(
        .WIDTH (27)
    ) u_dp1 (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .enable         (dp1_enable),
        .vectoring      (1'b0),
        .z_negative     (angle_negative),
        .shift_amount   (shift_amount),
        .load_add       (rotate_load),
        .load_x         (v1p),
        .load_y         (v1q),
        .load_x_operand (v1p),
        .load_y_operand (v1q),
        .load_invert_x  (~angle_negative),
        .load_invert_y  (angle_negative),
        .load_shift     (rotate_load),
        .load_shift_x   (v2p),
        .load_shift_y   (v2q),
        .add_x          (dp1_add_x),
        .add_y          (dp1_add_y),
        .shift_x        (dp1_shift_x),
        .shift_y        (dp1_shift_y)
    );

    // angle table, registered one iteration ahead
    reg signed [24:0] atan;
    reg signed [24:0] atan_next;

    wire [4:0] next_amount = (vector_load | rotate_load) ? 5'd0 : shift_amount + 5'd1;

    always @(*) begin
        case (next_amount)
            5'd0:  atan_next = 25'sd3294199;
            5'd1:  atan_next = 25'sd1944679;
            5'd2:  atan_next = 25'sd1027515;
            5'd3:  atan_next = 25'sd521583;
            5'd4:  atan_next = 25'sd261803;
            5'd5:  atan_next = 25'sd131029;
            5'd6:  atan_next = 25'sd65531;
            5'd7:  atan_next = 25'sd32767;
            5'd8:  atan_next = 25'sd16384;
            5'd9:  atan_next = 25'sd8192;
            5'd10: atan_next = 25'sd4096;
            5'd11: atan_next = 25'sd2048;
            5'd12: atan_next = 25'sd1024;
            5'd13: atan_next = 25'sd512;
            5'd14: atan_next = 25'sd256;
            5'd15: atan_next = 25'sd128;
            5'd16: atan_next = 25'sd64;
            5'd17: atan_next = 25'sd32;
            5'd18: atan_next = 25'sd16;
            5'd19: atan_next = 25'sd8;
            default: atan_next = 25'sd0;
        endcase
    end

    // vectoring keeps the direction that slot 0 takes into its add stage
    always @(posedge clk) begin
        if (vector_load) begin
            turn_clockwise <= y_negative;
        end else if ((state == S_VRUN) & ~count_odd) begin
            turn_clockwise <= dp0_shift_y[33];
        end
    end

    // both sums are formed so that the direction only selects
    wire signed [24:0] angle_plus = angle + atan;
    wire signed [24:0] angle_minus = angle - atan;
    wire               angle_add = (state == S_VRUN) ? ~turn_clockwise : angle_negative;
    wire               angle_step = count_odd & (((state == S_VRUN) & (count != 6'd1)) | (state == S_RRUN));

    wire angle_clk;
    wire table_clk;

    pse_clock_gate u_angle_gate (
        .clk         (clk),
        .enable      (reset | (vector_load | rotate_load | angle_step)),
        .test_enable (scan_en),
        .gclk        (angle_clk)
    );

    always @(posedge angle_clk) begin
        if (vector_load) begin
            angle <= y_negative ? (x_negative ? -HALF_PI_ATAN_0 : -ATAN_0) : (x_negative ? HALF_PI_ATAN_0 : ATAN_0);
        end else if (rotate_load) begin
            angle <= angle >>> 1;
        end else begin
            angle <= angle_add ? angle_plus : angle_minus;
        end
    end

    pse_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (reset | (vector_load | rotate_load | (dp0_enable & count_odd))),
        .test_enable (scan_en),
        .gclk        (table_clk)
    );

    always @(posedge table_clk) begin
        shift_amount <= next_amount;
        atan <= atan_next;
    end

    // scaling of results by INVK, two products a value
    reg [4:0]  issue_count;
    reg        issue_active;
    reg [1:0]  result_pair;
    reg        result_last;

    wire       issue_now = issue_active | ((state == S_RRUN) & (count == 6'd40));
    wire [4:0] issue_index = issue_active ? issue_count : 5'd0;
    wire       first_is_y = (issue_active ? result_pair : pair) == 2'd1;

    reg signed [33:0] issue_value;

    always @(*) begin
        case (issue_index[3:1])
            3'd0: begin
                if (issue_index[0]) begin
                    issue_value = first_is_y ? dp0_add_y : dp0_add_x;
                end else begin
                    issue_value = first_is_y ? dp0_shift_y : dp0_shift_x;
                end
            end
            3'd1: issue_value = first_is_y ? dp0_add_x : dp0_add_y;
            3'd2: issue_value = dp0_shift_x;
            3'd3: issue_value = dp0_shift_y;
            3'd4: issue_value = {{7{dp1_add_x[26]}}, dp1_add_x};
            3'd5: issue_value = {{7{dp1_add_y[26]}}, dp1_add_y};
            3'd6: issue_value = {{7{dp1_shift_x[26]}}, dp1_shift_x};
            default: issue_value = {{7{dp1_shift_y[26]}}, dp1_shift_y};
        endcase
    end

    reg [16:0] low_hold;

    assign mac_b = INVK;

    always @(*) begin
        mac_valid = 1'b0;
        mac_a = 18'd0;
        mac_first = 1'b0;
        mac_shift = 1'b0;
        mac_last = 1'b0;
        mac_tag = 4'd8;
        if (rotate_load) begin
            mac_valid = 1'b1;
            mac_a = {dp0_shift_x[33], dp0_shift_x[33:17]};
            mac_first = 1'b1;
        end else if ((state == S_RRUN) & (count == 6'd1)) begin
            mac_valid = 1'b1;
            mac_a = {1'b0, low_hold};
            mac_shift = 1'b1;
            mac_last = 1'b1;
        end else if (issue_now) begin
            mac_valid = 1'b1;
            mac_tag = {1'b0, issue_index[3:1]};
            if (issue_index[0]) begin
                mac_a = {1'b0, issue_value[16:0]};
                mac_shift = 1'b1;
                mac_last = 1'b1;
            end else begin
                mac_a = {issue_value[33], issue_value[33:17]};
                mac_first = 1'b1;
            end
        end
    end

    wire        result_valid = mac_out_valid & busy;
    wire [33:0] result_value = mac_out_scaled;

    // sequence
    always @(posedge clk) begin
        if (reset | clear) begin
            state <= S_IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            pair <= 2'd0;
            sweep <= 2'd0;
            count <= 6'd0;
            offdiag_ready <= 1'b0;
            prep_ready <= 1'b0;
            alu_step <= 3'd0;
            alu_op <= 3'd0;
            prep_pair <= 2'd0;
            issue_active <= 1'b0;
            issue_count <= 5'd0;
            result_pair <= 2'd0;
            result_last <= 1'b0;
            rotate_load <= 1'b0;
        end else begin
            done <= 1'b0;
            rotate_load <= (state == S_VRUN) & (count == 6'd39);

            case (state)
                S_IDLE: begin
                    if (start) begin
                        state <= S_VLOAD;
                        busy <= 1'b1;
                        pair <= 2'd0;
                        sweep <= 2'd0;
                        offdiag_ready <= 1'b1;
                        prep_ready <= 1'b0;
                        alu_step <= 3'd4;
                        prep_pair <= 2'd0;
                        result_last <= 1'b0;
                    end
                end
                S_VLOAD: begin
                    if (vector_load) begin
                        state <= S_VRUN;
                        count <= 6'd1;
                        offdiag_ready <= 1'b0;
                        prep_ready <= 1'b0;
                    end
                end
                S_VRUN: begin
                    count <= count + 6'd1;
                    if (count == 6'd39) begin
                        state <= S_RLOAD;
                    end
                end
                S_RLOAD: begin
                    state <= S_RRUN;
                    count <= 6'd1;
                end
                S_RRUN: begin
                    count <= count + 6'd1;
                    if (count == 6'd40) begin
                        result_pair <= pair;
                        result_last <= last_pair;
                        if (last_pair) begin
                            state <= S_DRAIN;
                        end else begin
                            state <= S_VLOAD;
                            pair <= (pair == 2'd2) ? 2'd0 : pair + 2'd1;
                            if (pair == 2'd2) begin
                                sweep <= sweep + 2'd1;
                            end
                        end
                    end
                end
                default: begin
                    if (result_valid & (mac_out_tag == 4'd7) & result_last) begin
                        state <= S_IDLE;
                        busy <= 1'b0;
                        done <= 1'b1;
                    end
                end
            endcase

            if (issue_now) begin
                issue_active <= (issue_index != 5'd15);
                issue_count <= issue_index + 5'd1;
            end

            if (result_valid & (mac_out_tag == 4'd0)) begin
                offdiag_ready <= 1'b1;
            end

            alu_op <= alu_step;

            if (alu_op == 3'd6) begin
                prep_ready <= 1'b1;
            end

            if (result_valid & (mac_out_tag == 4'd8)) begin
                alu_step <= 3'd1;
                prep_pair <= (pair == 2'd2) ? 2'd0 : pair + 2'd1;
            end else if (alu_step == 3'd6) begin
                alu_step <= 3'd0;
            end else if (alu_step != 3'd0) begin
                alu_step <= alu_step + 3'd1;
            end
        end
    end

    // datapath registers
    wire low_clk;
    wire radius_clk;
    wire prepare_clk;
    wire vector_clk;
    wire matrix_clk;

    pse_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (reset | rotate_load),
        .test_enable (scan_en),
        .gclk        (low_clk)
    );

    always @(posedge low_clk) begin
        low_hold <= dp0_shift_x[16:0];
    end

    pse_clock_gate u_radius_gate (
        .clk         (clk),
        .enable      (reset | (result_valid & (mac_out_tag == 4'd8))),
        .test_enable (scan_en),
        .gclk        (radius_clk)
    );

    always @(posedge radius_clk) begin
        big_r <= result_value;
    end

    pse_clock_gate u_prepare_gate (
        .clk         (clk),
        .enable      (reset | ((alu_op == 3'd4) | (alu_op == 3'd5) | (alu_op == 3'd6))),
        .test_enable (scan_en),
        .gclk        (prepare_clk)
    );

    always @(posedge prepare_clk) begin
        case (alu_op)
            3'd4: diff <= alu_result[33:0];
            3'd5: diff_negated <= alu_result[33:0];
            default: diag_sum <= alu_result[34:0];
        endcase
    end

    // eigenvectors
    integer n;

    pse_clock_gate u_vector_gate (
        .clk         (clk),
        .enable      (reset | ((start & ~busy) | (result_valid & (mac_out_tag >= 4'd2) & (mac_out_tag <= 4'd7)))),
        .test_enable (scan_en),
        .gclk        (vector_clk)
    );

    always @(posedge vector_clk) begin
        if (start & ~busy) begin
            for (n = 0; n < 9; n = n + 1) begin
                v[n] <= (n % 4 == 0) ? ONE : 27'sd0;
            end
        end else begin
            case (mac_out_tag)
                4'd2: v[col_of(result_pair, 1'b0)] <= result_value[26:0];
                4'd3: v[col_of(result_pair, 1'b1)] <= result_value[26:0];
                4'd4: v[4'd3 + col_of(result_pair, 1'b0)] <= result_value[26:0];
                4'd5: v[4'd3 + col_of(result_pair, 1'b1)] <= result_value[26:0];
                4'd6: v[4'd6 + col_of(result_pair, 1'b0)] <= result_value[26:0];
                4'd7: v[4'd6 + col_of(result_pair, 1'b1)] <= result_value[26:0];
                default: begin
                end
            endcase
        end
    end

    function [3:0] col_of;
        input [1:0] which_pair;
        input       second;
        begin
            if (second) begin
                col_of = (which_pair == 2'd0) ? 4'd1 : 4'd2;
            end else begin
                col_of = (which_pair == 2'd2) ? 4'd1 : 4'd0;
            end
        end
    endfunction

    // matrix registers
    pse_clock_gate u_matrix_gate (
        .clk         (clk),
        .enable      (reset | ((a_write & ~busy) | vector_load | (alu_op == 3'd1) | (alu_op == 3'd2) | (result_valid & (mac_out_tag[3:1] == 3'd0)))),
        .test_enable (scan_en),
        .gclk        (matrix_clk)
    );

    always @(posedge matrix_clk) begin
        if (a_write & ~busy) begin
            case (a_index)
                3'd0: a00 <= {{7{a_data[26]}}, a_data};
                3'd1: a11 <= {{7{a_data[26]}}, a_data};
                3'd2: a22 <= {{7{a_data[26]}}, a_data};
                3'd3: a01 <= {{7{a_data[26]}}, a_data};
                3'd4: a02 <= {{7{a_data[26]}}, a_data};
                default: a12 <= {{7{a_data[26]}}, a_data};
            endcase
        end else begin
            if (vector_load) begin
                case (pair)
                    2'd0: a01 <= 34'sd0;
                    2'd1: a02 <= 34'sd0;
                    default: a12 <= 34'sd0;
                endcase
            end

            if (alu_op == 3'd1) begin
                case (pair)
                    2'd2: a11 <= alu_half;
                    default: a00 <= alu_half;
                endcase
            end

            if (alu_op == 3'd2) begin
                case (pair)
                    2'd0: a11 <= alu_half;
                    default: a22 <= alu_half;
                endcase
            end

            if (result_valid & (mac_out_tag == 4'd0)) begin
                case (result_pair)
                    2'd0: a02 <= result_value;
                    2'd1: a12 <= result_value;
                    default: a01 <= result_value;
                endcase
            end

            if (result_valid & (mac_out_tag == 4'd1)) begin
                case (result_pair)
                    2'd0: a12 <= result_value;
                    2'd1: a01 <= result_value;
                    default: a02 <= result_value;
                endcase
            end
        end
    end

endmodule
