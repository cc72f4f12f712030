module pse_capture (
    input  wire         clk,
    input  wire         load,
    input  wire [32:0]  ranks,
    input  wire         follow,
    input  wire [3:0]   cmin,
    input  wire         strm_valid,
    // score and spare fields are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0] strm_points,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]   direct_load,
    input  wire [39:0]  direct_point,
    output wire [32:0]  pending,
    output wire [107:0] points,
    output wire         labelled
);

    // eligible slots of the beat
    wire [7:0] eligible;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_eligible
            assign eligible[slot] = (strm_points[64 * slot + 44 +: 4] == 4'd0) & (strm_points[64 * slot + 48 +: 4] >= cmin);
        end
    endgenerate

    // eligible slots ahead of each slot in the beat
    reg [23:0] ahead;
    reg [3:0]  beat_count;
    integer    position;

    always @* begin
        beat_count = 4'd0;
        for (position = 0; position < 8; position = position + 1) begin
            ahead[3 * position +: 3] = beat_count[2:0];
            beat_count = beat_count + {3'd0, eligible[position]};
        end
    end

    // per rank: eligible points still to pass before it, then the point
    wire       take = follow & strm_valid;
    wire [2:0] labelled_points;

    genvar rank;
    generate
        for (rank = 0; rank < 3; rank = rank + 1) begin : g_rank
            reg  [11:0] remaining;
            reg  [35:0] point;
            reg         point_labelled;
            wire [7:0]  hit;
            reg  [35:0] chosen;
            integer     source;

            for (slot = 0; slot < 8; slot = slot + 1) begin : g_hit
                assign hit[slot] = eligible[slot] & (remaining[11:3] == 9'd0) & (ahead[3 * slot +: 3] == remaining[2:0]);
            end

            always @* begin
                chosen = 36'd0;
                for (source = 0; source < 8; source = source + 1) begin
                    chosen = chosen | ({36{hit[source]}} & strm_points[64 * source +: 36]);
                end
            end

            always @(posedge clk) begin
                if (load) begin
                    remaining <= {1'b0, ranks[11 * rank +: 11]};
                end else if (take) begin
                    remaining <= remaining - {8'd0, beat_count};
                end
            end

            always @(posedge clk) begin
                if (take & (|hit)) begin
                    point <= chosen;
                    point_labelled <= 1'b0;
                end else if (direct_load[rank]) begin
                    point <= direct_point[35:0];
                    point_labelled <= (direct_point[39:36] != 4'd0);
                end
            end

            assign pending[11 * rank +: 11] = remaining[10:0];
            assign points[36 * rank +: 36] = point;
            assign labelled_points[rank] = point_labelled;
        end
    endgenerate

    assign labelled = |labelled_points;

endmodule
