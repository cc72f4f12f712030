module pse_centroid (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        start,
    input  wire [71:0] sums,
    input  wire [11:0] count,
    output reg         done,
    output reg  [35:0] centroid
);

    // centroid_a = 2048 + tdiv(S_a, N), by restoring division of |S_a|,
    // one quotient bit a cycle and one axis after the other
    reg        running;
    reg [1:0]  axis;
    reg [4:0]  bit_count;
    reg [22:0] dividend;
    reg [11:0] remainder;
    reg        negative;

    wire [23:0] sum_axis = sums[24*axis +: 24];
    wire [22:0] magnitude = sum_axis[23] ? 23'd0 - sum_axis[22:0] : sum_axis[22:0];
    wire [12:0] trial = {remainder[11:0], dividend[22]};
    wire        fits = trial >= {1'b0, count};
    wire [11:0] reduced = trial[11:0] - count;
    wire [11:0] quotient = {dividend[10:0], fits};
    wire [11:0] result = negative ? 12'd2048 - quotient : 12'd2048 + quotient;

    always @(posedge clk) begin
        if (reset | clear) begin
            running <= 1'b0;
            done <= 1'b0;
            axis <= 2'd0;
            bit_count <= 5'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= 1'b1;
                axis <= 2'd0;
                bit_count <= 5'd0;
            end else if (running) begin
                if (bit_count == 5'd23) begin
                    bit_count <= 5'd0;
                    if (axis == 2'd2) begin
                        running <= 1'b0;
                        done <= 1'b1;
                    end else begin
                        axis <= axis + 2'd1;
                    end
                end else begin
                    bit_count <= bit_count + 5'd1;
                end
            end
        end
    end

    wire divide_clk;
    wire result_clk;

    pse_clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (reset | running),
        .test_enable (scan_en),
        .gclk        (divide_clk)
    );

    always @(posedge divide_clk) begin
        if (bit_count == 5'd0) begin
            dividend <= magnitude;
            remainder <= 12'd0;
            negative <= sum_axis[23];
        end else begin
            dividend <= {dividend[21:0], fits};
            remainder <= fits ? reduced : trial[11:0];
        end
    end

    // centroid of each axis
    pse_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (reset | (running & (bit_count == 5'd23))),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        case (axis)
            2'd0: centroid[11:0] <= result;
            2'd1: centroid[23:12] <= result;
            default: centroid[35:24] <= result;
        endcase
    end

endmodule
