module pse_rank_draw (
    input  wire        clk,
    input  wire        reset,
    input  wire        cancel,
    input  wire        go,
    input  wire [47:0] draws,
    input  wire [11:0] size,
    output wire        mult_issue,
    output wire [16:0] mult_a,
    output wire [12:0] mult_b,
    // the ranks use product bits 26:16 only
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [29:0] product,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        busy,
    output wire        done,
    output wire [32:0] ranks
);

    // stage[i] is high i + 1 cycles after go
    reg [4:0] stage;

    always @(posedge clk) begin
        if (reset | cancel) begin
            stage <= 5'd0;
        end else begin
            stage <= {stage[3:0], go};
        end
    end

    assign busy = |stage;
    assign done = stage[4];

    // products u0 * m, u1 * (m - 1) and u2 * (m - 2)
    wire [11:0] size_less_one = size - 12'd1;
    wire [11:0] size_less_two = size - 12'd2;

    assign mult_issue = go | stage[0] | stage[1];
    assign mult_a = go ? {1'b0, draws[15:0]} : (stage[0] ? {1'b0, draws[31:16]} : {1'b0, draws[47:32]});
    assign mult_b = go ? {1'b0, size} : (stage[0] ? {1'b0, size_less_one} : {1'b0, size_less_two});

    // distinct ranks
    wire [10:0] scaled = product[26:16];

    reg [10:0] rank0;
    reg [10:0] rank1;
    reg [10:0] rank2;
    reg [10:0] low;
    reg [10:0] high_less_one;

    // r2 skips both earlier ranks: with lo < hi it is
    // t + (t >= lo) + (t >= hi - 1).
    wire       above_rank0 = (scaled >= rank0);
    wire [1:0] skips = {1'b0, scaled >= low} + {1'b0, scaled >= high_less_one};

    always @(posedge clk) begin
        if (stage[2]) begin
            rank0 <= scaled;
        end
        if (stage[3]) begin
            rank1 <= above_rank0 ? scaled + 11'd1 : scaled;
            low <= above_rank0 ? rank0 : scaled;
            high_less_one <= above_rank0 ? scaled : rank0 - 11'd1;
        end
        if (stage[4]) begin
            rank2 <= scaled + {9'd0, skips};
        end
    end

    assign ranks = {rank2, rank1, rank0};

endmodule
