module pse_sampler (
    input  wire         clk,
    input  wire         reset,
    input  wire         tile_start,
    input  wire [31:0]  seed,
    input  wire         plane_start,
    input  wire [191:0] unlabelled,
    output reg          mem_req,
    input  wire         mem_grant,
    output reg          index_ce,
    output reg  [7:0]   index_addr,
    // class and spare bits of the index entries are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] index_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [3:0]   bank_ce,
    output reg  [7:0]   bank_addr,
    // score, class and spare fields of the slots are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0] bank_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          capture_req,
    input  wire         pass_start,
    output reg          stream_ready,
    input  wire         strm_valid,
    input  wire         strm_last,
    input  wire [511:0] strm_points,
    output reg          hyp_valid,
    input  wire         hyp_take,
    output wire [50:0]  hyp_normal,
    output wire [29:0]  hyp_offset,
    output reg  [3:0]   hyp_cmin,
    output reg  [11:0]  hyp_m,
    output wire         hyp_degenerate,
    output reg  [4:0]   hyp_index
);

    localparam S_IDLE = 4'd0;
    localparam S_FIRST = 4'd1;
    localparam S_GRANT = 4'd2;
    localparam S_FETCH = 4'd3;
    localparam S_WAIT = 4'd4;
    localparam S_DRAW = 4'd5;
    localparam S_FOLLOW = 4'd6;
    localparam S_TAIL = 4'd7;
    localparam S_FORM_WAIT = 4'd8;
    localparam S_FORM = 4'd9;

    reg  [3:0]   state;
    reg  [3:0]   fetch;
    reg          ranks_ready;
    wire         labelled;
    wire [107:0] points;

    wire cancel = tile_start | plane_start;
    wire stream_end = strm_valid & strm_last;
    wire last_hypothesis = (hyp_index == 5'd16);

    // draws and subsets
    wire        draws_valid;
    wire [47:0] draws;
    wire        subset_valid;
    wire [4:0]  subset_index;
    wire [3:0]  subset_cmin;
    wire [11:0] subset_size;

    // Ranks of hypothesis h + 1 are made ahead and committed at the start
    // of the pass of h, whether or not h + 1 is then used.
    wire draw = ranks_ready & ~cancel & ((state == S_FIRST) | (state == S_DRAW) | ((state == S_WAIT) & pass_start & ~capture_req & ~last_hypothesis));

    pse_lfsr u_lfsr (
        .clk         (clk),
        .reset       (reset),
        .load        (tile_start),
        .seed        (seed),
        .consume     (draw),
        .draws_valid (draws_valid),
        .draws       (draws)
    );

    pse_subset_walk u_subset_walk (
        .clk        (clk),
        .reset      (reset),
        .start      (plane_start),
        .halt       (tile_start),
        .advance    (draw),
        .unlabelled (unlabelled),
        .valid      (subset_valid),
        .index      (subset_index),
        .cmin       (subset_cmin),
        .size       (subset_size)
    );

    // The plane starts in the cycle its points are complete unless the rank
    // engine holds the multiplier, and the rank engine waits for the plane.
    wire        fetched = (state == S_FETCH) & (fetch == 4'd10);
    wire        form_request = (state == S_FORM_WAIT) | ((state == S_FOLLOW) & stream_end) | (fetched & ~labelled);
    wire        forming = form_request | (state == S_FORM);

    // ranks, sharing the multiplier with the plane
    wire        rank_busy;
    wire        rank_done;
    wire        rank_issue;
    wire [16:0] rank_a;
    wire [12:0] rank_b;
    wire [32:0] ranks;
    wire [29:0] product;
    wire        rank_go = subset_valid & draws_valid & ~ranks_ready & ~rank_busy & ~forming & ~cancel;

    pse_rank_draw u_rank_draw (
        .clk        (clk),
        .reset      (reset),
        .cancel     (cancel),
        .go         (rank_go),
        .draws      (draws),
        .size       (subset_size),
        .mult_issue (rank_issue),
        .mult_a     (rank_a),
        .mult_b     (rank_b),
        .product    (product),
        .busy       (rank_busy),
        .done       (rank_done),
        .ranks      (ranks)
    );

    always @(posedge clk) begin
        if (reset | cancel | draw) begin
            ranks_ready <= 1'b0;
        end else if (rank_done) begin
            ranks_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            hyp_cmin <= 4'd0;
            hyp_m <= 12'd0;
            hyp_index <= 5'd0;
        end else if (draw) begin
            hyp_cmin <= subset_cmin;
            hyp_m <= subset_size;
            hyp_index <= subset_index;
        end
    end

    // index and bank reads of hypothesis 1
    reg  [87:0]  index_word;
    reg  [319:0] bank_word;
    reg  [8:0]   slot_queue;
    reg  [2:0]   fetch_entry;
    reg  [7:0]   fetch_address;
    wire [32:0]  pending;

    always @* begin
        case (fetch)
            4'd3: fetch_entry = pending[2:0];
            4'd4: fetch_entry = pending[13:11];
            default: fetch_entry = pending[24:22];
        endcase
    end

    always @* begin
        if (state == S_GRANT) begin
            fetch_address = pending[10:3];
        end else if (fetch == 4'd0) begin
            fetch_address = pending[21:14];
        end else begin
            fetch_address = pending[32:25];
        end
    end

    wire [10:0] point_number = index_word[11 * fetch_entry +: 11];
    wire [39:0] direct_point = bank_word[40 * slot_queue[8:6] +: 40];
    wire        fetching = (state == S_FETCH);

    reg [2:0] direct_load;

    always @* begin
        direct_load = 3'd0;
        if (fetching & (fetch == 4'd7)) begin
            direct_load = 3'b001;
        end
        if (fetching & (fetch == 4'd8)) begin
            direct_load = 3'b010;
        end
        if (fetching & (fetch == 4'd9)) begin
            direct_load = 3'b100;
        end
    end

    // point numbers of the eight entries, and x, y, z, label of the eight
    // slots. These load every cycle with no enable, so no gate stands between
    // the memory output and the flop.
    integer field;

    always @(posedge clk) begin
        for (field = 0; field < 8; field = field + 1) begin
            index_word[11 * field +: 11] <= index_rdata[16 * field + 1 +: 11];
            bank_word[40 * field +: 36] <= bank_rdata[64 * field +: 36];
            bank_word[40 * field + 36 +: 4] <= bank_rdata[64 * field + 44 +: 4];
        end
    end

    always @(posedge clk) begin
        if (fetching & (((fetch >= 4'd3) & (fetch <= 4'd5)) | (fetch == 4'd7) | (fetch == 4'd8))) begin
            slot_queue <= {slot_queue[5:0], point_number[2:0]};
        end
    end

    always @(posedge clk) begin
        if (state == S_GRANT) begin
            index_addr <= fetch_address;
        end else if (fetching & (fetch <= 4'd1)) begin
            index_addr <= fetch_address;
        end
        if (fetching & (fetch >= 4'd3) & (fetch <= 4'd5)) begin
            bank_addr <= point_number[10:3];
        end
    end

    // stream capture
    pse_capture u_capture (
        .clk          (clk),
        .load         (draw),
        .ranks        (ranks),
        .follow       (state == S_FOLLOW),
        .cmin         (hyp_cmin),
        .strm_valid   (strm_valid),
        .strm_points  (strm_points),
        .direct_load  (direct_load),
        .direct_point (direct_point),
        .pending      (pending),
        .points       (points),
        .labelled     (labelled)
    );

    // plane from the three points
    wire        form_start = form_request & ~rank_busy;
    wire        form_done;
    wire        form_issue;
    wire [16:0] form_a;
    wire [12:0] form_b;

    pse_hyp_plane u_hyp_plane (
        .clk        (clk),
        .reset      (reset),
        .cancel     (cancel),
        .start      (form_start),
        .points     (points),
        .mult_issue (form_issue),
        .mult_a     (form_a),
        .mult_b     (form_b),
        .product    (product),
        .done       (form_done),
        .normal     (hyp_normal),
        .offset     (hyp_offset),
        .degenerate (hyp_degenerate)
    );

    pse_hyp_mult u_hyp_mult (
        .clk     (clk),
        .issue   (form_issue | rank_issue),
        .a       (form_issue ? form_a : rank_a),
        .b       (form_issue ? form_b : rank_b),
        .product (product)
    );

    // sequence of a plane
    always @(posedge clk) begin
        if (reset) begin
            state <= S_IDLE;
            fetch <= 4'd0;
            mem_req <= 1'b0;
            index_ce <= 1'b0;
            bank_ce <= 4'd0;
            capture_req <= 1'b0;
            stream_ready <= 1'b0;
            hyp_valid <= 1'b0;
        end else if (cancel) begin
            state <= plane_start ? S_FIRST : S_IDLE;
            fetch <= 4'd0;
            mem_req <= 1'b0;
            index_ce <= 1'b0;
            bank_ce <= 4'd0;
            capture_req <= 1'b0;
            stream_ready <= 1'b0;
            hyp_valid <= 1'b0;
        end else begin
            if (hyp_take) begin
                hyp_valid <= 1'b0;
            end

            case (state)
                S_FIRST: begin
                    if (draw) begin
                        state <= S_GRANT;
                        mem_req <= 1'b1;
                    end
                end
                S_GRANT: begin
                    if (mem_grant) begin
                        state <= S_FETCH;
                        fetch <= 4'd0;
                        index_ce <= 1'b1;
                    end
                end
                S_FETCH: begin
                    fetch <= fetch + 4'd1;
                    if (fetch == 4'd2) begin
                        index_ce <= 1'b0;
                    end
                    if ((fetch >= 4'd3) & (fetch <= 4'd5)) begin
                        bank_ce <= 4'd1 << point_number[2:1];
                    end
                    if (fetch == 4'd6) begin
                        bank_ce <= 4'd0;
                        mem_req <= 1'b0;
                    end
                    if (fetched) begin
                        if (labelled) begin
                            state <= S_WAIT;
                            capture_req <= 1'b1;
                        end else begin
                            state <= form_start ? S_FORM : S_FORM_WAIT;
                        end
                    end
                end
                S_WAIT: begin
                    if (pass_start) begin
                        if (capture_req) begin
                            state <= S_FOLLOW;
                            capture_req <= 1'b0;
                            stream_ready <= 1'b1;
                        end else if (last_hypothesis) begin
                            state <= S_TAIL;
                            stream_ready <= 1'b1;
                        end else if (draw) begin
                            state <= S_FOLLOW;
                            stream_ready <= 1'b1;
                        end else begin
                            state <= S_DRAW;
                        end
                    end
                end
                S_DRAW: begin
                    if (draw) begin
                        state <= S_FOLLOW;
                        stream_ready <= 1'b1;
                    end
                end
                S_FOLLOW: begin
                    if (stream_end) begin
                        state <= form_start ? S_FORM : S_FORM_WAIT;
                        stream_ready <= 1'b0;
                    end
                end
                S_TAIL: begin
                    if (stream_end) begin
                        state <= S_IDLE;
                        stream_ready <= 1'b0;
                    end
                end
                S_FORM_WAIT: begin
                    if (form_start) begin
                        state <= S_FORM;
                    end
                end
                S_FORM: begin
                    if (form_done) begin
                        state <= S_WAIT;
                        hyp_valid <= 1'b1;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

endmodule
