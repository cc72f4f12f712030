module pse_lfsr (
    input  wire        clk,
    input  wire        reset,
    input  wire        load,
    input  wire [31:0] seed,
    input  wire        consume,
    output wire        draws_valid,
    output wire [47:0] draws
);

    reg  [31:0] state;
    reg  [15:0] draw_first;
    reg  [15:0] draw_second;
    reg  [1:0]  filled;
    wire [31:0] stepped;

    // sixteen galois steps of x^32 + x^22 + x^2 + x + 1
    assign stepped[0] = state[0] ^ state[1] ^ state[3] ^ state[4] ^ state[6] ^ state[7] ^ state[9] ^ state[10] ^ state[12] ^ state[13] ^ state[15] ^ state[16];
    assign stepped[1] = state[0] ^ state[2] ^ state[3] ^ state[5] ^ state[6] ^ state[8] ^ state[9] ^ state[11] ^ state[12] ^ state[14] ^ state[15] ^ state[17];
    assign stepped[2] = state[18];
    assign stepped[3] = state[19];
    assign stepped[4] = state[20];
    assign stepped[5] = state[21];
    assign stepped[6] = state[0] ^ state[22];
    assign stepped[7] = state[0] ^ state[1] ^ state[23];
    assign stepped[8] = state[1] ^ state[2] ^ state[24];
    assign stepped[9] = state[0] ^ state[2] ^ state[3] ^ state[25];
    assign stepped[10] = state[0] ^ state[1] ^ state[3] ^ state[4] ^ state[26];
    assign stepped[11] = state[1] ^ state[2] ^ state[4] ^ state[5] ^ state[27];
    assign stepped[12] = state[0] ^ state[2] ^ state[3] ^ state[5] ^ state[6] ^ state[28];
    assign stepped[13] = state[0] ^ state[1] ^ state[3] ^ state[4] ^ state[6] ^ state[7] ^ state[29];
    assign stepped[14] = state[1] ^ state[2] ^ state[4] ^ state[5] ^ state[7] ^ state[8] ^ state[30];
    assign stepped[15] = state[0] ^ state[2] ^ state[3] ^ state[5] ^ state[6] ^ state[8] ^ state[9] ^ state[31];
    assign stepped[16] = state[1] ^ state[3] ^ state[4] ^ state[6] ^ state[7] ^ state[9] ^ state[10];
    assign stepped[17] = state[0] ^ state[2] ^ state[4] ^ state[5] ^ state[7] ^ state[8] ^ state[10] ^ state[11];
    assign stepped[18] = state[0] ^ state[1] ^ state[3] ^ state[5] ^ state[6] ^ state[8] ^ state[9] ^ state[11] ^ state[12];
    assign stepped[19] = state[1] ^ state[2] ^ state[4] ^ state[6] ^ state[7] ^ state[9] ^ state[10] ^ state[12] ^ state[13];
    assign stepped[20] = state[0] ^ state[2] ^ state[3] ^ state[5] ^ state[7] ^ state[8] ^ state[10] ^ state[11] ^ state[13] ^ state[14];
    assign stepped[21] = state[0] ^ state[1] ^ state[3] ^ state[4] ^ state[6] ^ state[8] ^ state[9] ^ state[11] ^ state[12] ^ state[14] ^ state[15];
    assign stepped[22] = state[0] ^ state[2] ^ state[3] ^ state[5] ^ state[6];
    assign stepped[23] = state[0] ^ state[1] ^ state[3] ^ state[4] ^ state[6] ^ state[7];
    assign stepped[24] = state[1] ^ state[2] ^ state[4] ^ state[5] ^ state[7] ^ state[8];
    assign stepped[25] = state[0] ^ state[2] ^ state[3] ^ state[5] ^ state[6] ^ state[8] ^ state[9];
    assign stepped[26] = state[0] ^ state[1] ^ state[3] ^ state[4] ^ state[6] ^ state[7] ^ state[9] ^ state[10];
    assign stepped[27] = state[1] ^ state[2] ^ state[4] ^ state[5] ^ state[7] ^ state[8] ^ state[10] ^ state[11];
    assign stepped[28] = state[0] ^ state[2] ^ state[3] ^ state[5] ^ state[6] ^ state[8] ^ state[9] ^ state[11] ^ state[12];
    assign stepped[29] = state[0] ^ state[1] ^ state[3] ^ state[4] ^ state[6] ^ state[7] ^ state[9] ^ state[10] ^ state[12] ^ state[13];
    assign stepped[30] = state[1] ^ state[2] ^ state[4] ^ state[5] ^ state[7] ^ state[8] ^ state[10] ^ state[11] ^ state[13] ^ state[14];
    assign stepped[31] = state[0] ^ state[2] ^ state[3] ^ state[5] ^ state[6] ^ state[8] ^ state[9] ^ state[11] ^ state[12] ^ state[14] ^ state[15];

    // The register runs one triple of draws ahead, so a triple can be used
    // before the draw is committed. consume commits it and refills.
    wire advance = ~load & ~consume & (filled != 2'd3);

    always @(posedge clk) begin
        if (reset) begin
            state <= 32'd1;
            filled <= 2'd0;
        end else if (load) begin
            state <= (seed == 32'd0) ? 32'd1 : seed;
            filled <= 2'd0;
        end else if (consume) begin
            filled <= 2'd0;
        end else if (advance) begin
            state <= stepped;
            filled <= filled + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (advance & (filled == 2'd0)) begin
            draw_first <= stepped[31:16];
        end
        if (advance & (filled == 2'd1)) begin
            draw_second <= stepped[31:16];
        end
    end

    assign draws_valid = (filled == 2'd3);
    assign draws = {state[31:16], draw_second, draw_first};

endmodule
