module pse_offset_divide (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        start,
    input  wire [39:0] projection,
    input  wire [11:0] count,
    output reg         done,
    output reg  [29:0] offset
);

    // d = -sign(P) * floor((2|P| + N) / (2N)), by restoring division of |P|,
    // one quotient bit a cycle, then rounding on the remainder
    reg        running;
    reg        finish;
    reg [5:0]  bit_count;
    reg [38:0] dividend;
    reg [11:0] remainder;
    reg        negative;

    wire [38:0] magnitude = projection[39] ? 39'd0 - projection[38:0] : projection[38:0];
    wire [12:0] trial = {remainder, dividend[38]};
    wire        fits = trial >= {1'b0, count};
    wire [11:0] reduced = trial[11:0] - count;
    wire        round_up = {remainder, 1'b0} >= {1'b0, count};
    wire [28:0] rounded = dividend[28:0] + {28'd0, round_up};

    always @(posedge clk) begin
        if (reset | clear) begin
            running <= 1'b0;
            finish <= 1'b0;
            done <= 1'b0;
            bit_count <= 6'd0;
        end else begin
            finish <= 1'b0;
            done <= finish;
            if (start) begin
                running <= 1'b1;
                bit_count <= 6'd0;
            end else if (running) begin
                bit_count <= bit_count + 6'd1;
                if (bit_count == 6'd38) begin
                    running <= 1'b0;
                    finish <= 1'b1;
                end
            end
        end
    end

    wire divide_clk;
    wire result_clk;

    pse_clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (reset | start | running),
        .test_enable (scan_en),
        .gclk        (divide_clk)
    );

    always @(posedge divide_clk) begin
        if (start) begin
            dividend <= magnitude;
            remainder <= 12'd0;
            negative <= projection[39];
        end else begin
            dividend <= {dividend[37:0], fits};
            remainder <= fits ? reduced : trial[11:0];
        end
    end

    // rounded offset, with the sign opposite to P
    pse_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (reset | finish),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        offset <= negative ? {1'b0, rounded} : 30'd0 - {1'b0, rounded};
    end

endmodule
