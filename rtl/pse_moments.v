module pse_moments (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        clear,

    input  wire        mom_start,
    input  wire [2:0]  mom_plane,
    input  wire [1:0]  mom_valid,
    input  wire [71:0] mom_point,
    input  wire        mom_end,

    output wire        active,
    output reg         pending,
    output wire        streaming,
    input  wire        resolve,
    output reg         out_valid,
    output reg  [2:0]  out_step,
    output reg  [2:0]  out_plane,
    output reg  [34:0] out_square,
    output reg  [23:0] out_sum,
    output reg  [11:0] out_count
);

    // squares are summed as |q'|^2 and the cross moments as |q'_a + q'_b|^2,
    // from which the resolve step subtracts the two squares and halves.
    localparam SQ_W = 35;
    localparam CR_W = 36;
    localparam SUM_W = 24;
    localparam SQ_TREE = 24;
    localparam CR_TREE = 26;
    localparam SQ_ROWS = 7;
    localparam CR_ROWS = 8;

    // magnitudes about 2048; a negative value is carried as its one's
    // complement with round_up set
    reg        start_centre;
    reg        end_centre;
    reg [1:0]  count_centre;
    reg [10:0] axis_magnitude [0:5];
    reg        axis_round [0:5];
    reg [11:0] pair_magnitude [0:5];
    reg        pair_round [0:5];
    reg [12:0] axis_total [0:2];

    genvar p;
    genvar a;
    generate
        for (p = 0; p < 2; p = p + 1) begin : point
            wire [11:0] x = mom_point[36*p +: 12];
            wire [11:0] y = mom_point[36*p+12 +: 12];
            wire [11:0] z = mom_point[36*p+24 +: 12];
            wire [12:0] pair_xy = {1'b0, x} + {1'b0, y};
            wire [12:0] pair_xz = {1'b0, x} + {1'b0, z};
            wire [12:0] pair_yz = {1'b0, y} + {1'b0, z};
            wire [38:0] pairs = {pair_yz, pair_xz, pair_xy};

            for (a = 0; a < 3; a = a + 1) begin : axis
                wire [11:0] q = mom_point[36*p+12*a +: 12];
                wire [12:0] pair = pairs[13*a +: 13];

                always @(posedge clk) begin
                    axis_magnitude[3*p+a] <= {11{mom_valid[p]}} & (q[10:0] ^ {11{~q[11]}});
                    axis_round[3*p+a] <= mom_valid[p] & ~q[11];
                    pair_magnitude[3*p+a] <= {12{mom_valid[p]}} & (pair[11:0] ^ {12{~pair[12]}});
                    pair_round[3*p+a] <= mom_valid[p] & ~pair[12];
                end
            end
        end

        for (a = 0; a < 3; a = a + 1) begin : total
            wire [11:0] q0 = mom_point[12*a +: 12];
            wire [11:0] q1 = mom_point[36+12*a +: 12];
            wire [12:0] centred0 = mom_valid[0] ? {~q0[11], ~q0[11], q0[10:0]} : 13'd0;
            wire [12:0] centred1 = mom_valid[1] ? {~q1[11], ~q1[11], q1[10:0]} : 13'd0;

            always @(posedge clk) begin
                axis_total[a] <= centred0 + centred1;
            end
        end
    endgenerate

    always @(posedge clk) begin
        count_centre <= {1'b0, mom_valid[0]} + {1'b0, mom_valid[1]};
    end

    // running sums in carry-save form; they keep adding zero rows after the
    // pass, which moves carries between the two rows but leaves each total
    // unchanged, and mom_start drops the old totals
    reg              accumulating;
    reg [11:0]       count;
    reg [SQ_W-1:0]   square_acc [0:2];
    reg [SQ_W-1:0]   square_carry [0:2];
    reg [CR_W-1:0]   cross_acc [0:2];
    reg [CR_W-1:0]   cross_carry [0:2];
    reg [SUM_W-1:0]  sum_acc [0:2];
    reg [SUM_W-1:0]  sum_carry [0:2];

    wire [SQ_W-1:0]  keep_square = {SQ_W{~mom_start}};
    wire [CR_W-1:0]  keep_cross = {CR_W{~mom_start}};
    wire [SUM_W-1:0] keep_sum = {SUM_W{~mom_start}};

    genvar m;
    generate
        for (m = 0; m < 3; m = m + 1) begin : moment
            wire [SQ_ROWS*SQ_TREE-1:0] square_rows0;
            wire [SQ_ROWS*SQ_TREE-1:0] square_rows1;
            wire [CR_ROWS*CR_TREE-1:0] cross_rows0;
            wire [CR_ROWS*CR_TREE-1:0] cross_rows1;
            wire [SQ_TREE-1:0]         square_tree_sum;
            wire [SQ_TREE-1:0]         square_tree_carry;
            wire [CR_TREE-1:0]         cross_tree_sum;
            wire [CR_TREE-1:0]         cross_tree_carry;
            wire [SQ_W-1:0]            square_new;
            wire [SQ_W-1:0]            square_new_carry;
            wire [CR_W-1:0]            cross_new;
            wire [CR_W-1:0]            cross_new_carry;
            wire [SUM_W-1:0]           sum_new;
            wire [SUM_W-1:0]           sum_new_carry;

            pse_square_rows #(
                .MAG   (11),
                .WIDTH (SQ_TREE)
            ) u_square0 (
                .magnitude (axis_magnitude[m]),
                .round_up  (axis_round[m]),
                .rows      (square_rows0)
            );

            pse_square_rows #(
                .MAG   (11),
                .WIDTH (SQ_TREE)
            ) u_square1 (
                .magnitude (axis_magnitude[3+m]),
                .round_up  (axis_round[3+m]),
                .rows      (square_rows1)
            );

            pse_square_rows #(
                .MAG   (12),
                .WIDTH (CR_TREE)
            ) u_cross0 (
                .magnitude (pair_magnitude[m]),
                .round_up  (pair_round[m]),
                .rows      (cross_rows0)
            );

            pse_square_rows #(
                .MAG   (12),
                .WIDTH (CR_TREE)
            ) u_cross1 (
                .magnitude (pair_magnitude[3+m]),
                .round_up  (pair_round[3+m]),
                .rows      (cross_rows1)
            );

            // product rows first, so the wide running sum joins only in the
            // last two levels
            pse_csa_tree #(
                .ROWS  (2 * SQ_ROWS),
                .WIDTH (SQ_TREE)
            ) u_square_tree (
                .rows  ({square_rows1, square_rows0}),
                .sum   (square_tree_sum),
                .carry (square_tree_carry)
            );

            pse_csa_tree #(
                .ROWS  (4),
                .WIDTH (SQ_W)
            ) u_square_acc (
                .rows  ({{(SQ_W-SQ_TREE){1'b0}}, square_tree_carry, {(SQ_W-SQ_TREE){1'b0}}, square_tree_sum,
                         square_carry[m] & keep_square, square_acc[m] & keep_square}),
                .sum   (square_new),
                .carry (square_new_carry)
            );

            pse_csa_tree #(
                .ROWS  (2 * CR_ROWS),
                .WIDTH (CR_TREE)
            ) u_cross_tree (
                .rows  ({cross_rows1, cross_rows0}),
                .sum   (cross_tree_sum),
                .carry (cross_tree_carry)
            );

            pse_csa_tree #(
                .ROWS  (4),
                .WIDTH (CR_W)
            ) u_cross_acc (
                .rows  ({{(CR_W-CR_TREE){1'b0}}, cross_tree_carry, {(CR_W-CR_TREE){1'b0}}, cross_tree_sum,
                         cross_carry[m] & keep_cross, cross_acc[m] & keep_cross}),
                .sum   (cross_new),
                .carry (cross_new_carry)
            );

            pse_csa_tree #(
                .ROWS  (3),
                .WIDTH (SUM_W)
            ) u_sum_acc (
                .rows  ({{(SUM_W-13){axis_total[m][12]}}, axis_total[m], sum_carry[m] & keep_sum, sum_acc[m] & keep_sum}),
                .sum   (sum_new),
                .carry (sum_new_carry)
            );

            always @(posedge clk) begin
                square_acc[m] <= square_new;
                square_carry[m] <= square_new_carry;
                cross_acc[m] <= cross_new;
                cross_carry[m] <= cross_new_carry;
                sum_acc[m] <= sum_new;
                sum_carry[m] <= sum_new_carry;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (mom_start) begin
            count <= 12'd0;
        end else if (accumulating) begin
            count <= count + {10'd0, count_centre};
        end
    end

    // resolve: squares and first moments in steps 0 to 2, then
    // S_ab = (sum of (q'_a + q'_b)^2 - S_aa - S_bb) / 2 in steps 3 to 5
    reg            selecting;
    reg [2:0]      select_step;
    reg            adding;
    reg [2:0]      add_step;
    reg [CR_W-1:0] term_a;
    reg [CR_W-1:0] term_b;
    reg [SQ_W-1:0] term_c;
    reg [SQ_W-1:0] term_d;
    reg            term_cross;
    reg [SUM_W-1:0] term_sum;
    reg [SUM_W-1:0] term_sum_carry;
    reg [SQ_W-1:0] square_total [0:2];

    wire       select_cross = select_step[2] | (select_step == 3'd3);
    wire [1:0] select_index = select_cross ? select_step[1:0] + 2'd1 : select_step[1:0];
    wire [1:0] minus_first = (select_step == 3'd5) ? 2'd1 : 2'd0;
    wire [1:0] minus_second = (select_step == 3'd3) ? 2'd1 : 2'd2;

    wire select_clk;
    wire select_sum_clk;

    pse_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (reset | selecting),
        .test_enable (scan_en),
        .gclk        (select_clk)
    );

    always @(posedge select_clk) begin
        if (select_cross) begin
            term_a <= cross_acc[select_index];
            term_b <= cross_carry[select_index];
            term_c <= square_total[minus_first];
            term_d <= square_total[minus_second];
        end else begin
            term_a <= {1'b0, square_acc[select_index]};
            term_b <= {1'b0, square_carry[select_index]};
            term_c <= {SQ_W{1'b0}};
            term_d <= {SQ_W{1'b0}};
        end
        term_cross <= select_cross;
    end

    pse_clock_gate u_select_sum_gate (
        .clk         (clk),
        .enable      (reset | (selecting & ~select_cross)),
        .test_enable (scan_en),
        .gclk        (select_sum_clk)
    );

    always @(posedge select_sum_clk) begin
        term_sum <= sum_acc[select_index];
        term_sum_carry <= sum_carry[select_index];
    end

    // term_a + term_b - term_c - term_d; the two units of the subtractions
    // go into the free low bits of the carry rows
    wire [CR_W-1:0] minus_c = {1'b1, ~term_c};
    wire [CR_W-1:0] minus_d = {1'b1, ~term_d};
    wire [CR_W-1:0] level1_sum = term_a ^ term_b ^ minus_c;
    wire [CR_W-2:0] level1_majority = (term_a[CR_W-2:0] & term_b[CR_W-2:0]) | (term_a[CR_W-2:0] & minus_c[CR_W-2:0]) | (term_b[CR_W-2:0] & minus_c[CR_W-2:0]);
    wire [CR_W-1:0] level1_carry = {level1_majority, 1'b1};
    wire [CR_W-1:0] level2_sum = level1_sum ^ level1_carry ^ minus_d;
    wire [CR_W-2:0] level2_majority = (level1_sum[CR_W-2:0] & level1_carry[CR_W-2:0]) | (level1_sum[CR_W-2:0] & minus_d[CR_W-2:0]) | (level1_carry[CR_W-2:0] & minus_d[CR_W-2:0]);
    wire [CR_W-1:0] level2_carry = {level2_majority, 1'b1};
    wire [CR_W-1:0] resolved = level2_sum + level2_carry;

    wire [1:0]       out_index = add_step[1:0];
    wire [SUM_W-1:0] sum_resolved = term_sum + term_sum_carry;

    wire out_clk;
    wire total_clk;

    pse_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (reset | adding),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always @(posedge out_clk) begin
        out_square <= term_cross ? resolved[SQ_W:1] : resolved[SQ_W-1:0];
        out_sum <= sum_resolved;
        out_count <= count;
    end

    // squares kept for the cross moments
    pse_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (reset | (adding & ~term_cross)),
        .test_enable (scan_en),
        .gclk        (total_clk)
    );

    always @(posedge total_clk) begin
        square_total[out_index] <= resolved[SQ_W-1:0];
    end

    // control
    assign streaming = selecting | adding | out_valid;
    assign active = start_centre | accumulating | pending | streaming;

    always @(posedge clk) begin
        if (reset | clear) begin
            start_centre <= 1'b0;
            end_centre <= 1'b0;
            accumulating <= 1'b0;
            pending <= 1'b0;
            selecting <= 1'b0;
            select_step <= 3'd0;
            adding <= 1'b0;
            add_step <= 3'd0;
            out_valid <= 1'b0;
            out_step <= 3'd0;
            out_plane <= 3'd0;
        end else begin
            start_centre <= mom_start;
            end_centre <= mom_end;

            if (mom_start) begin
                out_plane <= mom_plane;
                accumulating <= 1'b1;
            end else if (end_centre) begin
                accumulating <= 1'b0;
            end

            if (end_centre) begin
                pending <= 1'b1;
            end else if (resolve) begin
                pending <= 1'b0;
            end

            if (resolve) begin
                selecting <= 1'b1;
                select_step <= 3'd0;
            end else if (select_step == 3'd5) begin
                selecting <= 1'b0;
            end else if (selecting) begin
                select_step <= select_step + 3'd1;
            end

            adding <= selecting;
            add_step <= select_step;
            out_valid <= adding;
            out_step <= add_step;
        end
    end

endmodule
