module pse_label #(
    parameter LANES = 8
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,

    input  wire                  start,
    input  wire [2:0]            plane,
    output reg                   busy,
    output wire                  done,

    output wire                  mem_ce,
    output wire                  mem_we,
    output wire [7:0]            mem_addr,
    output wire [511:0]          mem_wdata,

    input  wire                  word_valid,
    input  wire [511:0]          word,

    output wire [LANES-1:0]      lane_valid,
    output wire [64*LANES-1:0]   lane_points,
    input  wire                  lane_out_valid,
    input  wire [LANES-1:0]      lane_out_inlier,

    output reg                   mom_start,
    output reg  [2:0]            mom_plane,
    output reg  [1:0]            mom_valid,
    output reg  [71:0]           mom_point,
    output reg                   mom_end,
    output wire [1:0]            dec_valid,
    output reg  [7:0]            dec_class
);

    // read and write slots
    // reads go out in phase 0 of every fourth cycle and writes never do, so
    // the two share the core port without a conflict
    reg [1:0] phase;
    reg [8:0] read_count;
    reg [7:0] write_addr;
    reg       write_pending;

    wire read_issue = busy & ~read_count[8] & (phase == 2'd0);
    wire write_issue = write_pending & (phase != 2'd0);

    assign mem_ce = read_issue | write_issue;
    assign mem_we = write_issue;
    assign mem_addr = write_issue ? write_addr : read_count[7:0];

    // lane feed
    // with fewer than eight lanes the slots above LANES follow one cycle
    // later from the same read register, bypassing the point buffer
    generate
        if (LANES == 8) begin : g_one_group
            assign lane_valid = {LANES{word_valid}};
            assign lane_points = word;
        end else begin : g_two_groups
            reg second_feed;

            always @(posedge clk) begin
                if (reset) begin
                    second_feed <= 1'b0;
                end else begin
                    second_feed <= word_valid;
                end
            end

            genvar lane;
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                if (lane < 8 - LANES) begin : g_shared
                    assign lane_valid[lane] = word_valid | second_feed;
                    assign lane_points[64 * lane +: 64] = second_feed ? word[64 * (LANES + lane) +: 64] : word[64 * lane +: 64];
                end else begin : g_single
                    assign lane_valid[lane] = word_valid;
                    assign lane_points[64 * lane +: 64] = word[64 * lane +: 64];
                end
            end
        end
    endgenerate

    // moment feed, one bank a cycle, bank 0 straight from the lanes
    reg [1:0] feed_bank;
    reg       feeding;
    reg [7:0] feed_count;
    reg       ending;

    wire first_result;
    wire all_results;
    wire feed_done = feeding & (feed_bank == 2'd3);

    // word hold
    // the read register keeps a word for four cycles and the feed of the word
    // ends three cycles after its lane results, so one hold register is enough
    // only while LANE_LATENCY is at most 4
    reg [415:0] hold;
    reg         hold_full;
    reg         word_pending;

    wire word_waiting = word_valid | word_pending;
    wire hold_move = word_waiting & (~hold_full | feed_done);
    wire hold_clk;

    pse_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (reset | hold_move),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_hold
            always @(posedge hold_clk) begin
                hold[52 * slot +: 52] <= word[64 * slot +: 52];
            end
        end
    endgenerate

    // inlier bits of the word in hold
    reg [7:0] inlier;

    generate
        if (LANES == 8) begin : g_one_result
            assign first_result = busy & lane_out_valid;
            assign all_results = first_result;

            always @(posedge clk) begin
                if (first_result) begin
                    inlier <= lane_out_inlier;
                end
            end
        end else begin : g_two_results
            reg second_result;

            assign first_result = busy & lane_out_valid & ~second_result;
            assign all_results = busy & lane_out_valid & second_result;

            always @(posedge clk) begin
                if (reset) begin
                    second_result <= 1'b0;
                end else if (busy & lane_out_valid) begin
                    second_result <= ~second_result;
                end
            end

            always @(posedge clk) begin
                if (first_result) begin
                    inlier[LANES-1:0] <= lane_out_inlier;
                end
                if (all_results) begin
                    inlier[7:LANES] <= lane_out_inlier[7-LANES:0];
                end
            end
        end
    endgenerate

    // labelled words
    wire [3:0] label_value = {1'b0, mom_plane};

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_write
            assign mem_wdata[64 * slot +: 64] = {12'd0,
                                                 hold[52 * slot + 48 +: 4],
                                                 inlier[slot] ? label_value : hold[52 * slot + 44 +: 4],
                                                 hold[52 * slot +: 44]};
        end
    endgenerate

    // moment and class feed
    wire [1:0] feed_select = feeding ? feed_bank : 2'd0;
    wire [1:0] feed_inlier = feeding ? inlier[2 * feed_bank +: 2] : lane_out_inlier[1:0];

    always @(posedge clk) begin
        mom_point[35:0] <= hold[104 * feed_select +: 36];
        mom_point[71:36] <= hold[104 * feed_select + 52 +: 36];
        dec_class[3:0] <= hold[104 * feed_select + 48 +: 4];
        dec_class[7:4] <= hold[104 * feed_select + 100 +: 4];
    end

    assign dec_valid = mom_valid;

    // sequence
    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            phase <= 2'd0;
            read_count <= 9'd0;
            write_addr <= 8'd0;
            write_pending <= 1'b0;
            word_pending <= 1'b0;
            hold_full <= 1'b0;
            feeding <= 1'b0;
            feed_bank <= 2'd0;
            feed_count <= 8'd0;
            ending <= 1'b0;
            mom_start <= 1'b0;
            mom_plane <= 3'd0;
            mom_valid <= 2'd0;
            mom_end <= 1'b0;
        end else begin
            mom_start <= start;
            ending <= feed_done & (feed_count == 8'd255);
            mom_end <= ending;

            if (start) begin
                busy <= 1'b1;
                mom_plane <= plane;
            end else if (mom_end) begin
                busy <= 1'b0;
            end

            if (start) begin
                phase <= 2'd0;
            end else if (busy) begin
                phase <= phase + 2'd1;
            end

            if (start) begin
                read_count <= 9'd0;
            end else if (read_issue) begin
                read_count <= read_count + 9'd1;
            end

            if (start) begin
                write_addr <= 8'd0;
            end else if (write_issue) begin
                write_addr <= write_addr + 8'd1;
            end

            if (all_results) begin
                write_pending <= 1'b1;
            end else if (write_issue) begin
                write_pending <= 1'b0;
            end

            word_pending <= word_waiting & ~hold_move;

            if (hold_move) begin
                hold_full <= 1'b1;
            end else if (feed_done) begin
                hold_full <= 1'b0;
            end

            if (first_result) begin
                feeding <= 1'b1;
                feed_bank <= 2'd1;
            end else if (feed_done) begin
                feeding <= 1'b0;
                feed_bank <= 2'd0;
            end else if (feeding) begin
                feed_bank <= feed_bank + 2'd1;
            end

            if (start) begin
                feed_count <= 8'd0;
            end else if (feed_done) begin
                feed_count <= feed_count + 8'd1;
            end

            if (first_result | feeding) begin
                mom_valid <= feed_inlier;
            end else begin
                mom_valid <= 2'd0;
            end
        end
    end

    assign done = mom_end;

endmodule
