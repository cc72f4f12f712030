module pse_plane_table (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         tile_start,
    input  wire [191:0] hist,
    input  wire [15:0]  merge_cos,
    input  wire [15:0]  merge_dist,

    output reg  [191:0] unlabelled,
    output reg  [11:0]  unlabelled_total,
    input  wire [1:0]   dec_valid,
    input  wire [7:0]   dec_class,

    input  wire         mom_start,
    input  wire [2:0]   mom_plane,
    input  wire [1:0]   mom_valid,
    input  wire [71:0]  mom_point,
    input  wire         mom_end,
    output reg          refit_busy,

    output reg  [4:0]   tbl_valid,
    output wire [59:0]  tbl_count,
    output wire [254:0] tbl_normal,
    output wire [149:0] tbl_offset,
    output wire [79:0]  tbl_flat_mant,
    output wire [24:0]  tbl_flat_exp,
    output reg  [14:0]  tbl_remap
);

    // unlabelled points per class, lowered by up to two a cycle; a tile
    // always holds 2,048 points, so the total starts there
    integer    c;
    integer    k;
    reg [15:0] hit0;
    reg [15:0] hit1;

    always @(*) begin
        for (k = 0; k < 16; k = k + 1) begin
            hit0[k] = dec_valid[0] & (dec_class[3:0] == k[3:0]);
            hit1[k] = dec_valid[1] & (dec_class[7:4] == k[3:0]);
        end
    end

    // counts change only with dec_valid, so the gate closes in other cycles
    wire count_clk;

    pse_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (reset | tile_start | dec_valid[0] | dec_valid[1]),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    always @(posedge count_clk) begin
        if (reset) begin
            unlabelled <= 192'd0;
            unlabelled_total <= 12'd0;
        end else if (tile_start) begin
            unlabelled <= hist;
            unlabelled_total <= 12'd2048;
        end else begin
            for (c = 0; c < 16; c = c + 1) begin
                unlabelled[12*c +: 12] <= unlabelled[12*c +: 12] - {10'd0, hit0[c] & hit1[c], hit0[c] ^ hit1[c]};
            end
            unlabelled_total <= unlabelled_total - {10'd0, dec_valid[0] & dec_valid[1], dec_valid[0] ^ dec_valid[1]};
        end
    end

    // refit clock gate
    wire refit_idle;
    wire refit_clk;

    always @(posedge clk) begin
        if (reset) begin
            refit_busy <= 1'b0;
        end else begin
            refit_busy <= mom_start | (refit_busy & ~refit_idle);
        end
    end

    pse_clock_gate u_refit_gate (
        .clk         (clk),
        .enable      (reset | tile_start | mom_start | refit_busy),
        .test_enable (scan_en),
        .gclk        (refit_clk)
    );

    // refit unit
    wire [4:0]  ring_rotate;
    wire        ring_write;
    wire [2:0]  ring_step;
    wire [34:0] ring_square;
    wire [23:0] ring_sum;
    wire [11:0] ring_count;
    wire [2:0]  ring_select;
    wire [2:0]  normal_select;
    wire [4:0]  desc_write;
    wire [50:0] desc_normal;
    wire [29:0] desc_offset;
    wire [15:0] desc_flat_mant;
    wire [4:0]  desc_flat_exp;
    wire [4:0]  drop;
    wire [4:0]  remap_write;
    wire [2:0]  remap_value;

    wire [174:0] head_squares;
    wire [119:0] head_sums;

    pse_refit u_refit (
        .clk             (refit_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .clear           (tile_start),
        .merge_cos       (merge_cos),
        .merge_dist      (merge_dist),
        .mom_start       (mom_start),
        .mom_plane       (mom_plane),
        .mom_valid       (mom_valid),
        .mom_point       (mom_point),
        .mom_end         (mom_end),
        .idle            (refit_idle),
        .ring_rotate     (ring_rotate),
        .ring_write      (ring_write),
        .ring_step       (ring_step),
        .ring_square     (ring_square),
        .ring_sum        (ring_sum),
        .ring_count      (ring_count),
        .ring_select     (ring_select),
        .head_square     (head_squares[35*ring_select +: 35]),
        .head_sum        (head_sums[24*ring_select +: 24]),
        .head_count      (tbl_count[12*ring_select +: 12]),
        .entry_valid     (tbl_valid),
        .normal_select   (normal_select),
        .selected_normal (tbl_normal[51*normal_select +: 51]),
        .selected_offset (tbl_offset[30*normal_select +: 30]),
        .desc_write      (desc_write),
        .desc_normal     (desc_normal),
        .desc_offset     (desc_offset),
        .desc_flat_mant  (desc_flat_mant),
        .desc_flat_exp   (desc_flat_exp),
        .drop            (drop),
        .remap_write     (remap_write),
        .remap_value     (remap_value)
    );

    // each entry keeps its moments in rings that turn one field a step, so
    // the refit reads and writes them through the head and the tail only.
    // Field 0 of a ring is its head.
    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : g_entry
            wire        square_clk;
            wire        sum_clk;
            wire        desc_clk;
            reg [209:0] square_ring;
            reg [71:0]  sum_ring;
            reg [11:0]  count;
            reg [50:0]  normal;
            reg [29:0]  offset;
            reg [15:0]  flat_mant;
            reg [4:0]   flat_exp;

            // squares and cross moments
            pse_clock_gate u_square_gate (
                .clk         (refit_clk),
                .enable      (reset | ring_rotate[g]),
                .test_enable (scan_en),
                .gclk        (square_clk)
            );

            always @(posedge square_clk) begin
                square_ring <= {ring_write ? ring_square : square_ring[34:0], square_ring[209:35]};
            end

            // first moments and count
            pse_clock_gate u_sum_gate (
                .clk         (refit_clk),
                .enable      (reset | (ring_rotate[g] & (ring_step < 3'd3))),
                .test_enable (scan_en),
                .gclk        (sum_clk)
            );

            always @(posedge sum_clk) begin
                sum_ring <= {ring_write ? ring_sum : sum_ring[23:0], sum_ring[71:24]};
                if (ring_write & (ring_step == 3'd0)) begin
                    count <= ring_count;
                end
            end

            // plane descriptor
            pse_clock_gate u_desc_gate (
                .clk         (refit_clk),
                .enable      (reset | desc_write[g]),
                .test_enable (scan_en),
                .gclk        (desc_clk)
            );

            always @(posedge desc_clk) begin
                normal <= desc_normal;
                offset <= desc_offset;
                flat_mant <= desc_flat_mant;
                flat_exp <= desc_flat_exp;
            end

            assign head_squares[35*g +: 35] = square_ring[34:0];
            assign head_sums[24*g +: 24] = sum_ring[23:0];
            assign tbl_count[12*g +: 12] = count;
            assign tbl_normal[51*g +: 51] = normal;
            assign tbl_offset[30*g +: 30] = offset;
            assign tbl_flat_mant[16*g +: 16] = flat_mant;
            assign tbl_flat_exp[5*g +: 5] = flat_exp;
        end
    endgenerate

    // valid bits and remap; a label l leaves as remap entry l - 1
    integer e;

    always @(posedge refit_clk) begin
        if (reset | tile_start) begin
            tbl_valid <= 5'd0;
            tbl_remap <= {3'd5, 3'd4, 3'd3, 3'd2, 3'd1};
        end else begin
            tbl_valid <= (tbl_valid | desc_write) & ~drop;
            for (e = 0; e < 5; e = e + 1) begin
                if (remap_write[e]) begin
                    tbl_remap[3*e +: 3] <= remap_value;
                end
            end
        end
    end

endmodule
