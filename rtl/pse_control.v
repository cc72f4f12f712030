module pse_control #(
    parameter LANES = 8
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,

    input  wire               fill_start,
    input  wire               fill_abort,
    input  wire               fill_done,
    input  wire               index_done,
    input  wire               fill_buf,
    // thresholds are used by the ingest only
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [200:0]       cfg_buf_a,
    input  wire [200:0]       cfg_buf_b,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0]        seq_buf_a,
    input  wire [15:0]        seq_buf_b,
    input  wire               err_buf_a,
    input  wire               err_buf_b,
    output reg  [2:0]         buf_state_a,
    output reg  [2:0]         buf_state_b,

    output wire               tile_start,
    output wire [31:0]        tile_seed,
    output wire [15:0]        merge_cos,
    output wire [15:0]        merge_dist,
    output wire               early_stop_disable,
    input  wire [11:0]        unlabelled_total,
    input  wire               refit_busy,

    output reg                plane_start,
    input  wire               samp_mem_req,
    output reg                samp_mem_grant,
    input  wire               samp_index_ce,
    input  wire [7:0]         samp_index_addr,
    input  wire [3:0]         samp_bank_ce,
    input  wire [7:0]         samp_bank_addr,
    input  wire               capture_req,
    output wire               pass_start,
    input  wire               stream_ready,
    output reg                strm_valid,
    output wire               strm_last,
    output reg  [511:0]       strm_points,
    input  wire               hyp_valid,
    output wire               hyp_take,
    input  wire [50:0]        hyp_normal,
    input  wire [29:0]        hyp_offset,
    input  wire [3:0]         hyp_cmin,
    input  wire [11:0]        hyp_m,
    input  wire               hyp_degenerate,
    input  wire [4:0]         hyp_index,

    output wire               lane_enable,
    output reg  [50:0]        lane_normal,
    output reg  [29:0]        lane_offset,
    output reg  [26:0]        lane_limit,
    output reg  [3:0]         lane_cmin,
    output reg                lane_degenerate,
    output wire               point_clear,
    output wire               point_valid,
    input  wire               point_ready,
    input  wire [LANES-1:0]   lane_out_valid,

    output wire               score_clear,
    output reg                result_valid,
    output reg  [4:0]         result_index,
    output reg  [11:0]        result_m,
    input  wire               decision_valid,
    input  wire [1:0]         decision,
    input  wire [50:0]        best_normal,
    input  wire [29:0]        best_offset,

    output wire               label_start,
    output wire [2:0]         label_plane,
    input  wire               label_done,
    input  wire               label_ce,
    input  wire               label_we,
    input  wire [7:0]         label_addr,
    output wire               label_word_valid,

    output wire               out_take,
    input  wire               out_busy,
    output wire [15:0]        hdr_seq,
    output wire               hdr_err,
    input  wire               drain_done,

    output wire [3:0]         core_bank_ce,
    output wire               core_bank_we,
    output wire [7:0]         core_bank_addr,
    input  wire [511:0]       core_bank_rdata,
    output wire               core_index_ce,
    output wire [7:0]         core_index_addr
);

    localparam EMPTY      = 3'd0;
    localparam FILLING    = 3'd1;
    localparam INDEXING   = 3'd2;
    localparam READY      = 3'd3;
    localparam PROCESSING = 3'd4;
    localparam DRAINING   = 3'd5;

    localparam S_IDLE       = 4'd0;
    localparam S_SETTLE     = 4'd1;
    localparam S_PLANE      = 4'd2;
    localparam S_FIRST      = 4'd3;
    localparam S_CAPTURE    = 4'd4;
    localparam S_HYPOTHESIS = 4'd5;
    localparam S_SCORE      = 4'd6;
    localparam S_DECIDE     = 4'd7;
    localparam S_LABEL      = 4'd8;
    localparam S_FINISH     = 4'd9;

    localparam DECISION_NEXT   = 2'd0;
    localparam DECISION_ACCEPT = 2'd1;

    localparam KIND_SCORE   = 2'd0;
    localparam KIND_CAPTURE = 2'd1;
    localparam KIND_LABEL   = 2'd2;

    localparam MAX_PLANES = 3'd5;

    reg [3:0] state;
    reg       proc_buf;
    reg [2:0] planes;
    reg [1:0] settle;
    reg       lane_on;

    reg       pass_wait;
    reg       pass_reading;
    reg       pass_capture;
    reg [7:0] pass_addr;
    reg       reads_done;

    // configuration of the tile in process and of the next one
    wire [32:0] merge_proc = proc_buf ? cfg_buf_b[200:168] : cfg_buf_a[200:168];
    wire [15:0] dist_next = proc_buf ? cfg_buf_a[135:120] : cfg_buf_b[135:120];
    wire [2:0]  next_state = proc_buf ? buf_state_a : buf_state_b;

    assign tile_seed = proc_buf ? cfg_buf_a[167:136] : cfg_buf_b[167:136];
    assign merge_cos = merge_proc[15:0];
    assign merge_dist = merge_proc[31:16];
    assign early_stop_disable = merge_proc[32];
    assign hdr_seq = proc_buf ? seq_buf_b : seq_buf_a;
    assign hdr_err = proc_buf ? err_buf_b : err_buf_a;

    // tile and plane sequence
    wire search_over = (planes == MAX_PLANES) | (unlabelled_total < 12'd3);
    wire decided_next = (state == S_DECIDE) & decision_valid & (decision == DECISION_NEXT);
    wire decided_accept = (state == S_DECIDE) & decision_valid & (decision == DECISION_ACCEPT);
    wire decided_end = (state == S_DECIDE) & decision_valid & (decision != DECISION_NEXT) & (decision != DECISION_ACCEPT);
    wire first_capture = (state == S_FIRST) & ~hyp_valid & capture_req;

    assign tile_start = (state == S_IDLE) & (next_state == READY);
    assign hyp_take = hyp_valid & ((state == S_FIRST) | (state == S_HYPOTHESIS) | decided_next);
    assign pass_start = hyp_take | first_capture;
    assign score_clear = hyp_take;
    assign point_clear = hyp_take;
    assign label_start = decided_accept;
    assign label_plane = planes + 3'd1;
    assign out_take = (state == S_FINISH) & ~refit_busy & ~out_busy;

    always @(posedge clk) begin
        if (reset) begin
            state <= S_IDLE;
            proc_buf <= 1'b1;
            planes <= 3'd0;
            settle <= 2'd0;
            lane_on <= 1'b0;
            samp_mem_grant <= 1'b0;
            plane_start <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (tile_start) begin
                        state <= S_SETTLE;
                        proc_buf <= ~proc_buf;
                        planes <= 3'd0;
                    end
                end
                S_SETTLE: begin
                    if ((settle == 2'd3) & search_over) begin
                        state <= S_FINISH;
                    end else if (settle == 2'd3) begin
                        state <= S_PLANE;
                    end
                end
                S_PLANE: begin
                    state <= S_FIRST;
                end
                S_FIRST: begin
                    if (hyp_take) begin
                        state <= S_SCORE;
                    end else if (first_capture) begin
                        state <= S_CAPTURE;
                    end
                end
                S_CAPTURE: begin
                    if (reads_done) begin
                        state <= S_HYPOTHESIS;
                    end
                end
                S_HYPOTHESIS: begin
                    if (hyp_take) begin
                        state <= S_SCORE;
                    end
                end
                S_SCORE: begin
                    if (result_valid) begin
                        state <= S_DECIDE;
                    end
                end
                S_DECIDE: begin
                    if (hyp_take) begin
                        state <= S_SCORE;
                    end else if (decided_next) begin
                        state <= S_HYPOTHESIS;
                    end else if (decided_accept) begin
                        state <= S_LABEL;
                    end else if (decided_end) begin
                        state <= S_FINISH;
                    end
                end
                S_LABEL: begin
                    if (label_done) begin
                        state <= S_SETTLE;
                        planes <= label_plane;
                    end
                end
                S_FINISH: begin
                    if (out_take) begin
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase

            plane_start <= (state == S_SETTLE) & (settle == 2'd3) & ~search_over;

            // plane table counts settle after tile_start and after a label pass
            if (state == S_SETTLE) begin
                settle <= settle + 2'd1;
            end else begin
                settle <= 2'd0;
            end

            if (pass_start & ~first_capture) begin
                lane_on <= 1'b1;
            end else if (label_start) begin
                lane_on <= 1'b1;
            end else if (result_valid | label_done) begin
                lane_on <= 1'b0;
            end

            if (state == S_FIRST) begin
                samp_mem_grant <= samp_mem_req & ~hyp_valid & ~capture_req;
            end else begin
                samp_mem_grant <= 1'b0;
            end
        end
    end

    assign lane_enable = lane_on | reset;

    // buffer states
    function [2:0] buffer_step;
        input [2:0] current;
        input       opened;
        input       aborted;
        input       filled;
        input       indexed;
        input       started;
        input       taken;
        input       drained;
        begin
            buffer_step = current;
            case (current)
                EMPTY: begin
                    if (opened) begin
                        buffer_step = FILLING;
                    end
                end
                FILLING: begin
                    if (aborted) begin
                        buffer_step = EMPTY;
                    end else if (filled) begin
                        buffer_step = INDEXING;
                    end
                end
                INDEXING: begin
                    if (indexed) begin
                        buffer_step = READY;
                    end
                end
                READY: begin
                    if (started) begin
                        buffer_step = PROCESSING;
                    end
                end
                PROCESSING: begin
                    if (taken) begin
                        buffer_step = DRAINING;
                    end
                end
                DRAINING: begin
                    if (drained) begin
                        buffer_step = EMPTY;
                    end
                end
                default: begin
                    buffer_step = EMPTY;
                end
            endcase
        end
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            buf_state_a <= EMPTY;
            buf_state_b <= EMPTY;
        end else begin
            buf_state_a <= buffer_step(buf_state_a,
                                       fill_start & ~fill_buf,
                                       fill_abort & ~fill_buf,
                                       fill_done & ~fill_buf,
                                       index_done & ~fill_buf,
                                       tile_start & proc_buf,
                                       out_take & ~proc_buf,
                                       drain_done);
            buf_state_b <= buffer_step(buf_state_b,
                                       fill_start & fill_buf,
                                       fill_abort & fill_buf,
                                       fill_done & fill_buf,
                                       index_done & fill_buf,
                                       tile_start & ~proc_buf,
                                       out_take & proc_buf,
                                       drain_done);
        end
    end

    // hypothesis broadcast, constant during a pass
    wire limit_clk;
    wire broadcast_clk;
    wire result_clk;

    pse_clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (reset | tile_start),
        .test_enable (scan_en),
        .gclk        (limit_clk)
    );

    pse_clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (reset | hyp_take | label_start),
        .test_enable (scan_en),
        .gclk        (broadcast_clk)
    );

    pse_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (reset | hyp_take),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge limit_clk) begin
        lane_limit <= {dist_next, 11'd0};
    end

    // hypothesis, or the accepted plane at label_start
    always @(posedge broadcast_clk) begin
        if (hyp_take) begin
            lane_normal <= hyp_normal;
            lane_offset <= hyp_offset;
            lane_cmin <= hyp_cmin;
            lane_degenerate <= hyp_degenerate;
        end else begin
            lane_normal <= best_normal;
            lane_offset <= best_offset;
            lane_cmin <= 4'd0;
            lane_degenerate <= 1'b0;
        end
    end

    always @(posedge result_clk) begin
        result_index <= hyp_index;
        result_m <= hyp_m;
    end

    // pass engine
    wire read_go = (pass_wait & stream_ready) | pass_reading;
    wire read_issue = read_go & (pass_capture | point_ready);

    always @(posedge clk) begin
        if (reset) begin
            pass_wait <= 1'b0;
            pass_reading <= 1'b0;
            pass_capture <= 1'b0;
            pass_addr <= 8'd0;
            reads_done <= 1'b0;
        end else begin
            reads_done <= read_issue & (pass_addr == 8'd255);

            if (pass_start) begin
                pass_wait <= 1'b1;
                pass_capture <= first_capture;
                pass_addr <= 8'd0;
            end else begin
                if (stream_ready) begin
                    pass_wait <= 1'b0;
                end

                if (read_issue) begin
                    pass_addr <= pass_addr + 8'd1;
                end

                if (read_issue & (pass_addr == 8'd255)) begin
                    pass_reading <= 1'b0;
                end else if (pass_wait & stream_ready) begin
                    pass_reading <= 1'b1;
                end
            end
        end
    end

    // core memory port
    wire read_kind_label = label_ce & ~label_we;

    assign core_bank_ce = ({4{samp_mem_grant}} & samp_bank_ce) | {4{read_issue | label_ce}};
    assign core_bank_we = label_we;
    assign core_bank_addr = samp_mem_grant ? samp_bank_addr : (label_ce ? label_addr : pass_addr);
    assign core_index_ce = samp_mem_grant & samp_index_ce;
    assign core_index_addr = samp_index_addr;

    // read pipeline to the read register
    reg [1:0] read_valid;
    reg [3:0] read_kind;
    reg [1:0] read_last;
    reg [1:0] strm_kind;
    reg       strm_end;

    wire [1:0] issue_kind = read_kind_label ? KIND_LABEL : (pass_capture ? KIND_CAPTURE : KIND_SCORE);
    wire       issue_last = read_kind_label ? (label_addr == 8'd255) : (pass_addr == 8'd255);

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 2'd0;
            strm_valid <= 1'b0;
        end else begin
            read_valid <= {read_valid[0], read_issue | read_kind_label};
            strm_valid <= read_valid[1];
        end
    end

    always @(posedge clk) begin
        read_kind <= {read_kind[1:0], issue_kind};
        read_last <= {read_last[0], issue_last};
    end

    // read register
    wire stream_clk;

    pse_clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (reset | read_valid[1]),
        .test_enable (scan_en),
        .gclk        (stream_clk)
    );

    always @(posedge stream_clk) begin
        strm_points <= core_bank_rdata;
        strm_kind <= read_kind[3:2];
        strm_end <= read_last[1];
    end

    assign strm_last = strm_valid & strm_end;
    assign point_valid = strm_valid & (strm_kind == KIND_SCORE);
    assign label_word_valid = strm_valid & (strm_kind == KIND_LABEL);

    // lane results of a scoring pass
    function [3:0] count_ones;
        input [LANES-1:0] bits;
        integer i;
        begin
            count_ones = 4'd0;
            for (i = 0; i < LANES; i = i + 1) begin
                count_ones = count_ones + {3'd0, bits[i]};
            end
        end
    endfunction

    reg [3:0]  result_points;
    reg [11:0] result_count;

    wire [11:0] result_sum = result_count + {8'd0, result_points};
    wire        result_last = (state == S_SCORE) & ~result_count[11] & result_sum[11];

    always @(posedge clk) begin
        if (reset) begin
            result_points <= 4'd0;
            result_count <= 12'd0;
            result_valid <= 1'b0;
        end else begin
            result_points <= count_ones(lane_out_valid);
            result_valid <= result_last;
            if (hyp_take) begin
                result_count <= 12'd0;
            end else if (state == S_SCORE) begin
                result_count <= result_sum;
            end
        end
    end

endmodule
