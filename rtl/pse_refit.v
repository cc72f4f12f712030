module pse_refit (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         clear,
    input  wire [15:0]  merge_cos,
    input  wire [15:0]  merge_dist,

    input  wire         mom_start,
    input  wire [2:0]   mom_plane,
    input  wire [1:0]   mom_valid,
    input  wire [71:0]  mom_point,
    input  wire         mom_end,
    output wire         idle,

    output reg  [4:0]   ring_rotate,
    output reg          ring_write,
    output reg  [2:0]   ring_step,
    output reg  [34:0]  ring_square,
    output reg  [23:0]  ring_sum,
    output reg  [11:0]  ring_count,
    output reg  [2:0]   ring_select,
    input  wire [34:0]  head_square,
    input  wire [23:0]  head_sum,
    input  wire [11:0]  head_count,

    input  wire [4:0]   entry_valid,
    output wire [2:0]   normal_select,
    input  wire [50:0]  selected_normal,
    input  wire [29:0]  selected_offset,
    output reg  [4:0]   desc_write,
    output wire [50:0]  desc_normal,
    output wire [29:0]  desc_offset,
    output wire [15:0]  desc_flat_mant,
    output wire [4:0]   desc_flat_exp,
    output reg  [4:0]   drop,
    output reg  [4:0]   remap_write,
    output wire [2:0]   remap_value
);

    localparam S_IDLE = 4'd0;
    localparam S_LOAD = 4'd1;
    localparam S_COV = 4'd2;
    localparam S_JACOBI = 4'd3;
    localparam S_RESULT = 4'd4;
    localparam S_OFFSET = 4'd5;
    localparam S_WRITE = 4'd6;
    localparam S_TEST = 4'd7;
    localparam S_DOT = 4'd8;
    localparam S_COMPARE = 4'd9;
    localparam S_MERGE_ADD = 4'd10;
    localparam S_MERGE_WRITE = 4'd11;

    localparam TAG_DIAGONAL = 4'd9;
    localparam TAG_COVARIANCE = 4'd10;
    localparam TAG_OFFSET = 4'd11;
    localparam TAG_DOT = 4'd12;
    localparam TAG_WEIGHT = 4'd13;
    localparam TAG_FLAT = 4'd14;

    reg [3:0] state;
    reg [3:0] step;
    reg [2:0] target;
    reg [2:0] candidate;
    reg       again;
    reg [4:0] pending;

    // moments of the inliers
    wire        moments_active;
    wire        moments_pending;
    wire        moments_streaming;
    wire        moments_valid;
    wire [2:0]  moments_step;
    wire [2:0]  moments_plane;
    wire [34:0] moments_square;
    wire [23:0] moments_sum;
    wire [11:0] moments_count;

    wire stream_owned = (state == S_LOAD) | (state == S_MERGE_ADD) | (state == S_MERGE_WRITE);
    wire resolve = moments_pending & ~moments_streaming & ~stream_owned;
    wire stream_free = ~moments_pending & ~moments_streaming;

    pse_moments u_moments (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .clear      (clear),
        .mom_start  (mom_start),
        .mom_plane  (mom_plane),
        .mom_valid  (mom_valid),
        .mom_point  (mom_point),
        .mom_end    (mom_end),
        .active     (moments_active),
        .pending    (moments_pending),
        .streaming  (moments_streaming),
        .resolve    (resolve),
        .out_valid  (moments_valid),
        .out_step   (moments_step),
        .out_plane  (moments_plane),
        .out_square (moments_square),
        .out_sum    (moments_sum),
        .out_count  (moments_count)
    );

    // working copy of the moments being solved, field f of the squares at
    // 35 f and of the first moments at 24 f
    wire [209:0] work_squares;
    wire [71:0]  work_sums;
    wire [11:0]  work_count;

    // Ring commands are registered on their way to the table, and the head
    // is registered on its way back, so field t of a load or merge arrives
    // in step t + 2 while the commands go out in steps 0 to 5.
    reg  [34:0] head_square_q;
    reg  [23:0] head_sum_q;
    reg  [11:0] head_count_q;

    always @(posedge clk) begin
        head_square_q <= head_square;
        head_sum_q <= head_sum;
        head_count_q <= head_count;
    end

    wire [2:0]  field = step[2:0];
    wire [34:0] field_square = work_squares[35*field +: 35];
    wire [23:0] field_sum = (field < 3'd3) ? work_sums[24*field[1:0] +: 24] : 24'd0;
    reg  [2:0]  read_field;
    reg  [2:0]  load_field;
    reg  [34:0] load_square;
    reg  [23:0] load_sum;

    always @(posedge clk) begin
        read_field <= field;
        load_field <= read_field;
        load_square <= work_squares[35*read_field +: 35];
        load_sum <= (read_field < 3'd3) ? work_sums[24*read_field[1:0] +: 24] : 24'd0;
    end

    wire load_write = (step > 4'd1);
    wire work_load = ((state == S_LOAD) | (state == S_MERGE_ADD)) & load_write;
    wire merging = (state == S_MERGE_ADD);

    // one gate for each field
    genvar f;
    generate
        for (f = 0; f < 6; f = f + 1) begin : g_work
            localparam [2:0] FIELD = f;

            wire        work_clk;
            reg  [34:0] square;

            pse_clock_gate u_work_gate (
                .clk         (clk),
                .enable      (reset | (work_load & (load_field == FIELD))),
                .test_enable (scan_en),
                .gclk        (work_clk)
            );

            always @(posedge work_clk) begin
                square <= merging ? head_square_q + load_square : head_square_q;
            end

            assign work_squares[35*f +: 35] = square;

            if (f < 3) begin : g_sum
                reg [23:0] sum;

                always @(posedge work_clk) begin
                    sum <= merging ? head_sum_q + load_sum : head_sum_q;
                end

                assign work_sums[24*f +: 24] = sum;
            end

            if (f == 0) begin : g_count
                reg [11:0] count;

                always @(posedge work_clk) begin
                    count <= merging ? head_count_q + count : head_count_q;
                end

                assign work_count = count;
            end
        end
    endgenerate

    // moment rings of the plane table
    reg [4:0]  rotate_next;
    reg        write_next;
    reg [2:0]  step_next;
    reg [34:0] square_next;
    reg [23:0] sum_next;
    reg [11:0] count_next;

    always @(*) begin
        rotate_next = 5'd0;
        write_next = 1'b0;
        step_next = field;
        square_next = field_square;
        sum_next = field_sum;
        count_next = work_count;
        if (moments_valid) begin
            rotate_next = plane_bit(moments_plane - 3'd1);
            write_next = 1'b1;
            step_next = moments_step;
            square_next = moments_square;
            sum_next = moments_sum;
            count_next = moments_count;
        end else if ((state == S_LOAD) & (step < 4'd6)) begin
            rotate_next = plane_bit(target);
        end else if (((state == S_MERGE_ADD) & (step < 4'd6)) | (state == S_MERGE_WRITE)) begin
            rotate_next = plane_bit(candidate);
            write_next = (state == S_MERGE_WRITE);
        end
    end

    always @(posedge clk) begin
        if (reset | clear) begin
            ring_rotate <= 5'd0;
        end else begin
            ring_rotate <= rotate_next;
        end
        ring_write <= write_next;
        ring_step <= step_next;
        ring_square <= square_next;
        ring_sum <= sum_next;
        ring_count <= count_next;
        ring_select <= (state == S_LOAD) ? target : candidate;
    end

    function [4:0] plane_bit;
        input [2:0] index;
        begin
            plane_bit = 5'd1 << index;
        end
    endfunction

    // shared multiplier
    wire        jacobi_busy;
    wire        jacobi_done;
    wire        jacobi_mac_valid;
    wire [17:0] jacobi_mac_a;
    wire [17:0] jacobi_mac_b;
    wire        jacobi_mac_first;
    wire        jacobi_mac_shift;
    wire        jacobi_mac_last;
    wire [3:0]  jacobi_mac_tag;

    reg         own_valid;
    reg  [17:0] own_a;
    reg  [17:0] own_b;
    reg         own_first;
    reg         own_shift;
    reg         own_negate;
    reg         own_last;
    reg  [3:0]  own_tag;

    wire        mac_valid;
    wire [3:0]  mac_tag;
    wire [49:0] mac_value;

    pse_mac u_mac (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (jacobi_busy ? jacobi_mac_valid : own_valid),
        .in_a      (jacobi_busy ? jacobi_mac_a : own_a),
        .in_b      (jacobi_busy ? jacobi_mac_b : own_b),
        .in_first  (jacobi_busy ? jacobi_mac_first : own_first),
        .in_shift  (jacobi_busy ? jacobi_mac_shift : own_shift),
        .in_negate (~jacobi_busy & own_negate),
        .in_last   (jacobi_busy ? jacobi_mac_last : own_last),
        .in_tag    (jacobi_busy ? jacobi_mac_tag : own_tag),
        .out_valid (mac_valid),
        .out_tag   (mac_tag),
        .out_value (mac_value)
    );

    wire own_result = mac_valid & ~jacobi_busy;

    // covariance C_ab = N S_ab - S_a S_b, taken in six products of 17-bit
    // pieces, high weights first. A first pass over the diagonal gives the
    // exponent, because no |C_ab| exceeds the largest diagonal entry.
    reg       cov_issuing;
    reg       cov_second;
    reg [2:0] cov_entry;
    reg [2:0] cov_part;
    reg [2:0] cov_written;

    reg [1:0] axis_a;
    reg [1:0] axis_b;

    always @(*) begin
        case (cov_entry)
            3'd0: begin
                axis_a = 2'd0;
                axis_b = 2'd0;
            end
            3'd1: begin
                axis_a = 2'd1;
                axis_b = 2'd1;
            end
            3'd2: begin
                axis_a = 2'd2;
                axis_b = 2'd2;
            end
            3'd3: begin
                axis_a = 2'd0;
                axis_b = 2'd1;
            end
            3'd4: begin
                axis_a = 2'd0;
                axis_b = 2'd2;
            end
            default: begin
                axis_a = 2'd1;
                axis_b = 2'd2;
            end
        endcase
    end

    wire [23:0] sum_a = work_sums[24*axis_a +: 24];
    wire [23:0] sum_b = work_sums[24*axis_b +: 24];
    wire [34:0] square_ab = work_squares[35*cov_entry +: 35];
    wire [17:0] sum_a_high = {{11{sum_a[23]}}, sum_a[23:17]};
    wire [17:0] sum_b_high = {{11{sum_b[23]}}, sum_b[23:17]};
    wire [17:0] sum_a_low = {1'b0, sum_a[16:0]};
    wire [17:0] sum_b_low = {1'b0, sum_b[16:0]};
    wire [17:0] count_wide = {6'd0, work_count};

    // normal, offset and flatness
    reg signed [16:0] normal [0:2];
    wire       [29:0] offset;
    reg        [15:0] flat_mant;
    reg        [4:0]  exponent;
    reg        [19:0] high_bits;
    reg        [1:0]  column;
    reg        [1:0]  lead;
    reg        [16:0] best;
    reg        [16:0] magnitude;
    reg               flip;

    assign desc_normal = {normal[2], normal[1], normal[0]};
    assign desc_offset = offset;
    assign desc_flat_mant = flat_mant;
    assign desc_flat_exp = exponent;
    assign normal_select = candidate;
    assign remap_value = candidate + 3'd1;

    // merge test state
    reg        [18:0] dot_magnitude;
    reg               dot_positive;
    reg               cos_pass;
    reg        [30:0] offset_gap;

    // Offset and flatness products: group 0 forms P = n.T, groups 1 to 3 the
    // rows w_a = (B n) >> 15, group 4 the form F = n.w. Each sum takes the
    // high pieces for parts 0 to 2 and the low pieces for parts 3 to 5.
    reg  [2:0] op_group;
    reg  [2:0] op_part;
    reg  [1:0] weight_count;
    reg        offset_ready;
    reg        flat_ready;

    wire       op_high = (op_part < 3'd3);
    wire [1:0] op_axis = op_high ? op_part[1:0] : op_part[1:0] - 2'd3;
    wire [1:0] op_row = op_group[1:0] - 2'd1;
    wire       op_issue = (state == S_OFFSET) & ((op_group < 3'd4) | ((op_group == 3'd4) & (weight_count == 2'd3)));

    wire [23:0] raw_sum = work_sums[24*op_axis +: 24] + {1'b0, work_count, 11'd0};

    reg  [2:0] guard_index;

    always @(*) begin
        if (op_row == op_axis) begin
            guard_index = {1'b0, op_row};
        end else if ((op_row == 2'd2) | (op_axis == 2'd2)) begin
            guard_index = (op_row == 2'd0) | (op_axis == 2'd0) ? 3'd4 : 3'd5;
        end else begin
            guard_index = 3'd3;
        end
    end

    wire [197:0] guarded;
    wire [104:0] weights;
    wire [32:0]  guard_entry = guarded[33*guard_index +: 33];
    wire [34:0]  weight_entry = weights[35*op_axis +: 35];

    reg  [17:0] op_operand;

    always @(*) begin
        case (op_group)
            3'd0: op_operand = op_high ? {12'd0, raw_sum[22:17]} : {1'b0, raw_sum[16:0]};
            3'd4: op_operand = op_high ? weight_entry[34:17] : {1'b0, weight_entry[16:0]};
            default: op_operand = op_high ? {{2{guard_entry[32]}}, guard_entry[32:17]} : {1'b0, guard_entry[16:0]};
        endcase
    end

    wire signed [16:0] other_normal0 = selected_normal[16:0];
    wire signed [16:0] other_normal1 = selected_normal[33:17];
    wire signed [16:0] other_normal2 = selected_normal[50:34];

    always @(*) begin
        own_valid = 1'b0;
        own_a = 18'd0;
        own_b = 18'd0;
        own_first = 1'b0;
        own_shift = 1'b0;
        own_negate = 1'b0;
        own_last = 1'b0;
        own_tag = TAG_COVARIANCE;
        if (cov_issuing) begin
            own_valid = 1'b1;
            own_tag = cov_second ? TAG_COVARIANCE : TAG_DIAGONAL;
            case (cov_part)
                3'd0: begin
                    own_a = sum_a_high;
                    own_b = sum_b_high;
                    own_first = 1'b1;
                    own_negate = 1'b1;
                end
                3'd1: begin
                    own_a = count_wide;
                    own_b = square_ab[34:17];
                    own_shift = 1'b1;
                end
                3'd2: begin
                    own_a = sum_a_low;
                    own_b = sum_b_high;
                    own_negate = 1'b1;
                end
                3'd3: begin
                    own_a = sum_a_high;
                    own_b = sum_b_low;
                    own_negate = 1'b1;
                end
                3'd4: begin
                    own_a = count_wide;
                    own_b = {1'b0, square_ab[16:0]};
                    own_shift = 1'b1;
                end
                default: begin
                    own_a = sum_a_low;
                    own_b = sum_b_low;
                    own_negate = 1'b1;
                    own_last = 1'b1;
                end
            endcase
        end else if (op_issue) begin
            own_valid = 1'b1;
            own_tag = (op_group == 3'd0) ? TAG_OFFSET : ((op_group == 3'd4) ? TAG_FLAT : TAG_WEIGHT);
            own_a = {normal[op_axis][16], normal[op_axis]};
            own_b = op_operand;
            own_first = (op_part == 3'd0);
            own_shift = (op_part == 3'd3);
            own_last = (op_part == 3'd5);
        end else if ((state == S_DOT) & (step < 4'd3)) begin
            own_valid = 1'b1;
            own_tag = TAG_DOT;
            own_a = {normal[step[1:0]][16], normal[step[1:0]]};
            case (step[1:0])
                2'd0: own_b = {other_normal0[16], other_normal0};
                2'd1: own_b = {other_normal1[16], other_normal1};
                default: own_b = {other_normal2[16], other_normal2};
            endcase
            own_first = (step == 4'd0);
            own_last = (step == 4'd2);
        end
    end

    // normalization, truncating toward zero
    wire signed [46:0] cov_value = mac_value[46:0];
    wire        [57:0] shift_in = {{11{cov_value[46]}}, cov_value};
    wire        [41:0] shift16 = exponent[4] ? shift_in[57:16] : shift_in[41:0];
    wire        [33:0] shift8 = exponent[3] ? shift16[41:8] : shift16[33:0];
    wire        [29:0] shift4 = exponent[2] ? shift8[33:4] : shift8[29:0];
    wire        [27:0] shift2 = exponent[1] ? shift4[29:2] : shift4[27:0];
    wire        [26:0] cov_shifted = exponent[0] ? shift2[27:1] : shift2[26:0];
    wire        [19:0] cov_low_mask = ~(20'hfffff << exponent);
    wire               cov_sticky = |(cov_value[19:0] & cov_low_mask);

    // guarded copy B = (C << 6) >> e, arithmetic
    wire        [52:0] guard_in = {cov_value, 6'd0};
    wire        [52:0] guard16 = exponent[4] ? {{16{guard_in[52]}}, guard_in[52:16]} : guard_in;
    wire        [52:0] guard8 = exponent[3] ? {{8{guard16[52]}}, guard16[52:8]} : guard16;
    wire        [52:0] guard4 = exponent[2] ? {{4{guard8[52]}}, guard8[52:4]} : guard8;
    wire        [52:0] guard2 = exponent[1] ? {{2{guard4[52]}}, guard4[52:2]} : guard4;
    wire        [32:0] guard1 = exponent[0] ? guard2[33:1] : guard2[32:0];

    reg               norm_valid;
    reg        [26:0] norm_value;
    reg               norm_round;
    reg        [32:0] guard_value;

    always @(posedge clk) begin
        norm_value <= cov_shifted;
        norm_round <= cov_value[46] & cov_sticky;
        guard_value <= guard1;
    end

    genvar entry;
    generate
        for (entry = 0; entry < 6; entry = entry + 1) begin : g_guard
            localparam [2:0] ENTRY = entry;

            wire        guard_clk;
            reg  [32:0] value;

            pse_clock_gate u_guard_gate (
                .clk         (clk),
                .enable      (reset | (norm_valid & (cov_written == ENTRY))),
                .test_enable (scan_en),
                .gclk        (guard_clk)
            );

            always @(posedge guard_clk) begin
                value <= guard_value;
            end

            assign guarded[33*entry +: 33] = value;
        end
    endgenerate

    wire       jacobi_write = norm_valid;
    wire [26:0] jacobi_data = norm_value + {26'd0, norm_round};

    function [4:0] exponent_of;
        input [19:0] bits;
        integer k;
        begin
            exponent_of = 5'd0;
            for (k = 0; k < 20; k = k + 1) begin
                if (bits[k]) begin
                    exponent_of = k[4:0] + 5'd1;
                end
            end
        end
    endfunction

    // eigen solve
    wire [101:0] diagonal;
    wire [242:0] vectors;

    pse_jacobi u_jacobi (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .clear          (clear),
        .a_write        (jacobi_write),
        .a_index        (cov_written),
        .a_data         (jacobi_data),
        .start          ((state == S_COV) & (cov_written == 3'd6)),
        .busy           (jacobi_busy),
        .done           (jacobi_done),
        .mac_valid      (jacobi_mac_valid),
        .mac_a          (jacobi_mac_a),
        .mac_b          (jacobi_mac_b),
        .mac_first      (jacobi_mac_first),
        .mac_shift      (jacobi_mac_shift),
        .mac_last       (jacobi_mac_last),
        .mac_tag        (jacobi_mac_tag),
        .mac_out_valid  (mac_valid),
        .mac_out_tag    (mac_tag),
        .mac_out_scaled (mac_value[49:16]),
        .diagonal       (diagonal),
        .vectors        (vectors)
    );

    wire signed [33:0] diag0 = diagonal[33:0];
    wire signed [33:0] diag1 = diagonal[67:34];
    wire signed [33:0] diag2 = diagonal[101:68];
    wire signed [33:0] diag_column = (column == 2'd0) ? diag0 : ((column == 2'd1) ? diag1 : diag2);

    // offset from P = n.T
    wire offset_done;

    pse_offset_divide u_offset_divide (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .clear      (clear),
        .start      (own_result & (mac_tag == TAG_OFFSET)),
        .projection (mac_value[39:0]),
        .count      (work_count),
        .done       (offset_done),
        .offset     (offset)
    );

    // adder for the result and merge steps
    reg  signed [34:0] alu_a;
    reg  signed [34:0] alu_b;
    reg                alu_subtract;

    reg [1:0] element;

    always @(*) begin
        case (step)
            4'd3, 4'd6, 4'd7, 4'd12: element = 2'd1;
            4'd4, 4'd8, 4'd9, 4'd13: element = 2'd2;
            default: element = 2'd0;
        endcase
    end

    wire [3:0]         vector_index = {1'b0, element, 1'b0} + {2'b0, element} + {2'b0, column};
    wire signed [26:0] vector_k = vectors[27*vector_index +: 27];
    wire signed [16:0] normal_step = normal[element];
    wire               lead_negative = normal[lead][16];
    wire signed [29:0] other_offset = selected_offset;

    always @(*) begin
        alu_a = 35'sd0;
        alu_b = 35'sd0;
        alu_subtract = 1'b0;
        if (state == S_RESULT) begin
            case (step)
                4'd0: begin
                    alu_a = {diag1[33], diag1};
                    alu_b = {diag0[33], diag0};
                    alu_subtract = 1'b1;
                end
                4'd1: begin
                    alu_a = {diag2[33], diag2};
                    alu_b = {diag_column[33], diag_column};
                    alu_subtract = 1'b1;
                end
                4'd2, 4'd3, 4'd4: begin
                    alu_a = {{8{vector_k[26]}}, vector_k};
                    alu_b = 35'sd256;
                end
                4'd5, 4'd6, 4'd8: begin
                    alu_b = {{18{normal_step[16]}}, normal_step};
                    alu_subtract = normal_step[16];
                end
                4'd7, 4'd9: begin
                    alu_a = {18'd0, best};
                    alu_b = {18'd0, magnitude};
                    alu_subtract = 1'b1;
                end
                default: begin
                    alu_b = {{18{normal_step[16]}}, normal_step};
                    alu_subtract = 1'b1;
                end
            endcase
        end else begin
            case (step)
                4'd0: begin
                    alu_b = {{2{mac_value[32]}}, mac_value[32:0]};
                    alu_subtract = mac_value[32];
                end
                4'd1: begin
                    alu_a = {16'd0, dot_magnitude};
                    alu_b = {19'd0, merge_cos};
                    alu_subtract = 1'b1;
                end
                4'd2: begin
                    alu_a = {{5{offset[29]}}, offset};
                    alu_b = {{5{other_offset[29]}}, other_offset};
                    alu_subtract = dot_positive;
                end
                4'd3: begin
                    alu_b = {{4{offset_gap[30]}}, offset_gap};
                    alu_subtract = offset_gap[30];
                end
                default: begin
                    alu_a = {8'd0, merge_dist, 11'd0};
                    alu_b = {4'd0, offset_gap};
                    alu_subtract = 1'b1;
                end
            endcase
        end
    end

    // each step selects its operands in phase 0 and adds them in phase 1.
    reg                phase;
    reg  signed [34:0] alu_a_q;
    reg  signed [34:0] alu_b_q;
    reg                alu_subtract_q;

    always @(posedge clk) begin
        alu_a_q <= alu_a;
        alu_b_q <= alu_b ^ {35{alu_subtract}};
        alu_subtract_q <= alu_subtract;
    end

    wire signed [34:0] alu_result = alu_a_q + alu_b_q + {34'd0, alu_subtract_q};
    wire               alu_negative = alu_result[34];

    // result: column of the smallest diagonal entry, rounding, and the sign
    // that makes the largest component positive
    wire result_clk;
    wire flat_clk;
    wire compare_clk;

    pse_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (reset | ((state == S_RESULT) & phase)),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        case (step)
            4'd0: column <= alu_negative ? 2'd1 : 2'd0;
            4'd1: begin
                if (alu_negative) begin
                    column <= 2'd2;
                end
            end
            4'd2, 4'd3, 4'd4: normal[element] <= alu_result[25:9];
            4'd5: begin
                best <= alu_result[16:0];
                lead <= 2'd0;
            end
            4'd6, 4'd8: magnitude <= alu_result[16:0];
            4'd7, 4'd9: begin
                if (alu_negative) begin
                    best <= magnitude;
                    lead <= element;
                end
            end
            4'd10: flip <= lead_negative;
            default: begin
                if (flip) begin
                    normal[element] <= alu_result[16:0];
                end
            end
        endcase
    end

    // rows w_a of the flatness form, in row order
    wire weight_result = own_result & (mac_tag == TAG_WEIGHT);

    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_weight
            localparam [1:0] ROW = entry;

            wire        weight_clk;
            reg  [34:0] value;

            pse_clock_gate u_weight_gate (
                .clk         (clk),
                .enable      (reset | (weight_result & (weight_count == ROW))),
                .test_enable (scan_en),
                .gclk        (weight_clk)
            );

            always @(posedge weight_clk) begin
                value <= mac_value[49:15];
            end

            assign weights[35*entry +: 35] = value;
        end
    endgenerate

    // flat_mant = min(65535, max(0, F >> 21))
    wire        [28:0] flat_value = mac_value[49:21];
    wire               flat_result = own_result & (mac_tag == TAG_FLAT);

    pse_clock_gate u_flat_gate (
        .clk         (clk),
        .enable      (reset | flat_result),
        .test_enable (scan_en),
        .gclk        (flat_clk)
    );

    always @(posedge flat_clk) begin
        flat_mant <= flat_value[28] ? 16'd0 : ((flat_value[27:16] != 12'd0) ? 16'hffff : flat_value[15:0]);
    end

    // merge test
    pse_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (reset | ((state == S_COMPARE) & phase)),
        .test_enable (scan_en),
        .gclk        (compare_clk)
    );

    always @(posedge compare_clk) begin
        case (step)
            4'd0: begin
                dot_magnitude <= alu_result[33:15];
                dot_positive <= ~mac_value[32];
            end
            4'd1: cos_pass <= ~alu_negative;
            4'd2, 4'd3: offset_gap <= alu_result[30:0];
            default: begin
            end
        endcase
    end

    // sequence
    wire [2:0] first_pending = pending[0] ? 3'd0 : (pending[1] ? 3'd1 : (pending[2] ? 3'd2 : (pending[3] ? 3'd3 : 3'd4)));
    wire       last_product = cov_second & (cov_entry == 3'd5) & (cov_part == 3'd5);

    always @(posedge clk) begin
        if (reset | clear) begin
            state <= S_IDLE;
            step <= 4'd0;
            target <= 3'd0;
            candidate <= 3'd0;
            again <= 1'b0;
            pending <= 5'd0;
            phase <= 1'b0;
            cov_issuing <= 1'b0;
            cov_second <= 1'b0;
            cov_entry <= 3'd0;
            cov_part <= 3'd0;
            cov_written <= 3'd0;
            norm_valid <= 1'b0;
            op_group <= 3'd0;
            op_part <= 3'd0;
            weight_count <= 2'd0;
            offset_ready <= 1'b0;
            flat_ready <= 1'b0;
            desc_write <= 5'd0;
            drop <= 5'd0;
            remap_write <= 5'd0;
        end else begin
            desc_write <= 5'd0;
            drop <= 5'd0;
            remap_write <= 5'd0;
            norm_valid <= own_result & (mac_tag == TAG_COVARIANCE);

            if (moments_valid & (moments_step == 3'd5)) begin
                pending <= pending | plane_bit(moments_plane - 3'd1);
            end

            if (op_issue) begin
                op_part <= (op_part == 3'd5) ? 3'd0 : op_part + 3'd1;
                if (op_part == 3'd5) begin
                    op_group <= op_group + 3'd1;
                end
            end

            if (weight_result) begin
                weight_count <= weight_count + 2'd1;
            end

            if (offset_done) begin
                offset_ready <= 1'b1;
            end

            if (flat_result) begin
                flat_ready <= 1'b1;
            end

            if (cov_issuing) begin
                if (cov_part == 3'd5) begin
                    cov_part <= 3'd0;
                    if (~cov_second & (cov_entry == 3'd2)) begin
                        cov_second <= 1'b1;
                        cov_entry <= 3'd0;
                    end else begin
                        cov_entry <= cov_entry + 3'd1;
                    end
                end else begin
                    cov_part <= cov_part + 3'd1;
                end
                if (last_product) begin
                    cov_issuing <= 1'b0;
                end
            end

            if (jacobi_write) begin
                cov_written <= cov_written + 3'd1;
            end

            case (state)
                S_IDLE: begin
                    if ((pending != 5'd0) & stream_free) begin
                        state <= S_LOAD;
                        step <= 4'd0;
                        target <= first_pending;
                        pending <= pending & ~plane_bit(first_pending);
                        again <= 1'b0;
                    end
                end
                S_LOAD, S_MERGE_ADD: begin
                    step <= step + 4'd1;
                    if (step == 4'd7) begin
                        step <= 4'd0;
                        state <= (state == S_LOAD) ? S_COV : S_MERGE_WRITE;
                        if (state == S_LOAD) begin
                            cov_issuing <= 1'b1;
                            cov_second <= 1'b0;
                            cov_entry <= 3'd0;
                            cov_part <= 3'd0;
                            cov_written <= 3'd0;
                        end
                    end
                end
                S_MERGE_WRITE: begin
                    step <= step + 4'd1;
                    if (step == 4'd5) begin
                        step <= 4'd0;
                        state <= S_COV;
                        drop <= plane_bit(target);
                        remap_write <= plane_bit(target);
                        target <= candidate;
                        again <= 1'b1;
                        cov_issuing <= 1'b1;
                        cov_second <= 1'b0;
                        cov_entry <= 3'd0;
                        cov_part <= 3'd0;
                        cov_written <= 3'd0;
                    end
                end
                S_COV: begin
                    if (cov_written == 3'd6) begin
                        state <= S_JACOBI;
                    end
                end
                S_JACOBI: begin
                    if (jacobi_done) begin
                        state <= S_RESULT;
                        step <= 4'd0;
                    end
                end
                S_RESULT: begin
                    phase <= ~phase;
                    if (phase) begin
                        step <= step + 4'd1;
                        if (step == 4'd13) begin
                            step <= 4'd0;
                            state <= S_OFFSET;
                            op_group <= 3'd0;
                            op_part <= 3'd0;
                            weight_count <= 2'd0;
                            offset_ready <= 1'b0;
                            flat_ready <= 1'b0;
                        end
                    end
                end
                S_OFFSET: begin
                    if (offset_ready & flat_ready) begin
                        state <= S_WRITE;
                    end
                end
                S_WRITE: begin
                    desc_write <= plane_bit(target);
                    candidate <= 3'd0;
                    state <= again ? S_IDLE : S_TEST;
                end
                S_TEST: begin
                    step <= 4'd0;
                    if (candidate == target) begin
                        state <= S_IDLE;
                    end else if (entry_valid[candidate]) begin
                        state <= S_DOT;
                    end else begin
                        candidate <= candidate + 3'd1;
                    end
                end
                S_DOT: begin
                    if (step < 4'd3) begin
                        step <= step + 4'd1;
                    end
                    if (own_result & (mac_tag == TAG_DOT)) begin
                        state <= S_COMPARE;
                        step <= 4'd0;
                    end
                end
                S_COMPARE: begin
                    if (~phase) begin
                        phase <= 1'b1;
                    end else if (step == 4'd4) begin
                        if (cos_pass & ~alu_negative) begin
                            if (stream_free) begin
                                state <= S_MERGE_ADD;
                                step <= 4'd0;
                                phase <= 1'b0;
                            end
                        end else begin
                            state <= S_TEST;
                            candidate <= candidate + 3'd1;
                            phase <= 1'b0;
                        end
                    end else begin
                        step <= step + 4'd1;
                        phase <= 1'b0;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // exponent of the largest diagonal entry, restarted with each solve
    wire diagonal_result = own_result & (mac_tag == TAG_DIAGONAL);
    wire solve_start = ((state == S_LOAD) & (step == 4'd7)) | ((state == S_MERGE_WRITE) & (step == 4'd5));
    wire exponent_clk;

    pse_clock_gate u_exponent_gate (
        .clk         (clk),
        .enable      (reset | (~clear & (diagonal_result | solve_start))),
        .test_enable (scan_en),
        .gclk        (exponent_clk)
    );

    always @(posedge exponent_clk) begin
        if (solve_start) begin
            high_bits <= 20'd0;
        end else begin
            high_bits <= high_bits | mac_value[45:26];
        end
        if (diagonal_result) begin
            exponent <= exponent_of(high_bits | mac_value[45:26]);
        end
    end

    assign idle = (state == S_IDLE) & (pending == 5'd0) & ~moments_active;

endmodule
