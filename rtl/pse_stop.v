module pse_stop (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        plane_start,
    input  wire        early_stop_disable,
    input  wire [11:0] unlabelled_total,
    input  wire        result_valid,
    input  wire [4:0]  result_index,
    input  wire [11:0] inliers,
    input  wire [11:0] inliers_sub,
    // only the 128-point bucket of m is used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] result_m,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [50:0] result_normal,
    input  wire [29:0] result_offset,
    output reg         decision_valid,
    output reg  [1:0]  decision,
    output reg  [50:0] best_normal,
    output reg  [29:0] best_offset,
    output reg  [11:0] best_inliers
);

    localparam [1:0] DECIDE_NEXT = 2'd0;
    localparam [1:0] DECIDE_ACCEPT = 2'd1;
    localparam [1:0] DECIDE_END = 2'd2;

    // non-randomness limit by bucket of m
    function [5:0] imin;
        input [3:0] bucket;
        case (bucket)
            4'd0: imin = 6'd9;
            4'd1: imin = 6'd12;
            4'd2: imin = 6'd16;
            4'd3: imin = 6'd19;
            4'd4: imin = 6'd22;
            4'd5: imin = 6'd25;
            4'd6: imin = 6'd28;
            4'd7: imin = 6'd31;
            4'd8: imin = 6'd34;
            4'd9: imin = 6'd37;
            4'd10: imin = 6'd40;
            4'd11: imin = 6'd43;
            4'd12: imin = 6'd46;
            4'd13: imin = 6'd49;
            4'd14: imin = 6'd52;
            4'd15: imin = 6'd55;
        endcase
    endfunction

    // maximality factor by hypothesis, 16 taken as 0
    function [9:0] expected;
        input [3:0] index;
        case (index)
            4'd1: expected = 10'd1007;
            4'd2: expected = 10'd942;
            4'd3: expected = 10'd879;
            4'd4: expected = 10'd828;
            4'd5: expected = 10'd786;
            4'd6: expected = 10'd751;
            4'd7: expected = 10'd721;
            4'd8: expected = 10'd695;
            4'd9: expected = 10'd673;
            4'd10: expected = 10'd653;
            4'd11: expected = 10'd635;
            4'd12: expected = 10'd620;
            4'd13: expected = 10'd605;
            4'd14: expected = 10'd592;
            4'd15: expected = 10'd580;
            4'd0: expected = 10'd569;
        endcase
    endfunction

    // best hypothesis of the plane
    // m = 2048 is the only value above the table and counts as its last bucket.
    wire [3:0] bucket = result_m[11] ? 4'd15 : result_m[10:7];
    wire       non_random = (inliers_sub >= {6'd0, imin(bucket)});
    wire       better = (inliers > best_inliers);

    reg best_non_random;

    always @(posedge clk) begin
        if (reset || plane_start) begin
            best_inliers <= 12'd0;
            best_non_random <= 1'b0;
        end else if (result_valid && better) begin
            best_inliers <= inliers;
            best_non_random <= non_random;
        end
    end

    wire best_clk;

    pse_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (reset | (result_valid & better)),
        .test_enable (scan_en),
        .gclk        (best_clk)
    );

    always @(posedge best_clk) begin
        best_normal <= result_normal;
        best_offset <= result_offset;
    end

    // maximality, 1024 I(b) >= E[h] Utot
    reg       pending_s0;
    reg       pending_s1;
    reg       last_s0;
    reg       last_s1;
    reg [9:0] factor_s0;
    reg [15:0] product_low_s1;
    reg [15:0] product_high_s1;

    always @(posedge clk) begin
        if (reset) begin
            pending_s0 <= 1'b0;
            pending_s1 <= 1'b0;
        end else begin
            pending_s0 <= result_valid;
            pending_s1 <= pending_s0;
        end
    end

    always @(posedge clk) begin
        factor_s0 <= expected(result_index[3:0]);
        last_s0 <= result_index[4];
        product_low_s1 <= factor_s0 * unlabelled_total[5:0];
        product_high_s1 <= factor_s0 * unlabelled_total[11:6];
        last_s1 <= last_s0;
    end

    // only the sign of the margin is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22:0] margin = {1'b0, best_inliers, 10'd0} - {7'd0, product_low_s1} - {1'b0, product_high_s1, 6'd0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        maximal = ~margin[22];

    // decision
    wire has_best = (best_inliers != 12'd0);
    wire passes = has_best & best_non_random;

    always @(posedge clk) begin
        if (reset) begin
            decision_valid <= 1'b0;
            decision <= DECIDE_NEXT;
        end else begin
            decision_valid <= pending_s1;
            if (pending_s1) begin
                if (!early_stop_disable && passes && maximal) begin
                    decision <= DECIDE_ACCEPT;
                end else if (last_s1) begin
                    decision <= passes ? DECIDE_ACCEPT : DECIDE_END;
                end else begin
                    decision <= DECIDE_NEXT;
                end
            end
        end
    end

endmodule
