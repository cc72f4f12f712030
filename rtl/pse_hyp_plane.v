module pse_hyp_plane (
    input  wire         clk,
    input  wire         reset,
    input  wire         cancel,
    input  wire         start,
    input  wire [107:0] points,
    output wire         mult_issue,
    output reg  [16:0]  mult_a,
    output reg  [12:0]  mult_b,
    input  wire [29:0]  product,
    output reg          done,
    output wire [50:0]  normal,
    output reg  [29:0]  offset,
    output reg          degenerate
);

    localparam AXIS_X = 2'd0;
    localparam AXIS_Y = 2'd1;
    localparam AXIS_Z = 2'd2;

    // schedule in cycles after start, with a product issued in step i read in step i + 3
    localparam STEP_LZC = 6'd10;
    localparam STEP_SQUARE = 6'd11;
    localparam STEP_SUM = 6'd14;
    localparam STEP_ROOT = 6'd20;
    localparam STEP_DIVIDE = 6'd29;
    localparam STEP_SIGN = 6'd37;
    localparam STEP_OFFSET = 6'd40;
    localparam STEP_LAST = 6'd42;
    localparam STEP_IDLE = 6'd63;

    reg       running;
    reg [5:0] step;

    wire [35:0] point0 = points[35:0];
    wire [35:0] point1 = points[71:36];
    wire [35:0] point2 = points[107:72];

    function [11:0] axis_value;
        input [35:0] point;
        input [1:0]  axis;
        begin
            case (axis)
                AXIS_X: axis_value = point[11:0];
                AXIS_Y: axis_value = point[23:12];
                default: axis_value = point[35:24];
            endcase
        end
    endfunction

    // cross product terms u.y v.z, u.z v.y, u.z v.x, u.x v.z, u.x v.y, u.y v.x
    reg [1:0] u_axis;
    reg [1:0] v_axis;

    always @* begin
        case (step)
            6'd0: begin
                u_axis = AXIS_Y;
                v_axis = AXIS_Z;
            end
            6'd1: begin
                u_axis = AXIS_Z;
                v_axis = AXIS_Y;
            end
            6'd2: begin
                u_axis = AXIS_Z;
                v_axis = AXIS_X;
            end
            6'd3: begin
                u_axis = AXIS_X;
                v_axis = AXIS_Z;
            end
            6'd4: begin
                u_axis = AXIS_X;
                v_axis = AXIS_Y;
            end
            default: begin
                u_axis = AXIS_Y;
                v_axis = AXIS_X;
            end
        endcase
    end

    wire [12:0] u_term = {1'b0, axis_value(point1, u_axis)} - {1'b0, axis_value(point0, u_axis)};
    wire [12:0] v_term = {1'b0, axis_value(point2, v_axis)} - {1'b0, axis_value(point0, v_axis)};

    // cross product, then magnitudes and signs in place
    reg  [25:0] cross_x;
    reg  [25:0] cross_y;
    reg  [25:0] cross_z;
    reg         sign_x;
    reg         sign_y;
    reg         sign_z;
    reg  [25:0] cross_pick;

    always @* begin
        case (step)
            6'd4, 6'd5: cross_pick = cross_x;
            6'd6, 6'd7: cross_pick = cross_y;
            default: cross_pick = cross_z;
        endcase
    end

    wire [25:0] cross_less = cross_pick - product[25:0];
    wire [25:0] cross_magnitude = cross_pick[25] ? 26'd0 - cross_pick : cross_pick;

    always @(posedge clk) begin
        case (step)
            6'd3: cross_x <= product[25:0];
            6'd4: cross_x <= cross_less;
            6'd5: begin
                cross_x <= cross_magnitude;
                sign_x <= cross_pick[25];
                cross_y <= product[25:0];
            end
            6'd6: cross_y <= cross_less;
            6'd7: begin
                cross_y <= cross_magnitude;
                sign_y <= cross_pick[25];
                cross_z <= product[25:0];
            end
            6'd8: cross_z <= cross_less;
            6'd9: begin
                cross_z <= cross_magnitude;
                sign_z <= cross_pick[25];
            end
            default: begin
            end
        endcase
    end

    // normalization shift from the bit length of the largest magnitude
    wire [24:0] merged = cross_x[24:0] | cross_y[24:0] | cross_z[24:0];
    reg  [4:0]  leading;
    reg  [4:0]  shift;
    integer     bit_number;

    always @* begin
        leading = 5'd0;
        for (bit_number = 0; bit_number < 25; bit_number = bit_number + 1) begin
            if (merged[bit_number]) begin
                leading = 5'd24 - bit_number[4:0];
            end
        end
    end

    always @(posedge clk) begin
        if (step == STEP_LZC) begin
            shift <= leading;
        end
    end

    reg [24:0] shift_in;
    reg        shift_sign;

    always @* begin
        case (step)
            6'd11, 6'd12: begin
                shift_in = cross_x[24:0];
                shift_sign = sign_x;
            end
            6'd13, 6'd14: begin
                shift_in = cross_y[24:0];
                shift_sign = sign_y;
            end
            default: begin
                shift_in = cross_z[24:0];
                shift_sign = sign_z;
            end
        endcase
    end

    // the nine low bits fall below the 16-bit result
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] shifted = shift_in << shift;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] scaled = shifted[24:9];

    // sum of squares from a times its low and high byte, then shifted out
    // four bits a root step
    reg  [35:0] square_sum;
    wire [35:0] square_term = step[0] ? {product[27:0], 8'd0} : {6'd0, product};
    wire        root_step = running & (step >= STEP_ROOT) & (step < STEP_DIVIDE);

    always @(posedge clk) begin
        if (step == STEP_SUM) begin
            square_sum <= square_term;
        end else if ((step > STEP_SUM) & (step < STEP_ROOT)) begin
            square_sum <= square_sum + square_term;
        end else if (root_step) begin
            square_sum <= {square_sum[31:0], 4'd0};
        end
    end

    wire [16:0] root;
    wire [18:0] root3p1;

    pse_isqrt u_isqrt (
        .clk     (clk),
        .init    (start),
        .step    (root_step),
        .chunk   (square_sum[35:32]),
        .root    (root),
        .root3p1 (root3p1)
    );

    // normal components
    wire        divide_step = running & (step >= STEP_DIVIDE) & (step < STEP_SIGN);
    wire        apply_sign = running & (step == STEP_SIGN);
    wire [16:0] normal_x;
    wire [16:0] normal_y;
    wire [16:0] normal_z;
    wire [16:0] signed_x;

    pse_normal_div u_div_x (
        .clk           (clk),
        .clear         (start),
        .load          (step == 6'd11),
        .magnitude     (scaled),
        .negative      (shift_sign),
        .step          (divide_step),
        .apply_sign    (apply_sign),
        .root          (root),
        .root3p1       (root3p1),
        .normal        (normal_x),
        .normal_signed (signed_x)
    );

    // only the x divider's signed value is taken before it is stored
    /* verilator lint_off PINCONNECTEMPTY */
    pse_normal_div u_div_y (
        .clk           (clk),
        .clear         (start),
        .load          (step == 6'd13),
        .magnitude     (scaled),
        .negative      (shift_sign),
        .step          (divide_step),
        .apply_sign    (apply_sign),
        .root          (root),
        .root3p1       (root3p1),
        .normal        (normal_y),
        .normal_signed ()
    );

    pse_normal_div u_div_z (
        .clk           (clk),
        .clear         (start),
        .load          (step == 6'd15),
        .magnitude     (scaled),
        .negative      (shift_sign),
        .step          (divide_step),
        .apply_sign    (apply_sign),
        .root          (root),
        .root3p1       (root3p1),
        .normal        (normal_z),
        .normal_signed ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign normal = {normal_z, normal_y, normal_x};

    // multiplier operands
    assign mult_issue = running & ((step < 6'd6) | ((step >= STEP_SQUARE) & (step < STEP_SQUARE + 6'd6)) | ((step >= STEP_SIGN) & (step < STEP_OFFSET)));

    always @* begin
        case (step)
            6'd11, 6'd13, 6'd15: begin
                mult_a = {1'b0, scaled};
                mult_b = {5'd0, scaled[7:0]};
            end
            6'd12, 6'd14, 6'd16: begin
                mult_a = {1'b0, scaled};
                mult_b = {5'd0, scaled[15:8]};
            end
            6'd37: begin
                mult_a = signed_x;
                mult_b = {1'b0, point0[11:0]};
            end
            6'd38: begin
                mult_a = normal_y;
                mult_b = {1'b0, point0[23:12]};
            end
            6'd39: begin
                mult_a = normal_z;
                mult_b = {1'b0, point0[35:24]};
            end
            default: begin
                mult_a = {{4{u_term[12]}}, u_term};
                mult_b = v_term;
            end
        endcase
    end

    // offset d = -(n . p0)
    wire [29:0] offset_base = (step == STEP_OFFSET) ? 30'd0 : offset;

    always @(posedge clk) begin
        if (start) begin
            offset <= 30'd0;
        end else if (running & (step >= STEP_OFFSET)) begin
            offset <= offset_base - product[29:0];
        end
    end

    // sequence
    wire flat = (step == STEP_LZC) & (merged == 25'd0);

    always @(posedge clk) begin
        if (reset | cancel) begin
            running <= 1'b0;
            step <= STEP_IDLE;
            done <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            step <= 6'd0;
            done <= 1'b0;
        end else if (running) begin
            if (flat | (step == STEP_LAST)) begin
                running <= 1'b0;
                step <= STEP_IDLE;
                done <= 1'b1;
            end else begin
                step <= step + 6'd1;
                done <= 1'b0;
            end
        end else begin
            done <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            degenerate <= 1'b0;
        end else if (start) begin
            degenerate <= 1'b0;
        end else if (running & flat) begin
            degenerate <= 1'b1;
        end
    end

endmodule
